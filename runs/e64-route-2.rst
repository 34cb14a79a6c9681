e64-route-1 and e64-route-2: the derivative's layout and its outline
====================================================================

``make e64`` runs the flow of the 48-lag chip on the derivative's copy, from
synthesis to the routed database, at 8 threads, with the outline settings of
``e64/flow.mk``. The flow, its scripts and every setting other than the
outline are those of release 1.1. Each run took a few minutes to the routed
database; the GDS merge took about 40 minutes.

The outline
-----------

The first layout, e64-route-1, took its side from an estimate of the routed
cell area (1,130,000 um2, the 48-lag layout's growth from synthesis applied
to the derivative's synthesis), which gave S = 1,878.66 um. At its end the
cells other than filler and decap came to 1,154,348 um2 and the utilization
to 52.5%. That area went into ``e64/flow.mk``, and with the SRAMs'
698,804 um2 at 52% it sets S = 1,890.0 um (500 rows), a core of 1,889.76 x
1,890.00 um and a die of 2,615.76 um square (6.84 mm2). e64-route-2 is the
layout at that outline. Its cells grew to 1,170,976 um2 (61,725 cells) with the larger core,
and the own floorplan check gives 52.4% at the end of the flow, inside the
point that the plan allows (design review, finding D4). The pitches that
follow from S are S/12 = 157.5 um for the spare groups and S/25 = 75.6 um for
the TopMetal1 and TopMetal2 straps, the 48-lag chip's strap pitch again.

============================== ===================== =====================
Figure                         e64-route-1           e64-route-2
============================== ===================== =====================
routed cell area set           1,130,000 um2         1,154,348 um2
core side S, die               1,878.66, 2,604.42 um 1,890.00, 2,615.76 um
reserved corner                378.0 um              378.0 um
placed timing, slow            -0.332 ns (port)      -0.334 ns (port)
after the tree and repair      -0.105 / +0.130 ns    +0.088 / +0.130 ns
at global route, repaired      +0.097 / +0.091 ns    +0.255 / +0.066 ns
routed, extracted              +0.119 / +0.099 ns    +0.290 / +0.081 ns
spare groups                   115                   115, 2.26%, 143.8 um
decap, filler                  53.1%, 2.61%          53.1%, 2.69%
router markers, antennas       0, 0                  0, 0
utilization at the end         52.5%                 52.4%
============================== ===================== =====================

Timing pairs are setup at the slow corner and hold at the fast corner, in
the flow's own view (the router's extraction, bond pads as the constraints
give them). The placed figure is the slow corner with ideal clocks, scan
flops, clock gates, the 5% derate and 0.25 ns of uncertainty, within 5% of
the period before routing. Its worst path is ``scan_in[0]`` into the MISO
register's scan input through the flow's functional constraints, a path that
only the shift mode times at sign-off; the worst register path has +0.630
ns.

Paths that 32 lanes add
-----------------------

``make e64-path-classes`` reports the worst setup path of each class of the
datapath, placed and routed (slow corner). The broadcast to 32 lanes in
four group copies, the eight lanes longer direct chain, the drain and the
transform are far from the clock. The read from each SRAM into its read
register is the worst class on both chips and is fixed by the macro's
clock-to-output:

=========== ============ ============ ==================================
Class       placed (ns)  routed (ns)  Worst path, routed
=========== ============ ============ ==================================
broadcast   +1.257       +1.292       ``group_add_even[0]`` to lane 7
direct      +3.128       +3.138       lane 18's direct register to its
                                      product
drain       +4.066       +3.618       drain tag to write data
sub_write   +3.991       +3.819       drain to ``u_sub_ram1`` enable
sub_read    +0.630       +0.837       ``u_sub_ram0`` data to its read
                                      register
transform   +0.829       +1.141       DFT phase to ``dot_q``
map_banks   +3.021       +2.935       soft reset to ``u_map_ram1`` enable
feed        +3.626       +3.527       rotation NCO to the feed
frame_port  +1.948       +1.769       frame counter carry
=========== ============ ============ ==================================

The 48-lag chip's placed broadcast is +1.213 ns and its direct chain
+2.906 ns, so the eighth group costs nothing that shows. No RTL change was
needed for timing, and the derivative's patch sets ``LANES`` alone.

Placement
---------

The placer follows the data as at 24 lanes (``make e64-unit-picture``):
lane 0 stands 346 um from the delay line's SRAM, the snake runs south and
then east, and lane 31 ends above the drain and the sub-sum banks, 540 um
from ``u_sub_ram1``'s centre. The transform sits between the sub-sum banks
and the map column, and the frame port by the east pads.

.. image:: e64-place-units.png
   :width: 600

Scan takes the 9,879 flops into three chains of 3,293, with three lock-up
latches. The clock tree, repair at the tree and at global route, the spare
groups, antenna repair and decap are those of the 48-lag flow; global route
ends with one overflowing track on one Metal2 edge at the map column's mouth,
as on the 48-lag chip, and detailed routing with no marker.

.. image:: e64-route-2.png
   :width: 600
