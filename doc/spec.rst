Evaporite-GRC specification
===========================

Evaporite-GRC is the correlator of an airborne GNSS-R interferometric
altimeter. It takes 2-bit complex samples from a direct (zenith) and a
reflected (nadir) antenna at 60 Msps, tracks the GPS L1 C/A signal in the
direct stream, steers a delay and a carrier rotation along a model of the
reflected path, cross-correlates the two streams over ``2*LANES`` lags and turns
every 16 sub-sums into a delay-Doppler power map. Averaged maps leave on an
8-bit frame port, and the flight computer controls the chip over SPI.

The chip is one level, ``evaporite``, in IHP SG13G2: a flat core
(``evaporite_core``) with seven SRAM macros inside a ring of 56 pads. The core
runs at 120 MHz. What the pins, registers and frames look like is defined in
the Evaporite-GRC interface document; this document explains how the chip
produces them.

This document describes release 1.2, the chip as released. Release 1.2 adds
the memory BIST's data background select (section Memory BIST) to release
1.1. It is built from release 1.1 by an ECO: the RTL and bench changes are
patches in ``eco/`` of the repository, and the layout change is a script on
release 1.1's routed layout, so release 1.1 itself is still what ``rtl/``
holds and the flow builds.

The same design at ``LANES`` = 32 is a second product, ``evaporite64``, whose
first release is release 1.3. It has 64 lags and release 1.2's function, and
it has a layout of its own. Everything below holds for both chips unless it
names ``LANES`` or a size. The section The 64-lag derivative gives the
figures in which ``evaporite64`` differs.

Data flow
---------

.. code-block:: text

   smp_* --> smp_fifo --> slot_ctrl --+--> dly_line (u_dly_ram) --+
   (60 MHz)   8 deep      pair slots  |                           |
                                      +--> olm rotator -----------+--> cor_feed
                                      |        ^ olm NCOs           |
                                      +--> trk (tracker)            v
                                                              cor_array (LANES lanes)
                                                                    | drain chain
                                                                    v
                                                cor_drain --> u_sub_ram0/1 (ping-pong)
                                                                    |
                                                                    v
                                        dop (DFT, power, average) <--> u_map_ram0..3
                                                                    |
                                                                    v
                                                      wfo --> wf_clk, wf_frame, wf_data

The core handles one sample pair in a two-cycle slot. A slot starts only when
the FIFO holds a pair, and every slot-rate register (NCOs, direct chain, pair
and sub-sum counters, delay write pointer) advances only on a taken pair, so an
empty FIFO idles the core without corrupting any state.

Clocking
--------

=============== ========== ============ ==========================================
Clock           Source     Period       Domain
=============== ========== ============ ==========================================
``core_clk``    pad, south 8.333 ns     every unit but the two below
``smp_clk``     pad, west  16.667 ns    write side of ``smp_fifo``
``spi_sck``     pad, north 66.667 ns    shift register of ``spi_slave``
``wf_clk``      output     33.333 ns    forwarded with the frame port, ``core_clk``/4
``wf_launch``   internal   33.333 ns    the frame port's output registers
=============== ========== ============ ==========================================

The three input clocks are asynchronous. Every signal that crosses between
them goes through a wrapper: ``sync_2ff`` (Gray pointers, Gray drop counter,
chip select), ``sync_pulse`` (SPI requests) or the FIFO itself (sample words).
Data held stable behind a synchronized request (SPI address, data and read
value, FIFO words) is a qualified crossing.

``wfo_clkgen`` divides ``core_clk`` by four with a two-bit counter.
``wf_clk`` is the counter's top bit. ``wf_launch`` is that bit delayed by one
core cycle, so the output registers change one core period after ``wf_clk``
rises. The receiver has 33.3 - 8.3 = 25 ns to the next rising edge of
``wf_clk``, less the 14 ns output delay, which leaves 11 ns for clock-to-output
and the pad into 10 pF, and 8.3 ns of hold, without any timing exception.

Sample clock rule
~~~~~~~~~~~~~~~~~

