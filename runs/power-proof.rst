power-proof: release 1.4's clock gates against release 1.3
==========================================================

Release 1.4 put 46 clock gates into 20 modules (``e64/power.patch``). This
record holds the proofs that each changed module keeps release 1.3's
function: release 1.3's module (the copy that ``make e64-src`` builds, with
``e64/lanes32.patch``, ``LANES`` = 32) against release 1.4's (the copy that
``make power-src`` builds), both from reset, with the same inputs in every
core cycle and the outputs compared in every cycle, in function mode
(``scan_en`` held low). Run power-proof is ``make power-proof
POWER_PROOF_PARALLEL=4`` on the working tree at commit ``639f7d2``, on the
two copies it made: 32 jobs, ``PROOF PASS: 32 jobs``, 259 s of wall time on
4 jobs at once. Every job is at the design's parameters (``LANES`` = 32);
none needed a smaller one.

.. code-block:: sh

   make power-proof POWER_PROOF_PARALLEL=4        # power-proof: PROOF PASS: 32 jobs, 259 s

``scripts/power_proof.py`` runs the jobs of ``tests/formal/power/proofs.toml``
and writes ``build/e64/power/proof/results.txt``. A job passes only with the
result it expects, an unbounded proof or a counterexample trace; a job that
times out, crashes, ends undecided or fails without a trace fails the run,
and so does a bad input that gives no counterexample.

How the proofs are built
------------------------

- Ten modules run in the team's equivalence tool (``tools/seq_equiv.sh``,
  see the tools folder for why and how): release 1.4's module is synthesized
  with its clock gates kept as the kit cell and proved against release 1.3's
  RTL from a reset with the registers free (not paired one to one), the gate
  cells read from the library as cells; a second job proves that netlist
  against release 1.4's own RTL. The tool's handling of a changed clock per
  register was seen to work: it proved these modules and gave a
  counterexample on each one's bad input.
- The others run in SymbiYosys on a miter that ``scripts/proof_miter.py``
  writes: each side flattened, both driven by the same inputs, every output
  compared at every step, and each reset low in the first step.
- **The clock gate's cell.** The wrapper ``clock_gate`` holds the kit's
  ``sg13g2_slgcp_1``. Its formal model (``tests/formal/kit_cells.sv``) is a
  latch open while ``CLK`` is low that holds ``GATE | SCE``, ANDed with
  ``CLK``. That is the kit's Verilog model without its timing checks: there
  ``GATE`` and ``SCE`` go through an OR gate into the latch primitive
  ``ihp_latch``, whose enable is the inverted ``CLK`` (it follows its data
  while the enable is 1 and holds otherwise; its notifier only turns the
  output to X on a timing violation), and an AND gate gives ``GCLK``. The
  jobs on the lane, the feed, the sub-sum banks, the core's wiring and the
  lemma below run with ``multiclock on``:
  every clock is an input that may change at any step, latches are latches
  and each register takes its data at the rising edge of its own clock.
  The jobs on the array, the transform, the power stage, the average and the
  map banks read each gate as the enable of the registers behind it, on one
  clock, a step a cycle (``--gates-as-enables``): each such register takes
  the root clock and a data multiplexer that holds it unless every gate on
  its way is enabled (``en | test_en``), and a gated clock at a box pin is
  compared as its enable. Job gate_lemma proves that this is the cell's
  function: a register behind the cell model, and one behind two cells in a
  row, equals at every step a register on the root clock with that
  multiplexer, with the clock and every input free at every step; the same
  job with the latch open while the clock is high fails.
- **SRAM macros** are boxes. Both sides read a macro's outputs from one free
  input, so they read the same data whatever the macro holds, and the
  macro's inputs are compared as the macro reads them: clocks, ``A_DLY``,
  ``A_BIST_EN`` and the enable always, write and read enables when enabled,
  the address in a read or write and the data and mask in a write (the BIST
  pins instead while ``A_BIST_EN`` is high).
- **Context.** Six changed modules differ from release 1.3 at their own
  outputs, each for inputs that its surroundings never give or at an output
  that is read only while it is valid (the jobs ``*_alone`` below keep the
  counterexamples). They are proved with the environment they need, and the
  job that proves that environment is named beside each assumption. An input
  that the two releases' producers set apart while it is not valid is free
  on each side where it is not valid (``--split``), and such an output is
  compared where it is read (``--when``).

Results by module
-----------------

