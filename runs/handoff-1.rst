handoff-1: the drop at 1.25 x power, supply pad currents and the die-area goal
================================================================================

This record covers the hand-off work on releases 1.2 (``evaporite``) and 1.3
(``evaporite64``). Neither layout changed. We measured the static drop at 1.25
times the workload's power on each product's final layout, took the current
of each core supply pad from the same analysis, showed the derivative's new
die-area goal, and made the drop an own check of both whole sign-off runs,
which were then repeated from clean clones.

The drop at 1.25 x power
------------------------

Until now the 1.25 x figure was the 1 x figure of the sign-off command scaled
by 1.25. ``make ir-125`` now runs the analysis itself at that power. It reads
the routed DEF of the product's final layout and the table of each
instance's workload power that the sign-off command's power check wrote for
that layout (typical corner, activity from the workload run of the bench).
Each instance's power is multiplied by 1.25 and handed to the analysis with
``set_pdnsim_inst_power``, so the raised power is what the solver takes in.
Pad cells draw from the I/O supply and are left out, as in the sign-off
drop at 1 x. Each rail is fed at its six bond pads (a 70 um source at the
centre of each), and nothing else feeds it. The script fails when an
instance of the layout has no power in the table or the table names an
instance that is not in the layout, so a table of another layout cannot be
used.

``scripts/ir_report.py`` reads both rails' logs and fails when either drop
is over 2%, when a line it needs is missing or appears twice, when the
analysed power differs from the raised total by more than 1%, or when the
six pad currents of a rail do not add up to the rail's current within 2%.

The analysis runs in OpenROAD. On release 1.3's layout at 1 x, the router's
own solver built 125,458 resistors for VDD and read 0.41%, where
OpenROAD's built 964,020 and read 0.49%, which is the sign-off command's own
figure for that layout (0.485% in signoff-9). The solver that agrees with
sign-off was kept (tools/ names the router).

Power that the analysis used, per rail (typical corner):

============================= ================= ================= =================
Layout                        1 x, core cells   1.25 x, given     analysed (log)
============================= ================= ================= =================
release 1.1 (base)            41.91 mW          52.38 mW          52.40 mW
release 1.2 (ECO)             41.97 mW          52.47 mW          52.50 mW
release 1.3 (``evaporite64``) 50.21 mW          62.77 mW          62.80 mW
============================= ================= ================= =================

The whole workload power is higher (48.1 mW and 57.1 mW) because it
includes the pad cells.

Before and after:

============================ ====== ========================== =====================
Layout                       Rail   before (1 x scaled)        after (measured)
============================ ====== ========================== =====================
release 1.1 (base)           VDD    0.42% (signoff-5)          0.418% (5.02 mV)
release 1.1 (base)           VSS    0.42% (signoff-5)          0.422% (5.06 mV)
release 1.2 (ECO)            VDD    0.42% (signoff-7)          0.419% (5.03 mV)
release 1.2 (ECO)            VSS    0.42% (signoff-7)          0.422% (5.06 mV)
release 1.3                  VDD    0.61% (signoff-9)          0.607% (7.28 mV)
release 1.3                  VSS    0.50% (signoff-9)          0.505% (6.06 mV)
============================ ====== ========================== =====================

The measured figures equal the scaled ones to the digits that the records
gave. That is expected, because the analysis is static and linear in the
cells' currents. The limit is 2% on each rail.

The release 1.2 and 1.3 rows are run ir125-1 on the working builds, whose
routed DEFs are the releases' (SHA-256 ``7d8d41bd…61`` and ``6b9275db…41``),
with the power tables of release 1.2's clean-clone build (signoff-7's) and of
signoff-8. For release 1.1 the table came from ``signoff run
signoff/evaporite.toml --only power`` on the base's routed DEF
(``be116c15…7e``, copied to the final DEF as ``make final`` does), which read
48.07 mW. The whole runs below repeat the release 1.2 and 1.3 rows.

The check was seen to fail on bad input (``make ir-125-fault``, on each
product):

::

   IR125 FAIL: VDD drop 0.607% over the bar 0.1%
   IR125 FAIL: the analysis cannot be read: build/e64/flow/ir125/fault/cut/VDD.log: 0 lines for drop_v

Supply pad currents
-------------------

From the same analysis, at 1.25 x the workload's power. The current of a pad
is the sum over the grid's wire pieces that run from its bond pad into the
grid, so it includes the pad cell's rails on every metal level.

=================== ==== ================ ==================
Pad                 Rail ``evaporite``    ``evaporite64``
=================== ==== ================ ==================
``vdd_east_0``      VDD  8.69 mA          9.92 mA
``vdd_north_0``     VDD  7.96 mA          8.82 mA
``vdd_north_1``     VDD  8.82 mA          10.48 mA
``vdd_south_0``     VDD  10.85 mA         13.02 mA
``vdd_west_0``      VDD  5.07 mA          6.06 mA
``vdd_west_1``      VDD  2.33 mA          4.00 mA
``vss_east_0``      VSS  3.51 mA          4.14 mA
``vss_north_0``     VSS  9.34 mA          11.29 mA
``vss_north_1``     VSS  3.25 mA          3.78 mA
``vss_south_0``     VSS  9.21 mA          11.32 mA
``vss_south_1``     VSS  9.41 mA          11.76 mA
``vss_west_0``      VSS  9.01 mA          10.02 mA
total               VDD  43.72 mA         52.31 mA
total               VSS  43.73 mA         52.30 mA
=================== ==== ================ ==================

