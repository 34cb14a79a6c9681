power-3: the transform behind clock gates
=========================================

The second attempt added the transform, whose registers ran on the ungated
core clock in all four of its blocks (power-1: 2.30 mW of clock pins on
ungated registers, while the transform is busy about half of the workload's
cycles). 18 gates now sit in front of 626 flops.

- Control: the map tag (43 flops) loads on an accepted map; step, bin and
  lane each count on a gate of their own, and the delayed positions are
  clocked only while one differs from its source.
- DFT: the held word (78 flops) loads at a word's end; the group sums (72)
  in valid words; the product register (26) while the dot products run; the
  ring (112) in a bin's valid cycles; the magnitudes (20) at a bin's last.
- Power: the sums (40) on valid magnitudes, the power and its saturation
  flag (33) on valid sums.
- Averaging: the average (32) on valid powers; the map counters, address,
  drop count and frame settings on their own load conditions.

Seven of these groups used to load in every cycle, also between passes,
with values that nothing reads there. Gated, they hold instead. The ports
see no difference, which the locked bench confirms, but a comparison of
those registers cycle by cycle against release 1.3 would.

The layout was built in the working tree with release 1.3's flow settings
(``make power`` with the patch as it then stood) and measured by the sign-off
command's power check alone on its routed DEF (``signoff run
signoff/evaporite64_power.toml --only power -D layout=.../route/route.def``,
with its own ``--out``), on the workload at the typical corner. The tables
come from ``make e64-power-record`` on that run's files.

Results
-------

The core power fell by a further 4.210 mW to 41.288 mW, 17.8% below release
1.3. The transform's four blocks went from 5.79 to 2.45 mW. The map banks' SRAMs
fell by 0.16 mW, because the average at their data pins now changes only on
a valid power instead of in every cycle.

========================== ========= ========= =========
Class (mW)                 power-2   power-3   Change
========================== ========= ========= =========
Whole chip                 52.347    48.138    -4.209
Internal                   33.608    30.206    -3.402
Switching                  18.635    17.828    -0.807
Leakage                    0.103     0.104     +0.001
Clock                      7.553     6.794     -0.759
Sequential                 25.725    23.013    -2.712
Combinational              10.417    9.837     -0.580
Macros (SRAMs)             1.802     1.644     -0.158
Pads                       6.849     6.849     +0.000
Core (whole less pads)     45.498    41.288    -4.210
========================== ========= ========= =========

================================== ========= ========= =========
Unit (mW)                          power-2   power-3   Change
================================== ========= ========= =========
correlator lanes                   22.368    22.461    +0.093
clock trees                        7.553     6.794     -0.759
pads                               6.849     6.849     +0.000
transform: DFT                     3.255     1.895     -1.360
correlator broadcast and control   1.830     1.839     +0.009
tracker                            1.740     1.746     +0.006
sub-sum banks                      1.233     1.259     +0.026
transform: power                   1.150     0.324     -0.826
map banks                          1.080     0.912     -0.168
transform: averaging               1.067     0.127     -0.940
SPI and registers                  0.822     0.813     -0.009
correlator feed and slot control   0.640     0.648     +0.008
delay line                         0.507     0.495     -0.012
frame port                         0.414     0.412     -0.002
transform: control                 0.393     0.104     -0.289
correlator drain                   0.385     0.388     +0.003
sample FIFO                        0.380     0.388     +0.008
open-loop model                    0.323     0.317     -0.006
memory BIST                        0.253     0.261     +0.008
filler, decap, diodes, spares      0.087     0.088     +0.001
resets and clock muxes             0.015     0.015     +0.000
================================== ========= ========= =========

The routed cell area is 1,168,069 um2 (-2,907 um2 against release 1.3). The
flow's routed timing::

  after detailed route, extracted
    scene       setup_wns setup_tns  hold_wns
    slow            0.294     0.000     0.278
    fast            2.199     0.000     0.089

and the power check::

  PASS  power        5 of 5 items passed, 307 s
  figures: power_mw=48.138

.. image:: power-3.png
   :width: 450

Only the power check ran on this layout.
