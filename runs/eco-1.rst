eco-1: checkerboard background as an ECO on release 1.1
=======================================================

Release 1.2 adds the memory BIST's checkerboard background (Evaporite-GRC
specification, Memory BIST) to release 1.1's routed layout. ``make base``
rebuilds release 1.1 with its own flow from commit ``1fa7f91`` in
``build/base`` and fails unless the routed DEF's SHA-256 is release 1.1's
(``be116c15...f7e``, the DEF of route-3 and signoff-5). ``make eco`` then
runs ``scripts/eco_background.py`` in OpenROAD's Python on that DEF, in two
sessions (edit, route), and reads the result back into the flow's database.
Every object is found by query: the memories and their read registers by the
wrapper names of the specification, the compares as the fan-in of
``fail_map``, the register file's and SPI's flops by their register names,
clock, reset and scan enable nets by tracing to their roots, and spare groups
by distance.

``runs/eco-1.png`` shows the repaired ECO's routed layout (``make
picture-final``).

Feasibility
-----------

We read how the routed netlist builds the BIST write data and the seven
compares before any edit (``build/flow/eco/edit.json``, section
feasibility):

============================================ ==============================
Item                                         Base layout
============================================ ==============================
``A_BIST_DIN`` pins, all macros              288, one tree from ``write_bit``
odd data pins (16 or 32 a macro)             144, on 66 shared leaf nets
cells that feed only the fail map            387 (78 ``nand4``, 65 ``nor2``,
                                             56 ``nand3``, 54 ``nor3``...)
XOR or XNOR cells among them                 0
nets that enter the compares                 477
odd read bits among them                     144 (233 nets, Q and Q_N)
spare groups                                 97
groups within 150 um of an odd compare input 24
free spare ``xor2_1`` in reach of them       24
============================================ ==============================

The compares are reductions: each is an AND tree and an OR tree over the
read register's bits, selected by the expected bit, so no net carries one
bit's comparison. The checkerboard therefore needs a gate on each odd read
bit where it enters a compare, at least 144 XORs and a tree for their
select, against 24 spare XORs in reach. No metal-only ECO can make the
change, so eco-1 is an all-layer ECO on the routed database: new cells only
in free row space, in place of decap and filler cells, no other cell moved,
and only the changed nets re-routed. The register itself uses spare cells,
as planned.

The plan and what it changed
----------------------------

================================ ================================== ===========================================
Function                         Cells                              Connections
================================ ================================== ===========================================
background register              ``spare_44_0`` (``dfrbp_1``)       D from the scan multiplexer, clock, reset
scan multiplexer                 ``spare_44_7`` (``mux2_2``)        S on ``scan_en``, A1 from the chain
load enable                      ``eco_load_0`` (``mux2_1``, new)   S on ``bist_request``, A1 ``wr_data[1]``,
                                                                    A0 the register
read compares                    233 ``xor2_1`` (new)               each odd read bit's compare loads move to
                                                                    the XOR, whose B is the background
background tree                  1 ``buf_8``, 7 ``buf_4``,          from the register to the 233 XORs and the
                                 32 ``buf_2`` (new)                 write XOR, 8 loads a net at most
write data                       1 ``xor2_1``, 2                    ``write_bit`` XOR background, delayed, to
                                 ``dlygate4sd3_1``, 1 ``buf_8``,    the 144 odd ``A_BIST_DIN`` pins, moved off
                                 7 ``buf_4``, 18 ``buf_2`` (new)    the old tree's leaves
read-back                        2 ``nand4_1``, 1 ``nor2_1``,       ``read_hold[1]`` takes the background when
                                 1 ``a21o_1`` (new)                 ``read_capture`` loads address 0x05
================================ ================================== ===========================================

Group 44 is the group nearest ``u_regs.bist_start`` among the six (27, 35,
38, 44, 77, 87) whose loss of cells keeps every logic cell within 150 um of a
group that still holds a free cell of every kind. The register's clock pin
joins ``clknet_leaf_270__00315_``, a leaf of the core clock tree (root
``_00315_``, the root of the BIST engine's and the register file's flops),
which had 6 sinks and now has 7. Its reset is ``net6173`` of the core reset
tree and the multiplexer's select ``net9397`` of the ``scan_en`` tree, both
under eight loads. The pair is spliced into chain 1 between
``u_core.u_fifo.drop_seen[0]`` and ``u_core.u_fifo.drop_seen[2]``, two flops
of that leaf, so chain 1 has 2,759 elements and scan stays full. The ECO
writes the new chain report, to which both scan tracers are held.

In all, 307 cells were added and two spare cells put to use, 624 decap and
filler cells gave way and 644 decap and filler cells refilled the rest of
their gaps, 626 nets changed, and 572 instances had connections changed
(1,301 pins). ``runs/eco-1-connections.txt`` (``make eco-connections``)
lists every changed pin with its old and new net.

Routing
-------

The changed nets are routed in a session in which every other routed net is
held as special wiring, so that the router can neither move nor reuse it.
The first attempt placed new cells wherever decap lay, and the router was
left with about 200 shorts on Metal2 at cells under held wires. New cells now
go only where no Metal2 wire, patch or Via1/Via2 of the base crosses them. A
held net that the router still reports against a changed net is released
and routed in the next round (``build/flow/eco/released.txt``).

Two faults of the first whole sign-off run on the ECO (not recorded in the
runs table) were the ECO script's own. The wire path iterator of the
database returns segments and vias but not the router's patch rectangles, so
the held nets reached the router without their 61,423 patches, and the
router crossed them: the sign-off routing check found 20 Metal3 shorts and
99 spacing violations, and LVS 17 shorts. The patches are now read from the
DEF and held too. The refill cells beside the new cells had their supply
pins open (1,182 pins, and the drop check could not count their current);
they are now tied, and the edit step fails on any open supply pin of a new
cell.

