Evaporite-GRC interface
=======================

This is what the flight computer, the front end and the test floor see of
Evaporite-GRC: the pins, the sample and frame formats, the SPI protocol and the
register file. Every number that a testbench needs to check the chip is given
here once. The internal structure is in the specification.

It describes release 1.2. Release 1.1 differs only in ``BIST_START``: bit 1 is
ignored there, reads return 0, and BIST runs the solid background alone.
Release 1.2 is built from release 1.1 by the ECO in ``eco/`` of the
repository.

The same design at 32 lanes is a second chip, ``evaporite64``, whose first
release is release 1.3. It has release 1.2's pins, protocol, registers and
formats, and only the figures that follow from the number of lanes ``G``
differ:

=========================== ======================= =======================
Figure                      ``evaporite``           ``evaporite64``
                            (releases 1.1 and 1.2)  (release 1.3)
=========================== ======================= =======================
lanes ``G``, lags ``2G``    24, 48                  32, 64
``ID``                      0x45560118              0x45560120
frame byte 1                48                      64
bins in a frame             768                     1,024
frame length                1,544 bytes             2,056 bytes
frame time                  6,176 core cycles       8,224 core cycles
=========================== ======================= =======================

Pins
----

All signal pins are 3.3 V pads. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. Each output is rated for 10 pF.

================== === ===== ====================================================
Pin                Dir Side  Function
================== === ===== ====================================================
``core_clk``       in  south Core clock, 120 MHz (25 MHz in scan shift)
``rst_n``          in  south Chip reset, active low, asynchronous assertion
``test_mode``      in  south 0 in operation, 1 for scan
``scan_en``        in  south Scan shift enable; 0 in operation
``scan_in[2:0]``   in  south Scan chain inputs
``scan_out[2:0]``  out south Scan chain outputs; low in operation
``smp_clk``        in  west  Sample clock, 60 MHz, forwarded with the samples
``smp_dir_i[1:0]`` in  west  Direct antenna sample, in-phase
``smp_dir_q[1:0]`` in  west  Direct antenna sample, quadrature
``smp_ref_i[1:0]`` in  west  Reflected antenna sample, in-phase
``smp_ref_q[1:0]`` in  west  Reflected antenna sample, quadrature
``wf_clk``         out east  Frame port clock, ``core_clk``/4 (30 MHz)
``wf_frame``       out east  High for every byte of a frame
``wf_data[7:0]``   out east  Frame byte
``spi_sck``        in  north SPI clock, mode 0, at most 15 MHz
``spi_cs_n``       in  north SPI chip select, active low
``spi_mosi``       in  north SPI data in
``spi_miso``       out north SPI data out
``host_irq``       out north Interrupt, active high, level
================== === ===== ====================================================

Clocks
------

``core_clk``, ``smp_clk`` and ``spi_sck`` are asynchronous to each other.
``smp_clk`` must never run faster than half of ``core_clk``. The system meets
this by deriving both from one reference, so the sample FIFO only absorbs their
phase. If the rule is broken the FIFO fills and pairs are dropped and counted
(see `Sample input`_). If the sample clock is slower than half the core clock,
the core idles between pairs and nothing is lost, except as `Sample input`_
says for a FIFO that has filled.

``spi_sck`` runs only while ``spi_cs_n`` is low.

Sample input
------------

A sample pair is captured on each rising edge of ``smp_clk``. Inputs have 8.0 ns
of input delay against ``smp_clk`` at its pin. Each of the four 2-bit
components is coded as sign and magnitude:

====== =======
code   value
====== =======
``00`` +1
``01`` +3
``10`` -1
``11`` -3
====== =======

Within the chip a pair is an 8-bit word ``{dir_i, dir_q, ref_i, ref_q}``, with
``dir_i`` in bits 7:6. A direct sample is ``{dir_i, dir_q}`` and a reflected
sample is ``{ref_i, ref_q}``.

The pairs pass through an 8-deep FIFO into the core, which takes one pair every
two core cycles at most. A pair that arrives at a full FIFO is dropped. Once
the FIFO has filled, the first two pairs after ``smp_clk`` stops, or after one
long period, can also be dropped and are counted, because the write side
updates its view of the read pointer only on ``smp_clk`` edges.