The sample clock must never run faster than half of the core clock. The board
derives both clocks from one reference, and the FIFO then absorbs only their
phase. We state this as an integration rule rather than size for it, because
with free-running oscillators at +50 and -50 ppm the surplus of 6,000 pairs a
second fills any small FIFO within milliseconds.

If the rule is broken, the chip degrades gracefully. A pair that finds the FIFO
full is dropped, ``DROP_COUNT`` and ``STATUS.PAIR_DROP`` record it, and the
header of the frame that holds the map under way when the drop reaches the
core carries the count, so the ground software can discard that frame. The
Evaporite-GRC interface, section Sample input, bounds when a drop reaches the
core and says which drops reach no frame. At +100 ppm the FIFO drops its first
pair after about 50,000 pairs, because pairs in the pointer synchronizers
count against its depth, and then loses one pair in 10,000. A slow sample
clock only leaves idle cycles, except that once the FIFO has filled, the first
two pairs after the sample clock stops, or after one long period, can also be
dropped, because the write side updates its view of the read pointer only on
sample clock edges.

Modes
~~~~~

========= ===================== ======================== ==============================
Mode      Constraints           Clocks                   Set by
========= ===================== ======================== ==============================
``func``  functional SDC        all at speed             ``test_mode`` = 0, ``scan_en`` = 0
``mbist`` memory BIST SDC       as ``func``              BIST engine owns the SRAM BIST ports
``shift`` scan shift SDC        ``core_clk`` at 40 ns    ``test_mode`` = 1
========= ===================== ======================== ==============================

In ``test_mode`` the sample and SPI domains and the frame port's output
registers are switched to ``core_clk`` by ``clock_mux`` wrappers, the reset
synchronizers are bypassed, ``spi_cs_n`` and the soft reset reset no flop, and
every clock gate is opened by ``scan_en`` on its test pin. The shift mode leaves
``scan_en`` free, so capture paths between the merged domains are timed at
40 ns as well, and their hold is fixed at every corner.

Resets
~~~~~~

``rst_n`` asserts asynchronously in every domain and is released through
``reset_sync`` (two flops) in the core and sample domains. The SPI shift logic
is reset by ``rst_n`` and, for its bit counter and framing state only, by
``spi_cs_n`` high. Because ``spi_sck`` runs only during a transfer, ``rst_n``
can rise in the middle of one. The core therefore keeps an armed flag, cleared
by reset and set once it sees ``spi_cs_n`` high; a frame that began before the
flag was set is ignored until ``spi_cs_n`` rises (review finding R4). The SPI
request toggle and the held address and data are reset by ``rst_n`` alone, so
a chip select that rises right after the last bit of a write cannot clear the
request while it crosses into the core.

The soft reset (``CTRL.SOFT_RESET``) is a synchronous clear in the core domain.
It clears the sample FIFO's read side, the delay line, tracker, model, lanes,
sub-sum bank state, transform, averaging and frame port, but not the register
file, the SPI or the BIST engine. The FIFO's write side is not touched; the read
side takes up the synchronized write pointer, which empties the FIFO even with
``smp_clk`` stopped. Lengths and the behaviour of every port in reset are in
the interface document, section Resets.

Units
-----

The plan estimated each unit before any RTL existed. The measured column
comes from a synthesis that keeps the hierarchy (``make unit-count``, run
units-1, on the RTL of commit ``286d7b4`` at ``LANES`` = 24). It optimizes
across unit borders as the flat synthesis does and then charges every cell to
the unit that holds it. It counts 39,903 standard cells against 40,203 in the
flat run syn-2, so the figures below are within 1% of the flat netlist.

================= ====================================================== ========= ======== ========= ============
Unit              Function                                               Estimate  Cells    Registers Area (um2)
================= ====================================================== ========= ======== ========= ============
``smp_fifo``      8-pair Gray-pointer FIFO, drop counter                 300       260      123       7,959
``slot_ctrl``     pair slots, sub-sum and map counters, map tags         200       393      106       8,410
``dly_line``      direct delay of 0 to 4,095 samples in ``u_dly_ram``    600       518      124       10,417
``trk_*``         C/A tracker with carrier and code loops                4,000     5,876    555       79,929
``olm_*``         model differences, delay and rotation NCOs             1,800     1,580    256       26,554
``cor_*``         ``LANES`` lanes, direct chain, rotator, broadcast,     19,000    20,708   5,131     416,317
                  drain
