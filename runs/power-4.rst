power-4: the remaining units behind clock gates
===============================================

The third attempt took the rest of power-1's ungated registers with an
enable, 21 gates in front of about 358 flops: the register file's shadows,
status flags, interrupt enable and drop count; the frame port's word, byte
slots and frame count; the memory BIST's sequencer, address and check; the
SPI read holding register; the FIFO's drop count; the delay line's cache
address and read stages; and the drain's sequence, position and write
registers. The drain's write registers need a new 2-bit register
(``refresh``) that keeps their gate open for two cycles after a dump, a
final word or a soft reset, when the word or address can still change.
Several of these gates are also open while ``rst_n`` is low, so that a
simulation whose reset net never falls still clocks their flops in reset.
Synchronizers, the FIFO's Gray pointers and entries, the SPI crossing
registers and the ``spi_sck`` domain were left as they were, and so were
groups under 4 bits and the frame port's pad registers on the launch clock,
whose delay to ``wf_clk`` a gate would change.

The layout was built in the working tree with release 1.3's flow settings
(``make power`` with the patch as it then stood) and measured by the sign-off
command's power check alone on its routed DEF (``signoff run
signoff/evaporite64_power.toml --only power -D layout=.../route/route.def``,
with its own ``--out``), on the workload at the typical corner. The tables
come from ``make e64-power-record`` on that run's files.

Results
-------

The core power fell by a further 2.024 mW to 39.264 mW, 21.8% below release
1.3 and 5.94 mW under the bar. This layout is release 1.4's, rebuilt by its
whole run signoff-14.

========================== ========= ========= =========
Class (mW)                 power-3   power-4   Change
========================== ========= ========= =========
Whole chip                 48.138    46.114    -2.024
Internal                   30.206    28.659    -1.547
Switching                  17.828    17.352    -0.476
Leakage                    0.104     0.104     +0.000
Clock                      6.794     6.377     -0.417
Sequential                 23.013    21.477    -1.536
Combinational              9.837     9.766     -0.071
Macros (SRAMs)             1.644     1.643     -0.001
Pads                       6.849     6.850     +0.001
Core (whole less pads)     41.288    39.264    -2.024
========================== ========= ========= =========

================================== ========= ========= =========
Unit (mW)                          power-3   power-4   Change
================================== ========= ========= =========
correlator lanes                   22.461    22.422    -0.039
pads                               6.849     6.850     +0.001
clock trees                        6.794     6.377     -0.417
transform: DFT                     1.895     1.919     +0.024
correlator broadcast and control   1.839     1.818     -0.021
tracker                            1.746     1.730     -0.016
sub-sum banks                      1.259     1.247     -0.012
map banks                          0.912     0.912     +0.000
SPI and registers                  0.813     0.184     -0.629
correlator feed and slot control   0.648     0.641     -0.007
delay line                         0.495     0.433     -0.062
frame port                         0.412     0.154     -0.258
sample FIFO                        0.388     0.330     -0.058
correlator drain                   0.388     0.097     -0.291
transform: power                   0.324     0.327     +0.003
open-loop model                    0.317     0.314     -0.003
memory BIST                        0.261     0.030     -0.231
transform: averaging               0.127     0.121     -0.006
transform: control                 0.104     0.103     -0.001
filler, decap, diodes, spares      0.088     0.088     +0.000
resets and clock muxes             0.015     0.015     +0.000
================================== ========= ========= =========

The routed cell area is 1,163,717 um2 (-7,259 um2 against release 1.3), in
the band of P1. The flow's routed timing::

  after detailed route, extracted
    scene       setup_wns setup_tns  hold_wns
    slow            0.369     0.000     0.199
    fast            2.207     0.000     0.069

and the power check::

  PASS  power        5 of 5 items passed, 281 s
  figures: power_mw=46.114

.. image:: power-4.png
   :width: 450

The flow's hold slack at the fast corner is the lowest of the three
attempts (+0.069 ns against +0.081 ns for release 1.3's flow), and the
sign-off command's own figure for it is in signoff-14.
