closure-outline: the core at 52% at the end of the flow
=======================================================

Report
------

signoff-1 (route-1, commit ``e6879e9``) measured 54.6% utilization, cells
other than filler and decap plus the SRAMs over the core, against the
specification's 52%. The own routed-layout check allowed 5 points either way
and passed it.

Diagnosis
---------

The core side was set from the synthesized cell area (0.874 mm2 with every
register a scan flop). The clock trees, setup and hold repair, the spare cells
and the diodes come later and added 0.085 mm2, 9.8%, so a core sized at 52%
from synthesis ends at 54.6%.

Fix
---

The flow settings carry the routed cell area of route-1 (959,498 um2), and
``scripts/floorplan.py`` sizes the core from it and the SRAMs (698,804 um2)
at 52%: ``S`` = 1,785.8 um, rounded up to 473 rows, 1,787.9 um (1,787.5 um
across on the site grid), and a die of 2,513.7 um (6.32 mm2, within the
specification's goal of 6.26 to 6.36 mm2). The macro places, the sub-sum
channel (218.6 um), the map column with its 110 um pair channel (top 1,256.7
um above the core's south edge) and the ``S``/5 corner (359.1 um) follow from
``S`` in the same script (specification, section Floorplan). The routed-layout
check now holds the end figure to 52% +/- 1 point, and the placed check
allows 4 points less for what comes after placement.

Result
------

============================ =================== ===================
Figure                       signoff-1 (route-1) signoff-3 (route-2)
============================ =================== ===================
core side                    1,742.6 um          1,787.9 um
die side, area               2,468.3 um, 6.09    2,513.7 um, 6.32
                             mm2                 mm2
reserved corner              351.5 um            359.1 um
cell area (routed)           959,498 um2         958,368 um2
utilization at the end       54.6%               51.9%
utilization when placed      51.8%               49.2% (synthesized)
setup WNS, slow corner       +0.656 ns           +0.702 ns
hold WNS, fast corner        +0.088 ns           +0.082 ns
global route overflow        1 track             1 track
wire length (signal)         -                   2,583,473 um
============================ =================== ===================

The routed cell area moved by 0.1%, so the routed area in the flow settings
stands. The larger core kept the setup margin: +0.702 ns at the slow corner
against +0.656 ns. Hold at the fast corner is 6 ps lower, from the repair
margin of 0.1 ns in the flow, and stays positive in every mode.
