power-1: power record of release 1.3
=====================================

This record measures release 1.3 of ``evaporite64`` on the sustained-tracking
workload before any change for release 1.4. The layout is signoff-12's, and
every figure comes from that run's power check (typical corner, ``func``
mode, 8.333 ns, the workload ``+test=workload +case_set=lanes32`` on the
routed netlist). ``make e64-power-record`` reads the check's per-instance
table, activity, routed netlist and typical parasitics, and adds two things
that the table lacks. Each generated cell is charged to the units of the
registers and SRAMs that its output reaches through logic, in proportion to
how many of each it reaches, or else to the registers that drive it. The
clock-pin power of every register comes from a second run of the timer in
OpenROAD with the same parasitics and activity, where every other pin of the
register is held quiet (``scripts/power_pins.tcl``). Clock buffers and clock
gates form the unit "clock trees".

Power by class
--------------

========================== ========
Class                      mW
========================== ========
Whole chip                 57.065
Internal                   37.319
Switching                  19.642
Leakage                    0.103
Clock                      8.908
Sequential                 29.147
Combinational              10.356
Macros (SRAMs)             1.802
Pads                       6.851
Core (whole less pads)     50.214
========================== ========

Power by unit
-------------

Registers count with their whole internal power, which includes the clock
pin. No generated cell was left without a unit: every one reaches a register
or SRAM, or is driven by one, so the unattributed share is 0.000 mW of
57.065 mW.

================================== ======== ========== ======= ====== =======
Unit                               Total    Registers  Logic   SRAMs  Share
================================== ======== ========== ======= ====== =======
correlator lanes                   24.350   16.672     7.678   -      42.7%
clock trees                        8.908    -          8.908   -      15.6%
pads                               6.851    -          6.851   -      12.0%
transform: DFT                     3.203    2.310      0.893   -      5.6%
correlator broadcast and control   2.300    2.110      0.190   -      4.0%
tracker                            1.719    1.231      0.488   -      3.0%
sub-sum banks                      1.662    0.875      0.015   0.773  2.9%
map banks                          1.584    0.593      0.025   0.966  2.8%
transform: power                   1.126    0.613      0.513   -      2.0%
transform: averaging               1.072    0.931      0.141   -      1.9%
SPI and registers                  0.816    0.810      0.007   -      1.4%
correlator feed and slot control   0.625    0.571      0.054   -      1.1%
delay line                         0.602    0.460      0.078   0.064  1.1%
frame port                         0.411    0.378      0.033   -      0.7%
transform: control                 0.393    0.385      0.008   -      0.7%
correlator drain                   0.385    0.349      0.036   -      0.7%
sample FIFO                        0.381    0.339      0.041   -      0.7%
open-loop model (NCOs, rotator)    0.314    0.259      0.055   -      0.6%
memory BIST                        0.259    0.245      0.013   -      0.5%
filler, decap, diodes, spares      0.087    -          0.087   -      0.2%
resets and clock muxes             0.015    0.015      -       -      0.0%
================================== ======== ========== ======= ====== =======

Clock trees
-----------

The clock pins of the 9,997 registers and latches take 14.654 mW of internal
power, half of the sequential class (7.545 mW in the lanes). The trees
themselves take 8.908 mW. Leaf buffers (1,361) take 5.95 mW of it, and the
228 ``buf_8`` of the upper levels 2.05 mW. The latency is 3.38 ns to the
frame port's launch clock and 2.30 ns to ``core_clk``'s registers at the
slow corner (1.46 ns typical), with 0.93 ns of skew across all clocks.

=========================== ====== ========= ============== =============
Tree cell                   Count  Internal  Wire switching Pin switching
=========================== ====== ========= ============== =============
``sg13g2_buf_4``            574    1.186     0.836          0.993
``sg13g2_buf_8``            258    1.073     0.885          0.442
``sg13g2_buf_2``            479    0.733     0.537          1.051
``sg13g2_buf_16``           30     0.281     0.222          0.090
``sg13g2_slgcp_1`` (gates)  66     0.204     0.005          0.017
``sg13g2_buf_1``            96     0.082     0.034          0.059
``sg13g2_inv_4``            255    0.024     0.039          0.072
other                       104    0.008     0.010          0.025
=========================== ====== ========= ============== =============

Pin switching is the input pins of the sinks and of the next level. The
leaf nets of the ungated ``core_clk`` tree are the largest switching nets
of the core (``clknet_leaf_0__000315_``, 45.0 uW, a ``buf_16`` driving
seven sinks). The largest data nets are far smaller: the top one, a buffer
in the delay line's feed, switches 11.4 uW, and the direct chain and the
slot controls of the lanes come to 4 to 7 uW a net at 0.83 transitions a
cycle. Only the pads' nets are larger (``wf_clk`` 3.38 mW, each
``wf_data`` bit 0.32 to 0.34 mW), and they are fixed.

Clock gates and the registers behind them
-----------------------------------------

Enable duty is the share of cycles in which the gate's enable is high on
the workload. Clock-pin power is that of the registers behind the gate.

