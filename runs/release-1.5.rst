release-1.5: Evaporite-GRC release 1.5, evaporite with the supply feeds drawn anew
==================================================================================

Release 1.5 is release 1.2 (``evaporite``, the checkerboard background of the
memory BIST by an ECO on release 1.1's routed layout) with the supply feeds
of ``flow/pdn.tcl`` as they are now: a strap on a VDD pad draws no TopVia2
cuts onto the pad's bus, where the pad has cuts of its own (design review
F1, record padring-1). Its routed ECO DEF differs from release 1.2's by
1,136 cuts and nothing else (SHA-256 ``a470d252…b9``), and so does the ECO's
base from release 1.1's (``4177f9b2…a9``); function, netlists, cells,
wires, views, configuration and limits are release 1.2's.

Sign-off run
------------

A clean clone of commit ``88d17da``, with ``build/`` empty and the locked
limits beside it, ran ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record``
(run signoff-18) in 10,609 s: it built release 1.1's layout with the new
feeds (``check-base``: ``4177f9b2…a9``), the patched copy, the ECO
(``check-eco``: ``a470d252…b9``), the GDS and the views, ran the sign-off
command and every own check, and ended ``make signoff: all passed``::

   SIGNOFF PASS evaporite: 32 passed; not applicable: levels, record

``record`` wrote its 16 figures to ``runs/signoff.csv``, each equal to
release 1.2's, so the file did not change. ``lock`` 3 of 3, ``rebuilt`` 10
of 10, ``frozen`` 3 of 3 (0 cells moved or removed, 307 added), ``goals`` 8
of 8, ``faults`` 1 of 1, DRC 3 of 3 in 3,411 s (768 Pad.fR markers where a
bond pad meets its I/O cell noted and not counted, the kit's pads as black
boxes), mutants 29 of 30 and 20 of 20 with the second bench. Setup +0.489 ns
(slow corner, function mode), hold +0.091 ns (fast corner), static drop
0.34%, power 48.1 mW.

Own checks of the same run, each passed:

- ``antenna-gds``: kit deck and strict copy, no marker.
- ``pad-ring-drc``: 184 ring cells (56 pads, 4 corners, 68 I/O fillers, 56
  bond pads), all with shapes of the layout's own within 10 um, in one cut;
  main deck 768 markers on the layout's cut, all given by the kit's cells
  alone; maximal deck 5,018, of which 619 the kit cells' and 4,399 at the
  cut's outline; **0 counted, PAD RING DRC PASS** in 1,181 s (two threads a
  deck run, as that commit ran them).
- ``pad-ring-drc-fault``: the cut on a VDD pad's own cuts, 4 TV2.b counted
  (303 s); the cut 1.2 um wide in a cell of its own, 2 TV2.a counted
  (233 s); each PAD RING DRC FAIL, as it should.