Dropped pairs are counted in ``DROP_COUNT``, set ``STATUS.PAIR_DROP`` and are
counted in the header of the frame that holds the map under way when the drop
reaches the core, at most 5 core cycles after the ``smp_clk`` edge that dropped
it. Within eight pairs of a map's end the gap in the stream can fall in the next
map, and so in the next frame. Pairs dropped before the soft reset is released
are counted in ``DROP_COUNT`` only.

Processing, bit exact
---------------------

Pairs are numbered ``n = 0, 1, ...`` from the first pair taken after the soft
reset is released. ``L`` is the active sub-sum length in pairs, ``G`` the number
of lanes (``LANES``, read from ``ID``), and ``2G`` the number of lags.
Sub-sum ``s`` holds pairs ``s*L`` to ``s*L + L - 1``. Map ``m`` holds sub-sums
``16m`` to ``16m + 15``.

Model NCOs
~~~~~~~~~~

The delay NCO and the rotation NCO are 32-bit phase accumulators, each with a
rate ``R``, a first difference ``D1`` and a second difference ``D2`` (all 32-bit,
two's complement, arithmetic modulo 2^32).

- For pair ``n``, the delay is ``d(n) = dly_phase(n)[31:20]`` (12 integer bits,
  0 to 4,095 samples; bits 19:0 are the fraction). The rotation index is
  ``k(n) = rot_phase(n)[31:29]``.
- After pair ``n``, ``phase(n+1) = phase(n) + R``, with the ``R`` in force for
  pair ``n``.
- At the end of every sub-sum, after that addition, ``R = R + D1`` and then
  ``D1 = D1 + D2``, so the new ``R`` applies from the first pair of the next
  sub-sum.
- At a map boundary where a commit is applied, and at the release of soft
  reset, the phase, ``R``, ``D1`` and ``D2`` are loaded from ``*_START``,
  ``*_RATE``, ``*_D1`` and ``*_D2`` instead; the difference update of that
  boundary is not made.

Delay line
~~~~~~~~~~

The direct sample of pair ``n`` is ``x(n)``. The delay line gives
``c(n) = x(n - d(n))`` for every ``n``. A sample from before pair 0 reads as
code ``00`` (+1). Every delay from 0 to 4,095 is valid, and the delay may change
by any amount from one pair to the next.

Rotation
~~~~~~~~

The reflected sample ``r = rI + j rQ`` of pair ``n`` is multiplied by
``(a - j b)``, with ``(a, b)`` taken from this table at ``k(n)``:

===== ==== ====
k     a    b
===== ==== ====
0      3    1
1      1    3
2     -1    3
3     -3    1
4     -3   -1
5     -1   -3
6      1   -3
7      3   -1
===== ==== ====

``y(n) = (rI*a + rQ*b) + j (rQ*a - rI*b)``. Each part lies in -12 to +12.

Correlation
~~~~~~~~~~~

Lag ``l`` (0 to ``2G - 1``) pairs the rotated sample with the direct chain:
``p_l(n) = y(n) * conj(c(n - l))``, that is
``pI = yI*cI + yQ*cQ`` and ``pQ = yQ*cI - yI*cQ``, where ``c(n - l)`` for
``n - l < 0`` is +1 + j.
Over sub-sum ``s`` each lag adds ``p_l(n)`` into a 21-bit signed accumulator
that cannot overflow (``L`` is at most 8,191). The sub-sum value is
``S = sat16(A >>> SUB_SHIFT)``, an arithmetic right shift followed by
saturation to -32,768 to +32,767, for each of I and Q.

Doppler transform
~~~~~~~~~~~~~~~~~

For each lag, the 16 sub-sums of a map ``x_t = S_I(t) + j S_Q(t)``
(``t = 0`` is the first) give 16 bins ``k = 0`` to 15:

- ``XI_k = sum over t of (S_I*c + S_Q*s)`` and
  ``XQ_k = sum over t of (S_Q*c - S_I*s)``, with ``(c, s)`` from the twiddle
  table below at ``u = (t*k) mod 16``. The sums are exact.
- ``BI = XI >>> 7``, ``BQ = XQ >>> 7`` (floor), and the power
  ``P = BI*BI + BQ*BQ`` is exact.
- The scaled power is ``Q = P >> PWR_SHIFT``; a ``Q`` above 2^32 - 1 is set to
  2^32 - 1 and marks saturation.

Twiddles are ``c = round(128*cos(2*pi*u/16))`` and
``s = round(128*sin(2*pi*u/16))``:

= ==== === == ==== ====
u c    s   u  c    s
= ==== === == ==== ====
0 128  0   8  -128 0
1 118  49  9  -118 -49
2 91   91  10 -91  -91
3 49   118 11 -49  -118
4 0    128 12 0    -128
5 -49  118 13 49   -118
6 -91  91  14 91   -91
7 -118 49  15 118  -49
= ==== === == ==== ====

Averaging
~~~~~~~~~

An average covers ``M`` consecutive maps. Its first map writes ``Q`` into each
bin; each later map adds ``Q``, saturating at 2^32 - 1 and marking saturation.
An average starts with the first map after soft reset is released, with the
first map after a commit is applied (a partial average is then discarded), and
with the map after a completed average. When an average completes it becomes
the next frame. If the previous frame is still waiting or being sent, the
completed average is dropped, ``AVG_DROP_COUNT`` is incremented,
``STATUS.AVG_DROP`` is set and the next frame's header flags it.

Each map carries the settings that were active while its pairs were taken
(sub-sum length, shifts, ``M`` and the model epoch). A commit never changes the
settings of a map that is already under way, in the correlator or in the
transform, so no average mixes two models.

Frame port
----------

``wf_clk`` is ``core_clk`` divided by four. ``wf_data`` and ``wf_frame``
change one core period (8.33 ns) after the rising edge of ``wf_clk`` and are
captured by the receiver on the next rising edge of ``wf_clk``. They are valid
against that edge with 14 ns of output delay into 10 pF.

A frame is sent as consecutive bytes with ``wf_frame`` high, one byte a
``wf_clk`` cycle. Between frames ``wf_frame`` is low for at least one cycle
and ``wf_data`` is zero. No frame starts while ``CTRL.WF_ENABLE`` is 0; a frame
already started is finished.

===== ===================================================================
Byte  Content
===== ===================================================================
0     ``0xE7``, frame start
1     number of lags, ``2G``
2     frame sequence number, modulo 256, 0 for the first frame after reset
3     model epoch of the maps in the frame
4     flags: bit 0 average saturated, bit 1 a bin clipped at output,
      bit 2 pairs dropped in this frame's maps, bit 3 an average dropped
      since the previous frame's average completed
5     ``M``, maps in the average
6, 7  pairs dropped in this frame's maps, big-endian, saturating at 65,535
8 on  bins, two bytes each, big-endian
===== ===================================================================

Bins go out by lag and then by bin, ``lag 0 bin 0`` first, so a frame has
``64 * G`` bin bytes and ``8 + 64 * G`` bytes in all, one byte every four
core cycles. The table at the start of this document gives both chips'
figures.
Each bin is ``min(A >> OUT_SHIFT, 65535)``, where ``A`` is the 32-bit average;
a clipped bin sets flag bit 1.

SPI
---

SPI mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sck`` and
``spi_miso`` changes on the falling edge. Bits go MSB first. Both directions
have a 25 ns budget against ``spi_sck`` at its pin.

A write frame is 40 bits: a command byte ``{1, addr[6:0]}`` and 32 data bits.
The register is written after the 40th rising edge. A read frame is 48 bits: a
command byte ``{0, addr[6:0]}``, 8 turnaround bits that are ignored, and 32 bits
during which ``spi_miso`` returns the register, sampled after the command byte.
``spi_miso`` is low at every other time. A frame that ends early (``spi_cs_n``
rising before its last bit) does nothing; extra bits after the last are
ignored.

``spi_cs_n`` must be high for at least 50 ns between frames and must fall at
least 50 ns after ``rst_n`` rises. A frame during which ``rst_n`` was low, or
whose ``spi_cs_n`` fell before ``rst_n`` rose, is ignored: it writes nothing,
and a read returns undefined data. The next frame after ``spi_cs_n`` has risen
is accepted. ``spi_cs_n`` may rise at any time after the falling ``spi_sck``
edge that follows the last rising edge; the write then completes exactly once.

Registers
---------

Registers are 32 bits wide at 7-bit addresses. Unlisted addresses read as zero
and ignore writes. Fields not listed read as zero. A read returns each field as
written, the shadow copy for a shadowed register, not the value that it acts as.
Shadowed registers (S) are written to a shadow copy, which a commit makes active
(see `Commit`_).

======= =================== ====== ============ ================================================================================
Address Name                Access Reset        Fields
======= =================== ====== ============ ================================================================================
0x00    ``ID``              RO     0x45560100+G [31:16] 0x4556, [15:8] version 1, [7:0] ``G``
0x01    ``CTRL``            RW     0x00000001   [0] ``SOFT_RESET``, [1] ``TRK_ENABLE``, [2] ``WF_ENABLE``
0x02    ``STATUS``          RW1C   0            see below
0x03    ``IRQ_ENABLE``      RW     0            [8:0] enables ``STATUS[8:0]``
0x04    ``COMMIT``          WO/RO  0            write bit 0 = 1 to request; reads ``[0]`` pending
0x05    ``BIST_START``      WO/RO  0            write bit 0 = 1 to start memory BIST, bit 1 ``BACKGROUND`` with it; a
                                                write with bit 0 = 0 is ignored; reads ``[1]`` ``BACKGROUND``
0x08    ``SUB_LEN``         RW S   3750         [12:0] sub-sum length in pairs; below 500 acts as 500
0x09    ``AVG_M``           RW S   1            [7:0] maps per average; 0 acts as 1
0x0A    ``SHIFTS``          RW S   0            [2:0] ``SUB_SHIFT``, [11:8] ``PWR_SHIFT``, [20:16] ``OUT_SHIFT``
0x0B    ``DLY_START``       RW S   0            delay NCO phase, 12.20 samples
0x0C    ``DLY_RATE``        RW S   0            delay rate, 2^-20 samples a pair
0x0D    ``DLY_D1``          RW S   0            first difference
0x0E    ``DLY_D2``          RW S   0            second difference
0x0F    ``ROT_START``       RW S   0            rotation NCO phase, 2^-32 turns
0x10    ``ROT_RATE``        RW S   0            rotation rate, 2^-32 turns a pair
0x11    ``ROT_D1``          RW S   0            first difference
0x12    ``ROT_D2``          RW S   0            second difference
0x18    ``TRK_PRN``         RW     1            [5:0] GPS PRN, 1 to 32 (other values act as 1)
0x19    ``TRK_CODE_WAIT``   RW     0            [15:0] pairs to wait before the code starts
0x1A    ``TRK_CARR_BASE``   RW     0            carrier rate, 2^-32 turns a pair
0x1B    ``TRK_CODE_BASE``   RW     0x045D6388   code rate, 2^-32 chips a pair
0x1C    ``TRK_GAINS``       RW     0x0E0C100A   [4:0] ``KP_C``, [12:8] ``KI_C``, [20:16] ``KP_D``, [28:24] ``KI_D``
0x1D    ``TRK_LOCK_THRESH`` RW     0x000800     [23:0] prompt threshold
0x20    ``TRK_STATE``       RO     0            [1:0] state (0 off, 1 pull-in, 2 locked), [15:8] dumps since enable (saturating)
0x21    ``TRK_CARR_RATE``   RO     0            carrier NCO rate in use
0x22    ``TRK_CODE_RATE``   RO     0            code NCO rate in use
0x23    ``TRK_PROMPT_I``    RO     0            prompt I of the last dump, sign-extended
0x24    ``TRK_PROMPT_Q``    RO     0            prompt Q of the last dump, sign-extended
0x25    ``TRK_EARLY``       RO     0            early envelope of the last dump
0x26    ``TRK_LATE``        RO     0            late envelope of the last dump
0x28    ``PAIR_COUNT``      RO     0            pairs taken since soft reset was released
0x29    ``DROP_COUNT``      RO     0            pairs dropped since ``rst_n``, saturating
0x2A    ``AVG_DROP_COUNT``  RO     0            averages dropped since soft reset, saturating
0x2B    ``FRAME_COUNT``     RO     0            frames sent since soft reset
0x2C    ``EPOCH``           RO     0            [7:0] epoch of the active settings
0x2D    ``MAP_COUNT``       RO     0            maps transformed since soft reset
======= =================== ====== ============ ================================================================================

``STATUS`` bits 8:0 are sticky event flags, cleared by writing 1; an event in
the same cycle as the clear wins. Bits 31:16 are live.

===== ================== ===========================================================
Bit   Name               Set by
===== ================== ===========================================================
0     ``PAIR_DROP``      a pair dropped at a full FIFO
1     ``AVG_SAT``        a saturated power or average
2     ``AVG_DROP``       a completed average dropped
3     ``FRAME_DONE``     the last byte of a frame sent
4     ``TRK_LOCK``       the tracker entering the locked state
5     ``TRK_LOSS``       the tracker leaving the locked state
6     ``BIST_DONE``      memory BIST finishing
7     ``SHADOW_ERROR``   a write to a shadowed register while a commit is pending
8     ``COMMIT_DONE``    a commit applied
16    ``COMMIT_PENDING`` live: a commit is waiting for the map boundary
17    ``TRK_LOCKED``     live: tracker in the locked state
18    ``BIST_BUSY``      live: BIST running
19    ``BIST_FAIL``      live: the last BIST found a fault
26:20 ``BIST_FAIL_MAP``  live: memories that failed (bit 20 delay line, 21 to 22
                         sub-sum banks 0 and 1, 23 to 26 map banks 0 to 3)
===== ================== ===========================================================

``host_irq`` is high while any ``STATUS[8:0] & IRQ_ENABLE[8:0]`` is set, one
core cycle later.

Commit
~~~~~~

A write of 1 to ``COMMIT`` requests a commit. It is applied at the next map
boundary, after the last pair of the map under way has been taken: all shadowed
registers become active together, ``EPOCH`` increments, an average restarts and
``STATUS.COMMIT_DONE`` is set. While a commit is pending, writes to shadowed
registers are ignored and set ``STATUS.SHADOW_ERROR``, so the set that the host
committed is the set that is applied. A second commit request while one is
pending changes nothing. The host should wait for ``COMMIT_PENDING`` to clear
before loading the next set.

While ``SOFT_RESET`` is 1 the active settings follow the shadows, no commit is
pending and ``EPOCH`` is 0; a ``COMMIT`` write is then ignored.

Tracker
-------

The tracker follows the GPS L1 C/A signal in the direct stream. It starts when
``TRK_ENABLE`` changes from 0 to 1, or when soft reset is released with it set.
At the start both NCO phases and both loop integrators are zero, the rates are
the base values, the state is pull-in and the lock counter is zero, and
``TRK_PROMPT_I`` to ``TRK_LATE`` read 0 until the first dump. Clearing
``TRK_ENABLE`` stops the tracker and holds its rates and sums. The state field
of ``TRK_STATE`` then reads 0 (off) and its dump count holds, and no lock or
loss event is raised.

- Carrier NCO (32 bits) adds the carrier rate on every pair from the first one;
  the index ``phase[31:29]`` rotates the direct sample by the table in
  `Rotation`_.
- The C/A generator (G1 and G2 registers all ones at chip 0, G2 taps of the
  PRN's phase selector) holds at chip 0 for ``TRK_CODE_WAIT`` pairs, and
  early, prompt and late add nothing during that time. Then the code NCO
  (32-bit fraction, starting at 0) adds the code rate on every pair, and each
  carry advances the code one chip, 1,023 chips a period.
- Prompt is the current chip ``i``. With fraction bit 31 set, early is chip
  ``i+1`` and late chip ``i``; with it clear, early is chip ``i`` and late chip
  ``i-1`` (chip 1,022 at chip 0). During the first half chip after the code
  starts there is no previous chip, and late adds nothing. Chip bit 0 is +1 and
  bit 1 is -1.
- Early, prompt and late I and Q are integrated over each map and dumped at the
  map's last pair (16 sub-sums).
- At a dump: ``E = |EI| + |EQ|``, ``L = |LI| + |LQ|``, code error
  ``ec = E - L``, carrier error ``ep = (PI >= 0) ? PQ : -PQ``. The loop filters
  are ``carr_int += ep >>> KI_C``, ``carr_rate = CARR_BASE + carr_int +
  (ep >>> KP_C)``, ``code_int += ec >>> KI_D`` and ``code_rate = CODE_BASE +
  code_int + (ec >>> KP_D)``, all modulo 2^32.
- The new rates are in the rate registers 4 core cycles after the dump's pair
  is taken, within the 5-cycle limit. The NCOs add three cycles after a pair is
  taken, so every pair of the next map, from its first, uses the new rates.
- Dumps also happen while the code waits; their sums are zero, so the rates
  take up any new base value and the lock test sees a bad dump unless
  ``TRK_LOCK_THRESH`` is 0. The bases, gains and threshold are read at each
  dump, the PRN and the code wait only at the start.
- Lock: a dump is good if ``|PI| >= TRK_LOCK_THRESH`` and ``|PI| >= 2*|PQ|``.
  Four good dumps in a row take pull-in to locked, and four bad dumps in a row
  take locked back to pull-in. The counter of consecutive dumps clears on every
  change of state.

Memory BIST
-----------

Writing 1 to ``BIST_START`` sets ``CTRL.SOFT_RESET``, which stops the datapath,
and then runs March C- on all seven memories at once. ``STATUS.BIST_BUSY`` is
high while it runs (5,139 core cycles). At the end ``BIST_DONE`` is set, and
``BIST_FAIL`` and ``BIST_FAIL_MAP`` give the result. ``SOFT_RESET`` stays set,
and cannot be cleared while BIST runs; the host clears it after reading the
result. A ``CTRL`` write during a run sets ``TRK_ENABLE`` and ``WF_ENABLE`` as
written, and ``SOFT_RESET`` stays 1. A ``BIST_START`` while BIST runs is
ignored, its bit 1 included. See `Test procedure`_.

Bit 1 of the write that starts BIST selects the data background of that run
and is kept as ``BIST_START.BACKGROUND``:

=========== ========================================================================
BACKGROUND  Data written and expected
=========== ========================================================================
0           solid: every bit of a word is the March element's value
1           checkerboard: the odd bits of every word are inverted (a written 0 is
            ``0xAAAA_AAAA`` in a 32-bit word and ``0xAAAA_AAAA_AAAA_AAAA`` in a 64-bit word)
=========== ========================================================================

``BACKGROUND`` is loaded only when a start is accepted and is cleared only by
``rst_n``: neither ``SOFT_RESET``, a write to ``CTRL`` nor a ``BIST_START``
during a run changes it. ``BIST_FAIL_MAP`` has the same meaning with either
background. A ``rst_n`` during a run stops it and clears ``BACKGROUND``,
``STATUS`` and ``BIST_FAIL_MAP``; the memories keep part of the run's data.

Test procedure
~~~~~~~~~~~~~~

1. Write ``BIST_START`` = 1 (solid background).
2. Poll ``STATUS`` until ``BIST_BUSY`` is 0 and ``BIST_DONE`` is 1.
3. Read ``BIST_FAIL`` and ``BIST_FAIL_MAP``; all zero is a pass.
4. Clear ``STATUS.BIST_DONE``.
5. Write ``BIST_START`` = 3 (checkerboard) and repeat steps 2 to 4.
6. Clear ``CTRL.SOFT_RESET``.

The memories pass only when both runs give an all-zero ``BIST_FAIL_MAP``.

Resets
------

=================== ============================== =========================================
Reset               Minimum length                 What it clears
=================== ============================== =========================================
``rst_n`` low       40 ns, with or without clocks  everything, asynchronously
``SOFT_RESET`` = 1  4 core cycles                  sample FIFO read side, delay line, tracker,
                                                   model, lanes, sub-sum banks' state,
                                                   transform, averaging, frame port; not the
                                                   register file, SPI or BIST
``spi_cs_n`` high   50 ns                          SPI bit counter and framing only
=================== ============================== =========================================

``rst_n`` asserts at once in every domain. It is released through a two-stage
synchronizer in the core and sample domains, so the first two ``smp_clk`` edges
after ``rst_n`` rises only release the sample domain and their pairs are not
taken. In the SPI domain it acts directly, with the frame rule in `SPI`_.

``SOFT_RESET`` acts on the core clock only. The FIFO's write side, on the
sample clock, is not reset by it; the read side discards what the FIFO holds by
taking up the write pointer, so soft reset completes with ``smp_clk`` stopped.
A host write that sets ``SOFT_RESET`` always lasts far longer than the minimum.

While a unit is in reset its port is quiet:

=============== ============================ ============================
Port            ``rst_n`` low                ``SOFT_RESET`` = 1
=============== ============================ ============================
``wf_clk``      low                          running
``wf_frame``    low                          low (a frame is cut off)
``wf_data``     zero                         zero
``spi_miso``    low                          as in operation
``host_irq``    low                          as in operation
sample input    ignored                      written into the FIFO, discarded
``scan_out``    low                          low
=============== ============================ ============================

Latencies
---------

The longest time from each event that a host or a testbench sees to its
result, in core cycles, is below. ``G`` is the number of lanes, and the two
figures are those of ``evaporite`` and ``evaporite64``. A pair is taken at the
core clock edge at which ``PAIR_COUNT`` counts it. Times from an ``smp_clk`` or
``spi_sck`` edge include one cycle for a synchronizer that resolves late.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - From
     - To
     - Longest (core cycles)
   * - rising ``smp_clk`` edge
     - its pair taken
     - 4, or 12 behind pairs left by a filled FIFO
   * - rising ``smp_clk`` edge that drops a pair
     - counted in ``DROP_COUNT`` and in its map
     - 5
   * - falling ``spi_sck`` edge after a write's 40th rising edge
     - the register holds the new value
     - 1
   * - falling ``spi_sck`` edge after a ``CTRL`` write's 40th rising edge
     - ``SOFT_RESET`` set or cleared in the datapath
     - 2
   * - a map's last pair taken
     - ``EPOCH`` and the committed settings
     - 1
   * - a map's last pair taken
     - ``STATUS.COMMIT_DONE``
     - 2
   * - a map's last pair taken
     - ``TRK_PROMPT_I`` to ``TRK_LATE``
     - 3
   * - a map's last pair taken
     - tracker rates and ``TRK_STATE``
     - 4
   * - a map's last pair taken
     - ``STATUS.TRK_LOCK`` or ``TRK_LOSS``
     - 5
   * - a map's last pair taken
     - ``MAP_COUNT``, after the transform
     - 25 + 257 G (6,193 and 8,249)
   * - a map's last pair taken
     - ``wf_frame`` rising with the frame's first byte
     - 31 + 257 G (6,199 and 8,255)
   * - a change of ``STATUS[8:0]`` or ``IRQ_ENABLE``
     - ``host_irq``
     - 1

A pair captured just before ``smp_clk`` stops is taken with no later
``smp_clk`` edge. Pairs wait ahead of a new one only once the FIFO has filled
(see `Sample input`_). A write lands at most 4 core cycles after its 40th
rising ``spi_sck`` edge, so at 15 MHz it lands before the falling edge or at
the first core edge after it. The frame figure holds for the last map of an
average with ``WF_ENABLE`` set and the frame port free, and does not depend on
``SUB_LEN``, the shifts or the tracker.

Requests that meet
------------------

- A host write to a shadowed register while its setting is in use changes only
  the shadow.
- ``COMMIT`` while a commit is pending changes nothing; shadow writes in that
  time are rejected (see `Commit`_).
- A counter read while it counts returns its value in one core cycle, all 32
  bits together, taken after the command byte.
- ``BIST_START`` in mid-traffic: soft reset is set first, the datapath stops and
  frees the memories, and BIST starts 16 core cycles later. A frame being sent
  is cut off. SPI carries on.
- ``BIST_START`` while BIST runs: ignored, ``BACKGROUND`` included, so the
  running background and the one read back stay those of the accepted start.
- ``SOFT_RESET`` written during an SPI frame does not affect that frame.
- ``spi_cs_n`` rising near the last ``spi_sck`` edge: see `SPI`_.
- Soft reset of the sample FIFO with ``smp_clk`` stopped completes (see
  `Resets`_).
- A completed average while the previous frame is still waiting or being sent is
  dropped and counted (see `Averaging`_).
- A write to ``CTRL`` that changes ``TRK_ENABLE`` from 0 to 1 restarts the
  tracker; clearing it stops the tracker and holds its state.

Scan
----

In scan, ``test_mode`` is 1. ``smp_clk`` and ``spi_sck`` domains and the frame
port's registers are then clocked by ``core_clk``, every reset synchronizer is
bypassed so that ``rst_n`` acts directly, ``spi_cs_n`` and ``SOFT_RESET`` no
longer reset any flop, and every clock gate is open while ``scan_en`` is 1.
Three chains run from ``scan_in[2:0]`` to ``scan_out[2:0]`` and shift one bit
per ``core_clk`` cycle at up to 25 MHz.
