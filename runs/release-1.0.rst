release-1.0: Evaporite-GRC release 1.0
======================================

Release 1.0 is made from commit ``722c6eb``. A clean clone of that commit,
with ``build/`` empty, ran ``make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` once: the whole flow from synthesis to the GDS, the
whole sign-off command with ``--record`` (which wrote ``runs/signoff.csv``),
and the project's own checks of the routed layout. Then ``signoff run
signoff/evaporite.toml --release`` ran on the same build, and ``make views``
built the hand-off views.

==================================== ================================================ ==========
Run                                  Verdict                                          Duration
==================================== ================================================ ==========
``make signoff`` (signoff-4)         SIGNOFF PASS evaporite: 29 passed; not           83 min
                                     applicable: lock, frozen, rebuilt, levels,
                                     record; then ``make signoff: all passed``
``signoff run ... --release``        SIGNOFF PASS evaporite: 31 passed; not           38 min
                                     applicable: frozen, rebuilt, levels
``make views``                       18 views and a manifest                          20 s
==================================== ================================================ ==========

The whole run's verdict line::

   SIGNOFF PASS evaporite: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The release run's verdict line::

   SIGNOFF PASS evaporite: 31 passed; not applicable: frozen, rebuilt, levels

In the whole run, ``lock`` was not applicable. The locked limits were not
beside that clone, so the lock check compared nothing. The release run was
made with them in place and passed ``lock`` (2 of 2 items), as signoff-3 had
from the project's own checkout.
The release run's ``record`` check held its figures to ``runs/signoff.csv``
from the whole run and passed (17 of 17 items). ``record`` is not
applicable in a run that writes the figures. The release run leaves out the
kit's extra DRC rules, as the sign-off command does at a release over 10,000
cells; the whole run ran them and passed (``drc`` 3 of 3 items, 49 minutes).
It counted none of the 756 Pad.fR markers where the kit's bond pad meets its
I/O cell.

The routed DEF of the release build is the same as route-2's, so every flow
figure of route-2 holds; only the Metal2 pocket fill of the GDS differs from
signoff-3's.

Figures
-------

====== =============== =============== ===============
Mode   slow            typical         fast
====== =============== =============== ===============
func   +0.702 / +0.237 +2.078 / +0.150 +2.520 / +0.082
mbist  +0.702 / +0.237 +2.078 / +0.150 +2.520 / +0.082
shift  +2.088 / +0.237 +4.993 / +0.150 +6.484 / +0.082
====== =============== =============== ===============

Setup / hold slack in ns, with extracted parasitics and 5% derate.

=============================== ==============================================
Figure                          signoff-4
=============================== ==============================================
die, core                       2,513.7 um square (6.319 mm2), core 1,787.5 x
                                1,787.9 um
utilization                     51.9% (cells 958,368 um2, SRAMs 698,804 um2)
power, workload                 47.2 mW at the typical corner
static IR drop                  0.34% (4.1 mV) at 1 x, 0.43% at 1.25 x (scaled)
clock                           slew 92 ps, skew 0.739 ns, latency up to
                                2.96 ns (wf_launch)
DRC, LVS, antennas, routing     0 markers counted, clean, none, pass
coverage, mutants               99.5% lines, 99.0% branches; 29 of 30 (control
                                20 of 20)
own checks                      routed layout and its fault (20 of 20 damaged
                                items fail), scan flush at both ``spi_cs_n``
                                levels, four-state reset, memory BIST with the
                                quiet-cycle monitor, each with its fault
=============================== ==============================================

Hand-off views (``make views``, bytes)
--------------------------------------

=================================== ===========
View                                Size
=================================== ===========
``gds/evaporite.gds``               156,661,396
``lef/evaporite.lef``               728,946
``lib/evaporite_slow_1p08V_125C``   82,203
``lib/evaporite_typ_1p20V_25C``     80,741
``lib/evaporite_fast_1p32V_m40C``   80,867
``verilog/evaporite.v``             7,028,261
``verilog/evaporite_physical.v``    15,943,673
``spef/`` (each corner)             about 55,438,000
``sdc/func``, ``mbist``, ``shift``  7,068, 7,353, 3,074
``spares.csv``                      80,759
``scan_chains.txt``                 715,874
=================================== ===========

The manifest says the GDS is the one that the whole run judged, and the
parasitics are that run's extraction. The timing models' own sessions read
setup +0.570 / hold +0.221 ns at the slow corner, +2.306 / +0.138 typical and
+2.686 / +0.072 fast. ``make check-pad-map`` holds the pad map of the
integration notes to this layout, and the spare list passes its rule (96
groups, 2.29% of cell area, farthest cell 132.9 um).
