padring-2: the pad ring check on the whole ring of the final GDS
================================================================

Run padring-2 is the pad ring check (``scripts/pad_ring_drc.py``, ``make
pad-ring-drc``) as commit ``88d17da`` makes it, on the final GDS of releases
1.5 and 1.6, with the whole ring in one cut, and its faults. Commit
``da23118`` then runs each deck with one thread (below). The whole sign-off
runs that hold it are signoff-17 to signoff-19 (records release-1.6 and
release-1.5).

Why the check was slow
----------------------

The check of commit ``2e86cfa`` cut one window per ring cell, 10 um around
it. On a final GDS every one of the 184 ring cells of ``evaporite`` (296 of
``evaporite64``) has fill or wiring of the layout's own within 10 um, and
along a side the windows overlap: each window held clipped copies of its
neighbours, and each clipped pad was a cell of its own. The east side's cut
was 80.5 MB of GDS, against 39.2 MB for the bounding box of the same
windows, and the decks' hierarchical mode checked the pads' contacts
(``cont_drw_Angle90``, ``cont_drw_Offgrid``, ``Cnt.c``, the connectivity
set-up) once a window, not once a kind of pad.

The check now joins the windows of each side into their bounding box, and
for the whole ring splits the four side boxes into slabs that do not
overlap, so that the cut holds each shape once and keeps every pad whole,
as a cell. It still reaches 10 um past every ring cell with shapes of the
layout's own, and judges markers within 5 um of them as before.

Release 1.5's GDS, east side (46 ring cells), main deck, 2 threads, the
machine loaded with other runs:

=============================== ============ ============== ===============
Cut                             GDS          Main deck      Peak memory
=============================== ============ ============== ===============
one window per cell (old)       80.5 MB      693 s          6.9 GB
bounding box, layout's cut      39.2 MB      120 s          1.1 GB
bounding box, kit cells' cut    36.1 MB      87 s           1.1 GB
=============================== ============ ============== ===============

Within 5 um of the east side's ring cells, the box cut gives every marker
of the old cut (818 of 824, same rule and shape) but six TV1.c and TV1.d
markers at x = 2,183 um, where an old window's edge split a TopVia1 array
in the pads' margin. The maximal deck took 135 s on the box.

Markers inside cells
--------------------

The decks report a marker inside the cell where they find it, in that
cell's coordinates, with the cell's placements beside it. The check of
``2e86cfa`` read every marker's coordinates as the top cell's, so a marker
found inside one of the layout's own cells (a via or fill cell) landed far
from the ring and was taken for a cut-edge marker. The check now places
each marker at every placement of its cell before it judges it and before
it compares it with the kit cells' own.

The new fault ``tests/faults/feed_cut_on_pad.py --own-cell`` puts one
TopVia2 cut 1.2 um wide (TV2.a asks 0.9 um) in a cell of its own over a VDD
pad, 2 um or more from any other TopVia2 cut, at (540.000, 2,203.000) um in
``u_pad_vdd_north_0`` of release 1.5:

- the check of ``2e86cfa``: main deck 1,964 markers on the layout's cut,
  1,962 the kit cells', **2 taken for cut edges, 0 counted, PAD RING DRC
  PASS** (359 s): it missed the fault;
- the check of ``88d17da``: **2 TV2.a counted** at (540.000, 2,203.000) um,
  PAD RING DRC FAIL (230 s, in ``make pad-ring-drc-fault``).

Runs at ``88d17da``
-------------------

On each release's final GDS, 2 threads a deck run, 2 deck runs at a time:

