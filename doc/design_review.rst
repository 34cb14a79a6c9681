Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later by reading the plan
against the requirements. Each finding below holds a failing case that could be
shown, the fix that the design now carries (or the reason for none), and the
test or run that covers it. Bench runs are named as in the testbench
(``+test=NAME``); layout runs are recorded in the runs table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Sample clock +50 ppm against a core clock at -50 ppm: 6,000 surplus
       pairs a second overflow the FIFO after about 1 ms, and a slow sample
       clock left the slot's behaviour open.
     - serious
     - Integration rule (sample clock at most half the core clock, from one
       reference). A slot starts only on a pair in the FIFO and slot-rate
       registers advance only on a taken pair. A full FIFO drops and counts
       the pair in ``DROP_COUNT``, status and frame header.
     - ``ppm +ppm=100``, ``ppm +ppm=-100``; ``workload`` at exact 2:1 clocks
   * - R2
     - A delay under 16 samples reads a word that is still in the packing
       register and returns a sample 4,096 old.
     - serious
     - Every completed word is written to the SRAM before any read can need
       it, and only the word still being packed is served from its register.
     - ``delay`` (0, 7, 8, 15, 16, every delay up to 16, 4,095, slips across
       a word boundary)
   * - R3
     - ``wf_data`` launched by ``core_clk`` is timed against the divided clock
       at -5.9 ns without an exception.
     - serious
     - Output registers on ``wf_launch``, one core period after ``wf_clk``:
       25 ns setup and 8.3 ns hold with no exception.
     - ``func`` and ``mbist`` output timing of ``wf_*`` at both corners
   * - R4
     - ``rst_n`` rising between bits of an SPI frame starts the bit counter
       mid-word and writes another register.
     - serious
     - A frame is accepted only if ``spi_cs_n`` fell after ``rst_n`` was
       released; one under way is ignored until ``spi_cs_n`` rises.
     - ``spi_reset`` (release in each bit of a frame)
   * - R5
     - Full-scale sub-sums give a power of 64 x 2^32; a 32-bit average wraps
       and a peak leaves as a small value.
     - serious
     - Host-set power shift, saturating 32-bit add, sticky flag in status and
       frame header.
     - ``fullscale``
   * - R6
     - BIST started with the datapath live accesses a macro in the cycle
       before or after ``A_BIST_EN`` changes, which the datasheet forbids and
       the behavioural model does not show.
     - serious
     - BIST start sets the soft reset, the engine keeps ``A_BIST_MEN`` low a
       cycle either side of each ``A_BIST_EN`` edge, the wrappers assert the
       rule.
     - ``bist`` (started in mid-traffic, wrapper assertion live); BIST on the
       final netlist with traffic before it and a quiet-cycle monitor at
       every macro
   * - R7
     - A facing pair of map banks brings up to 246 nets out of a 40 um
       channel with about 128 derated tracks.
     - serious
     - Channels that two macros' pins face are at least 100 um wide.
     - Global route with no overflow at the channel mouths, congestion map
       committed
   * - R8
     - A read-modify-write through the role multiplexer and a 32-bit adder
       after a 6.5 ns SRAM clock-to-output takes about 9.2 ns.
     - serious
     - Every ``A_DOUT`` is registered beside its macro; the cycle is counted
       in the latencies.
     - Placed timing at the slow corner with the SRAM paths listed
   * - R9
     - A commit at a sub-sum boundary inside a map steps each lag's series and
       smears the peak, and nothing marks the frame.
     - minor
     - Commits apply at the next map boundary, the average restarts, the
       frame header carries the model epoch.
     - ``model_sweep``
   * - R10
     - Decap in every free site before routing leaves no site for late
       diodes and spare cells.
     - minor
     - Spares after global placement, antenna repair at global route, decap
       leaving about 1% of sites free, filler after routing.
     - Routed design's antenna and spare-distance checks
   * - R11
     - The cell limit of 62,000 reads as twice the planned 31,000.
     - not adopted
     - None. The figure is a ceiling against a runaway netlist; the design is
       held near 31,000 by setting ``LANES`` after the first synthesis.
     - Cell count in the runs table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At ``M`` = 2 a commit during map A swaps the banks and restarts the
       average before the transform reads map A, so the frame holds A + B
       under the new epoch, scaled with the new power shift.
     - serious
     - Every filled bank carries its map's tag (epoch, restart, ``M``,
       shifts, drops); the transform and the frame port use that copy.
     - ``model_sweep`` (``M`` = 2, commit in mid-map)
   * - S2
     - ``spi_cs_n`` rising four core cycles after the last bit of a write
       resets the request toggle, which the core sees as a second request
       with cleared address and data.
     - serious
     - ``spi_cs_n`` clears only the bit counter and framing state; the request
       toggle and held address and data are reset by ``rst_n`` alone.
     - ``regs`` (chip select raised half an ``spi_sck`` period after the last
       edge)
   * - S3
     - A host that loads the next coefficient set while a commit is pending
       gets a mix of the two sets at the boundary.
     - serious
     - While a commit is pending, shadow writes are rejected and set
       ``STATUS.SHADOW_ERROR``; ``COMMIT`` reads back the pending bit.
     - ``regs``
   * - S4
     - In capture (``test_mode`` = 1, ``scan_en`` = 0) the sample, SPI and core
       flops share ``core_clk`` through different trees, and no mode checks
       hold between them.
     - serious
     - The shift mode leaves ``scan_en`` free, so capture paths across the
       merged domains are timed at 40 ns and their hold is fixed at every
       corner.
     - ``shift`` mode timing at the slow and fast corners
   * - S5
     - A bypass of the packing register and one written word reaches only
       delay ``p + 8`` at word position ``p``, so delays 9 to 15 are wrong at
       most positions.
     - serious
     - No bypass word is needed: every completed word is in the SRAM before
       it is read, and only the word being packed comes from its register.
     - ``delay`` (every delay from 0 to 16)
   * - S6
     - In scan the ``wf_launch`` registers are clocked by the divider, whose
       flops carry scan data, and ``spi_cs_n`` idle high holds the SPI flops
       in reset, so the chains lose bits.
     - serious
     - In ``test_mode`` the frame port's registers are clocked by
       ``core_clk``, and ``spi_cs_n`` and the soft reset reset no flop.
     - Scan shift simulation through every chain on the final netlist, with
       ``spi_cs_n`` at both levels