- ``views`` (scan chains of 2,758, 2,759 and 2,758 flops, spares 2.23%,
  146.3 um), ``port-timing`` (PORT TIMING PASS, 34 ports, worst +0.410 ns,
  ``spi_miso``), ``ir-125`` (0.418% on VDD and 0.422% on VSS at 1.25 x
  power, most loaded pad ``u_pad_vdd_south_0`` at 10.95 mA, 43.72 mA on
  each rail) and its fault, ``check-bond-pad``, ``check-final`` (75 passed)
  and its fault, ``eco-timing`` (+1.866 ns setup at the slow corner, +0.190
  ns hold at the fast corner in shift mode, through the ECO's nets),
  ``spares-used-fault``, ``scan-pair-fault``, the gate-level checks (scan
  flush, reset from X, memory BIST with both backgrounds) and their damaged
  netlists, ``gate-pair-fault``, and the bridge on the RTL and the netlist.

Earlier whole run
-----------------

A clean clone of commit ``5ffc6b5``, with ``build/`` empty and the locked
limits beside it, built the base, the patched copy and the ECO (``make
eco-final``: base and ECO digests equal to the ones the commit pins), then,
brought to commit ``e43f6fd`` (a change of the pad ring check alone, which
no stage reads), ran ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record``
(run signoff-16)::

   SIGNOFF PASS evaporite: 32 passed; not applicable: levels, record

``record`` wrote its 16 figures to ``runs/signoff.csv``, each equal to
release 1.2's, so the file did not change. ``frozen`` passed 3 of 3 against
the base's routed DEF: 0 cells moved or removed, 307 added, 688 nets
re-routed, as release 1.2. DRC passed 3 of 3 in 3,137 s, noting 768 Pad.fR
markers where a bond pad meets its I/O cell, not counted, and the kit's pads
as black boxes. Setup +0.489 ns, hold +0.091 ns, static drop 0.34%, power
48.1 mW, as release 1.2. The mutation check ran the second bench
(``tests/spi``) beside the locked one: 29 of 30 and 20 of 20.

Own checks of the same make run:

- ``antenna-gds``: kit deck and strict copy, no marker.
- ``pad-ring-drc``: stopped by hand after its first deck run on the whole
  ring's cut grew past 26 GB and left the machine no memory; its fault, which
  then started on the whole ring too, was stopped as well. Both ran again
  below, the check with each side of the ring on its own.
- ``views``, ``port-timing`` (PORT TIMING PASS, 34 ports, worst +0.410 ns,
  ``spi_miso``), ``ir-125`` (0.418% on VDD and 0.422% on VSS at 1.25 x
  power, most loaded pad ``u_pad_vdd_south_0`` at 10.95 mA, release 1.2:
  0.419%, 0.422% and 10.85 mA) and its fault, ``check-bond-pad``,
  ``check-final`` and its fault, ``eco-timing`` (worst through the ECO's
  nets +1.866 ns setup at the slow corner, +0.190 ns hold at the fast
  corner in shift mode), ``spares-used-fault``, ``scan-pair-fault``, the
  gate-level checks and their damaged netlists, and the bridge on the RTL
  and the netlist: all passed.

``make signoff`` ended with ``failed: pad-ring-drc pad-ring-drc-fault`` (the
runs stopped by hand) after 98 minutes, so its last two steps did not run;
``make check-base check-eco`` on the same build passed.

On the same build (commit ``953074a``), ``make pad-ring-drc`` on the 56 pads
and 4 corners (``PAD_RING_CELLS='sg13g2_(IOPad|Corner)'``), each side of the
ring cut and checked on its own: main deck 20,608 markers on the layout's
cut, all of them given by the kit's cells alone; maximal deck 5,104, of
which 2,584 the kit's cells give alone and 2,520 lie at the cuts' edges;
**0 counted, PAD RING DRC PASS** in 2,592 s. The whole ring, with the I/O
fillers and bond pads, was not checked (record padring-1). ``make
pad-ring-drc-fault`` (the VDD pads of a copy with one cut added in
``u_pad_vdd_north_0``): 4 TV2.b markers counted at the added cut, none
other, PAD RING DRC FAIL, as it should (193 s).

Release run
-----------

``signoff run signoff/evaporite_eco.toml --release`` on signoff-16's build, with
its own output folder, the clone at commit ``e43f6fd`` with the pad ring
check's script and make file of ``953074a`` (which no stage and no check of
the sign-off command reads)::

   SIGNOFF PASS evaporite: 33 passed; not applicable: levels

in 28 minutes: ``record`` 18 of 18 figures within 2% of the whole run's,
``lock`` 3 of 3, ``rebuilt`` 10 of 10, ``frozen`` 3 of 3, ``goals`` 8 of 8,
``faults`` 1 of 1, DRC 3 of 3 without the kit's extra rules, as at every
release over 10,000 cells.

============================ ====================== =========================== ================
Target                       Required               Measured                    Run
============================ ====================== =========================== ================
setup WNS, sign-off          no violation           +0.489 ns (``spi_miso``)    signoff-18
hold WNS, sign-off           no violation           +0.091 ns (fast corner)     signoff-18
port paths, bond pads        no violation           +0.410 ns (``spi_miso``)    signoff-18
ECO: cells moved, removed    0, 0                   0, 0                        signoff-18
ECO: cells added, nets       at most 315, 706       307, 688                    signoff-18
static drop, 1.25 x power    2% a rail              0.418% VDD, 0.422% VSS      signoff-18
supply pad current, most     -                      10.95 mA (VDD south)        signoff-18
DRC, sign-off command        no marker              0 (pads as black boxes)     signoff-18
DRC, pad ring                no marker counted      0 (whole ring)              signoff-18
mutants                      26 of 30, 14 of 20     29 of 30, 20 of 20          signoff-18
============================ ====================== =========================== ================
