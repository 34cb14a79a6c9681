closure-feeds: router markers at the VDD ring feeds
===================================================

Report
------

route-1's router check left six markers, one at each VDD pad::

   violation type: Short
   	srcs: net:VDD inst:u_pad_vdd_west_0
   	bbox = (280.0000, 374.5000) - (296.5000, 439.5000) on Layer TopMetal2

Diagnosis
---------

The VDD pad has its core bus on TopMetal1 (140 to 158 um from its outer edge)
and a TopMetal2 pin over it (141.5 to 156.5 um); its abstract obstructs all of
its TopMetal2 from 0 to 156.5 um, the pin included. Each strap started at the
bus's far edge, 140 um, so it overlapped 16.5 um of obstruction, 1.5 um of
which lies outside the pin. The VSS straps start exactly on their TopMetal1
pin and got no marker.

Fix
---

A strap on TopMetal2 now starts on the far edge of the pad's own TopMetal2
pin, so that it overlaps only the pin. The vias to the bus below stay within
that overlap.

Result
------

================================= ======= =======
Figure                            route-1 route-2
================================= ======= =======
router markers at the feeds       6       0
router markers, all (route stage) 6       0
sign-off routing check            pass    pass
LVS                               clean   clean
================================= ======= =======

The ``pad_feed_shorts`` row is gone from the open items.
