release-1.4: Evaporite-GRC release 1.4, evaporite64 power recovery
====================================================================

Release 1.4 is ``evaporite64`` with its core power cut by clock gates in
front of the registers whose data hold, and the chip otherwise unchanged:
same function, ports, pad cells, pad ring and map, die, empty corner, SRAMs,
modes, clocks, corners and budgets. Its sources are release 1.3's copy with
``e64/power.patch`` on top, its layout is its own in ``build/e64/power``
with release 1.3's outline and flow settings, and its configuration is
``signoff/evaporite64_power.toml`` (name ``evaporite64-power``), which
includes the locked ``evaporite64`` limits and adds the power goals. The
power record power-1 named the changes, and power-2 to power-4 built them in
three steps.

It is made from commit ``815d9b4``. A clean clone of that commit, with
``build/`` empty and the locked limits beside it, ran ``make signoff-power
FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` (run signoff-14): the copy, its
synthesis and layout, the GDS and the views, the sign-off command with
``--record`` and the antenna decks beside it, and the project's own checks,
the power record and the mutant traces. Its routed DEF was power-4's
(SHA-256 ``cfb586bd…76``, equal to the working build's), its GDS had the
same content as the working build's (``strmcmp`` found no difference), and
the committed views were equal to the ones it built. The sign-off command
gave SIGNOFF PASS, and every own check passed but one: the damaged netlist
with a cut scan chain failed the scan flush as it should, but with wrong
bits on chain 1 instead of the "seen never" line that the fault expected
(section Own checks). The expectation was changed for release 1.4 in
commit ``7652766``, the clone was brought to it, and ``make power-gate``
(the gate-level checks and all six damaged netlists), ``make
earlier-releases`` and ``make check-power`` ran on the same build.
``signoff run signoff/evaporite64_power.toml --release`` ran on the same
build too, with its own output folder, beside those checks.

signoff-13 was the same whole run from a clean clone of ``aed9ef9``. Its
sign-off command passed 30 checks and failed ``faults``: the configuration
still took release 1.3's fault patch for finding D2, which edits
``e64/design.json`` and so left release 1.4's bench untouched ("no item of
bench went from pass to fail"). Commit ``815d9b4`` gives release 1.4 its
own copy of that patch, on ``e64/power/design.json``, which
``--only faults`` then passed (2 of 2) before signoff-14 started.

Commits after ``7652766`` change documents, records and the record file
only.

======================================== ================================================ ==========
Run                                      Verdict                                          Duration
======================================== ================================================ ==========
``make signoff-power`` (signoff-13,      SIGNOFF FAIL evaporite64-power: 30 passed;       stopped
``aed9ef9``)                             failed: faults
``make signoff-power`` (signoff-14,      SIGNOFF PASS evaporite64-power: 31 passed; not   110 min
``815d9b4``)                             applicable: frozen, levels, record; then
                                         ``make signoff-power: failed: gate-faults``
gate checks, earlier releases and        all passed (six damaged netlists; digests of     34 min
digest on the same build (``7652766``)   releases 1.1 to 1.4)
``signoff run ... --release``            SIGNOFF PASS evaporite64-power: 32 passed; not   47 min
                                         applicable: frozen, levels
======================================== ================================================ ==========

The whole run's verdict line::

   SIGNOFF PASS evaporite64-power: 31 passed; not applicable: frozen, levels, record

The release run's verdict line::

   SIGNOFF PASS evaporite64-power: 32 passed; not applicable: frozen, levels

The whole run took 110 minutes: the flow to the routed database in about
two minutes, the GDS merge 38 minutes, the sign-off command 58 minutes (its
DRC deck 57 of them, the antenna decks alongside) and the own checks about
10 minutes. The release run wrote its own folder and ran beside the own
checks' rerun, so it took longer than release 1.3's. ``lock`` passed with
the configuration, which includes the locked ``evaporite64`` limits.
``rebuilt`` found all ten committed views under ``e64/power/views/`` equal to
the build's. The goals passed (8 of 8): the three bench figures and the die
area of the locked limits, and the core power (39.264 mW, at most 45.2) and
pad power (6.850 mW, at most 6.919) of the configuration. ``faults`` passed
both items. The release run passed ``record`` (19 of 19), with the rows that
the whole run wrote for ``evaporite64-power`` beside release 1.3's
``evaporite64`` rows, which it left as they were. The mutation check caught
27 of 30 and 19 of 20, coverage was 99.5% of lines and 99.0% of branches,
and the size check counted 45,896 cells against the 93,000 that it allows.

Power
-----

The power check's figures on the workload (``+test=workload
+case_set=lanes32``, ``func``, typical corner, 8.333 ns), release 1.3 from
signoff-12 and release 1.4 from signoff-13:

========================== ========= ========= =========
Class (mW)                 1.3       1.4       Change
========================== ========= ========= =========
Whole chip                 57.065    46.114    -10.951
Core (whole less pads)     50.214    39.264    -10.950
Internal                   37.319    28.659    -8.660
Switching                  19.642    17.352    -2.290
Leakage                    0.103     0.104     +0.001
Clock trees                8.908     6.377     -2.531
Sequential                 29.147    21.477    -7.670
Combinational              10.356    9.766     -0.590
SRAMs                      1.802     1.643     -0.159
Pads                       6.851     6.850     -0.001
========================== ========= ========= =========

By unit, from ``make power-record`` of each whole run (power-1 for release
1.3, signoff-14 for release 1.4):

================================== ========= ========= =========
Unit (mW)                          1.3       1.4       Change
================================== ========= ========= =========
correlator lanes                   24.350    22.422    -1.928
clock trees                        8.908     6.377     -2.531
pads                               6.851     6.850     -0.001
transform: DFT                     3.203     1.919     -1.284
correlator broadcast and control   2.300     1.818     -0.482
tracker                            1.719     1.730     +0.011
sub-sum banks                      1.662     1.247     -0.415
map banks                          1.584     0.912     -0.672
transform: power                   1.126     0.327     -0.799
transform: averaging               1.072     0.121     -0.951
SPI and registers                  0.816     0.184     -0.632
correlator feed and slot control   0.625     0.641     +0.016
delay line                         0.602     0.433     -0.169
frame port                         0.411     0.154     -0.257
transform: control                 0.393     0.103     -0.290
correlator drain                   0.385     0.097     -0.288
sample FIFO                        0.381     0.330     -0.051
open-loop model                    0.314     0.314     +0.000
memory BIST                        0.259     0.030     -0.229
filler, decap, diodes, spares      0.087     0.088     +0.001
resets and clock muxes             0.015     0.015     +0.000
================================== ========= ========= =========

The core power is 21.8% below release 1.3's and 5.94 mW under the bar of
45.2 mW; the pad power is 0.02% below release 1.3's. Both are goals of the
configuration, and both passed.

Each change, in the order in which it was built, with its saving on the
workload and the routed cell area without filler and decap:

======================================= ========= =========== ============ ======
Change                                  Core (mW) Saving (mW) Cell area    Record
                                                              (um2)
======================================= ========= =========== ============ ======
release 1.3                             50.214    -           1,170,976    power-1
lane accumulators' upper parts, group   45.498    4.716       1,174,291    power-2
copies and stage 1, SRAM read registers                       (+3,315)
transform                               41.288    4.210       1,168,069    power-3
                                                              (-6,222)
register file, frame port, BIST, drain, 39.264    2.024       1,163,717    power-4
FIFO drop count, delay line, SPI read                         (-4,352)
holding register
======================================= ========= =========== ============ ======

The cell area stays in the band of design review finding P1 (1.123 to 1.194
mm2): 1,163,716 um2 at sign-off, 52.1% utilization against 52.4% for
release 1.3.

The attempts were judged on their routed layouts with the command's power
check alone (``--only power``, each with its own ``--out``), not with the
router's power report at the clock tree or placement stage. The workload's
activity exists only for a routed netlist, which the command simulates, and
the flow reaches the routed database in under two minutes, so the routed
figure was both the quicker and the only exact one.

Not built in this release, with power-1's estimates: new clock-tree settings
(smaller leaf and upper buffers, about 1 mW), setup buffers where slack is
large (under 0.5 mW) and a second gate behind the tracker's pair clock for
its correlator sums (about 0.4 mW). The gates met the bar with margin, and
each of these would reopen timing closure. Leaf fanout (P4) and the pads
(P2) are not levers, and no change left the area band.

Timing
------

====== =============== =============== ===============
Mode   slow            typical         fast
====== =============== =============== ===============
func   +0.438 / +0.259 +1.674 / +0.173 +2.233 / +0.095
mbist  +0.438 / +0.259 +1.674 / +0.173 +2.233 / +0.095
shift  +1.627 / +0.259 +4.743 / +0.173 +6.311 / +0.095
====== =============== =============== ===============

Setup / hold slack in ns of the sign-off command, as for release 1.3. Setup
at the slow corner is ``spi_miso``'s output path (+0.353 ns in release 1.3);
the worst setup item other than an output port is ``scan_in[0]`` into the
MISO register's scan input at +0.643 ns. Hold at the fast corner is +0.095
ns, from the drain's write register ``sub_wr_data[63]``, now behind a clock
gate, into the sub-sum SRAM's data input (+0.103 ns in release 1.3). The
clock slew at every register clock pin is at most 89.8 ps at the typical
corner (limit 150 ps), the latency 3.30 ns to the frame port's launch clock
(3.38 ns before) and the skew 0.90 ns across all clocks.

Own checks
----------

Own checks of ``make signoff-power`` in signoff-14, each passed unless said:

- ``antenna-gds``: kit deck 0 markers, layer-by-layer copy 0 markers, all 15
  pad input nets clean;
- ``check-final``: 75 of 75, utilization 52.1%, spares 2.26% (25,665 um2)
  and 146.1 um on the 115 groups with a free cell of every kind, decap 53.4%
  of the row area and no gap that a decap fits, the TopMetal2 spacing, the
  empty keep-out corner, pads and bond pads; and its fault;
- ``port-timing``: 34 ports, 3 corners, 3 modes, worst +0.369 ns
  (``spi_miso``, slow, router's extraction; +0.290 ns in release 1.3);
  ``check-bond-pad``;
- ``ir-125``: 0.408% VDD and 0.411% VSS at 1.25 x power (49.10 mW a rail),
  largest pad current 10.11 mA (``vdd_south_0``), 40.90 mA a rail; and its
  fault;
- ``power-record``: 46.114 mW, 0.000 mW unattributed; and its fault;
- ``power-mutants``: "MUTANTS PASS: mutants 21, 26 and 98 give the design's
  output trace in every run", the control differing in every run but
  ``spi_reset``;
- ``spares-used-fault``: failed its damaged layout as it should;
- ``e64-check-pad-map``: "PAD MAP PASS: doc/integration.rst holds the map of
  build/e64/power/flow/final/evaporite.def (run e64-route-2)", so release
  1.4's pads are exactly release 1.3's;
- ``gate`` on the routed netlist: three chains of 3,294, 3,294 and 3,293
  flops flushed at both ``spi_cs_n`` levels, four-state reset (8,015
  samples), memory BIST with both backgrounds and the quiet-cycle monitor;
- ``bist-bridge-rtl`` and ``bist-bridge-netlist``: solid passes, the
  checkerboard fails with map bank 1 alone;
- the damaged netlists (``gate-faults``) failed in signoff-14. The scan
  flush failed the cut chain as it should, but its report lacked the
  expected "seen never" on chain 1::

    CHAIN 1 spi_cs_n=1 expected 3294 seen 2695 wrong 1791 unknown 0 of 3550 bits
    SCAN FLUSH FAIL: 2 chain passes wrong
    scan_flush failed cut_scan_chain without the line ^CHAIN 1 spi_cs_n=1 .*seen never

  The fault cuts chain 1 at its middle flop (``u_dop.u_avg.average[11]``)
  and feeds its scan input from its own data input. In release 1.3 that
  input was the flop's enable multiplexer, which held its value through
  shift, so the pattern never arrived. In release 1.4 the register sits
  behind a clock gate and its data input is the new average, which toggles
  with the other shifting flops. ``power-gate-faults`` takes release 1.3's
  six damaged netlists and expects chain 1 to fail with either line while
  chains 0 and 2 pass; on the same build all six failed as they should
  (``make power-gate``, 102 s).

Earlier releases
----------------

``make earlier-releases`` rebuilt releases 1.1 to 1.3 from the tree in
the same clone, and each routed DEF equals its release's::

  base: routed DEF equals release 1.1's (be116c15c72bd4cb6b237e562010421a644d656f95b7912414b4b75ae3ad8f7e)
  eco: routed ECO DEF equals release 1.2's (7d8d41bddc38f0d4b080f0a4489f5a6bca410844d1cc9173aceae1f9239aee61)
  e64: routed DEF equals release 1.3's (6b9275db84031b9478c7df50e118d8040bb1916f220bdde9d11a2eb96e16b341)
  power: routed DEF equals release 1.4's (cfb586bd0662f51f3a81227ecdc06b7903cacd34522ad9d96bd993b530dcf976)

Not checked
-----------

- signoff-14 was one pass from an empty build for the sign-off command and
  every own check but the damaged netlists, which ran again on the same
  build after their expectation was changed. No single uninterrupted pass
  of ``make signoff-power`` with every part passing was made.
- The power is measured at the typical corner only, from a zero-delay
  simulation of the workload, so glitch power is left out.
- The changes were not judged with the router's power report at the clock
  tree stage (section Power).
