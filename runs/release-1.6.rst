release-1.6: Evaporite-GRC release 1.6, evaporite64 with the supply feeds drawn anew
====================================================================================

Release 1.6 is release 1.4 (``evaporite64`` with its power recovered) with
the supply feeds of ``flow/pdn.tcl`` as they are now: a strap on a VDD pad
draws no TopVia2 cuts onto the pad's bus, where the pad has cuts of its own
(design review F1, record padring-1). Its routed DEF differs from release
1.4's by 1,152 cuts and nothing else (SHA-256 ``0d4f89c5…81``); function,
netlist, cells, wires, views, configuration and limits are release 1.4's.

Sign-off run
------------

A clean clone of commit ``88d17da``, with ``build/`` empty and the locked
limits beside it, ran ``make signoff-power FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` (run signoff-17). It built release 1.6's copy,
layout, GDS and views; the sign-off command gave ``SIGNOFF PASS
evaporite64-power: 31 passed; not applicable: frozen, levels, record``, and
``antenna-gds`` passed, but ``pad-ring-drc`` failed when the maximal deck
crashed with signal 11 in one of its worker threads (record padring-2). The
run was stopped there by hand.

The clone was then brought to commit ``da23118``, which runs each deck of
the pad ring check with one thread and changes nothing else, and ran ``make
signoff-power FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` again on the same
build (run signoff-19): the copy was made afresh and no stage was redone
(every stage's inputs equal). Releases 1.3 and 1.5 were built in the same
clone by ``make e64 eco`` beside it. The run took 7,874 s and ended
``make signoff-power: all passed``, then held the earlier releases to their
digests (``e64``: ``65f779c2…b1``, base ``4177f9b2…a9``, ECO
``a470d252…b9``)::

   SIGNOFF PASS evaporite64-power: 31 passed; not applicable: frozen, levels, record

``record`` wrote its 17 figures to ``runs/signoff.csv``, each equal to
release 1.4's, so the file did not change. ``lock`` 2 of 2, ``rebuilt`` 10
of 10, ``goals`` 8 of 8, ``faults`` 2 of 2, DRC 3 of 3 in 4,916 s (the
kit's pads as black boxes), mutants 27 of 30 and 19 of 20, coverage 99.51%
and 99.02%. Setup +0.438 ns, hold +0.095 ns, power 46.1 mW (pads 6.85 mW),
static drop 0.328%.

Own checks of the same run, each passed:

- ``antenna-gds``: kit deck and strict copy, no marker.
- ``pad-ring-drc``: 296 ring cells (56 pads, 4 corners, 180 I/O fillers, 56
  bond pads) in one cut, one thread a deck run; main deck 768 markers, all
  the kit cells'; maximal deck 4,163, of which 619 the kit cells' and 3,544
  at the cut's outline; **0 counted, PAD RING DRC PASS** in 1,007 s.
- ``pad-ring-drc-fault``: 4 TV2.b counted (233 s) and 2 TV2.a counted in
  the cell of its own (219 s), each PAD RING DRC FAIL, as it should.
- ``port-timing`` (PORT TIMING PASS, 34 ports, worst +0.369 ns,
  ``spi_miso``), ``ir-125`` (0.408% on VDD and 0.411% on VSS, most loaded
  pad ``u_pad_vdd_south_0`` at 10.18 mA, 40.90 mA a rail) and its fault,
  ``power-record`` (46.114 mW, none unattributed) and its fault,
  ``power-mutants`` (MUTANTS PASS), ``power-proof`` (PROOF PASS, 32 jobs),
  ``check-bond-pad``, ``check-final`` and its fault, ``spares-used-fault``,
  the pad map, the gate-level checks and ``power-gate-faults``, and the
  bridge on the RTL and the netlist.

Earlier whole run
-----------------

The layout was built in a copy of the tree at commit ``5ffc6b5``, with
``build/`` empty: its routed DEF is the one that the commit pins in
``mk/power.mk``, and a clean clone builds the same digests (record
padring-1). In that copy ``make signoff-power FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` (run signoff-15) built the GDS and views and ran
the sign-off command on ``signoff/evaporite64_power.toml``::

   SIGNOFF PASS evaporite64-power: 30 passed; not applicable: lock, frozen, levels, record

``lock`` was not applicable because that copy had no locked limits beside it;
``signoff run ... --only lock`` there afterwards, with them, passed 2 of 2.
``record`` wrote its 17 figures to ``runs/signoff.csv``, each equal to
release 1.4's, so the file did not change. DRC passed 3 of 3 in 3,542 s,
noting 768 Pad.fR markers where a bond pad meets its I/O cell, not counted,
and the kit's pads as black boxes. The committed views were equal to the
built ones (``rebuilt`` 10 of 10). The mutation check ran the second bench
(``tests/spi``) beside the locked one: 27 of 30 and 19 of 20, as for release
1.4.

Own checks of the same make run:

- ``antenna-gds``: kit deck and strict copy, no marker.
- ``pad-ring-drc``: stopped by hand after 19 minutes, because its two deck
  runs (9.6 and 9.4 GB) and the sign-off run of release 1.5 beside it left
  the machine 2 GB; run again alone below.
- ``pad-ring-drc-fault`` (the VDD pads of a copy with one cut added in
  ``u_pad_vdd_north_0``): 4 TV2.b markers counted, PAD RING DRC FAIL, as it
  should (221 s).
- ``port-timing``: PORT TIMING PASS, 34 ports, 3 corners, 3 modes, worst
  +0.369 ns (``spi_miso``, slow corner, function mode), as release 1.4.
- ``ir-125``: 0.408% on VDD and 0.411% on VSS at 1.25 x power (bar 2%), as
  release 1.4; the most loaded supply pad is ``u_pad_vdd_south_0`` at
  10.18 mA (release 1.4: 10.11 mA), since the VDD pads now feed through
  their own cuts alone. Its fault failed both damaged inputs.
- ``power-record`` and its fault.
- ``power-mutants``: MUTANTS PASS, mutants 21, 26 and 98 give the design's
  output trace in every run; ``power-proof``: PROOF PASS, 32 jobs.
- ``check-final`` and its fault, ``spares-used-fault``, the pad map, ``gate``
  (scan flush, reset, memory BIST with both backgrounds on the routed
  netlist), ``power-gate-faults`` and the bridge on the RTL and the netlist:
  all passed.

``make signoff-power`` ended with ``failed: pad-ring-drc`` (the run stopped
by hand above) after 109 minutes, so its last step, ``make
earlier-releases``, did not run. ``make check-e64 check-power`` on the same
build passed (release 1.3's layout with the new feeds ``65f779c2…b1``,
release 1.6 ``0d4f89c5…81``); the base and ECO digests were held by
signoff-16's build (record release-1.5).

``make pad-ring-drc`` alone on the same build, on the 56 pads and 4 corners
(``PAD_RING_CELLS='sg13g2_(IOPad|Corner)'``), each side of the ring cut and
checked on its own (commit ``953074a``): main deck 40,544 markers on the
layout's cut, all of them given by the kit's cells alone; maximal deck 4,846,
of which 2,644 the kit's cells give alone and 2,202 lie at the cuts' edges;
**0 counted, PAD RING DRC PASS** in 2,460 s. The whole ring, with the I/O
fillers and bond pads, was not checked (record padring-1).

Release run
-----------

``signoff run signoff/evaporite64_power.toml --release`` on signoff-15's build,
with its own output folder and the locked limits beside it::

   SIGNOFF PASS evaporite64-power: 32 passed; not applicable: frozen, levels

in 43 minutes: ``record`` 19 of 19 figures within 2% of the whole run's,
``lock`` 2 of 2, ``rebuilt`` 10 of 10, ``goals`` 8 of 8, ``faults`` 2 of 2,
DRC 3 of 3 without the kit's extra rules, as at every release over 10,000
cells.

============================ ====================== =========================== ================
Target                       Required               Measured                    Run
============================ ====================== =========================== ================
core power, workload         at most 45.2 mW        39.264 mW                   signoff-19
pad power, workload          at most 6.919 mW       6.850 mW                    signoff-19
setup WNS, sign-off          no violation           +0.438 ns (``spi_miso``)    signoff-19
hold WNS, sign-off           no violation           +0.095 ns (fast corner)     signoff-19
port paths, bond pads        no violation           +0.369 ns (``spi_miso``)    signoff-19
static drop, 1.25 x power    2% a rail              0.408% VDD, 0.411% VSS      signoff-19
supply pad current, most     -                      10.18 mA (VDD south)        signoff-19
DRC, sign-off command        no marker              0 (pads as black boxes)     signoff-19
DRC, pad ring                no marker counted      0 (whole ring)              signoff-19
mutants                      85% and 70%            27 of 30, 19 of 20          signoff-19
============================ ====================== =========================== ================
