Building and signing off Evaporite-GRC
======================================

Evaporite-GRC is built by make from its own checkout into two chips of one
design, each a flat core with seven SRAMs inside a ring of 56 pads.
``evaporite`` has 24 lanes (48 lags). Its release 1.1 is the flow's own
layout, and its release 1.2 adds a checkerboard background to the memory
BIST by an ECO on release 1.1's routed layout. ``evaporite64`` has 32 lanes
(64 lags) and a layout of its own from synthesis, released as 1.3, and with
clock gates as 1.4. Releases 1.5 and 1.6 are releases 1.2 and 1.4 with the
supply feeds drawn anew (design review F1), and are what the tree builds.
The flow is a sequence of our own Tcl stages under make, with Python for
the floorplan, pins, the ECO and the checks. Which tool runs each step, and its
version, is listed in the tools folder's own notes (Tools, section Steps).

Every layout is built from the same tree, releases 1.1 to 1.4 with the
feeds of releases 1.5 and 1.6, so that their routed DEFs differ from those
released by the feed cuts alone (record padring-1):

======= ================================= ======================== ==================== ==================================
Release Sources                           Layout                   Views                Sign-off
======= ================================= ======================== ==================== ==================================
1.1     ``rtl/``, ``tb/``                 ``build/flow``           ``views/``           ``make signoff-base``,
                                                                                        ``signoff/evaporite.toml``