``sub_banks``     read registers of ``u_sub_ram0`` and ``u_sub_ram1``    none      544      132       10,274
``dop_*``         16-point DFT, power, saturating average                3,000     5,577    655       81,066
``map_banks``     read registers and port selection of the map RAMs      none      582      140       10,919
``wfo_*``         frame builder and output registers                     400       777      78        10,357
``spi_slave``,    SPI mode 0, register file, interrupt                   1,500     2,401    922       62,524
``regs``
``mbist``         March C- on all seven SRAMs                            700       540      48        7,111
core              reset synchronizers, clock multiplexers, glue          none      147      4         1,373
total                                                                    31,500    39,903   8,274     733,210
================= ====================================================== ========= ======== ========= ============

A lane is 785 cells, of which 192 are registers: two accumulator sets and
their shadows (168 bits), and the direct chain. The plan assumed 600, and
the 24 lanes make 18,840 cells. The rotator has no registers of its own and
is counted in ``cor_feed``. Synthesis moves the register file's read
multiplexer next to the SPI read register, so ``spi_slave`` and ``regs`` are
given together.

The units that exceed their estimates most are the transform (``dop_dft``
2,764 cells, ``dop_power`` 1,440, ``dop_avg`` 1,142), the tracker's loop
filter (``trk_loop`` 3,397, with four 32-bit gain shifters and two
four-operand 32-bit adders) and the lanes. The estimates left out the SRAM
read registers (1,126 cells), which review finding R8 added.

Little of this logic serves no function. A second synthesis in the same run,
free to drop registers, finds 38 register bits that no output needs. Six of
them (the unread map tags) are dropped by the flow's synthesis too, and the
other 32 are in its netlist, under 0.1% of the cells:

=============== ============================================================== =====
Unit            Registers that serve no function                               Bits
=============== ============================================================== =====
``trk_*``       bit 0 of the six dumped sums in ``trk_corr`` and of their      13
                copies in ``trk_loop`` (constant), one copy of ``prompt_q[1]``
``regs``        the unused bits 5 to 7 of each field of ``TRK_GAINS``          12
``cor_*``       three copies of the broadcast valid bit, bit 0 of the two      8
                registered reference samples (constant) and the drain's
                unread map tag
``dop_*``       the unread map tag in ``dop_ctrl``, one bit of the DFT ring    4
``wfo_*``       ``frame_next``, equal to another register                      1
=============== ============================================================== =====

The copies of the valid bit serve the fan-out to each group of eight lanes.
The other units have none. In the tracker loop, the code error is built as its own
eight-operand sum beside the early and late sums, which costs area but keeps
the discriminator stage to one carry-save tree and one adder. No unit carries
dead logic of a size that would explain the excess, so the plan's estimates,
not the RTL, are short by about 8,400 cells. ``LANES`` was set from the first
count to come nearest 31,000 cells (runs table).

Delay line
~~~~~~~~~~

Direct samples are packed eight to a 32-bit word and written into
``u_dly_ram`` two cycles after the last pair of the word. The read for pair
``n`` fetches the word that holds sample ``n - d(n)`` one cycle after the pair.
Pairs are at least two cycles apart, so every completed word is already in the
SRAM when it is read, and only a delay that reaches into the word still being
packed is served from the packing register. The read register beside the macro
holds the last word fetched, so a steady delay costs one read every eight pairs
and a slip across a word boundary one more.