Results
-------

Every finding above has been run on the design as it stands. Bench runs pass
in every run of the sign-off command's bench check; layout figures come from
the routed layout route-2 and its whole sign-off run signoff-3 (runs table).

.. list-table::
   :header-rows: 1
   :widths: 6 60 20

   * - Id
     - Result
     - Run
   * - R1
     - ``ppm`` at +100 and -100 ppm passes: frames before the first drop
       match the model, and the first drop is flagged in the frame header.
     - bench
   * - R2, S5
     - ``delay`` steps every delay from 0 to 16 through every packing
       position and passes. A copy of the RTL with the packing bypass one
       sample off failed 1,427 of 1,544 frame bytes.
     - bench
   * - R3
     - The frame port is timed against ``wf_clk`` without an exception, and
       setup and hold pass in ``func`` and ``mbist`` at every corner.
     - signoff-3
   * - R4
     - ``spi_reset`` releases ``rst_n`` in each bit of a frame and passes.
       The crossing check's entry for ``rst_n`` into the SPI domain gives
       this arming as its reason in all four configurations (crossings-1).
     - bench
   * - R5
     - ``fullscale`` saturates sub-sums, power and average and passes.
     - bench
   * - R6
     - ``bist`` starts BIST in mid-traffic with the wrapper assertions live
       and passes. On the placed and the routed netlists (route-1, route-2), BIST is
       started after 3,000 cycles of traffic (258 functional accesses at the
       macros), and a monitor bound into the kit's SRAM models checks the
       rule at each macro's pins: all 7 macros see both edges of
       ``A_BIST_EN`` with no access in the cycle before or the cycle that
       first samples the new value. The engine leaves exactly one such
       cycle on each side: with the monitor set to two, every macro fails.
       A netlist copy whose map bank 1 takes ``A_BIST_MEN`` from
       ``A_BIST_EN`` still passes BIST and fails the monitor at both edges
       (``make gate-faults``).
     - bench, ``make gate``
   * - R7
     - Global route leaves one track of overflow on one Metal2 edge in the
       map banks' channel, with free tracks beside it (tightest area 91%
       of what detailed routing can fill), and detailed routing ends with no
       routing violation.
     - route-2
   * - R8
     - Every SRAM read path meets setup with 0.65 to 0.81 ns at the slow
       corner after placement.
     - place-1
   * - R9, S1
     - ``model_sweep`` commits in mid-map at ``M`` = 2 and passes. A copy of
       the RTL whose drain passes on the live tag instead of the map's own
       failed ``model_sweep``, ``fullscale`` and ``regs``.
     - bench
   * - R10
     - Diodes at global route and in three rounds after routing leave no
       antenna violation (52, 1 and 1 before each round); decap then takes
       every gap it fits, 55.5% of the row sites, and filler 2.59%.
     - route-2
   * - R11
     - 40,266 cells at 24 lanes, 9,000 above the plan's figure and well
       under the ceiling; the count by unit puts the excess in the plan's
       estimates, not in dead logic.
     - syn-2, units-1
   * - S2
     - ``regs`` raises ``spi_cs_n`` half an ``spi_sck`` period after the last
       edge of a write, and at several later points, and checks the written
       register and an untouched one. A copy that clears the held data on
       ``spi_cs_n`` fails. The case's exact fault is not visible at the
       ports: the duplicate write goes to address 0, which is read-only.
     - bench
   * - S3
     - ``regs`` writes every shadowed register while a commit is pending:
       each write is rejected, ``SHADOW_ERROR`` is set and the pending bit
       reads back. A copy that accepts the writes fails.
     - bench
   * - S4
     - The shift mode leaves ``scan_en`` free, and setup and hold pass at the
       slow, typical and fast corners.
     - signoff-3
   * - S6
     - Every chain shifts a pattern through in exactly its length on the
       routed netlist, with ``spi_cs_n`` high and low. A netlist copy with an
       SPI flop reset by ``spi_cs_n`` fails with ``spi_cs_n`` high.
     - ``make gate``

