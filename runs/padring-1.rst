padring-1: TopVia2 cuts on the VDD pads, and the kit's decks on the pad ring
============================================================================

The kit's DRC deck finds TV2.a (TopVia2 width, 0.9 um only) and TV2.b
(TopVia2 space, 1.06 um) markers over the six VDD pads in the GDS of every
release up to 1.4. The sign-off command's DRC takes the kit's pads as black
boxes and checks nothing inside them ("black boxes, not checked inside" in
its notes), so its runs counted none, and no other check looked there
(design review finding F1).

Cause
-----

The ring feeds (``flow/pdn.tcl``) join each core supply pad to the core ring
with straps of their own. On a VDD pad the strap lies on TopMetal2 and
starts on the pad's TopMetal2 pin (7.5 to 72.5 um by 141.5 to 156.5 um in
the pad), and the feeds drew an array of ``TopVia2EWNS`` cuts (1.96 um
pitch) over the pad's TopMetal1 bus below it. The kit's VDD pad has TopVia2
cuts of its own all over that area (up to 155.45 um), which its LEF does not
show: the two arrays overlap, so merged cuts are wider than 0.9 um and others
stand closer than 1.06 um. The VSS pads have no TopMetal2 pin there, and
their straps' cuts land on the bus rows beyond the pad's own cuts
(160 to 178 um against 130.45 um), as do all the cuts onto the core ring.

The fix draws no cuts onto the bus where the strap starts on the pad's own
TopMetal2 pin: the pad joins its pin to its bus itself. Every routed DEF
loses those cuts and nothing else, as a diff of the DEFs with and without the
fix shows, each built at the flow's fixed thread count from the same tree
(the old side from commit ``baf929c``, equal to the releases' pinned
digests):

============================== ============ ============= ===============================
Layout                         Cuts removed Other lines   Routed DEF (SHA-256, new)
============================== ============ ============= ===============================
release 1.1 (the ECO's base)   1,136        none          ``4177f9b2...388a9``
release 1.2 to 1.5 (ECO)       1,136        none          ``a470d252...47cb9``
release 1.3 (``evaporite64``)  1,152        none          ``65f779c2...a02b1``
release 1.4 to 1.6 (power)     1,152        none          ``0d4f89c5...7c581``
============================== ============ ============= ===============================

The router's timing summaries at the end of the base's flow are equal with
and without the fix, as is every stage's DEF but for those lines.

The check
---------

``scripts/pad_ring_drc.py`` runs the kit's main deck (``ihp-sg13g2.drc``)
and its maximal deck (``sg13g2_maximal.drc``, which the sign-off command
leaves out at a release over 10,000 cells) on the pad ring. Every ring cell
(pad, corner, I/O filler, bond pad) over which the layout draws any shape of
its own is cut out with 10 um around it, once with everything and once with
the kit's cells alone, placed as in the layout. A marker counts when it lies
within 5 um of such a cell (so away from the cuts' edges) and the kit's cells
alone do not give it. Markers that the kit's cells give alone are listed by
rule, not counted: inside the cut they include TV2.a, TV2.c and TV2.d on pad
cuts that the cut's edge splits, and the kit's own Pad.fR, pSD.c1, CntB.h1
and V3 markers. A deck that does not run to its end, prints an error or
leaves no report fails the check.

``make pad-ring-drc`` runs it on the final GDS, in ``make signoff``,
``make signoff-e64`` and ``make signoff-power``. ``make pad-ring-drc-early``
runs it in CI on the floorplan's DEF, streamed with the kit's cells, and
only on the core supply pads, where the floorplan draws its feeds. Each has a
fault (``tests/faults/feed_cut_on_pad.py``) that adds one TopVia2 cut in a
VDD pad's pin, as the feeds drew them, and must fail on TV2.a or TV2.b.

Runs
----

- Release 1.2's GDS (``build/eco/flow/final/evaporite.gds`` built from
  ``baf929c``), the six VDD pads (``PAD_RING_CELLS=sg13g2_IOPadVdd``): main
  deck 9,550 markers on the layout's cut, 1,962 on the kit cells' alone,
  1,635 others at the cuts' edges, **5,953 counted: TV2.a 1,946 and TV2.b
  4,007**, at (1,560.605, 2,217.955) um and along the pads; maximal deck 0
  counted. PAD RING DRC FAIL, 239 s.
- The floorplan of commit ``5ffc6b5`` (``make pad-ring-drc-early``): 12
  supply pads, main deck 3,168 markers on the layout's cut, all given by the
  kit's cells alone, maximal deck 360, all the kit cells'; 0 counted, PAD
  RING DRC PASS, 148 s. Its fault: 4 TV2.b markers counted at the added cut
  (540.0, 2,224.0 um in ``u_pad_vdd_north_0``), PAD RING DRC FAIL, as
  expected (164 s).
- Release 1.6's GDS (signoff-15's build), its fault on the six VDD pads
  (``make pad-ring-drc-fault``): main deck 4,186 markers on the layout's
  cut, 4,182 on the kit cells' alone, **4 counted (TV2.b)**, all at the
  added cut (554.0, 2,326.0 um), maximal deck 0 counted; FAIL as expected
  (221 s). So the six VDD pads of release 1.6 give no marker of their own.
- Release 1.5's GDS (signoff-16's build), the same fault: main deck 1,966 on
  the layout's cut, 1,962 on the kit cells' alone, 4 TV2.b counted at the
  added cut (540.0, 2,224.0 um); FAIL as expected (193 s).
- Release 1.5's and 1.6's GDS, ``make pad-ring-drc`` with
  ``PAD_RING_CELLS='sg13g2_(IOPad|Corner)'`` (56 pads and 4 corners), each
  side on its own (commit ``953074a``): release 1.5, main deck 20,608
  markers on the layout's cut, all given by the kit's cells alone, maximal
  deck 5,104 (2,584 the kit cells', 2,520 at the cuts' edges), **0
  counted**, PASS in 2,592 s; release 1.6, main deck 40,544, all the kit
  cells', maximal deck 4,846 (2,644 the kit cells', 2,202 at the cuts'
  edges), **0 counted**, PASS in 2,460 s.
- The whole ring (pads, corners, 68 or 180 I/O fillers and 56 bond pads) in
  one cut: on release 1.5's GDS the main deck on the layout's cut grew past
  26 GB after about 25 minutes and was stopped. Side by side, the main deck
  on one side took 11 minutes (release 1.5, east), and both layouts' runs
  were stopped for time during that side's maximal deck. The whole ring was
  not checked on a final GDS.
