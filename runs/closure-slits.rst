closure-slits: TopMetal1 and TopMetal2 feeds without slits, and static IR
=========================================================================

Report
------

signoff-1::

   fail rule/Slt.c.TM1: 4 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (529.99, 329.19) in evaporite, ...
   fail rule/Slt.c.TM2: 8 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (1042.00, 314.19) in evaporite, ...

Diagnosis
---------

Each of the twelve core supply pads fed the ring through one strap as wide as
its pad's supply pin, 65 um. The four VSS pads on the north and south sides
feed on TopMetal1, and the six VDD pads and the two VSS pads on the west and
east sides on TopMetal2: 4 and 8, the counts of the report, and every marker
lies between a supply pad and the ring. The ring lines (5 um), the grid's
stripes (4 um) and the pads' own buses (18 um) are all under 30 um; only the
straps were wider.

Fix
---

``flow/pdn.tcl`` cuts every feed into fingers of at most 20 um with 5 um
between them, 5 um also being what TM2.bR asks between wide TopMetal2 lines
that run side by side for over 50 um. The first try left two router markers:
a VSS finger 0.18 um from a VDD stripe that ran beside it, and a VSS finger
1.82 um from a VSS stripe of the grid. The feed is now cut around every
stripe within 5 um of it, of either net, and the router reports no marker at
the feeds. The twelve pads remain the only feeds.

Result
------

============================ ============= =============
Figure                       signoff-1     signoff-3
============================ ============= =============
Slt.c.TM1                    4             0
Slt.c.TM2                    8             0
TM2.bR pairs (own check)     0             0
LVS                          clean         clean
static IR drop, 1 x power    0.31%, 3.7 mV 0.34%, 4.1 mV
                             (47.3 mW)     (47.2 mW)
static IR drop, 1.25 x power -             0.43%, 5.2 mV
============================ ============= =============

The drop at 1.25 times the workload's power is signoff-3's 1 x figure scaled
by 1.25: the analysis is static, with the cells' currents as fixed sources on
a resistive grid, so the drop is linear in the power. It was not run at the
higher power. Both figures lie well under the specification's 2% at 1.25 x
and the 1.6% at 1 x that the project holds itself to. The narrower feeds
raised the drop by 0.03 points.
