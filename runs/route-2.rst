route-2: the layout at the 52% outline
======================================

The flow of commit ``4c6067a`` from synthesis to the routed database (``make
route``, 8 threads): the core sized for 52% at the end of the flow, the
supply feeds in fingers, and decap after the last diodes. Figures are the
flow's own; the sign-off figures of this layout are in signoff-3, whose GDS
was merged by ``scripts/merge_gds.py`` of commit ``45002d7``.

=========================== ======================================================
Figure                      route-2
=========================== ======================================================
core, die                   1,787.5 x 1,787.9 um, 2,513.7 um square
placed timing, slow         setup +0.385 ns, hold -0.475 ns (ideal clocks)
after the tree and repair   setup +0.686 ns slow, hold +0.100 ns fast
after repair at global      setup +0.643 ns slow, hold +0.084 ns fast
route
global route overflow       1 Metal2 edge (map column), tightest area 91%
routing usage               Metal2 20.6%, Metal3 16.5%, Metal4 13.6%, Metal5 8.3%
spare cells                 96 groups, 2.30% of cell area, farthest cell 133.1 um
antennas                    52, 1 and 1 after the three diode rounds, 0 in the end
router markers              0 (6 on route-1)
decap                       55.5% of the row sites, filler 2.59%, no gap that a
                            decap fits
utilization at the end      51.9%
GDS                         157 MB, seal ring, fill on Metal1 to TopMetal2
=========================== ======================================================

Each stage took under half a minute; the GDS merge with fill takes about 30
minutes. The router's extraction still puts about 1.9 pF on each pad net,
so its post-route summary shows setup misses on pad paths (``spi_miso``,
-2.57 ns) that the sign-off extraction does not see.

.. image:: route-2.png
   :width: 600
