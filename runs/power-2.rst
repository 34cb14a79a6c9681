power-2: correlator and SRAM read registers behind clock gates
===============================================================

The first attempt took the changes that power-1 ranked highest in the
correlator, and the SRAM read registers. Every change is a clock gate in
front of registers whose data hold while the gate is shut, with the gate's
test enable on ``scan_en``.

- Lane accumulators. Each of the four 21-bit accumulators of a lane is split
  at bit 8. The low byte stays on the group's accumulator clock. The upper 13
  bits take a gate of their own behind it, which opens on a clear, on the
  first pair of a sub-sum, and where the carry out of the low byte differs
  from the product's sign, since only then does the upper part change.
  That is 128 gates, each in front of 13 flops.
- Group copies of the reflected products (P6): the eight 7-bit values and
  the dump flag of each group (57 flops, 228 in all) take the group's chain
  clock, which opens exactly in the cycle after stage 1 may have changed.
- Stage 1 of the correlator (direction, reference and dump, 17 flops) on a
  gate that opens with ``cor_valid`` or the soft reset.
- The read register of each of the seven SRAM wrappers (288 flops) on a gate
  that opens in the cycle after a read, where it used to hold through an
  enable multiplexer.

The layout was built in the working tree with release 1.3's flow settings
(``make power`` with the patch as it then stood) and measured by the sign-off
command's power check alone on its routed DEF (``signoff run
signoff/evaporite64_power.toml --only power -D layout=.../route/route.def``,
with its own ``--out``), on the workload at the typical corner. The tables
come from ``make e64-power-record`` on that run's files.

Results
-------

The core power fell by 4.716 mW to 45.498 mW, 9.4% below release 1.3 and
just short of the bar. The lanes saved 1.98 mW against the 2.5 mW expected,
because the low byte's carry adds a small adder a sum and the 128 gates take
their own clock power. The SRAM read registers saved 1.03 mW, more than
expected, because their enable multiplexers went too. The clock trees lost
1.36 mW with the leaf buffers behind the new gates.

========================== ========= ========= =========
Class (mW)                 power-1   power-2   Change
========================== ========= ========= =========
Whole chip                 57.065    52.347    -4.718
Internal                   37.319    33.608    -3.711
Switching                  19.642    18.635    -1.007
Leakage                    0.103     0.103     +0.000
Clock                      8.908     7.553     -1.355
Sequential                 29.147    25.725    -3.422
Combinational              10.356    10.417    +0.061
Macros (SRAMs)             1.802     1.802     +0.000
Pads                       6.851     6.849     -0.002
Core (whole less pads)     50.214    45.498    -4.716
========================== ========= ========= =========

================================== ========= ========= =========
Unit (mW)                          power-1   power-2   Change
================================== ========= ========= =========
correlator lanes                   24.350    22.368    -1.982
clock trees                        8.908     7.553     -1.355
pads                               6.851     6.849     -0.002
transform: DFT                     3.203     3.255     +0.052
correlator broadcast and control   2.300     1.830     -0.470
tracker                            1.719     1.740     +0.021
sub-sum banks                      1.662     1.233     -0.429
map banks                          1.584     1.080     -0.504
transform: power                   1.126     1.150     +0.024
transform: averaging               1.072     1.067     -0.005
SPI and registers                  0.816     0.822     +0.006
correlator feed and slot control   0.625     0.640     +0.015
delay line                         0.602     0.507     -0.095
frame port                         0.411     0.414     +0.003
transform: control                 0.393     0.393     +0.000
correlator drain                   0.385     0.385     +0.000
sample FIFO                        0.381     0.380     -0.001
open-loop model                    0.314     0.323     +0.009
memory BIST                        0.259     0.253     -0.006
filler, decap, diodes, spares      0.087     0.087     +0.000
resets and clock muxes             0.015     0.015     +0.000
================================== ========= ========= =========

The routed cell area is 1,174,291 um2 (+3,315 um2), inside the band of P1.
The flow's routed timing (extracted, slow setup and fast hold)::

  after detailed route, extracted
    scene       setup_wns setup_tns  hold_wns
    slow            0.335     0.000     0.266
    fast            2.201     0.000     0.101

and the power check::

  PASS  power        5 of 5 items passed, 308 s
  figures: power_mw=52.347

.. image:: power-2.png
   :width: 450

Only the power check ran on this layout. Its function was checked by the
locked bench on the patched copy before it was built.
