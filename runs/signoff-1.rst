signoff-1: the first whole sign-off run
=======================================

The sign-off command run whole on route-1 (``make signoff``'s first part,
``signoff run signoff/evaporite.toml --record``), in ``func``, ``mbist`` and
``shift`` at the slow, typical and fast corners, with the workload's power
and static IR drop. The verdict is SIGNOFF FAIL: 29 checks pass, and only
``drc`` fails, on four rules.

Failures by class
-----------------

============================== ======== ===========================================================
Rule                           Markers  Class
============================== ======== ===========================================================
M2Fil.h                        4        fill: Metal2 under 25% in four 800 um windows
gatpoly_filler_Offgrid         31,038   fill: GatPoly filler shapes off the 5 nm grid
Slt.c.TM1                      4        power grid: TopMetal1 wider than 30 um without slits
Slt.c.TM2                      8        power grid: TopMetal2 wider than 30 um without slits
============================== ======== ===========================================================

From the report::

   FAIL  drc          3 of 7 items passed, 2740 s
           fail rule/M2Fil.h: 4 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1200.00) in evaporite, ...
           fail rule/Slt.c.TM1: 4 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (529.99, 329.19) in evaporite, ...
           fail rule/Slt.c.TM2: 8 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (1042.00, 314.19) in evaporite, ...
           fail rule/gatpoly_filler_Offgrid: 31038 of '3.1 gatpoly_filler_Offgrid: gatpoly_filler layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2384.50, 2391.40) in evaporite, ...
   SIGNOFF FAIL evaporite (not signed off): 29 passed; failed: drc

Every failure is listed in ``signoff/pending``. A run on the same layout
before fill (not recorded) also failed the global density rules of every
layer, which the fill now meets, and the routing check, which stopped on two
TopMetal2 pins a port until each signal port got one pin on Metal5.

Timing
------

Setup and hold slack in ns, with extracted parasitics, propagated clocks and
5% derate:

====== ====================== ====================== ======================
Mode   slow (setup / hold)    typical (setup / hold) fast (setup / hold)
====== ====================== ====================== ======================
func   +0.656 / +0.232        +2.070 / +0.161        +2.514 / +0.088
mbist  +0.656 / +0.232        +2.070 / +0.161        +2.514 / +0.088
shift  +2.009 / +0.232        +4.938 / +0.161        +6.447 / +0.088
====== ====================== ====================== ======================

Clock slew at the clock pins is 94 ps at typical, skew 0.643 ns, port skew
0.523 ns and the longest latency 2.94 ns (``wf_launch`` at the slow corner).
The worst hold is 88 ps at the fast corner.

Other figures
-------------

=========================== ==================================================
Figure                      signoff-1
=========================== ==================================================
placed cells                49,865 (37,958 logic cells, 8,274 registers)
cell area                   959,498 um2 (no filler or decap)
macro area                  698,804 um2
core, die                   1,742.4 x 1,742.6 um, 2,468.3 um square
utilization                 54.6%
power (workload, typical)   47.3 mW, 7.2 mW of it in the clocks
static IR drop              0.31% (3.7 mV), limit 1.6%
wire length                 2.59 m on Metal2 to Metal5, none above
mutants                     28 of 30, control 20 of 20
coverage                    99.5% of lines, 99.0% of branches
=========================== ==================================================

At 52% utilization this cell and macro area would give a core of 1,785.8 um
and a die of about 2,511.6 um, against the 1,742.6 um and 2,468.3 um that the
synthesis count set.

What was not checked: the inside of the kit's SRAMs, pads and bond pads
(black boxes in DRC and LVS), the antenna rule on the pad and bond-pad
inputs, which their LEF does not rate, and 54 of 26,182 compare points of the
RTL check, which rest on 20,000 random cycles instead of a proof.