Times are each job's own wall time in run power-proof, proof and bad input.
"Unbounded" means PDR (ABC's ``pdr``), k-induction (SymbiYosys with Yices)
or the equivalence tool's proof; power_input is a check of every path from
one input. No result below is bounded.

================ ======================= ================================== ============ ===================================
Module           Job                     Method                             Result, s    Bad input (counterexample, s)
================ ======================= ================================== ============ ===================================
cor_lane         lane                    miter, PDR, multiclock; assumes    equal, 6     upper-bits gate without
                                         ``add_even`` and ``add_odd``                    ``high_step`` (``shadow_out``, 3)
                                         never both high (proved by array)
cor_array        array                   miter, PDR, gates as enables;      equal, 253   drain's ``refresh`` held at 0
cor_drain                                lanes as boxes (see below);                     (``sub_wr_data``, 6)
                                         assumes ``cor_valid`` never high
                                         in two cycles in a row (feed)
(feed)           feed                    property of slot_ctrl and          proved, 0    a slot may start in the cycle
                                         cor_feed, PDR, multiclock                       after another (1)
(gate cell)      gate_lemma              property, PDR, multiclock          proved, 0    latch open while the clock is
                                                                                         high (1)
dly_line         dly_line                equivalence tool                   equal, 1     third-stage gate without
                                                                                         ``valid_2`` (1)
sram_512x32      sram_512x32             equivalence tool                   equal, 0     read gate opened by the request,
                                                                                         a cycle early (1)
sram_512x64      sram_512x64             equivalence tool                   equal, 1     the same (1)
map_banks        map_banks               miter, PDR, gates as enables;      equal, 2     the 512x32 read gate a cycle
                                         the transform's pins split as                   early (``avg_dout``, 2)
                                         the banks read them
sub_banks        sub_banks               miter, PDR                         equal, 4     the 512x64 read gate a cycle
                                                                                         early (``ram_dout0``, 1)
dop_ctrl         dop_ctrl, also in       equivalence tool                   equal, 1     bin gate without ``accept`` (1)
                 transform_control
dop_dft          transform_control,      miter: PDR with the data           equal, 2;    hold gate without ``word_end``
                 transform_hold,         registers cut; k-induction         2; 1         (2); group gate only on loading
                 transform_front         (depth 1) under its invariants                  words (1); product gate a cycle
                                                                                         late (``dot_q``, 2)
dop_power        power_stage             miter, PDR; ``power`` compared     equal, 35    power gate on ``mag_valid``, a
                                         where ``power_valid`` is high                   cycle early (``power``, 1)
(dop_power)      power_input             path check: ``mag`` reaches only   holds, 0     release 1.3's dop_power, whose
                                         the sum register, behind the gate               sum takes ``mag`` in every
                                         on ``mag_valid``                                cycle (fails, 0)
dop_avg          average                 miter, PDR; ``power`` split where  equal, 236   address gate without
                                         not valid, map pins as read                     ``map_start`` (``avg_addr``, 2)
dop_top          transform_control,      as dop_dft, with dop_power and     equal        as dop_dft
                 transform_front         dop_avg as boxes
mbist            mbist                   equivalence tool                   equal, 13    check gate without ``busy`` (2)
regs             regs                    equivalence tool                   equal, 13    status gate without
                                                                                         ``bist_done`` (11)
smp_fifo         smp_fifo                equivalence tool, two clocks       equal, 1     drop gate without the
                                                                                         ``drop_inc`` term (1)
spi_slave        spi_slave               equivalence tool, two clocks       equal, 1     read hold gate without
                                                                                         ``read_capture`` (1)
wfo_ctrl         wfo_ctrl                equivalence tool                   equal, 2     frame count gate without
                                                                                         ``frame_done`` (4)
wfo_top          wfo_top                 equivalence tool (whole frame      equal, 1     the same, in wfo_top (23)
                                         port)
evaporite_core   core                    miter, PDR; its 16 units as boxes  equal, 1     BIST controller's test enable
                                         (``scan_en`` wiring only)                       held high (1)
================ ======================= ================================== ============ ===================================

The lanes in job array: lanes 0 to 30 are boxes whose outputs are free
inputs shared by both sides, and lane 31, whose shadow word feeds the drain,
is a stand-in of two registers that take a free value in a cycle in which
its clock pin's enable is high (``tests/formal/power/lane_model_cycle.sv``);
every pin from the array into each lane is compared on both sides. A real
lane's outputs are exactly such registers (the direct chain's last position
behind ``chain_clk``, the shadow word behind ``shadow_clk``), and job lane
shows that the two releases' lanes give the same outputs from the same pins,
so the stand-in covers both. The 32 lanes are instances of one module with
no cross-lane term besides these two chains.

Invariants
----------

Each of these was needed and each is proved:

- **Lane.** ``add_even`` and ``add_odd`` are never both high (assumed by
  lane, asserted for every lane by array). A lane that adds both would add
  the OR of its accumulators; lane_alone shows the gate then differs.
- **Array.** ``cor_valid`` is never high in two cycles in a row (assumed by
  array, proved by feed from reset for release 1.4's slot_ctrl and cor_feed,
  which the patch does not change).
- **Transform, control** (job transform_control, proved with the DFT's data
  registers cut, that is free on each side in every cycle, since no control
  register reads them): C1, the control's registers and the DFT's control
  registers (``hold_twiddle``, ``hold_first``, ``hold_last``, ``dot_run``,
  ``dot_phase``, ``ring_valid``, ``ring_first``, ``ring_last``,
  ``ring_slot``) agree on both sides in every cycle; C2, a word that does
  not load the group sums follows a valid word; C3 and C4, the ring's valid
  cycles run through slots 0 to 3 without a gap inside a group, and a group
  that is not its bin's first starts right after the previous group's slot
  3; C5, a bin's last group is not its first; and a valid Q part follows a
  valid I part (``tests/formal/power/front_control.sv``,
  ``front_env.sv``).
