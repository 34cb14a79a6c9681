closure-fill: GatPoly fill off the grid and Metal2 coverage
===========================================================

Report
------

signoff-1::

   fail rule/M2Fil.h: 4 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1200.00) in evaporite, ...
   fail rule/gatpoly_filler_Offgrid: 31038 of '3.1 gatpoly_filler_Offgrid: gatpoly_filler layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2384.50, 2391.40) in evaporite, ...

GatPoly off the grid
--------------------

Every marker lay on the top edge of a GatPoly bar of the front-end fill cell,
at 2391.399 um and the like: 1 nm off. The cell's sizes were converted to the
database unit by truncation, and 1.4 um / 0.001 is 1,399.9999 in floating
point, so the bar's top edge was drawn at 1,399 nm. Every bar had it, which is
why the count equals the number of bars. Sizes are now rounded, the fill cells
stand on a lattice from the die's origin whose pitch is a multiple of the 5 nm
grid, and the merge stops if the fill cell itself has GatPoly off the grid.
On route-1's fill the rounded cell leaves 0 of 31,038 bars off the grid, and
signoff-3 reports none.

Metal2 coverage
---------------

Via landing pads break the free Metal2 between routes into pockets too short
for the 5 x 1 um bars and 1 um squares of the grid passes, which is why four
800 um windows stayed at about 24.3%. The merge now also fills every pocket at
least 1 um across, cut into 4.5 um tiles 0.44 um apart (the kit's Metal2 fill
is 1 to 5 um wide and 0.42 um from anything). In signoff-3 no window failed
``M2Fil.h``. The first version, though, kept the opened pockets as they came,
and broke two rules of its own:

- ``M2Fil.a1`` (378): an opened pocket can have steps whose necks are under
  1 um;
- ``M2Fil.b`` (195): two pockets that a neck under 1 um joined before the
  opening stand closer than 0.42 um after it, for example 0.37 um at
  (1281.3, 681.0) um.

The pocket fill now keeps only rectangles, each at least 1 um across and
0.44 um from every other within its tile (tiles are 0.44 um apart): a pocket
that is no rectangle gives its horizontal slabs, largest first.

================================== ========== =========== =============== ==========
Figure                             signoff-1  signoff-3   rectangles      signoff-4
                                                          (route-2 fill)
================================== ========== =========== =============== ==========
gatpoly_filler_Offgrid             31,038     0           0               0
M2Fil.h windows under 25%          4          0           -               0
lowest Metal2 window, own scan     -          -           26.5%           -
M2Fil.a1 (fill under 1 um)         0          378         0               0
M2Fil.b (fill under 0.42 um apart) 0          195         0               0
pocket shapes                      -          30,379      30,155          30,155
================================== ========== =========== =============== ==========

The column "rectangles" comes from the merge's Metal2 step run alone on
route-2's layout, with KLayout's width and space checks of the fill shapes and
a scan of 800 um windows at a 400 um step; it is a figure for the next run,
not a sign-off result. signoff-4, release 1.0's whole run, then passed every
DRC rule with this fill.
