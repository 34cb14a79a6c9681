closure-floorplan: placement by unit, the clock tree by sink group, decap
=========================================================================

Placement by unit
-----------------

The specification had the logic follow the data from west to east, with the
lanes as a chain from the delay line towards the sub-sum banks, but the flow
set no region, guide or cluster, and nothing showed what the placer did.
``make unit-picture`` colours every placed cell by its unit. Registers keep
their unit's name in the flat netlist; every other cell takes, over at most
four rounds, the majority unit of the cells that it drives (two votes) and
that drive it (one vote), on nets of 16 pins or fewer and no clock net. On
route-2's placement 424 of 45,176 cells (0.9%) stay unassigned.

.. image:: place-2-units.png
   :width: 640

Route-2's placement (commit ``4c6067a``, ``make unit-picture`` on
``scan/scan.def``):

============================ ====== ============== ======= ====================================
Unit                         Cells  Centroid       Spread  Where
============================ ====== ============== ======= ====================================
FIFO (``u_fifo``)            412    0.41, 0.64     143 um  centre, by the tracker
tracker (``u_trk``)          5,586  0.53, 0.64     176 um  centre
model and NCOs (``u_olm``)   1,711  0.55, 0.86     234 um  north-centre
lanes (``u_cor``)            19,466 west half      151-199 chain, lane 0 by ``u_dly_ram``
                                                   a lane
drain (``u_cor.u_drain``)    593    0.57, 0.23     399 um  between the two sub-sum banks
sub-sum banks logic          1,467  0.52, 0.12     498 um  along both banks
transform (``u_dop``)        4,351  0.69, 0.33     241 um  south-east
averaging (``u_dop.u_avg``)  1,410  0.70, 0.64     316 um  east
map banks logic              1,398  0.88, 0.44     274 um  along the map column
frame port (``u_wfo``)       459    0.70, 0.67     343 um  control centre-east, outputs by the pads
SPI (``u_spi``)              638    0.58, 0.78     185 um  north-centre, below the SPI pads
registers (``u_regs``)       3,388  0.56, 0.74     215 um  north-centre
BIST (``u_mbist``)           252    0.74, 0.42     418 um  between the macros it serves
============================ ====== ============== ======= ====================================

The centroid is a share of the core from its south-west corner, and the
spread the RMS distance of the unit's cells from it. The lanes' centroids, in
lane order, run from (722, 1,794) um south along the west half and then east
to (1,230, 734) um: lane 0 is 302 um from the delay line's SRAM and lane 23
549 um from ``u_sub_ram0``, a chain of 1,441 um. The data flow is followed
from the delay line through the lanes to the sub-sum banks, the transform,
the map column and the frame pads. The FIFO and the tracker are not beside
the sample pads, as the plan had them, but in the centre, and the model sits
north-centre with the registers.

Two guide trials tested whether the plan's placement would be better. The
scripts are ``runs/trials/guides_g1.tcl`` and ``guides_g2.tcl`` (inclusive
regions by query, sized from the core box, the sample pads and
``u_dly_ram``), run through placed timing on this floorplan at 4 threads:

=========================== ========================= ============ ===========
Run                         Placed wire length (HPWL) Setup WNS    Hold WNS
                                                                   (ideal)
=========================== ========================= ============ ===========
no guides, seeds 1, 2, 3    2.011, 2.009, 2.010 m     +0.385 to    -0.475 to
                                                      +0.388 ns    -0.509 ns
G1: FIFO and slot control   2.106, 2.121 m (+5%)      +0.392,      -0.622,
on the west edge by the                               +0.383 ns    -0.616 ns
sample pads, seeds 1, 2
G2: G1, and lanes 0 to 2    2.144, 2.139 m (+6.4%)    +0.395,      -0.616,
beside the delay line                                 +0.391 ns    -0.602 ns
=========================== ========================= ============ ===========