Release 1.1 findings
--------------------

The hand-off review of release 1.0 raised the cases below. Layout figures
come from the routed layout route-3 and its whole sign-off run signoff-5,
trial runs from the records closure-ports and closure-antenna (runs table).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The route stage's extraction took each of a bond pad's six plates for
       a wire over the substrate, 1.64 pF on every port net, and reported
       ``spi_miso`` at -2.572 ns (route-2). The sign-off extraction holds
       no parasitics for the port nets, so it counted no bond pad at all.
     - serious
     - The constraints add the bond pad to every port as wire load, 0.346 pF
       for setup and 0.101 pF for hold, from the technology LEF's area and
       fringe figures, and the flow's extraction leaves the bond pads out.
     - ``make check-bond-pad`` and its fault, ``make port-timing``,
       signoff-5
   * - H2
     - With the bond pad counted, the four 4 mA output pads (``host_irq``,
       ``scan_out``) drive 10.35 pF, past the end of their delay tables at
       10 pF, and the sign-off electrical check failed on them (trial
       timing-1).
     - serious
     - Every output pad is ``sg13g2_IOPadOut16mA``, whose tables reach 15 pF
       (a change of the pad ring in the RTL).
     - signoff-5
   * - H3
     - With the bond pad counted, ``spi_miso`` kept 0.348 ns (trial
       timing-1). Its register's falling-edge inverter hung below a leaf of
       the balanced tree, 0.53 ns after the mean of the SPI port registers
       (signoff-4).
     - moderate
     - The inverter takes the SPI clock from the clock mux, as a
       ``sg13g2_inv_8`` beside it. ``spi_miso`` keeps +0.489 ns.
     - ``make port-timing``, signoff-5
   * - H4
     - No check judged the antenna rule on the nets into the output pads,
       whose abstract carries no gate area.
     - moderate
     - A diode beside each output pad's input, placed before global
       routing, and the kit's antenna deck and a stricter copy of it on the
       final GDS (``make antenna-gds``), which a long Metal2 wire drawn onto
       a pad input fails.
     - ``make antenna-gds``, ``make antenna-gds-fault``
   * - H5
     - Memory BIST started with ``test_mode`` high: the soft reset then acts
       on no flop, the delay line keeps accessing ``u_dly_ram``, and the
       wrapper's assertion fires at the ``bist_en`` edge (the access rule of
       finding R6).
     - moderate
     - None in the RTL. The memory BIST procedure requires ``test_mode``
       low, as the integration notes say.
     - simulation trial, mut-3 record

Release 1.2 findings
--------------------

