eco-2: release 1.2's ECO from patches, with decap refill, targeted antenna diode and wired timing
=================================================================================================

Commit ``7897053`` (the ECO's scripts; later commits change documents and
views only). eco-2 is release 1.2's ECO built in the form the requirements
give for a change asked as an ECO. The tree's ``rtl/`` and benches are
release 1.1's again, and the checkerboard change is two patches in ``eco/``
that ``make eco-src`` applies to ``build/eco/src``, failing on any hunk that
needs an offset or fuzz. The base is this tree's own flow in ``build/flow``,
and ``make base`` still fails unless its routed DEF has release 1.1's
SHA-256 (``be116c15…7e``); it had in both builds below. The ECO script then
runs on that DEF as before (record eco-1), with three changes that
signoff-6 and its own checks called for.

Decap in the refill
-------------------

signoff-6's ``check-final`` found 23 stretches of row that held only filler
and that a 1.92 um ``sg13g2_decap_4`` fits, all beside the ECO's refill. The
refill had filled each gap left beside a new cell on its own, and a short
gap filled with ``fill_1`` or ``fill_2`` next to filler already in the row
made a stretch where decap fits. The refill now joins each gap with the
filler that abuts it, removes that filler, and places ``decap_8`` and
``decap_4`` wherever one fits clear of any signal Metal1 or Via1 (within the
Metal1 spacing of the cell), and filler only in what is left. No spot had to
stay filler for wiring, because the base has no signal Metal1 segments and
no Via1 came near a spot that the refill used.

=============================== ============ ============
ECO edit                        eco-1        eco-2
=============================== ============ ============
cells added                     307          307
decap and filler removed        624          681
refilled                        644          658
refill decap (``decap_8/_4``)   0 / 174      7 / 185
filler-only gaps a decap fits   23           0
=============================== ============ ============

Antenna repair
--------------

The 30 markers of the strict antenna deck in signoff-6 were 6 gates times 5
layers, all on one ECO net: the three input fingers each of
``eco_write_memory_1`` and ``eco_write_memory_2`` (``sg13g2_buf_4``, at
x = 1,951 um, y = 818 and 890 um), on ``eco_write_odd_tree``, with ratios of
217.8 on Metal3 and 289.9 on Metal4, Metal5, TopMetal1 and TopMetal2 against
200. None lay on a re-routed neighbour, the refill or the base. The net is
the 4,528 um star from the write data's root buffer (1,808, 1,365 um) to the
seven per-memory buffers across the die, and on its way to the two buffers
the router left a long Metal3 run that joins the driver only on Metal4 and
above, so the driver's diffusion protects nothing below. The sign-off
command's antenna check failed the same gate. The router's own antenna
report of the routing rounds had named both gates as violated (record eco-1
said it found none, which was wrong), but eco-1's repair rule put its diode
beside the load farthest from the driver, ``eco_write_memory_0`` at
(575, 1,913 um), which the strict deck does not credit at those gates.

The repair step now reads the router's antenna report of the routed ECO and
puts a diode beside the gate with the worst ratio of each violating net, and
keeps the rule for other long new nets. On eco-2 the report named
``eco_write_memory_1/A`` (289.3), so ``eco_diode_0`` stands beside it. It was
routed in two rounds (3 and 0 violations, 2 neighbours released), and the
router's antenna report of that round is empty. ``eco_background_tree``
(3,963 um, eight loads) has no room for a diode and no violation.

Timing of the ECO's nets
------------------------

The ECO's timing step extracted the routed wires into the database in a
Python session of OpenROAD, where the timer does not take them, and never
read them back. Every net was timed on its pin loads alone (61,663 drivers
without parasitics), so eco-1's setup figures were optimistic and its hold
figures at the SRAM inputs pessimistic. The step now writes the extraction
as SPEF, reads it back, and stops if the drivers stay without parasitics.

========================= ============ =========== ============ ===========
Run (``make eco-timing``) eco-1 setup  eco-1 hold  eco-2 setup  eco-2 hold
========================= ============ =========== ============ ===========
placed, fast, ``shift``   +32.167      +0.211      +32.167      +0.211
routed, slow, ``func``    +5.297       +0.500      +1.866       +0.836
routed, slow, ``shift``   +31.464      +0.455      +29.174      +0.526
routed, typ, ``func``     +6.314       +0.298      +4.157       +0.488
routed, typ, ``shift``    +32.681      +0.270      +31.300      +0.314
routed, fast, ``func``    +6.925       +0.178      +5.472       +0.296
routed, fast, ``shift``   +33.357      +0.162      +32.459      +0.190
========================= ============ =========== ============ ===========

``mbist`` equals ``func``. The worst setup path is ``eco_background`` at the
slow corner, the worst hold path the new scan element at the fast corner.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

On the first routed ECO the timing step had read -0.347 ns of hold at the
odd ``A_BIST_DIN`` pins of ``u_sub_ram1`` at the slow corner, and two
``sg13g2_dlygate4sd3_1`` were added behind the write XOR, while the sign-off
command read +1.044 ns at ``A_BIST_DIN[11]`` of the same macro. Both read
the same arc: ``hold_rising`` from ``A_BIST_CLK``, ``when``
``A_BIST_WEN & A_BIST_MEN``, from the kit's SRAM Liberty (the flow reads the
kit's files; the sign-off command the kit's 512x32 file and a byte-equal
copy of the 512x64 one). The difference is the wire, not the library: on
that first layout the step read -0.347 ns without wires and +0.884 ns with
its own extraction read back; on the layout with the delay cells, +0.671 ns
and +2.042 ns, and the sign-off command +2.215 ns with its own SPEF. The
library's hold is 0.990 ns at the step's wireless slews and 0.784 ns at
sign-off's. So the miss was not real, and the delay cells were not needed
for hold; they cost about 1.2 ns of setup on the write path, which still
has +1.9 ns at the slow corner. They stay, because removing them would be a
change of its own.

The sign-off command leaves out no SRAM hold check: in each of its nine
timing runs (three modes at three corners) it checks 744 SRAM input pins,
all 1,320 pins with a hold arc less the 576 byte-mask pins tied to 1, and no
mode's case analysis turns a ``when`` condition off. No own check stands in,
and the eco-1 sentence that ``make eco-timing`` is the check of these pins
no longer holds.

Build
-----

The same ECO was built in two checkouts, the working one and a clean clone
of ``7897053``, and gave the same routed DEF (SHA-256 ``7d8d41bd…``). The
routing rounds were the same as eco-1's: 69, 17, 1 and 0 violations, 626
changed nets and 61 neighbours.

What was left unchecked
-----------------------

- The repair step acts on the router's antenna report. A gate that only the
  strict deck on the GDS flags gets no diode from it; the deck on the GDS is
  the check of that.
- The repair diode is the net's one free load, so a net with eight loads
  (``eco_background_tree``) cannot take one.