The plan served delays under 16 from the packing register and the last written
word, which at packing position ``p`` reaches only delay ``p + 8`` (the second
review's fifth case). Reading every completed word from the SRAM removes that
limit: every delay from 0 to 4,095 is served at every packing position, and no
read ever meets a word that is still being written.

Model and NCOs
~~~~~~~~~~~~~~

The host loads the reflected path's excess delay and Doppler as a start value,
a rate and two differences for each NCO. At every sub-sum end the rates step
by their first differences, and the first differences by the second, which
gives a quadratic rate by forward differences. Each NCO adds its rate on every
taken pair in one cycle, and a rate written in one cycle is used by the next
addition. The model writes new rates in the cycle after the sub-sum end, well
inside the 5-cycle rule; assertions in ``olm_model`` hold both rules in
simulation.

Correlator
~~~~~~~~~~

Each lane computes lag ``2k`` in the first cycle of the slot and lag ``2k+1``
in the second, so a lane has one complex multiply-accumulate and two
accumulator sets of 21 bits, which cannot overflow at the longest sub-sum of
8,191 pairs (a product is at most 54, and 54 x 8,191 < 2^19). The direct
samples shift through all lanes one step per pair. The rotated reflected sample reaches the lanes through two
register stages, one copy for each group of eight lanes, and the dump strobe
travels with it, so every lag closes its sub-sum on the same pair.

At a sub-sum end each accumulator goes into a shadow register and restarts on
the next product. The shadows shift lane to lane into ``cor_drain``, one lane a
cycle, which takes ``LANES`` cycles out of at least 1,000 between sub-sum ends.
We apply the host's shift and the saturation to 16 bits in ``cor_drain`` as the
words leave, instead of in every lane. The result is the same, and one shifter
replaces 128. The shift used is the one of the map that the sub-sum belongs to.

Transform and averaging
~~~~~~~~~~~~~~~~~~~~~~~

One 512x64 bank holds the 16 sub-sums of up to 32 lanes. The correlator fills
one bank while the transform reads the other, and they swap every map. Every
filled bank carries its map's tag: epoch, restart flag, ``M``, power and output
shift, and the pairs dropped during the map. The transform uses that copy, not
the live settings, so a commit applied at a map boundary never changes a map
that is still being transformed (the second review's first case).

For each lane and bin the transform reads the lane's 16 words, one a cycle,
and runs two complex multiply-accumulates, one for each of the lane's lags,
with the integer twiddles of the interface document. Power is exact and then
shifted and saturated to 32 bits, and the read-modify-write into the two map
RAMs of the averaging half adds with saturation. One word a cycle makes
``LANES * 256`` cycles a map, 6,144 at 24 lanes (8,192 at 32), against a budget
of 12,000 cycles, three quarters of the shortest map window of 16,000 cycles.

After ``M`` maps the averaging half becomes the readout half if the frame port
has finished the previous frame; otherwise the completed average is dropped and
counted.

Frame port
~~~~~~~~~~

With ``LANES`` = 24 a frame is 8 header bytes and 1,536 bin bytes, one byte a
``wf_clk`` cycle, or 6,176 core cycles (8,224 at 32 lanes). That is well under
the shortest map window of 16,000 cycles, so at ``M`` = 1 and the shortest
sub-sum every map leaves as a frame.

Memories
--------

============== =================================== ============================= ==============================
Instance       Macro                               Use                           Access
============== =================================== ============================= ==============================
``u_dly_ram``  ``RM_IHPSG13_1P_512x32_c2_bm_bist`` direct delay, 4,096 samples   1 write, 1 to 2 reads / 8 pairs
``u_sub_ram0`` ``RM_IHPSG13_1P_512x64_c2_bm_bist`` sub-sum bank 0                drain writes, transform reads
``u_sub_ram1`` ``RM_IHPSG13_1P_512x64_c2_bm_bist`` sub-sum bank 1                drain writes, transform reads
``u_map_ram0`` ``RM_IHPSG13_1P_512x32_c2_bm_bist`` map half 0, even lags         read-modify-write, port reads
``u_map_ram1`` ``RM_IHPSG13_1P_512x32_c2_bm_bist`` map half 0, odd lags          read-modify-write, port reads
``u_map_ram2`` ``RM_IHPSG13_1P_512x32_c2_bm_bist`` map half 1, even lags         read-modify-write, port reads
``u_map_ram3`` ``RM_IHPSG13_1P_512x32_c2_bm_bist`` map half 1, odd lags          read-modify-write, port reads
============== =================================== ============================= ==============================

Each macro sits in a wrapper (``sram_512x32``, ``sram_512x64``) with ``A_DLY``
tied high and both clocks on ``core_clk``. At the slow corner the macro's
clock-to-output is about 6.5 ns of the 8.3 ns cycle, so every ``A_DOUT`` is
registered in the wrapper before any multiplexer or adder (review finding R8),
and the two-cycle read latency is counted in the delay line, transform, frame
port and BIST. The BIST engine drives the macros' own BIST ports, so the
functional path carries no BIST multiplexer. The macro allows no access one
cycle before or after ``A_BIST_EN`` changes: starting BIST sets the soft reset,
which drops every functional ``A_MEN``, the engine keeps ``A_BIST_MEN`` low for a
cycle on each side of each ``A_BIST_EN`` edge, and the wrappers assert the rule
in simulation (review finding R6). The netlist BIST run checks it again with
a monitor at every macro's pins.

Memory BIST
~~~~~~~~~~~

The BIST engine (``mbist``) runs March C- on all seven macros at once:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), one operation
a cycle over the 512 words. Every read is compared two cycles later, when the
wrapper's read register holds the word, and a mismatch sets that macro's bit in
``BIST_FAIL_MAP`` (bit 0 ``u_dly_ram``, 1 and 2 ``u_sub_ram0`` and
``u_sub_ram1``, 3 to 6 ``u_map_ram0`` to ``u_map_ram3``).

The run has two data backgrounds. With the background select at 0 every bit of
a word is written and expected as the March element's value (solid). With it
at 1 the odd bits of every word are inverted in every write and every expected
read (checkerboard), so a written 0 is ``0xAAAA_AAAA`` in a 32-bit word. Solid
backgrounds find stuck-at, transition and address faults; the checkerboard adds
faults that couple two neighbouring bits of one word, which solid data never
tells apart because both bits always hold the same value. The engine inverts
the odd bits of its write data after ``write_bit`` and the odd bits of each read
register ahead of the compare, so both backgrounds share one compare per macro.

The select is one register in ``regs``, loaded from bit 1 of the write data in
the cycle in which a start is accepted (``bist_request``) and cleared only by
``rst_n``, because a start itself raises the soft reset. It is therefore
constant through a run. Its register rules, and what a ``rst_n`` during a run
leaves, are given in the interface document (Memory BIST). The host runs BIST
once with each background (interface document, Test procedure).

Sizes and budgets
-----------------

Period budget
~~~~~~~~~~~~~

At the slow corner (1.08 V, 125 C) the 8.333 ns period loses 0.25 ns to setup
uncertainty and about 0.4 ns to the 5% derate on cells and nets, which leaves
about 7.6 ns a stage. A scan flop costs about 0.18 ns of that against a plain
flop. An SRAM read takes about 6.8 ns with derate, which is why its output is
registered beside the macro.

I/O budgets
~~~~~~~~~~~

=================== ============== ===================================================
Interface           Budget         Left on chip
=================== ============== ===================================================
samples             8.0 ns in      16.7 - 8.0 = 8.7 ns for pad and capture
frame port          14 ns out      25 - 14 = 11 ns for clock-to-output and pad, 8.3 ns hold
SPI                 25 ns each way 33.3 - 25 = 8.3 ns half-period paths
=================== ============== ===================================================

Port loads
~~~~~~~~~~

Every output drives 10 pF on the board, and every input is driven by a
``sg13g2_buf_4``. Each port's net also carries its bond pad, a stack of
70 x 70 um plates on Metal2 to TopMetal2 that joins the pad's pin by
abutment, so no wire leads to it and neither extraction counts it right. The
sign-off extraction holds no parasitics for the port nets at all. The
router's extraction took each of the six plates for a wire of its own over the
substrate, 1.62 pF a pad, which put 1.64 pF on every port net and made
``spi_miso`` miss by 2.57 ns in the route stage's report of run route-2 (most
of it through the slow edge that the board's driver then gives ``spi_sck``).

We take the bond pad's capacitance from the technology LEF's area and fringe
figures instead. Each plate alone over the substrate gives:

========= ========= =========== ==========
Plate     Area (pF) Fringe (pF) Total (pF)
========= ========= =========== ==========
Metal2    0.0887    0.0125      0.1012
Metal3    0.0588    0.0125      0.0713
Metal4    0.0438    0.0126      0.0564
Metal5    0.0349    0.0122      0.0472
TopMetal1 0.0276    0.0142      0.0419
TopMetal2 0.0158    0.0117      0.0275
========= ========= =========== ==========

The Metal2 plate shields most of the others from the substrate, so the real
figure lies between the Metal2 plate alone, 0.101 pF, and the sum, 0.346 pF.
The constraints add the sum to every port as wire load for setup and the
Metal2 plate for hold, and the router's extraction leaves the bond pads out so
that they count once. ``make check-bond-pad`` recomputes both figures from
the technology LEF and fails where the constraints differ.

``spi_miso`` is the tightest port path. In the 8.3 ns that the host leaves,
the board's driver and the input pad take about 1.7 ns of ``spi_sck``, the
output pad about 4.6 ns into 10.35 pF, and the clock tree and the register
the rest. The MISO register is the only SPI register on the falling edge, and
its inverter hung below a leaf of the balanced tree, 0.53 ns after the mean of
the other SPI port registers (sign-off run signoff-4). The flow now feeds that
inverter, as a strong cell, straight from the SPI clock mux, which gains about
0.2 ns. With the bond pads counted, ``spi_miso`` keeps more than the 0.25 ns
setup uncertainty in hand at the slow corner; the integration notes give every
port's slack.

Cycle budgets
~~~~~~~~~~~~~

========================= ====================== ==================================
Budget                    Need                   Window
========================= ====================== ==================================
sub-sum drain             ``LANES`` cycles       1,000 cycles (shortest sub-sum)
Doppler transform         6,144 + pipeline       12,000 cycles (16,000 map window)
frame                     6,176 cycles           16,000 cycles at ``M`` = 1
throughput                2 cycles a pair        one pair every 2 core cycles
========================= ====================== ==================================

Floorplan
---------

The core is square. Its side ``S`` follows from 52% utilization at the end of
the flow: standard cells other than filler and decap, plus the seven macros,
over the core area. The macros take 5 x 416.6 x 191.3 + 2 x 784.5 x 191.3 =
0.699 mm2. Synthesis is a poor guide to the cell area, because the clock trees,
the setup and hold repair, the spare cells and the diodes come after it: the
first routed layout (run route-1) held 0.959 mm2 of such cells, 1.10 times the
0.874 mm2 of the synthesized netlist with every register a scan flop (run
syn-2). The flow settings carry that routed area, so

- ``S`` = sqrt((0.959 + 0.699) / 0.52) mm = 1,785.8 um, rounded up to 473 rows
  of 3.78 um, is 1,787.9 um (1,787.5 um across, on the 0.48 um site grid);
- the pad ring, with 180 um pads, 70 um bond pads, the core ring and the seal
  ring, adds 362.9 um on each side (rounded up to the 30.24 um grid of rows and
  sites), for a die of 2,513.7 um, or 6.32 mm2;
- the reserved corner is ``S``/5 = 357.6 um, rounded up to the row grid:
  359.1 um;
- the channel between the two sub-sum banks is ``S`` - 2 x 784.5 = 218.6 um, and
  the map column, with its 110 um pair channel, tops out 1,256.7 um above the
  core's south edge, 171 um below the reserved corner.

The end-of-flow check holds utilization to 52% +/- 1 point. A change of the
logic that moves the routed cell area by more than about 2% moves the
utilization out of that band, and the routed area in the flow settings is
then taken from the new routed layout.

The placer sets no region, guide or cluster: it places by connectivity and
timing alone. The placement picture coloured by unit (``make unit-picture``,
record closure-floorplan) shows where that puts the logic:

- the lanes form a chain down the west half, lane 0 about 300 um from
  ``u_dly_ram``'s pins and lane 23 above ``u_sub_ram0``, each lane spread over
  about 150 to 200 um and overlapping its neighbours;
- the tracker, FIFO, slot control and feed sit in the centre, the model and
  NCOs, the SPI and the register file north-centre below the SPI pads;
- the transform and averaging lie south-east between the sub-sum banks and the
  map column, the map-bank logic along that column, and the frame port's
  output registers by the east pads.

The FIFO and the tracker are not beside the sample pads: the sample buses are
16 wires, and the placer keeps the FIFO's read side by the tracker and the
lanes instead. Guides that pinned the FIFO to the west edge, or lanes 0 to 2
beside the delay line, made the placed wire length 5 to 7% longer and left
setup slack unchanged (record closure-floorplan), so the flow sets none. The sub-sum bank logic, the drain and the BIST engine are
spread by their nature: each serves macros that stand up to 1.4 mm apart.

Macros stay unrotated, with their pins (one edge, Metal2) facing the logic:

- ``u_dly_ram`` on the north edge at the west end, pins south.
- ``u_sub_ram0`` and ``u_sub_ram1`` along the south edge, mirrored so their
  pins face north, with a channel between them under the clock, reset and test
  nets from the south pads.
- ``u_map_ram0`` to ``u_map_ram3`` in a column along the east edge below the
  reserved corner, as two pairs whose pins face a shared channel at least
  100 um wide that opens west towards the averaging and frame logic. A pair
  brings 180 to 250 nets out of that mouth, which needs about 320 derated
  tracks on Metal3 and Metal5 (review finding R7).

Every macro has a placement halo. A channel that one macro's pins face is at
least 40 um wide. A square of ``S/5`` in the north-east corner of the core
holds no cell, wire, via, pin, fill or grid strap on any layer, because it is
held for the process monitor and trim fuses.

Power and test
--------------

The grid has Metal1 rails, Metal5 straps over the macros crossing their Metal4
supply pins, and TopMetal1 and TopMetal2 straps over the core, with a core ring
on TopMetal1 and TopMetal2 fed only from the six VDD and six VSS core pads.
Each pad feeds the ring through fingers of at most 20 um with 5 um between
them, because TopMetal1 and TopMetal2 wider than 30 um would need slits (the
kit's rules Slt.c), and a VDD feed on TopMetal2 starts on the pad's own
TopMetal2 pin, which is the only part of the pad's TopMetal2 that its abstract
leaves open.
TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for
over 50 um (the kit's rule TM2.bR). The specification allows 2% static drop per
rail at 1.25 times the workload's power, so we hold the drop at the workload's
own power to 1.6%.

Every flop is a scan flop (``sg13g2_sdfrbp``), or in release 1.2 a spare
``sg13g2_dfrbp_1`` behind a spare ``sg13g2_mux2_2`` on ``scan_en`` for the
background select, in one of three chains from
``scan_in[2:0]`` to ``scan_out[2:0]``, stitched by location after a first
placement, ordered by clock domain, with a lock-up latch where a chain changes
clock tree, and never ending on a synchronizer's first stage. Clock gates are
``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper with their test pin on
``scan_en``. Memory BIST is started and read over SPI (interface document,
Memory BIST). Spare-cell groups, about 2% of cell area, are placed after global
placement so that every cell is within 150 um of one. Antennas are repaired at
global route. Decap fills the free row space before detailed routing, at least
5% of row area, leaving about 1% of sites free for diodes; once the last diode
is in, decap takes every gap that it fits, and plain filler only the gaps
narrower than ``sg13g2_decap_4`` (1.92 um).

The 64-lag derivative
---------------------

``evaporite64`` (release 1.3) is release 1.2's chip at ``LANES`` = 32, the
size for which the SRAMs were chosen. Both sub-sum banks and all four map
banks are full, the reflected broadcast has four group copies instead of
three, and the direct chain is eight lanes longer. ``make e64-src`` makes its
sources as a copy of the tree with release 1.2's patches and one more patch
that sets ``LANES`` = 32, so no RTL, bench or constraint file exists twice.
Clocks, modes, resets, corners, port names and budgets, the pad order, the IR
limit and the routing layers are those of ``evaporite``.

Function and budgets
~~~~~~~~~~~~~~~~~~~~

=============================== ====================== ======================
Figure                          ``evaporite``          ``evaporite64``
=============================== ====================== ======================
lanes, lags                     24, 48                 32, 64
map                             48 x 16, 768 bins      64 x 16, 1,024 bins
words used in each SRAM bank    384 of 512             512 of 512
frame                           1,544 bytes            2,056 bytes
frame time                      6,176 core cycles      8,224 core cycles
lag field (header byte 1)       48                     64
sub-sum drain                   24 cycles              32 cycles
Doppler transform               6,144 cycles a map     8,192 cycles a map
``ID``                          0x45560118             0x45560120
memory BIST run                 5,139 core cycles      5,139 core cycles
=============================== ====================== ======================

Each sub-sum and map SRAM holds 16 words a lane, so at 32 lanes every word
is used. The budgets of section Cycle budgets still hold with room to spare.
The drain takes 32 of the 1,000 cycles of the shortest sub-sum, the
transform 8,192 of its 12,000, and a frame 8,224 of the 16,000 cycles of the
shortest map window. The BIST engine and the seven macros do not depend on
``LANES``, so a BIST run is as long as in ``evaporite``.

Size
~~~~

The first synthesis at 32 lanes (run e64-syn-1) has 46,635 cells, against
40,144 in ``evaporite``'s sign-off run signoff-7. That is 15,635 above the
mission's estimate of 31,000 and under the locked figure of 62,000, which is
not a planned size. The locked figure is twice the estimate, because
synthesis settings alone move a count by about half, and the sign-off size
check allows 1.5 times it. Counted by unit (record e64-syn-1), the lanes, their feed and
the drain take 27,254 cells (32 lanes of 785), against 20,708 at 24 lanes in
run units-1, and every other unit is within 130 cells of its count there.

Floorplan
~~~~~~~~~

The outline follows the same rule as ``evaporite``'s, from the derivative's
own first routed layout (run e64-route-1), whose cells other than filler and
decap took 1.154 mm2, 1.12 times the synthesized area with scan flops. The
settings that follow from the outline (that routed area, and the spare and
strap pitches derived from ``S``) are kept per design, so the derivative
never takes the 48-lag outline. With the same 0.699 mm2 of macros:

- ``S`` = sqrt((1.154 + 0.699) / 0.52) mm = 1,887.8 um, rounded up to 500
  rows of 3.78 um, is 1,890.0 um (1,889.76 um across, on the 0.48 um site
  grid);
- the pad ring adds the same 362.88 um on each side, for a die of
  2,615.76 um, or 6.84 mm2;
- the reserved corner is ``S``/5 = 378.0 um, exactly 100 rows;
- the channel between the two sub-sum banks is 1,889.76 - 2 x 784.5 =
  320.8 um, and the map column, placed as in ``evaporite``, tops out
  1,256.7 um above the core's south edge, 255.3 um below the reserved corner;
- spare groups stand on a grid of ``S``/12 = 157.5 um, the fewest whole steps
  of at most 160 um, and the TopMetal1 and TopMetal2 straps keep their pitch
  of 75.6 um, which is ``S``/25.

Pads stay 14 a side in ``evaporite``'s order, spread along the longer edge
(integration notes, section Pad map of evaporite64).

The routed layouts compare as follows. Release 1.2's figures come from
route-3 and its sign-off run signoff-7, and the derivative's from its layout
e64-route-2 and its sign-off run signoff-9.

================================ ====================== ======================
Figure                           ``evaporite``          ``evaporite64``
================================ ====================== ======================
core side ``S``                  1,787.9 um             1,890.0 um
die                              2,513.7 um, 6.32 mm2   2,615.76 um, 6.84 mm2
reserved corner                  359.1 um               378.0 um
utilization at the end           52.9%                  52.4%
spare groups                     97, 2.23%              115, 2.24%
farthest cell from a group       146.3 um               141.9 um
decap                            53.9% of row sites     53.1% of row sites
power, workload                  48.1 mW                57.1 mW
================================ ====================== ======================

The own floorplan check at the end of the derivative's flow holds its
utilization to 52% within a point, as for ``evaporite``. The sign-off
command's utilization figure counts the bounding box of the cells, so it
would not see an outline taken from the wrong design (design review, finding
D4). The IR limit is judged at the derivative's own workload power.