Release 1.2 adds a checkerboard background to the memory BIST as an ECO on
release 1.1's routed layout. The change (the specification's Memory BIST
section, the interface document's register table and Memory BIST section,
and the RTL change) was reviewed by a reviewer who had only the
requirements, the specification and the change. E1 to E5 are its findings.
E6 to E11 are cases that the plan of the ECO already answers, kept here with
the test or run that covers each. Layout figures come from the ECO run eco-1
and the whole sign-off run signoff-6 (runs table); release 1.2 as signed off
is eco-2 and signoff-7, where every check named below passed again.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The RTL is changed in place, not as a patch applied to a copy, so
       ``make`` from the new RTL can no longer build release 1.1's database.
       An ECO applied to a database built from the new RTL would invert every
       odd bit twice, and the checkerboard would run as a solid background.
     - serious
     - The ECO's base is rebuilt by release 1.1's own flow from its own
       commit, and the target fails unless the routed DEF's digest equals
       the one recorded for release 1.1 (route-3, signoff-5). The new RTL is
       only synthesized, for the equivalence check of the ECO's netlist. The
       requirements' patch form is not used: the frozen sources are kept by
       the release 1.1 commit instead.
     - ``make base`` (digest check), signoff-6 ``frozen``, ``equiv``, ``rtl``
   * - E2
     - A spare flop and a scan multiplexer alone give the select no load
       enable. It would follow ``wr_data[1]`` on every core cycle, drop to 0
       on a ``CTRL`` write during a checkerboard run (all seven map bits set
       on good memories), and sample the SPI domain without qualification.
     - moderate
     - The ECO puts a load multiplexer on ``bist_request`` (the D net of
       ``bist_start``) ahead of the scan multiplexer, as the RTL has it.
     - bench (``bist``: ``CTRL`` written during the checkerboard run),
       signoff-6 ``equiv``, ``crossings``
   * - E3
     - The write data have no per-bit point either: one net reaches all 288
       ``A_BIST_DIN`` pins. 144 pins must move to a new tree spanning the
       macros, and 144 gates join the read compares, with no count against
       the spare cells, their reach or timing.
     - moderate
     - Counted before the edit (record eco-1): one XOR after ``write_bit``
       feeds a new tree to the 144 odd pins, and an XOR on each odd read bit
       where it enters the compare, since the compares are reductions with
       no XOR. There are 24 spare XORs within reach of the compares, so the
       ECO places new cells in free row space in place of decap (all-layer).
     - record eco-1, ``make eco-timing``, signoff-6 ``slack``
   * - E4
     - The register table gave ``BIST_START`` as RW, although a write with
       bit 0 = 0 changes nothing and the register reads back only
       ``BACKGROUND``.
     - minor
     - Marked WO/RO, with the ignored write stated.
     - bench (``bist``: ``BIST_START`` = 0 written after the run)
   * - E5
     - The load and clear rules stood in four places, and one sentence read
       as if ``rst_n`` cleared ``SOFT_RESET``.
     - minor
     - The rules stand in the interface document. The specification keeps
       where the inversion sits and why.
     - bench (``resets``: ``CTRL`` reads 1 after ``rst_n`` in a run)
   * - E6
     - The bridge fault could be put into the sign-off bench.
     - none
     - The sign-off bench holds the maximum of twelve runs and may not reach
       inside the design. It runs the checkerboard fault-free inside the
       ``bist`` run, and the bridge stands in the project's own benches.
     - ``make bist-bridge-rtl``, ``make bist-bridge-netlist``,
       ``make gate-faults``
   * - E7
     - A spare flop has no scan pins, so the new register would leave scan
       incomplete, and the chain tracers would lose the chain at it.
     - none
     - A spare multiplexer with its select on ``scan_en`` stands in front of
       the spare flop, spliced between two flops of one clock leaf. Both
       tracers take the pair as one scan element, and each fails on a pair
       whose select is moved to a tie net.
     - ``make gate`` (scan flush), ``make views``, ``make scan-pair-fault``,
       ``make gate-faults``
   * - E8
     - An own check of base layers or placement could stand beside the
       sign-off command's.
     - none
     - None is written. The command's ``[frozen]`` table holds placement,
       pins and outline to the rebuilt base, with the removed decap and
       filler cells as its exceptions.
     - signoff-6 ``frozen``
   * - E9
     - A used spare cell could still be listed as free to the next ECO, and
       the 150 um rule be judged on groups that have lost cells.
     - none
     - The spare list marks every spare used or free from the layout's
       connections, and the reach is judged on groups that still hold a free
       cell of every kind, with a figure for each kind. The ECO takes its
       group from those that keep the rule.
     - ``make spares``, ``make spares-used-fault``, ``make check-final``
   * - E10
     - The new flop's clock pin could split a clock leaf or join the wrong
       tree.
     - none
     - The flop joins a leaf of the tree that clocks the BIST engine and the
       register file, which had fewer than eight sinks (count in record
       eco-1).
     - record eco-1, signoff-6 ``clocks``, ``electrical``
   * - E11
     - The select could be loaded by a start written during a run, or
       cleared by soft reset.
     - none
     - It is loaded only with ``bist_request`` and cleared only by ``rst_n``.
     - bench (``bist``, ``resets``), signoff-6 ``equiv``