1.2,    the tree with ``eco/*.patch``     ``build/eco/flow``       ``eco/views/``       ``make signoff``,
1.5     (``build/eco/src``)                                                             ``signoff/evaporite_eco.toml``
1.3     the tree with ``eco/*.patch``     ``build/e64/flow``       ``e64/views/``       ``make signoff-e64``,
        and ``e64/lanes32.patch``                                                       ``signoff/evaporite64.toml``
        (``build/e64/src``)
1.4,    release 1.3's copy with           ``build/e64/power/flow`` ``e64/power/views/`` ``make signoff-power``,
1.6     ``e64/power.patch``                                                             ``signoff/evaporite64_power.toml``
        (``build/e64/power/src``)
======= ================================= ======================== ==================== ==================================

The flow
--------

``make`` runs the flow through placed timing: synthesis at the slow corner,
the floorplan with pads, macros, the keep-out corner and the power grid,
global placement, scan stitching and placed timing. ``make route`` goes on
through the clock trees, repair, spare cells and global and detailed
routing, and ``make final`` writes the GDS. Each stage can also be run by
its own target:

============= ===================================================================
Target        Stage
============= ===================================================================
``synth``     synthesis at the slow corner
``floorplan`` pads, macros, the keep-out corner and the power grid
``place``     global placement
``scan``      scan chains by location, the ``scan_en`` tree and legal placement
``timing``    placed timing at the slow corner, where ``make`` stops
``cts``       clock trees, and setup and hold repair at the slow and fast corners
``grt``       spare-cell groups, global route, antenna repair, timing and decap
``route``     detailed route and filler, where ``make route`` stops
``final``     the GDS, merged with the seal ring and fill
============= ===================================================================

Every stage writes into ``build/flow/<stage>/`` and is redone only when the
content of its inputs changes. Before a stage runs, ``scripts/stamp.py``
hashes every input (sources, constraints, the stage's scripts, the Makefile,
the settings and the tool versions) and rewrites the stage's stamp file only
when the hash differs. A file that is touched but not changed therefore
rebuilds nothing, while a new tool version rebuilds every stage.

The settings are kept by stage of the flow in ``flow/config.mk``. Those that
follow from the outline are kept per design: the routed cell area that sets
the core side S, and the spare-group and strap pitches derived from S. The
Makefile reads the file that ``DESIGN_SETTINGS`` names after
``flow/config.mk`` (``flow/evaporite.mk`` for the 48-lag chip,
``e64/flow.mk`` for ``evaporite64``) and stops if it lacks one of
``DESIGN_NAME``, ``ROUTED_CELL_AREA``, ``SPARE_PITCH``, ``STRAP_PITCH`` and
``STRAP_OFFSET``. A build folder under ``build/e64`` takes the derivative's
file alone, and every other folder the 48-lag chip's, so make stops before it
runs anything on a wrong pairing. ``make outline-guard-fault`` tries both
wrong pairings and must see make stop. The core is square and sized for 52%
utilization at the end of the flow, from the design's own first routed cell
area and the seven SRAMs. The derivation is in the Evaporite-GRC
specification, sections Floorplan and The 64-lag derivative.

``make final`` copies the routed DEF and merges it with the kit's cell
layouts into ``build/flow/final/evaporite.gds``, adding the seal ring and
fill. From this tree's RTL the flow builds release 1.1. ``make base`` builds
it at the thread count of its sign-off run and then runs ``make
check-base``, which holds the routed DEF to release 1.1's SHA-256
(``be116c15…7e``).

Release 1.2 by ECO
------------------

Release 1.2 is built from release 1.1 by an ECO (``mk/eco.mk``, record
eco-1). ``make eco-src`` copies the tree to ``build/eco/src`` and applies
the patches in ``eco/``, and stops if any hunk does not apply exactly.
``make eco-synth`` synthesizes the patched RTL. ``make eco`` runs
``scripts/eco_background.py`` on the base's routed DEF. It places the new
cells in free row space in place of decap and filler, routes the changed
nets with every other wire held, and repairs antennas. ``make check-eco``
holds the routed ECO DEF to signoff-7's (``7d8d41bd…61``). ``make
eco-final`` writes its GDS, and ``make eco-views`` and ``make
eco-update-views`` its hand-off views, all under ``build/eco``. ``make
eco-timing`` reports setup and hold through every net that the ECO changed,
and ``make eco-connections RUN=NAME`` lists the changed connections for a
run record.

The derivative
--------------

``evaporite64`` has targets of its own (``mk/e64.mk``) and builds everything
in ``build/e64``. ``make e64-src`` copies the tree to ``build/e64/src``,
applies the patches in ``eco/`` and then ``e64/lanes32.patch`` (``LANES`` =
32), and stops on any offset or fuzz. The copy is made afresh in a folder of
its own and then takes the old one's place file by file, so a run that reads
the copy meanwhile never finds a file missing. Every other derivative target
runs the Makefile's own target on that copy, with ``DESIGN_SETTINGS`` naming
``e64/flow.mk`` in place of ``flow/evaporite.mk``. ``make e64`` builds its
layout from synthesis to the routed database at the thread count of its
sign-off run.

No RTL, bench or constraint file is duplicated for the derivative. A change
that it needs in a script that both chips use must keep the 48-lag layouts
bit-identical, so ``make base`` must still give route-3's routed DEF and
``make eco`` signoff-7's routed ECO DEF.

Targets of the two products
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 32 22 22

   * - Task
     - ``evaporite`` (48 lags, releases 1.1 and 1.2)
     - ``evaporite64`` (64 lags, release 1.3)
     - ``evaporite64`` (release 1.4)
   * - patched copy of the tree
     - ``make eco-src``
     - ``make e64-src``
     - ``make power-src``
   * - synthesis
     - ``make synth``, ``make eco-synth``
     - ``make e64-synth``
     - ``make power-synth``
   * - cells by unit
     - ``make unit-count``
     - ``make e64-units``
     - none
   * - placed timing
     - ``make`` (``make timing``)
     - ``make e64-timing``
     - ``make power-timing``
   * - routed layout
     - ``make base`` (1.1), ``make eco`` (1.2)
     - ``make e64``
     - ``make power``
   * - routed DEF against its release
     - ``make check-base``, ``make check-eco``
     - ``make check-e64``
     - none
   * - GDS
     - ``make final``, ``make eco-final``
     - ``make e64-final``
     - ``make power-final``
   * - hand-off views, and their copy into the tree
     - ``make views``, ``make update-views``, ``make eco-views``,
       ``make eco-update-views``
     - ``make e64-views``, ``make e64-update-views``
     - ``make power-views``, ``make power-update-views``
   * - picture of the routed layout
     - ``make picture-final``, ``make eco-picture``
     - ``make e64-picture``
     - ``make power-picture``
   * - placement by unit
     - ``make unit-picture``
     - ``make e64-unit-picture``
     - none
   * - routed layout check
     - ``make check-final``
     - ``make e64-check-final``
     - in ``make signoff-power``
   * - port timing
     - ``make port-timing``
     - ``make e64-port-timing``
     - in ``make signoff-power``
   * - worst path of each datapath class
     - ``make path-classes``
     - ``make e64-path-classes``
     - none
   * - static drop at 1.25 x power, supply pad currents
     - ``make eco-ir-125`` (1.2)
     - ``make e64-ir-125``
     - in ``make signoff-power``
   * - gate-level checks of the routed netlist
     - ``make gate``, ``make gate-faults``
     - ``make e64-gate``
     - ``make power-gate``
   * - pad map in the integration notes, and its check
     - ``make pad-map RUN=NAME``, ``make check-pad-map``
     - ``make e64-pad-map RUN=NAME``, ``make e64-check-pad-map``
     - the check in ``make signoff-power``
   * - power record from a sign-off run
     - none
     - ``make e64-power-record``
     - ``make power-power-record``
   * - proofs against the earlier release
     - none
     - none
     - ``make power-proof`` (in CI and ``make signoff-power``)
   * - whole sign-off
     - ``make signoff-base`` (1.1), ``make signoff`` (1.2)
     - ``make signoff-e64``
     - ``make signoff-power``

``make picture`` draws the placed layout. ``make clock-report`` gives the
clock tree by sink group, and ``make path-classes`` the worst setup path of
each datapath class at the scan stage or after routing (``CLASS_STAGE=scan``
or ``route``).

Hand-off views
--------------

``make views`` builds the hand-off views from the routed layout into
``build/views`` (``build/eco/views`` for release 1.2, ``build/e64/views``
for release 1.3) without running the flow. They are the final GDS, the
abstract, a timing model per corner, the routed netlist with and without
physical cells, the parasitics and constraints, the pad map, the spare-cell
list and the scan order, with a manifest. The small ones are committed under
``views/``, ``eco/views/`` and ``e64/views/``, and every whole sign-off run
holds them to the build. The content of each view is tabled in the
Evaporite-GRC integration notes, section Hand-off views.

``make pad-map RUN=NAME`` writes the pad map into the integration notes from
the routed layout, and ``make check-pad-map`` holds it to the layout. The
derivative's map stands beside it between markers of its own, written by
``make e64-pad-map RUN=NAME`` and held by ``make e64-check-pad-map``, whose
own fault (``make e64-check-pad-map-fault``) swaps two of its pads and must
fail. ``make spares`` writes the spare-cell list with the spare rule's
figures.

Sign-off
--------

``make signoff`` signs off release 1.2 from a clean checkout. It builds the
base, the patched copy and the ECO, runs the sign-off command on the ECO's
configuration (``signoff/evaporite_eco.toml``: the patched design and its
synthesis, ``[frozen]`` from the base's routed DEF, and the ECO's own
goals), then the project's own checks on the ECO's layout, and checks the
base's digest again. Before the sign-off command it builds the hand-off
views, which the command holds to the committed ones. Every part runs, and
the target fails if any part failed. ``make signoff SIGNOFF_FLAGS=--record``
also writes ``runs/signoff.csv``. ``make signoff-base`` does the same for
release 1.1 with ``signoff/evaporite.toml``, without the ECO's own checks
and the drop at 1.25 times the power.

The project's own checks cover what the sign-off command does not measure:

================================ ===================================================== ==============================
Target                           Check                                                 Its fault
================================ ===================================================== ==============================
``check-final``                  the routed layout against its targets (utilization,   ``check-final-fault``
                                 the empty corner, pads, spare distance, decap,
                                 TopMetal2 spacing)
``port-timing``                  every port path at each corner in each mode, with     ``port-timing-fault``
                                 the bond pads counted
``ir-125``                       static drop of both core rails at 1.25 times the      ``ir-125-fault``
                                 workload's power, fed at each rail's six pads, and
                                 the current of each supply pad
``check-bond-pad``               the bond pad's capacitance in the constraints         ``check-bond-pad-fault``
                                 against the technology's figures
``antenna-gds``                  the kit's antenna deck and a stricter copy of it on   ``antenna-gds-fault``
                                 the final GDS, beside the sign-off command
``pad-ring-drc``                 the kit's main and maximal DRC decks on the pad       ``pad-ring-drc-fault``
                                 ring cut out of the final GDS, whose pads the
                                 sign-off command's DRC takes as black boxes
``eco-timing``                   setup and hold through every net that the ECO         none
                                 changed
``spares``                       the spare list, its used cells and the reach          ``spares-fault``,
                                                                                       ``spares-used-fault``
``views``                        the scan order traced through the routed netlist      ``scan-order-fault``,
                                                                                       ``scan-pair-fault``
``gate``                         scan flush, four-state reset and memory BIST with     ``gate-faults``,
                                 both backgrounds on the routed netlist                ``eco-gate-faults``,
                                                                                       ``gate-pair-fault``
``bist-bridge-netlist``          a bridge between two data bits that only the          the bridge itself
                                 checkerboard finds, on the netlist (and on the RTL
                                 with ``bist-bridge-rtl``)
================================ ===================================================== ==============================

``make ir-125`` takes each instance's power from the sign-off command's
workload run on the same layout and raises it by 1.25 before the analysis,
so it runs after the sign-off command. It fails over 2% on a rail, on a
report that it cannot read, and when the pad currents do not add up to the
power. Its fault sets the bar below the drop and cuts a line from one
rail's log, and must fail on both.

``make signoff-e64`` builds the derivative's GDS and views, runs the
sign-off command on ``signoff/evaporite64.toml`` and then the project's own
checks on its layout and routed netlist, as ``make signoff`` does for
release 1.2 but without the ECO's own checks.

``make signoff-power`` does the same for release 1.4 on
``signoff/evaporite64_power.toml``, and adds the power record of its layout
(``power-record`` and its fault), ``power-mutants`` and ``power-proof``. It then rebuilds
releases 1.1 to 1.3 from the tree and holds each to its routed DEF
(``make earlier-releases``: ``check-base``, ``check-eco`` and
``check-e64``). ``make check-power`` holds a rebuilt release 1.4 to its own
routed DEF.

``make e64-power-record`` (``make power-power-record`` for release 1.4)
reads the power check's files of a sign-off run on the layout, runs the
timer once more in OpenROAD with every register's data, scan, reset and
output pins quiet to get its clock-pin power, and writes the power by class,
by unit (each generated cell charged to the units of the registers and SRAMs
that it feeds, else to the registers that drive it), the clock trees by cell
with wire and pin switching apart, each clock gate's enable duty with the
registers behind it, the registers on ungated clocks with how often their
data change, the cells that layout added, and the largest nets. Its fault
takes one register out of the power table and must stop it.

Outside the whole sign-off, ``make equiv`` proves the placed netlist equal
to the RTL, ``make early`` runs the sign-off command's constraint checks on
the placed DEF, and ``make check-floorplan`` holds the placed design to the
floorplan and scan targets (``make check-floorplan-fault`` runs it on a
damaged copy). ``make bist-proof`` proves that the soft reset is on whenever
``bist_en`` is high, and ``make map-read-proof`` that the map banks' read
register holds the same word with and without mutant 17, each with claims
that must fail. ``make e64-mutant17`` runs the derivative's workload with
memory BIST started at four points on a copy with mutant 17, on the design
and on a control copy, and compares their port traces. ``make spi-frames``
runs the second bench of the chip (``tests/spi``: read frames cut short
inside their data bits or broken by ``rst_n``, and ``spi_miso`` outside a
read's data bits) on the RTL from X and with the SPI slave from all zeros,
and ``make spi-frames-fault`` runs it on a copy whose ``spi_miso`` register
lost its reset, which must fail (design review F2, record spi-1).

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` runs on a clean checkout and reports every step. It runs the
model's own tests and its case check, the test command (the sign-off
command's ``lock``, ``design``, ``bench``, ``mutants`` and ``coverage``
checks on ``signoff/evaporite.toml``), the flow through placed timing,
equivalence, the early sign-off run, the floorplan check and its fault, the
gate-level checks of the placed netlist and their faults, the kit's DRC
decks on the floorplan's supply pads and feeds (``make pad-ring-drc-early``)
and its fault, the SPI frames bench on the RTL (``make spi-frames``) and its
fault, the memory BIST and map read register proofs, and the bond pad check
and its fault. For
release 1.2 it makes the patched copy, runs ``lock``, ``design`` and
``bench`` on ``signoff/evaporite_eco.toml``, synthesizes the copy and runs
the memory BIST and the bridge on its netlist and RTL. For release 1.3 it
checks that the 32-lane cases in ``tests/cases/lanes32`` are the ones the
model generates (``model/gen_cases.py --lanes 32 --check``), makes the
derivative's copy (``make e64-src``), runs the outline guard's fault, runs
``lock``, ``design`` and ``bench`` on ``signoff/evaporite64.toml``, and runs
``make e64-mutant17`` and its fault (record e64-mutant17). For release 1.4 it
makes the patched copy (``make power-src``), runs ``lock``, ``design`` and
``bench`` on ``signoff/evaporite64_power.toml``, synthesizes the copy and
runs the memory BIST with both backgrounds on its netlist.

Releases
--------

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit ``722c6eb``, signed off by its whole run signoff-4
(SIGNOFF PASS) and its release run (record release-1.0). It is superseded
by release 1.1.

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit ``1fa7f91`` (record release-1.1). Its whole run
signoff-5 gave SIGNOFF PASS, and so did ``--release`` on the same build.
This tree still builds it (``make base``, ``make signoff-base``). Closed in
release 1.1 were the bond pads counted once, the port timing at every
corner, the 16 mA output pads and the MISO register's clock (record
closure-ports), and the antenna rule at the output pads' inputs on the GDS
itself (record closure-antenna). Closed before it were the outline at 52%
(closure-outline), the TopMetal1 and TopMetal2 slits (closure-slits), the
router markers at the VDD feeds (closure-feeds), the GatPoly fill grid and
Metal2 coverage (closure-fill), decap, placement by unit and the clock tree
by sink group (closure-floorplan), and the count of cells by unit and the
quiet cycles around the SRAMs' BIST enable (closure-tests).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``286d7b4``. From there on an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit message. Two have been made. Commit ``7f9b587`` makes the four 4 mA
output pads (``host_irq``, ``scan_out``) 16 mA pads, because the board's
10 pF and the bond pad leave the 4 mA pad's delay tables (design review,
finding H2). No logic changed. Release 1.2's patch in ``eco/`` (first made
as commit ``154c640``) adds the BIST's checkerboard background, because
solid backgrounds leave faults between two bits of one word untargeted.

Release 1.2
~~~~~~~~~~~

Release 1.2 is commit ``46691c7`` (record release-1.2). It adds a
checkerboard background to the memory BIST, selected by ``BIST_START[1]``,
to release 1.1, built as an all-layer ECO on release 1.1's routed layout
(records eco-1 and eco-2). The RTL and bench changes are the patches in
``eco/``. ``make eco`` adds 307 cells in free row space in place of decap
and filler, moves none, uses two spare cells for the new register and
re-routes the changed nets and 62 neighbours. The BIST's compares are
reductions with no per-bit point, so no metal-only ECO could make the
change.

From a clean checkout, ``make signoff`` gave SIGNOFF PASS at ``evaporite``
on the ECO's configuration (run signoff-7, 32 checks passed, with ``lock``,
``rebuilt``, ``frozen``, ``equiv``, ``rtl``, ``faults`` and the ECO's goals
among them), and every own check passed. ``signoff run
signoff/evaporite_eco.toml --release`` on the same build gave SIGNOFF PASS
too, and ``signoff/pending`` is empty. The main figures are tabled in
Evaporite-GRC, section Targets and results, and the others below, from
signoff-7 unless the row says otherwise. Layout figures that the ECO leaves
alone come from route-3, release 1.1's layout.

============================ ====================== =========================== ===========
Target                       Required               Measured                    Run
============================ ====================== =========================== ===========
setup, register paths        no violation           at least +0.674 ns          signoff-7
setup WNS, placed (trial)    at least -0.42 ns      +0.385 ns                   route-2
lanes                        24 to 32               24                          syn-2
core side                    square                 1,787.9 um                  signoff-7
pads                         14 a side              14 a side                   route-3
seal ring, fill              in the final GDS       in                          signoff-7
scan chains                  3, flushed on netlist  3 chains, pass              signoff-7
memory BIST quiet cycles     no access              0 violations                signoff-7
hand-off views               equal to the build     10 of 10 equal              signoff-7
ECO: cells moved, removed    0, 0                   0, 0                        signoff-7
ECO: cells added             at most 315            307                         signoff-7
ECO: nets re-routed          at most 706            688                         signoff-7
ECO: base                    release 1.1's DEF      SHA-256 equal               signoff-7
release bars                 SIGNOFF PASS           SIGNOFF PASS                release-1.2
============================ ====================== =========================== ===========

The ECO rows are the sign-off command's ``frozen`` figures against the goals
in the ECO's configuration. The repair diode is a physical cell and not
among the cells added. The sign-off setup WNS is that of ``spi_miso`` as in
release 1.1, with the bond pads counted on the ports. The worst setup item
other than output ports is ``scan_in[0]`` at +0.674 ns, also a port path.
Hold at the fast corner is +0.091 ns against release 1.1's +0.085 ns. The
antenna figure holds for the sign-off check and both GDS decks, and decap
leaves no gap in the rows that a decap cell fits. The port paths are timed
by ``make port-timing`` on the router's extraction.

Closed in release 1.2 (records under ``runs/``) were the checkerboard
background with its bridge-fault tests at RTL and on the routed netlist
(eco-1, design review E1 to E11), the ECO in its patch form with the patches
in ``eco/`` and the base from this tree (eco-2), the decap refill, the
antenna diode beside the failing gate and the ECO's timing with its wires
(eco-2), the spare list's used cells and the reach judged on the groups that
keep every kind free, and the trace of release 1.1's clock skew figure
(eco-clock). That skew of 0.993 ns is a lock-up latch's falling-edge latency
against a FIFO flop's rising edge, while register pairs that exchange data
differ by at most 0.275 ns. What stays open is listed in the Evaporite-GRC
integration notes, section Open items.

Release 1.3
~~~~~~~~~~~

Release 1.3 is the first release of ``evaporite64``, release 1.2's chip
(checkerboard background included) at ``LANES`` = 32 (record release-1.3).
It has 64 lags, and both sub-sum banks and all four map banks are full. Its
sources are a copy of this tree with release 1.2's patches and
``e64/lanes32.patch``, and its layout is a full one of its own from
synthesis, in ``build/e64``. The bench runs its twelve runs on the 32-lane
cases in ``tests/cases/lanes32``, which the model generates, and prints the
lags of every frame's map beside the two throughput figures.

A clean clone of commit ``7e47847``, with ``build/`` empty, ran ``make
signoff-e64 FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` (run signoff-9). It
rebuilt the copy, the layout of e64-route-2 (routed DEF SHA-256
``6b9275db…41``), its GDS and its views, and the sign-off command on
``signoff/evaporite64.toml`` gave::

   SIGNOFF PASS evaporite64: 31 passed; not applicable: frozen, levels, record

``make signoff-e64`` then reported every own check passed. ``signoff run
signoff/evaporite64.toml --release`` on the same build gave SIGNOFF PASS
too. The 48-lag chip stays a product: ``make signoff`` still builds and
signs off release 1.2, ``make base`` holds release 1.1's routed DEF to
route-3's, and ``make eco`` holds release 1.2's routed ECO DEF to
signoff-7's (``make check-eco``).

The main figures are tabled in Evaporite-GRC, section Targets and results,
and the others below, from signoff-9 unless the row says otherwise.

============================ ====================== =========================== ================
Target                       Required               Measured                    Run
============================ ====================== =========================== ================
setup, register paths        no violation           at least +0.641 ns          signoff-9
setup WNS, routed (flow)     no violation           +0.290 ns (``spi_miso``)    e64-route-2
hold WNS, routed (flow)      no violation           +0.081 ns (fast corner)     e64-route-2
cells, synthesis             about 31,000           46,635 at 32 lanes          e64-syn-1
cells at sign-off            62,000 locked          43,782 (at most 93,000)     signoff-9
lanes, lags                  32, 64                 32, 64                      e64-syn-1
core side                    square                 1,890.0 um                  e64-route-2
pads                         14 a side              14 a side                   e64-route-2
north-east corner            S/5 empty              empty in the DEF and GDS    signoff-9
seal ring, fill              in the final GDS       in                          signoff-9
scan chains                  3, flushed on netlist  3 chains, pass              signoff-9
memory BIST quiet cycles     no access              0 violations                signoff-9
hand-off views               equal to the build     10 of 10 equal              signoff-9
release bars                 SIGNOFF PASS           SIGNOFF PASS                release-1.3
============================ ====================== =========================== ================

The flow rows are the router's timing at the end of the flow, with the bond
pads counted on the ports as in sign-off, and the port paths are timed by
``make e64-port-timing`` on the same extraction. The sign-off setup WNS is
that of ``spi_miso``, as on the 48-lag chip. The worst setup item other than
output ports is ``scan_in[0]`` into the MISO register's scan input at +0.641
ns, also a port path. The goals check held the three bench figures to their
goals (4 of 4), which the function checks of record e64-function could only
compare by reading. The kit's DRC deck counted no marker, and the 768 Pad.fR
markers inside the kit's cells, where a bond pad meets its I/O cell, stay
uncounted as on the 48-lag chip. Decap leaves no gap in the rows that a
decap cell fits. The RTL check proved the next state of 9,826 of the 9,879
registers, and 53 of its 30,997 compare points rest on 20,000 random cycles
instead of a proof.

The cell count is 15,635 above the mission's 31,000, most of it in the 32
lanes of 785 cells each (record e64-syn-1). The locked figure of 62,000 is
twice that estimate, and the sign-off size check, which leaves buffers and
ties aside, allows 1.5 times it. The outline comes from the derivative's own
first routed layout, e64-route-1 (1,154,348 um2 of cells), through its own
settings in ``e64/flow.mk``, so it never takes the 48-lag outline (design
review, finding D4). The locked limits of ``evaporite64`` hold its die area
between 6,780,000 and 6,890,000 um2, around the 6,842,200 um2 of that
outline.

Release 1.4
~~~~~~~~~~~

Release 1.4 is ``evaporite64`` with its core power cut from 50.2 to 39.3 mW
on the sustained-tracking workload (records power-1 to power-4 and
release-1.4). It is release 1.3's copy with ``e64/power.patch``, which puts
clock gates in front of registers whose data hold: the upper 13 bits of each
lane accumulator, the broadcast copies and stage 1 of the correlator, the
SRAM read registers, the transform's four blocks, and the enabled registers
of the register file, frame port, memory BIST, drain, delay line, FIFO and
SPI core side. Every gate's test enable is ``scan_en``. Its layout in
``build/e64/power`` keeps release 1.3's outline and flow settings
(``e64/power.mk``), so the die, pad ring, pad map, empty corner and SRAM
places are the same, and its configuration
``signoff/evaporite64_power.toml`` (name ``evaporite64-power``) includes the
locked ``evaporite64`` limits with release 1.3's checks, faults, bench and
workload, and adds the goals on the core and pad power.

A clean clone of commit ``815d9b4``, with ``build/`` empty, ran ``make
signoff-power FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` (run signoff-14). It
rebuilt the copy, the layout of power-4 (routed DEF SHA-256
``cfb586bd…76``), its GDS and its views, and the sign-off command on
``signoff/evaporite64_power.toml`` gave::

   SIGNOFF PASS evaporite64-power: 31 passed; not applicable: frozen, levels, record

Every own check passed but the damaged netlists, where the cut scan chain
failed the flush with another report line than release 1.3's fault
expected. With that expectation changed (``make power-gate-faults``,
commit ``7652766``), ``make power-gate``, ``make earlier-releases`` and
``make check-power`` passed on the same build, and ``signoff run
signoff/evaporite64_power.toml --release`` on it gave SIGNOFF PASS (32 passed). The first
whole run, signoff-13, had failed only the fault of finding D2, whose patch
still named release 1.3's design file (record release-1.4). ``make check-power``
holds a rebuilt release 1.4 to its routed DEF, beside ``check-base``,
``check-eco`` and ``check-e64`` for releases 1.1 to 1.3.

============================ ====================== =========================== ================
Target                       Required               Measured                    Run
============================ ====================== =========================== ================
core power, workload         at most 45.2 mW        39.264 mW (1.3: 50.214)     signoff-14
pad power, workload          at most 6.919 mW       6.850 mW (1.3: 6.851)       signoff-14
whole power, workload        -                      46.114 mW (1.3: 57.065)     signoff-14
setup, register paths        no violation           at least +0.643 ns          signoff-14
setup WNS, sign-off          no violation           +0.438 ns (``spi_miso``)    signoff-14
hold WNS, sign-off           no violation           +0.095 ns (fast corner)     signoff-14
setup WNS, routed (flow)     no violation           +0.369 ns                   power-4
hold WNS, routed (flow)      no violation           +0.069 ns (fast corner)     power-4
cell area, routed            1.123 to 1.194 mm2     1,163,716 um2 (52.1%)       signoff-14
cells, synthesis             62,000 locked          45,896 (at most 93,000)     signoff-14
static drop, 1.25 x power    2% a rail              0.408% VDD, 0.411% VSS      signoff-14
supply pad current, most     -                      10.11 mA (VDD south)        signoff-14
mutants                      85% and 70%            27 of 30, 19 of 20          signoff-14
hand-off views               equal to the build     10 of 10 equal              signoff-14
============================ ====================== =========================== ================

Release 1.4's gates against release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make power-proof`` makes both releases' source copies (``e64-src``,
``power-src``) and runs the jobs of ``tests/formal/power/proofs.toml`` with
``scripts/power_proof.py``, four at a time (``POWER_PROOF_PARALLEL``): each
module that ``e64/power.patch`` changes against release 1.3's, from reset, in
function mode, at ``LANES`` = 32, in the team's equivalence tool where it
serves (``tools/``) and otherwise in SymbiYosys on a miter that
``scripts/proof_miter.py`` writes. Each job with a bad input runs again on a
copy of release 1.4 with that patch (``tests/formal/power/faults``), which
must give a counterexample trace. The target fails on any job that does not
give the result it expects, on a time-out, an error or a missing trace, and
writes ``build/e64/power/proof/results.txt``. ``POWER_PROOF_ONLY`` and
``POWER_PROOF_SKIP`` name jobs to run or leave out; a skipped job is named in
the last line. ``scripts/trace_table.py`` prints a job's trace as a table.

In run power-proof (commit ``639f7d2``) all 32 jobs passed in 259 s, each
proof unbounded (record power-proof); the longest is the correlator array's,
253 s. It runs in ``make signoff-power`` and as the last step of CI
(336 s there, in a CI run of 1,312 s on commit ``8f17b14``).

Releases 1.5 and 1.6
~~~~~~~~~~~~~~~~~~~~

Releases 1.5 and 1.6 are releases 1.2 and 1.4 with the supply feeds drawn
anew (design review F1, record padring-1). The feeds' straps on the six VDD
pads start on each pad's own TopMetal2 pin, and the flow had drawn an array
of TopVia2 cuts onto the pad's bus there, on top of the pad's own cuts,
which its LEF does not show. The merged cuts broke the kit's TV2.a and TV2.b
in the GDS of every release up to 1.4; the sign-off command's DRC takes the
kit's pads as black boxes and so passed them. ``flow/pdn.tcl`` now draws no
cuts onto a pad's bus where the strap starts on the pad's own pin. Each
routed DEF loses those cuts alone (1,136 on ``evaporite``, 1,152 on
``evaporite64``), so every cell, wire, timing and power figure is that of
releases 1.2 and 1.4, and the committed views are unchanged. The digests
that ``check-base``, ``check-eco``, ``check-e64`` and ``check-power`` hold
are those of the new layouts. ``make pad-ring-drc`` runs the kit's main and
maximal decks on the pad ring of the final GDS in ``make signoff``, ``make
signoff-e64`` and ``make signoff-power``, and CI runs them on the
floorplan's supply pads, each with its fault.

From a clean clone of commit ``88d17da``, with ``build/`` empty, ``make
signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` built release 1.5 (the base,
the patched copy, the ECO and its GDS, each digest equal to the pinned one),
gave SIGNOFF PASS at ``evaporite`` on the ECO's configuration and passed
every own check, the pad ring check over the whole ring of the final GDS
among them (run signoff-18, record release-1.5). In another clean clone of
that commit, ``make signoff-power`` built release 1.6 and gave SIGNOFF PASS,
but its pad ring check failed when the maximal deck crashed in one of its
worker threads (signoff-17). Commit ``da23118`` runs each deck with one
thread; brought to it, the same clone reran ``make signoff-power`` on the
same build, which rebuilt nothing, gave SIGNOFF PASS, passed every own
check and held releases 1.3 and 1.5, rebuilt in that clone, to their
digests (signoff-19, record release-1.6). ``signoff/pending`` does not
exist: nothing is open. The ``--release`` runs were made on builds of the
same layouts at commit ``5ffc6b5`` (records release-1.5 and release-1.6).
The sign-off command's figures all equal those of releases 1.2 and 1.4, so
``runs/signoff.csv`` did not change.

============================ ====================== ============================= ============================= ================
Target                       Required               Release 1.5                   Release 1.6                   Run
============================ ====================== ============================= ============================= ================
sign-off command, whole run  SIGNOFF PASS           32 passed                     31 passed                     signoff-18, -19
sign-off command, release    SIGNOFF PASS           33 passed                     32 passed                     release rows
setup WNS, sign-off          no violation           +0.489 ns (``spi_miso``)      +0.438 ns (``spi_miso``)      signoff-18, -19
hold WNS, sign-off           no violation           +0.091 ns                     +0.095 ns                     signoff-18, -19
port paths, bond pads        no violation           +0.410 ns                     +0.369 ns                     signoff-18, -19
static drop, 1.25 x power    2% a rail              0.418% VDD, 0.422% VSS        0.408% VDD, 0.411% VSS        signoff-18, -19
supply pad current, most     -                      10.95 mA (VDD south)          10.18 mA (VDD south)          signoff-18, -19
DRC, sign-off command        no marker              0                             0                             signoff-18, -19
DRC, pad ring                no marker counted      0 (whole ring, 184 cells)     0 (whole ring, 296 cells)     signoff-18, -19
antennas, own decks          no marker              0                             0                             signoff-18, -19
============================ ====================== ============================= ============================= ================

The VDD pads now feed the core through their own cuts alone, so the pad
currents moved a little: the most loaded pad carries 10.95 mA against 10.85
on ``evaporite`` and 10.18 mA against 10.11 on ``evaporite64``.