Pinning the FIFO pulls the tracker, model and registers west and pushes the
lanes east, so the chain starts about 700 um from the delay line and runs
backwards (G1); pinning the first lanes as well makes the chain double back,
1,578 to 1,692 um long (G2). Setup is set by a port path
(``scan_in[0]`` to ``u_spi.miso_bit``) and does not move. Unit placement is
not what limits timing, so the flow sets no guide, and the specification's
floorplan section now describes the placement as built. Global-route wire
length was not measured for the trials.

Clock tree by sink group
------------------------

``make clock-report`` reports latency and skew by sink group at one corner a
session, with the sign-off parasitics. Nominal latencies in ns, on route-1
(signoff-1's parasitics) and on route-2 (signoff-3's):

============================= ===================== ===================== =====================
Group                         route-1, slow         route-2, slow         route-2, fast
                              min / mean / max      min / mean / max      min / mean / max
============================= ===================== ===================== =====================
SRAM clock pins (7)           1.756 / 1.866 / 1.932 1.722 / 1.753 / 1.788 0.725 / 0.734 / 0.750
flops on core_clk (1,611)     1.799 / 1.872 / 1.957 1.741 / 1.788 / 1.845 0.726 / 0.756 / 0.805
flops behind clock gates      1.774 / 1.887 / 2.006 1.669 / 1.801 / 1.887 0.699 / 0.767 / 0.806
(6,473)
clock gates (53)              0.900 / 1.258 / 1.669 0.962 / 1.182 / 1.580 0.414 / 0.515 / 0.669
flops on smp_clk (86)         1.453 to 1.602        1.404 to 1.504        0.584 to 0.616
flops on spi_sck (95)         1.515 / 1.551 / 2.025 1.262 / 1.374 / 1.907 0.524 / 0.568 / 0.792
flops on wf_launch (9)        2.986 / 2.997 / 3.005 3.002 / 3.014 / 3.023 1.220 / 1.225 / 1.229
============================= ===================== ===================== =====================

The 0.643 ns of skew in the flow's report (0.739 ns in signoff-3's) is not
skew between registers that talk to each other: all flops on ``core_clk`` span
0.232 ns at the slow corner on route-1 and 0.218 ns on route-2, and the rest
is the clock gates, which sit 0.67 to 1.0 ns ahead of their leaves by
construction (their enable setup keeps 2.49 ns), and the frame port's launch
domain, 1.05 to 1.13 ns later than the core flops that feed it, with 0.38 ns
of hold at the slow corner and 8.59 ns of setup. The late ``spi_sck`` flop is
``miso_bit``, on the falling edge.

The SRAMs carry both the tightest setup (read paths into their output
registers, +0.63 to +0.85 ns slow) and the tightest hold (their inputs, +0.08
to +0.10 ns fast), and the skew between an SRAM and its registers is within
-0.04 to +0.09 ns. Clocking the SRAMs earlier by one buffer would gain on
both and spend from the write side (over 2.8 ns of setup slack). A trial
through the clock-tree stage, moving each SRAM-only leaf net up one level
where the parent stays at 8 pins or fewer (3 of 5 nets), gave +0.718 against
+0.686 ns setup and +0.220 against +0.186 ns hold at the slow corner after
repair, with 1,015 hold cells against 1,064; fast hold stayed at the repair
margin. That is 32 ps, under the difference between the flow's and sign-off's
slack, and the two leaves that could not move hold the next-worst read
paths, so the tree is left as built. No balancing is made.

Decap after the last diodes
---------------------------

Route-1 placed decap before detailed routing and left about 1% of the sites
free for diodes; in the end 2.8% of the sites were free, and the routed-layout
check, run on route-1's DEF, finds 1,155 stretches of row that a 1.92 um decap
cell fits (the largest 57 um). The route stage now places decap again once
the last diode is in, asks the router's check for any violation against the
new cells (none on route-2), and gives filler only the gaps that no decap
fits.

=============================== ============ ============
Figure                          route-1      route-2
=============================== ============ ============
decap, share of the row area    50.2%        55.5%
filler, share of the row sites  2.8% free    2.59%
row stretches a decap fits      1,155        0
=============================== ============ ============