Each rail's total is within 0.1% of its power over 1.2 V. The south VDD pad
carries the most on both chips (10.85 and 13.02 mA), and ``vdd_west_1``,
farthest from the logic, the least.

The die-area goal
-----------------

The derivative's locked limits now hold a goal on ``die_area_um2`` between
6,780,000 and 6,890,000 um2. Run e64-goal, ``signoff run
signoff/evaporite64.toml --only lock,design,bench,placement,goals`` on the
working build of release 1.3, passed all six goal items::

   PASS  goals        6 of 6 items passed, 0 s
   die_area_um2/min   6.8422e+06 (at least 6.78e+06)
   die_area_um2/max   6.8422e+06 (at most 6.89e+06)

Mutant 17 at 32 lanes
---------------------

Record e64-mutant17 answers it. The proved module and everything that drives
it take no ``LANES``, which the RTL shows, and the proof was run again. Its
files never read the RTL, so that run repeats the 48-lag proof. The record's
timing argument still holds at 32 lanes, and ``make e64-mutant17`` (now in
CI) shows identical port traces for design and mutant with memory BIST
started at four points.

Whole runs
----------

Both whole runs were made from clean clones of commit ``a978d41`` (the
drop check and the derivative's goal), each with ``build/`` empty and the
locked limits beside it, side by side at eight threads each.

=================================== =================================================== ==========
Run                                 Verdict                                             Duration
=================================== =================================================== ==========
``make signoff`` (signoff-10)       SIGNOFF PASS evaporite: 32 passed; not applicable:  122 min
                                    levels, record; then ``make signoff: all passed``,
                                    base and ECO digests equal
``make signoff-e64`` (signoff-11)   killed by the kernel for want of memory during the  81 min
                                    sign-off command's checks, with both runs' DRC and
                                    antenna decks at once
``make signoff-e64`` (signoff-12)   SIGNOFF PASS evaporite64: 31 passed; not            67 min
                                    applicable: frozen, levels, record; then ``make
                                    signoff-e64: all passed``
``--release``, signoff-12's build   SIGNOFF PASS evaporite64: 32 passed; not            36 min
                                    applicable: frozen, levels (``record`` 18 of 18,
                                    ``goals`` 6 of 6, ``faults`` 2 of 2)
=================================== =================================================== ==========

signoff-10 rebuilt release 1.1's routed DEF (``be116c15…7e``) and the
ECO's (``7d8d41bd…61``) and passed every check of the sign-off command,
``goals`` 8 of 8 and ``faults`` included::

   PASS  drc          3 of 3 items passed, 3199 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 8 s
   SIGNOFF PASS evaporite: 32 passed; not applicable: levels, record
   IR125 PASS: VDD 0.419%, VSS 0.422% at 1.25 x power, bar 2%
   make signoff: all passed
   base: routed DEF equals release 1.1's (be116c15…7e)
   eco: routed ECO DEF equals release 1.2's (7d8d41bd…61)

Its drop report is identical to ir125-1's for release 1.2.

In signoff-11 the flow, the GDS and every own check of the derivative ran
(``IR125 PASS: VDD 0.607%, VSS 0.505%``), but the kernel stopped the
sign-off command's main process (7 GB) while signoff-10's DRC and antenna
decks ran beside its own, so ``make signoff-e64`` failed on ``sign-off``.
We stopped its leftover DRC processes, waited for signoff-10 to end and
ran ``make signoff-e64 FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` again in the
same clone (signoff-12). Every stage was up to date, so it ran the views,
the sign-off command, the antenna decks and the own checks alone.

signoff-12 passed every check of the sign-off command, with the die-area
goal among its six goal items, and both of its faults (the damaged
floorplan and the 48-lag cases) failed as they should::

   PASS  drc          3 of 3 items passed, 3498 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 152 s
   SIGNOFF PASS evaporite64: 31 passed; not applicable: frozen, levels, record
   IR125 PASS: VDD 0.607%, VSS 0.505% at 1.25 x power, bar 2%
   make signoff-e64: all passed

Its figures equal signoff-9's (setup +0.353 ns, hold +0.103 ns, 57.1 mW,
drop at 1 x 0.485%), and its drop report is identical to ir125-1's for
release 1.3.

``runs/signoff.csv`` keeps both configurations' rows. signoff-10's
``--record`` rewrote the evaporite rows with the same values, and the file
did not change. signoff-12's ``--record`` did the same for the evaporite64
rows. Release 1.2's record check on the committed file passes
(``signoff run signoff/evaporite_eco.toml --only lock,design,bench,record``
on signoff-10's build: ``record 4 of 4 items passed``), and release 1.3's
passes in its ``--release`` run below.

What failed or was not checked
------------------------------

- The power that the drop takes is the sign-off command's workload power
  for the same layout, read from its power check's table. The own check
  therefore runs after the sign-off command in ``make signoff`` and ``make
  signoff-e64``, and fails if that table is missing.
- The 1.25 x figures of release 1.0, and of runs signoff-3 and
  closure-slits, stay scaled in their records, because those layouts are no
  longer built.
- The drop was not run at the slow or fast corner, and the pad currents are
  static. No transient or dynamic drop was analysed.
- Release 1.3's whole run was not one pass from an empty build. signoff-11
  built everything from empty and was stopped for want of memory, and
  signoff-12 ran the sign-off command and the own checks on that build.
  Whole runs of the two products should not run side by side on a 47 GB
  machine.