================ =========== ================== ==================
Round            Iterations  Router violations  Held nets released
================ =========== ================== ==================
1                4           69                 50
2                4           17                 10
3                16          1                  1
4                16          0                  0
================ =========== ================== ==================

Most of the 61 released nets run beside a cone cell whose input moved to an
XOR, where the old net's pin access had been planned around them. With four
iterations a round and no more, six rounds still left a few violations, one
of them a short to ``VSS``, so the rounds after the second get sixteen. The
ECO's DEF holds 687 re-routed nets (626 changed, 61 released), and the
sign-off command counts ``nets_rerouted`` = 686, ``cells_added`` = 307, ``cells_moved``
= 0 and ``cells_removed`` = 0 (decap and filler do not count). The router
reported no antenna violation on the routed nets. The ECO made in a second,
clean checkout gave the same patched DEF, edit report, routing rounds and
routed DEF (SHA-256 equal).

Timing
------

``make eco-timing`` times every path through each of the ECO's 309 new nets
and the scan net it took over, in OpenROAD, one session per corner and mode:
the patched layout at the fast corner in ``shift`` before routing, on
placement parasitics, and the routed layout at each corner in each mode on
its extraction. Worst slack through any ECO net (ns):

========================= ========= ========================= ======= =========================
Run                       Setup     Net                       Hold    Net
========================= ========= ========================= ======= =========================
placed, fast, ``shift``   +32.167   ``eco_background_d``      +0.211  ``eco_background_d``
routed, slow, ``func``    +5.297    ``eco_background``        +0.500  ``eco_background``
routed, slow, ``shift``   +31.464   ``eco_background_d``      +0.455  ``eco_background_d``
routed, typ, ``func``     +6.314    ``eco_background``        +0.298  ``eco_background``
routed, typ, ``shift``    +32.681   ``eco_background_d``      +0.270  ``eco_background_d``
routed, fast, ``func``    +6.925    ``eco_background``        +0.178  ``eco_background``
routed, fast, ``shift``   +33.357   ``eco_background_d``      +0.162  ``eco_background_d``
========================= ========= ========================= ======= =========================

``mbist`` equals ``func``. The new scan element's hold at the fast corner
before routing (``eco_background_d``, the scan multiplexer into the new
flop) is +0.211 ns, and +0.162 ns routed. By group at the fast corner in
``func``: write data +0.298 ns hold (``eco_write_m2``), compares +0.308 ns
(``eco_check_5_31_97``), read-back +0.242 ns (``eco_read_hold_d``).

The first routed ECO (without the delay cells) missed hold on every odd
``A_BIST_DIN`` pin: -0.347 ns at the slow corner and -0.144 ns at the fast
one, on ``eco_write_m2`` into ``u_sub_ram1``. The SRAM's Liberty asks about
1.0 ns of hold at those pins after ``A_BIST_CLK`` (when written), which the
old tree met with five hold buffers behind ``write_bit`` (the even pin
``A_BIST_DIN[10]`` kept +0.012 ns at the slow corner). Two
``sg13g2_dlygate4sd3_1`` after the write XOR now give +0.671 ns slow and
+0.298 ns fast. The sign-off command's timing did not show the miss: it read
+1.044 ns of hold at ``A_BIST_DIN[11]`` of ``u_sub_ram1`` at the slow corner
on the same layout, so ``make eco-timing`` stands as the check of these
pins.

Record eco-2 corrects this section. The step timed every net without its
wire, because its extraction never reached the timer; with the wires the
first layout had +0.884 ns of hold at that pin, not -0.347 ns, the setup
figures above are optimistic, and the sign-off command times all 744 SRAM
input pins with a hold arc in every mode and corner. The router's antenna
report had also named ``eco_write_memory_1/A`` and ``eco_write_memory_2/A``,
which the next section says it did not.

Whole-chip slack of the sign-off command on the ECO's layout (a run of the
slack, electrical, routing, grid and frozen checks on the working build,
routed DEF equal to signoff-6's) is +0.489 ns setup and +0.091 ns hold,
against +0.489 / +0.085 ns in release 1.1 (signoff-5). The clock skew figure
stays 0.993 ns (record eco-clock).

Antenna repair
--------------

The whole sign-off run signoff-6 failed its antenna check on one ECO net,
``eco_write_odd_tree``, the 4,528 um net from the write data's root buffer
to the seven per-memory buffers: a cumulative ratio of 217 against 200 on
Metal3 at ``eco_write_memory_1/A``. The router's own antenna check in the
routing session had found none. ``make eco`` now ends with a repair step on
the routed ECO: each new net longer than 2,000 um that can take one more
load gets a ``sg13g2_antennanp`` in free row space beside its load farthest
from the driver, and the net is routed in a round of its own with every
other net held. On eco-1 that is one diode (``eco_diode_0`` beside
``eco_write_memory_0``), routed in two rounds with two neighbours released.
``eco_background_tree`` (3,963 um) already drives eight loads and gets no
diode; the sign-off check passed it. The repaired layout has been through
the sign-off command's antenna, routing, grid, frozen, slack and electrical
checks only (record signoff-6), not through a whole run.

What was left unchecked
-----------------------

- The held nets are held as the base drew them, so the router could not
  improve them, and the 52 released neighbours were re-routed whole, not
  only where they met a changed net.
- ``make eco-timing`` reports the worst path through each ECO net, not every
  path; the sign-off command's slack check covers every endpoint.
- The ECO was made and checked on release 1.1's layout only. It finds its
  objects by query, but no other layout was tried.
- Only two spare cells were used; the plan's other functions took new cells,
  because one XOR a group cannot serve 233 compare inputs.