=================================== ===== ========= ====== ========= ==========
Gates                               Count Registers Duty   Registers Clock pins
=================================== ===== ========= ====== ========= ==========
lane accumulators, even (a group)   4     1,344     0.459  5.015     2.569
lane accumulators, odd              4     1,344     0.459  5.026     2.563
lane products (mac)                 4     512       0.876  4.054     1.165
lane shadow words                   4     2,688     0.070  1.421     0.942
tracker pair clock                  1     261       0.876  1.163     0.627
lane direct chain                   4     256       0.459  1.159     0.305
slot and feed                       3     177       0.459  0.480     0.342
NCO phases, delay line front        3     96        0.459  0.301     0.142
FIFO entries, packing words         16    97        0.095  0.133     0.031
register file, tracker loop, NCO    24    1,269     0.043  0.204     0.123
rates and bases, drain tags
=================================== ===== ========= ====== ========= ==========

Registers on clocks without a gate
----------------------------------

1,922 registers run on ungated clocks and take 10.20 mW, 5.85 mW of it in
their clock pins. 888 of them hold their value through a feedback
multiplexer that synthesis built for an enable (4.13 mW). Data changes give
the share of cycles in which the register's output changes.

========================================= ====== ===== ====== ========== ============
Registers                                 Kind   Bits  uW     Clock pins Data changes
========================================= ====== ===== ====== ========== ============
``u_dop.u_dft.ring``                      plain  112   986.2  528.3      0.36
``u_cor.group_ref_i_times``               plain  112   755.7  506.5      0.16
``u_cor.group_ref_q_times``               plain  112   747.9  508.0      0.16
``u_sub_banks.u_sub_ram0.dout``           enable 64    470.2  168.2      0.09
``u_dop.u_dft.group_sum``                 plain  72    416.4  307.6      0.14
``u_sub_banks.u_sub_ram1.dout``           enable 64    389.5  180.1      0.09
``u_dop.u_power.sum``                     plain  40    369.5  142.2      0.29
``u_dop.u_dft.hold``                      enable 72    307.5  229.5      0.04
``u_dop.u_dft.dot_q``                     plain  26    248.9  88.5       0.36
``u_cor.u_drain.sub_wr_data``             plain  64    236.8  251.4      0.01
``u_dop.u_ctrl.map_tag``                  enable 42    211.5  121.8      0.00
``u_map_banks.u_map_ram0..3.dout``        enable 128   538.3  329.9      0.01
``u_dly.u_dly_ram.dout``                  enable 32    126.1  92.3       0.02
``u_regs.drop_count``                     plain  32    163.5  102.8      0.00
``u_wfo.u_ctrl.frame_count``              enable 32    158.0  86.3       0.00
``u_spi.read_hold``                       enable 32    145.0  110.9      0.00
========================================= ====== ===== ====== ========== ============

The group copies of the reflected products (P6) are eight 7-bit values a
group, 224 flops, with the four dump flags beside them. Their data changes
in at most one cycle in two, since stage 1 takes a pair at most every
second cycle. The lane accumulators' upper bits change far less often than
their gate opens: on the workload bit 8 of an accumulator changes in 5% of
its writes and bits 12 to 20 in 2%, because a product enters the upper part
only as its sign and a carry.

Layout also left 7,303 setup buffers (2.33 mW) and 5,316 hold buffers
(0.42 mW). Almost half of the setup buffers (3,256) sit on ``scan_en`` and
the reset tree, which do not switch on the workload. Those charged to the
lanes (4,046) take 1.80 mW.

Candidates
----------

Expected savings are the clock-pin power of the registers times the share
of the gate's openings that the change removes, less about 4 uW for each new
gate, without the tree buffers behind them. At the default sub-sum of 3,750
pairs the correlator and its controls work at the same rate, while the
transform is busy about 7% of the time instead of 51%, so its registers
idle more. Area counts 30.8 um2 for each new clock gate and 18.1 um2 for each
enable multiplexer removed.

======================================= ========== ========== ============
Change                                  Workload   Default    Cell area
======================================= ========== ========== ============
Lane accumulators: upper 13 bits on a   2.5 mW     2.5 mW     +11,000 um2
gate of their own (128 gates)
Group copies on the chain clock (P6)    0.6 mW     0.6 mW     0
and stage 1 behind a gate
SRAM read registers behind gates        0.6 mW     0.7 mW     -5,000 um2
Transform registers behind gates        1.6 mW     2.2 mW     -7,000 um2
(control, DFT, power, averaging)
Register file, frame port, BIST, FIFO   1.3 mW     1.3 mW     -5,000 um2
drop count, delay-line stages, drain
Clock tree: smaller leaf and upper      about 1 mW about 1 mW -3,000 um2
buffers (tree settings)
Setup buffers where slack is large      under      under      -2,000 um2
                                        0.5 mW     0.5 mW
Tracker sums on a second gate           0.4 mW     0.4 mW     +100 um2
behind the pair clock
======================================= ========== ========== ============

The gating changes together come to about 6.6 mW on the workload and
7.3 mW at the default sub-sum, against the 5.0 mW that the bar needs, and
they keep the cell area near release 1.3's (within the band of P1, 1.123 to
1.194 mm2). They were built first, one unit group at a time (power-2 to
power-4). The clock-tree settings, the setup buffers and the tracker's
second gate were left for a later attempt if the gating fell short, and were
not needed. Leaf fanout (P4) and the pads (P2) are not levers.

Report lines
------------

From signoff-12's power check and ``make e64-power-record``::

  PASS  power        5 of 5 items passed
  figures: power_mw=57.065
  POWER PINS registers 9997
  POWER RECORD whole 57.065 mW, unattributed 0.000 mW