- **Transform, held group** (job transform_hold, 1-induction under C1 to
  C5): the held group agrees on both sides in every cycle, and the group
  sums agree after a valid word (``front_hold.sv``).
- **Transform, products and ring** (job transform_front, 1-induction): side
  b reads side a's control registers and held group, which the two jobs
  above prove equal, so that the products are one circuit on both sides;
  the product register agrees while the ring takes it, a group that is not
  its bin's first finds the whole ring agreeing, and in a bin's first group
  the entries written so far agree (``front_ring.sv``).
- **Power stage** assumes the I-then-Q order (proved by transform_control)
  and compares the two releases on the same ``mag``. The DFTs of the two
  releases set ``mag`` apart while ``mag_valid`` is low; job power_input
  shows that in release 1.4's power stage ``mag`` reaches nothing but the
  data of the sum register, whose gate opens only with ``mag_valid``
  (``scripts/input_reach.py``, every path from the input on the design with
  its gates as enables), so release 1.4's outputs are the same whatever
  ``mag`` is in those cycles, and release 1.3's power stage given release
  1.4's ``mag`` equals it as on its own.
  **Average** assumes ``power`` and ``power_sat`` equal where
  ``power_valid`` is high (proved by power_stage). **Map banks** assume the
  average's map pins equal as the banks read them (proved by average).

The invariants of the transform are claimed from the step after the first
and while ``rst_n`` is high; while ``rst_n`` is low every register they name
is held in reset on both sides.

Modules that differ on their own
--------------------------------

=================== ===================== ==============================================================
Job                 Output, step          Why, and where it is proved in context
=================== ===================== ==============================================================
lane_alone          ``shadow_out``, 5     ``add_even`` and ``add_odd`` both high; job lane with the
                                          array's guarantee
drain_alone         ``sub_wr_data``, 2    the shadow word changes without a shift or load; job array
dop_power_alone     ``power``, 4          release 1.3's ``power`` follows its sum in every cycle, release
                                          1.4's only with ``sum_valid``; read only with ``power_valid``
dop_dft_alone       ``mag``, 10           control inputs that dop_ctrl never gives; jobs transform_*
dop_avg_alone       ``avg_din``, 2        the map data while no write is made; job average
dop_top_alone       ``avg_din``, 2        the same; jobs transform_front, average and map_banks
=================== ===================== ==============================================================

No counterexample from reset was found in context: release 1.4 has no
fault that these proofs show, and no release 1.5 was made.

Survivors of release 1.4's mutation check
-----------------------------------------

Each was run as release 1.4 with the mutant against release 1.3, in the job
that covers its module, in function mode:

- **Mutant 26** (the transform's step gate always open) is killed by the
  dop_ctrl job: ``sub_rd_addr``, an output of dop_ctrl, moves at step 2 while
  ``sub_rd_en`` is low, where both releases hold it. The sub-sum SRAM reads
  the address only with its enable, so the chip's ports were not expected to
  show it, and no job proves or refutes that.
- **Mutant 98** (the delay line's cache never valid) is killed by the
  dly_line job: at step 20 the mutant enables the delay SRAM
  (``A_MEN``) for a read where both releases take the cached word. At the
  delay line's own ports (``dly_c``, ``bist_dout``) it is not separated: that
  needs the SRAM's contents, which the proof leaves free, and stays open.
- **Mutant 21** (group 0 loads ``group_dump_odd`` with 1 in a soft reset)
  shows in function mode, not only through scan capture: the array job
  separates it at the pins from the array to lane 0 (``shadow_clk``'s
  enable, step 5), one extra shadow load of group 0 after a soft reset. At
  the array's own outputs it is not separated, since the lanes there are
  stand-ins; that stays open.

Each kill is a proof job outside ``tb/`` (``make power-proof``); the bench,
the background bench patch and the cases are unchanged.

What was tried and not kept
---------------------------

- PDR on the transform as one miter (dop_top with both banks) and on the
  array with the gates as latches (multiclock) did not converge in 15 to 30
  minutes, nor PDR or k-induction on dop_ctrl and dop_dft without the
  control invariants; a bounded check of the transform reached 24 cycles in
  3.5 minutes, short of the first bin's magnitudes. The three transform jobs
  replace them.
- The equivalence tool on cor_lane, cor_array and dop_top reported
  NOT-EQUIVALENT, as the jobs ``*_alone`` do, since it takes no assumption on
  the inputs; on map_banks and sub_banks it proved the module but gave no
  answer on the bad input, and on evaporite_core no answer.

Open
----

- Mutants 21 and 98 at their modules' ports, and mutant 26 at the chip's
  ports, as above.
- The proofs are of RTL: release 1.3's against release 1.4's. Release 1.4's
  netlist against its RTL is the sign-off command's and the flow's
  equivalence check.
- The SRAM macros' contents are free in every job, so a claim that needs
  them (mutant 98 at the delay line's ports) is out of reach of these jobs.