Review of the 64-lag derivative
-------------------------------

``evaporite64`` (release 1.3) is release 1.2's chip at ``LANES`` = 32 with a
layout of its own. Its plan was reviewed by a reviewer who had only the
requirements, the whole plan with the derivative's part, its locked limits
and the released specification. The review worked the SRAM capacity, the
transform, drain and frame budgets, the frame port's bandwidth (2,056 bytes
every 133 us against 30 MB/s), the pads, the IR limit and the reserved
corner at 32 lanes and found them sound. D1 to D4 are its findings. Layout
figures come from the derivative's layout e64-route-2, and its whole
sign-off run signoff-9 judged the goals that cover D3 (runs table).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan read the locked cell figure of 62,000 as a ceiling. The
       sign-off size check allows 1.5 times that figure, so 62,000 admits
       93,000 cells, while a figure of 31,000 would fail the derivative's
       46,600 cells (1.503 times).
     - serious
     - None to the figure, which is twice the mission's estimate because
       synthesis settings alone move a count by about half. The plan says
       what the figure is and takes the planned size at 32 lanes, about
       46,600 cells, from the first synthesis. The records give the count
       against the mission's 31,000 with the excess by unit.
     - First synthesis at 32 lanes counted by unit: 46,635 cells, 15,635
       over the estimate, most of it in the 32 lanes of 785 cells (record
       e64-syn-1)
   * - D2
     - The frame checks compare received frames with cases made at 24
       lanes. At 32 lanes the first frame is 2,056 bytes with 64 in its lag
       field, against 1,544 bytes and 48 in the case, so every frame check
       fails, and the bench, gate simulation and mutation checks with it.
     - serious
     - The model generates the 32-lane cases into ``tests/cases/lanes32``
       beside the 48-lag set (``model/gen_cases.py --lanes 32``), and every
       run of the derivative's design file selects them with
       ``+case_set=lanes32``.
     - The derivative's twelve bench runs pass on its own cases. The
       ``[[fault]]`` of its sign-off configuration gives its bench the
       48-lag set and must fail ``bench``. Ten runs fail, at set-up, where
       the case's lane count differs from ``ID``, and the two runs that
       read no case pass (record e64-function).
   * - D3
     - ``bench_subsums_per_map`` had only a maximum. A swap counter that
       closes each map after 12 sub-sums still gives 2.0 cycles a pair and
       64 lags, so every goal passes for a 64-by-12 map.
     - minor
     - The derivative's limits hold ``bench_subsums_per_map`` to exactly 16
       (minimum and maximum) beside ``bench_map_lags`` of at least 64. The
       48-lag chip's frame checks already compare every frame's shape with
       the model.
     - Goals of the derivative's sign-off run: 16 sub-sums a map, at least
       and at most 16, in signoff-9 (4 of 4 goals). The function checks
       measured the same figure (e64-mut-1, record e64-function).
   * - D4
     - The outline is set by the routed cell area in the flow settings. A
       copy that changes only ``LANES`` keeps 959,498 um2, so ``S`` stays
       1,787.9 um and utilization reaches about 57%. The sign-off command
       does not catch it, because its utilization figure counts the
       bounding box of the cells.
     - minor
     - The settings that follow from the outline (routed cell area, spare
       and strap pitches) are kept per design, and the Makefile stops if a
       design's settings lack one. The derivative's own first routed layout
       (e64-route-1, 1,154,348 um2) sets its ``S`` to 1,890.0 um and its die
       to 2,615.76 um. With the outline fixed, the derivative's locked limits
       hold a goal on ``die_area_um2`` between 6,780,000 and 6,890,000 um2,
       around release 1.3's die of 2,615.76 um square (6,842,200 um2).
     - Own floorplan check at the end of the derivative's flow, 52% within
       a point: 52.4% in e64-route-2. The die-area goal passes in runs
       e64-goal and signoff-12.

Review of release 1.4, power recovery
-------------------------------------