- Release 1.5, in ``make signoff`` of a clean clone (run signoff-18): 184
  ring cells (56 pads, 4 corners, 68 I/O fillers, 56 bond pads), all with
  shapes of the layout's own within 10 um, in one cut. Main deck 768 markers
  on the layout's cut, all given by the kit's cells alone (Pad.fR on Metal2
  to TopMetal2, where a bond pad meets its pad); maximal deck 5,018, of
  which 619 the kit cells' (Pad.kR 576, Pad.d1R 43) and 4,399 farther than
  5 um from the ring cells. **0 counted, PAD RING DRC PASS** in 1,181 s.
  The same cut of the GDS built at ``5ffc6b5`` (a trial of the box cut
  before the commit, whose markers were read again with the commit's
  reading) gave the same counts; there every one of the 4,399 lay on the
  cut's outline: the fill rules AFil.a1, GFil.b, M1Fil.a1 to M5Fil.a1,
  TM1Fil.a and TM2Fil.a on fill that the outline clips. Deck runs 306 s to
  471 s there, at most 3.3 GB each, the check's own process 4.6 GB.
- Release 1.5, its faults in the same run (VDD pads): the cut on a pad's
  own cuts, 4 TV2.b counted (303 s); the cut 1.2 um wide in a cell of its
  own, 2 TV2.a counted (233 s); each PAD RING DRC FAIL, as expected.
- Release 1.6 (its GDS built at ``5ffc6b5``; the working tree held what
  ``88d17da`` commits): 296 ring cells (180 I/O fillers), all checked. Main
  deck 768, all the kit cells'; maximal deck 4,163, of which 619 the kit
  cells' and 3,544 fill markers on the cut's outline. **0 counted, PAD RING
  DRC PASS** in 1,046 s.
- Release 1.6, in ``make signoff-power`` of a clean clone (signoff-17): the
  maximal deck on the layout's cut crashed (below).
- The floorplan's supply pads as CI checks them (the floorplan DEF of a
  build of ``2e86cfa``, ``PAD_RING_CELLS=sg13g2_IOPadV``): 12 pads, main
  deck 3,168 markers and maximal deck 360, all the kit cells', as in
  padring-1; 0 counted, PASS (225 s).

One thread a deck run
---------------------

In ``make signoff-power`` of release 1.6 from a clean clone of ``88d17da``
(run signoff-17), the maximal deck on the layout's cut of the whole ring
crashed after 3 minutes with signal 11 in a worker thread of its
hierarchical processing (a set insert inside a compound region operation,
in KLayout 0.30.8), and the check failed with no verdict::

   maximal deck on the ring design cut: exit 11, did not end, ERROR: Signal number: 11
   PAD RING DRC FAIL: a deck run did not give a report

The same cut of the same layout had passed with two threads in the run
above, so the crash points to a race between the deck's worker threads. Commit
``da23118`` runs each deck with one thread (``PAD_RING_THREADS`` = 1, the
script's default too), and keeps two deck runs at a time.

Runs at ``da23118``
-------------------

- Release 1.6, in ``make signoff-power`` of signoff-17's clone brought to
  ``da23118``, on the same build (run signoff-19), one thread a deck run:
  296 ring cells in one cut; main deck 768 markers on the layout's cut, all
  the kit cells'; maximal deck 4,163, of which 619 the kit cells' and 3,544
  farther than 5 um from the ring cells; **0 counted, PAD RING DRC PASS**
  in 1,007 s. The main deck took 479 s on the layout's cut, against 443 s
  with two threads.
- Release 1.6, its faults in the same run (VDD pads): 4 TV2.b counted
  (233 s) and 2 TV2.a counted at (554.000, 2,305.000) um (219 s), each PAD
  RING DRC FAIL, as expected.
- Release 1.3's final GDS (``evaporite64`` before its clock gates, with the
  same feeds; built in a clean clone of ``2e86cfa``, whose layout inputs
  equal ``da23118``'s), ``make pad-ring-drc`` alone, not inside ``make
  signoff-e64``: 296 ring cells, main deck 768, all the kit cells'; maximal
  deck 4,119, of which 619 the kit cells' and 3,500 farther than 5 um;
  **0 counted, PAD RING DRC PASS** in 992 s.
