release-1.2: Evaporite-GRC release 1.2
======================================

Release 1.2 adds the checkerboard background of the memory BIST to release
1.1, built by the ECO in ``eco/`` (records eco-1 and eco-2). It is made from
commit ``46691c7``: the ECO's scripts of ``7897053`` and release 1.2's
hand-off views. A clean clone of ``7897053``, with ``build/`` empty and the
locked limits beside it, ran ``make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--record``: the base from this tree's flow (its routed DEF
equal to release 1.1's, SHA-256 ``be116c15…7e``), the patched copy and its
synthesis, the ECO with its antenna repair, the GDS and the views. The
committed views were still eco-1's, so the sign-off command's ``rebuilt``
failed on the abstract at once, and the run was stopped. The views that
this build made were committed (``46691c7``, views only), the clone was
fast-forwarded to it, and ``make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` ran again on the same build, which found every
stage up to date and ran the views, the sign-off command with ``--record``
(which wrote ``runs/signoff.csv``) on ``signoff/evaporite_eco.toml`` with
the antenna decks on the GDS beside it, the own checks and the base's digest
check. Then ``signoff run signoff/evaporite_eco.toml --release`` ran on the
same build.

==================================== ================================================ ==========
Run                                  Verdict                                          Duration
==================================== ================================================ ==========
``make signoff`` (signoff-7)         SIGNOFF PASS evaporite: 32 passed; not           51 min
                                     applicable: levels, record; then
                                     ``make signoff: all passed``
``signoff run ... --release``        SIGNOFF PASS evaporite: 33 passed; not           31 min
                                     applicable: levels
==================================== ================================================ ==========

The whole run's verdict line::

   SIGNOFF PASS evaporite: 32 passed; not applicable: levels, record

The release run's verdict line::

   SIGNOFF PASS evaporite: 33 passed; not applicable: levels

``lock`` passed with the ECO's configuration, which includes the locked
limits of ``evaporite``. ``rebuilt`` found all ten committed views under
``eco/views/`` equal to the build's. ``frozen`` passed its three items
(placement, pins and outline against the base's routed DEF). The
configuration's goals for the ECO passed with the other locked goals (8 of
8):

=================== ======== ============== =================================================
Goal                Measured Bound          Reason
=================== ======== ============== =================================================
``cells_moved``     0        at most 0      no cell of release 1.1 moves
``cells_removed``   0        at most 0      only decap and filler give way
``cells_added``     307      at most 315    the plan's 307 cells and up to 8 repair diodes
``nets_rerouted``   688      at most 706    626 changed nets and up to 80 neighbours
=================== ======== ============== =================================================

The sign-off command does not count the repair diode, a physical cell like
decap and filler, among ``cells_added``; the layout holds 307 logic cells
and ``eco_diode_0``. ``faults`` passed (the floorplan fault, which signoff-6
could not run because its build lacked the base's floorplan), and
``equiv`` and ``rtl`` passed against the patched copy's synthesis and RTL.
The release run passed ``record`` (17 of 17 figures within 2% of the ones
the whole run wrote), with ``lock``, ``rebuilt``, ``frozen`` and the goals
passing again; it leaves out the kit's extra DRC rules, as the command does
at a release over 10,000 cells. In the whole run the kit's DRC deck counted
no marker in 44 minutes and left uncounted the
768 Pad.fR markers inside the kit's cells where a bond pad meets its I/O
cell, as in release 1.1.

Own checks of ``make signoff``, each passed:

- base digest: routed DEF equal to release 1.1's before and after the run;
- ``antenna-gds``: kit deck 0 markers (1,528 s), layer-by-layer copy 0
  markers (1,380 s), all 15 pad input nets clean (signoff-6: 0 and 30);
- ``check-final``: 75 of 75, with ``final/decap_gaps`` at 0 stretches
  (signoff-6: 23), utilization 52.9%, spares 2.23% and 146.3 um on the 96
  groups with a free cell of every kind, decap 53.9%; and its fault;
- ``port-timing``: 34 ports, 3 corners, 3 modes, no negative slack;
  ``check-bond-pad``;
- ``eco-timing``: worst through the ECO's nets +1.866 ns setup (slow),
  +0.190 ns hold (fast, ``shift``), with the wires now read into the timer;
- ``spares-used-fault`` and ``scan-pair-fault``: each failed its damaged
  input as it should;
- ``gate`` on the ECO's routed netlist with the patched benches: three
  chains (2,757, 2,759 with the spare pair ``spare_44_0``, 2,758) flushed at
  both ``spi_cs_n`` levels, four-state reset (8,015 samples), memory BIST
  with both backgrounds and the quiet-cycle monitor (7 macros, 28 edges of
  ``A_BIST_EN``, 233 accesses before, 0 violations, result after 5,599 core
  cycles);
- ``eco-gate-faults`` and ``gate-pair-fault``: each damaged netlist failed,
  the bridge failing the checkerboard alone with ``BIST_FAIL_MAP``
  0b0010000;
- ``bist-bridge-rtl`` and ``bist-bridge-netlist``: solid passes, the
  checkerboard fails with map bank 1 alone.

Figures
-------

====== =============== =============== ===============
Mode   slow            typical         fast
====== =============== =============== ===============
func   +0.489 / +0.281 +1.693 / +0.180 +2.245 / +0.091
mbist  +0.489 / +0.281 +1.693 / +0.180 +2.245 / +0.091
shift  +1.574 / +0.281 +4.695 / +0.180 +6.273 / +0.091
====== =============== =============== ===============

Setup / hold slack in ns of the sign-off command, with extracted parasitics,
the bond pads in the constraints and 5% derate. Setup is ``spi_miso``'s as
in release 1.1; the fast corner's hold is +0.091 ns against release 1.1's
+0.085 ns.

=============================== ==============================================
Figure                          signoff-7 (release 1.1's signoff-5)
=============================== ==============================================
die, core                       2,513.7 um square, core 1,787.5 x 1,787.9 um
                                (unchanged)
utilization                     52.9% (cells 991,693 um2; 987,494)
synthesized cells               40,144 (40,139)
power, workload                 48.1 mW (48.1 mW)
static IR drop                  0.34% (0.34%)
clock                           slew 95 ps, skew 0.993 ns, latency up to
                                4.12 ns (unchanged)
wire length                     2,639,140 um (2,612,970 um)
DRC, LVS, antennas, routing     0 markers counted, clean, none, pass
coverage, mutants               99.5% lines, 99.0% branches; 29 of 30 (control
                                20 of 20)
=============================== ==============================================

What is open
------------

- Mutant 17 still survives (record closure-mutant17).
- The two delay cells on the write path were added for a hold miss that
  came from timing without wires (record eco-2); they stay in the layout.
- ``eco_background_tree`` (3,963 um) has no room for a repair diode; no
  deck flags it.
- The flop reach: with ``spare_44_0`` used, two logic cells beside group 44
  are 157.4 um from the nearest free spare flop (integration notes, Hand-off
  views).