Release 1.4 is ``evaporite64`` with its core power cut by at least 10% on the
sustained-tracking workload and the chip otherwise unchanged. Its plan was
reviewed by one reviewer who had the requirements and the whole plan with
the release 1.4 part, working cases against the built release 1.3. P1 to P6
are the findings. P7 is the case that the gates were shown on chosen stimulus
only, answered by the proofs of record power-proof. The power record power-1 measured release 1.3 before any
change, the attempts power-2 to power-4 each built a routed layout, and
signoff-14 is release 1.4's whole run (runs table).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan kept the die and let utilization follow the cell area, but
       the floorplan check at the end of the flow holds 52% within a point.
       With 698,804 um2 of SRAMs in a 1,889.76 um core, that bounds the
       routed cell area to about 1.123 to 1.194 mm2 against 1.171 mm2 in
       release 1.3, so removing about 2,660 two-input multiplexers would
       already fail it.
     - serious
     - The band is a constraint of the release. The power record counts
       each change's area, and a change that would leave the band is not
       built in release 1.4.
     - Routed cell area of each attempt (power-2 to power-4). The floorplan
       check in signoff-14: 1,163,716 um2 of cells, 52.1%
   * - P2
     - The plan offered weaker output pads. The only weaker pad's tables end
       at 10 pF, below the board load with the bond pad, so the electrical
       check and the pad map would change and ``spi_miso`` would lose about
       4.3 ns against +0.29 ns of slack, to save about 0.5 mW.
     - serious
     - The pads keep their cells. The bar is on the core power
       (``power_mw`` less ``pad_power_mw``) of at most 45.2 mW, with the pad
       power at most 1% above release 1.3's.
     - Goals ``core_power_mw`` and ``pad_power_mw`` of release 1.4's
       configuration in signoff-14: 39.264 mW
       (at most 45.2) and 6.850 mW (at most 6.919)
   * - P3
     - The per-instance power table cannot be summed by unit, because
       generated cells and nets carry no unit in their names and a flop's
       clock-pin power is inside its internal power.
     - minor
     - Each generated cell is charged to the units of the registers and
       SRAMs that its output reaches through logic (else to the registers
       that drive it), and the clock-pin power of every register comes from
       a run of the timer with its other pins quiet (``make
       e64-power-record``).
     - power-1: 0.000 mW of 57.065 mW left unattributed; clock pins 14.654 mW
   * - P4
     - Leaf fanout was named as a clock-tree lever, but the leaves already
       drive eight sinks, the kit's fanout limit that the electrical check
       enforces.
     - minor
     - Dropped. Release 1.4 keeps release 1.3's clock-tree settings.
     - none needed
   * - P5
     - The workload uses the shortest sub-sum, so the transform and frame
       port are busy about 51% of its cycles against about 7% at the
       default of 3,750 pairs, and their savings count more in flight.
     - minor
     - The bar stays on the workload, and the power record ranks each
       change by its expected saving on the workload and at the default
       sub-sum.
     - power-1, candidate table
   * - P6
     - The plan described the reflected broadcast as four 7-bit products.
       Each group copy holds eight 7-bit values with the dump flag (57
       flops), on the ungated core clock, while its data changes at most
       once in two cycles.
     - minor
     - Description corrected. The copies take their group's chain clock,
       whose gate opens exactly in the cycles after stage 1 can have
       changed. A register-level change, with no data-flow review needed.
     - power-1 gate duty table (chain gates 0.459), the locked bench on the
       patched copy (power-function), power-2
   * - P7
     - Several gates rest on a claim about when the data behind them can
       change (the group copies on the chain clock, the accumulators' upper
       bits on the carry against the product's sign, the drain's write
       registers held open by ``refresh``, the transform's step gate). The
       locked bench and the port traces show them on chosen stimulus only,
       and a gate that closes one cycle early in a state that the bench never
       reaches would ship.
     - serious
     - Each changed module is proved against release 1.3's module from
       reset in function mode, with the environment it needs proved by
       another job, and each proof is seen to fail on a bad input (``make
       power-proof``, in ``make signoff-power`` and CI). No counterexample
       from reset was found, so ``e64/power.patch`` is unchanged.
     - power-proof: 32 jobs, PROOF PASS; all unbounded (PDR, k-induction,
       the equivalence tool's proof or a path check)

Faults found after release 1.4
------------------------------

Two faults passed every test and the sign-off command on releases 1.2 and
1.4: one in the layout of all four releases, and one mutant of the RTL that
the chip's ports show. Releases 1.5 and 1.6 carry the layout fix; the RTL is
unchanged. A third finding is a weakness of the check that was added for the
first.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The kit's DRC deck finds TV2.a and TV2.b (TopVia2 width and space)
       over all six VDD pads of every release: the supply feeds' straps on
       TopMetal2 start on each VDD pad's own TopMetal2 pin, and the feeds
       drew an array of TopVia2 cuts onto the pad's bus there, where the pad
       has TopVia2 cuts of its own that its LEF does not show. The sign-off
       command's DRC takes the kit's pads as black boxes and checks nothing
       inside them, so it passed them.
     - serious
     - The feeds draw no cuts onto a pad's bus where the strap starts on
       the pad's own TopMetal2 pin (the VSS pads, which have none, keep
       theirs). Releases 1.5 and 1.6 are releases 1.2 and 1.4 rebuilt so:
       every routed DEF loses only those cuts. The kit's main and maximal
       decks now run on the pad ring (``make pad-ring-drc``, in ``make
       signoff`` and ``make signoff-power``), and on the supply pads of the
       floorplan in CI (``make pad-ring-drc-early``), each with a fault
       that puts one such cut back.
     - padring-1 (the VDD pads of release 1.2 fail), padring-2 (the whole
       ring of releases 1.5 and 1.6, and each fault), the whole runs signoff-18
       and signoff-19, ``pad-ring-drc-early`` and its fault in CI
   * - F2
     - The ``spi_miso`` register loses its reset (``rtl/spi_slave.sv``, the
       assignment of 0 under ``frame_rst_n``). A read frame cut short while
       ``spi_miso`` is high, or broken by ``rst_n``, leaves it high, and the
       next frame drives ``spi_miso`` high from ``spi_cs_n`` falling to the
       first falling ``spi_sck`` edge, where the interface says it is low.
       The locked bench never cuts a read inside its data bits.
     - minor
     - None needed in the design, which clears the register as specified.
       A second bench (``tests/spi``, listed in every sign-off
       configuration) cuts reads after 1, 7, 16 and 31 data bits and breaks
       one with ``rst_n``, and checks ``spi_miso`` right after ``spi_cs_n``
       falls, in every command and turnaround bit, and while ``spi_cs_n`` is
       high. ``make spi-frames`` runs it from X and with the SPI slave
       two-state from zeros; its fault (the mutant as a patch) fails every
       run but the first frame's from zeros.
     - spi-1; the test command in CI; mutation checks of signoff-15 to
       signoff-19
   * - F3
     - The pad ring check read each marker of the kit's decks in the top
       cell's coordinates, but a deck reports a marker inside the cell where
       it finds it, in that cell's coordinates. A fault inside one of the
       layout's own cells (a via or fill cell) over a ring cell landed far
       from the ring and was taken for a marker at the cut's edge: a
       TopVia2 cut 1.2 um wide in a cell of its own over a VDD pad passed
       the check.
     - serious (in the check)
     - The check places each marker at every placement of its cell before
       it judges it and compares it with the kit cells' own. Its fault
       (``tests/faults/feed_cut_on_pad.py --own-cell``) runs in ``make
       pad-ring-drc-fault`` beside the cut on the pad's own cuts.
     - padring-2 (the old check passes the fault, the new one counts 2
       TV2.a); the faults of signoff-18 and signoff-19

Mutation check
--------------

The sign-off command's mutation check (run mut-1, on the frozen RTL) caught 28
of its 30 mutants over all modules and 20 of 20 in control logic. The two
survivors are answered as follows. With the bench as it now stands, the check
catches 29 of 30 and 20 of 20 (runs mut-2 and mut-3), and every bench run
passes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 44 20

   * - Mutant
     - Change
     - Answer
     - Run
   * - 17
     - ``~bist_en`` stuck at 1 in the read strobe ``men & ren & ~bist_en``
       of ``u_map_ram2``'s read register.
     - No port shows it, with ``test_mode`` low or high. With
       ``test_mode`` low, a proof of the register file and BIST engine shows
       that the soft reset is on whenever ``bist_en`` is high, so no map bank
       has a functional access during BIST (``make bist-proof``; the same
       job with ``test_mode`` free fails, as it should). With ``test_mode``
       high the mutant's extra loads do happen, but the macro's output
       register changes only on a read, and the strobe marks exactly those
       reads, so an extra load takes the word that the register already
       holds. A proof on the kit's SRAM model at a reduced size shows the
       two read registers equal from the first read after reset on
       (``make map-read-proof``; the claim from reset itself and a register
       that misses BIST reads both fail, as they should). Only ``rst_n``,
       which clears the read register and not the macro's output, separates
       them before that read, and nothing uses map bank 2's data in that
       window. BIST started over SPI with ``test_mode`` high at four points
       of traffic (mid-frame and mid-transform) gave 176 to 326 extra loads a
       run and identical port traces against a copy with the mutant, over
       45,000 to 54,000 cycles. That run is not in the bench, which already
       holds the twelve runs that the sign-off command allows, and the
       mutant stays a survivor (29 of 30, control 20 of 20, run mut-3).
       On ``evaporite64`` (32 lanes) it survives too (e64-mut-1). The read
       register and everything that drives it take no ``LANES``, so the
       proof holds unchanged, and the same experiment at four points on the
       derivative's copy gives identical traces, while a control copy whose
       bank misses functional reads does not (``make e64-mutant17``, in
       CI).
     - ``make bist-proof``, ``make map-read-proof``, mut-3,
       ``make e64-mutant17``, record e64-mutant17
   * - 18
     - ``~shift[6]`` stuck at 1 in ``read_issue``, so that every write
       frame also issues a read of its address.
     - ``regs`` now reads ``ID``, writes ``TRK_LOCK_THRESH`` and then reads
       with the core clock stopped, which must return the previous read's
       data. The mutant returns the old value of ``TRK_LOCK_THRESH`` and
       fails. With the core clock running, a read frame always reloads the
       holding register in time, so no test with a running clock can see
       it.
     - bench, mut-2
   * - 21 (1.4)
     - In the soft-reset branch of group 0, ``group_dump_odd`` is loaded
       with 1 instead of 0.
     - Killed in function mode by the correlator array's proof against
       release 1.3 (job mutant21 of ``make power-proof``): two cycles after
       the soft reset ends it gives lanes 0 to 7 one more shadow load
       (``shadow_clk``'s enable at lane 0, step 5 of the trace), which neither
       release gives, so it shows in function mode at the array's
       pins to its lanes and not only through scan capture. At the chip's
       ports its traces are identical to the design's: a shadow word leaves
       only by shifting during a drain, and every real drain start falls in
       the cycle of group 0's own load, which overwrites the extra words
       first (``make power-mutants``); no proof covers the array's own
       outputs for it, since the lanes are stand-ins there.
     - power-proof, ``make power-mutants``
   * - 26 (1.4)
     - The transform's step gate always open (``srst | accept`` stuck at 1
       in its enable).
     - Killed by dop_ctrl's proof against release 1.3 (job mutant26 of
       ``make power-proof``): ``step`` counts between passes, so dop_ctrl's
       output ``sub_rd_addr`` moves while ``sub_rd_en`` is low (step 2),
       where both releases hold it. The sub-sum SRAM takes the address only
       with its enable and the DFT takes the delayed positions only in valid
       words, and the chip's port traces equal the design's (``make
       power-mutants``); no proof covers the chip's ports for it.
     - power-proof, ``make power-mutants``
   * - 98 (1.4, control)
     - The delay line's one-word cache never marked valid.
     - Killed by the delay line's proof against release 1.3 (job mutant98
       of ``make power-proof``): on a cache hit the mutant enables the delay
       SRAM for a read (``A_MEN``, step 20) where both releases take the
       cached word. At the delay line's own ports the port traces equal the
       design's with ``test_mode`` low: the SRAM's read register holds the
       word that the cache would have given, and a write to that word
       clears the cache (``make power-mutants``); a proof there would need
       the SRAM's contents, which the proof leaves free. With ``test_mode``
       high and BIST run beside traffic, the mutant reads the delay SRAM
       next to a change of ``bist_en``, which the macro forbids and its model
       does not show (finding H5).
     - power-proof, ``make power-mutants``

On release 1.4 the check draws its mutants from the patched sources and
catches 27 of 30 and 19 of 20 (power-fn). The bench is locked for this
release, so no test could be added to it. The proofs of release 1.4 against
release 1.3 (``make power-proof``, record power-proof) kill the survivors 21,
26 and 98, each in the proof of its module, outside the bench: each gives a
difference from release 1.3 inside its module (at the array's pins to its
lanes, at dop_ctrl's SRAM address, at the delay SRAM's enable), while at the
chip's ports their traces are identical to the design's. ``make
power-mutants`` runs each on a copy of the patched sources with the twelve
bench runs and seven runs with BIST started under ``test_mode``, and compares
their output traces with the design's: all are identical, while a control
with mutant 21 in every group differs. The sign-off command's own mutation
check still counts them as survivors, since it runs the bench alone.
