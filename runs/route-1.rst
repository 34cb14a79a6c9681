route-1: clock trees, routing and the first GDS
===============================================

The placed design of place-1 taken through the rest of the flow: clock trees,
setup and hold repair at the slow and fast corners in the functional and
shift modes, bond pads, 92 spare-cell groups, global route with antenna
diodes, decap, detailed route on Metal2 to Metal5, filler, and the GDS with
the kit's cells, seal ring and metal fill. Figures are the flow's own, with
the router's extraction; the sign-off figures of this layout are in
signoff-1.

=========================== ======================================================
Figure                      route-1
=========================== ======================================================
clock trees                 leaves of at most 8 pins, 150 ps slew aim, 0.3 ns skew bound
hold after the tree         -0.586 ns (slow), -0.273 ns (fast) before repair
after repair, slow          setup +0.614 ns, hold +0.232 ns
after repair, fast          setup +2.106 ns, hold +0.100 ns
global route overflow       1 track on 1 Metal2 edge (map banks' channel)
routing usage               Metal2 21.9%, Metal3 17.5%, Metal4 14.4%, Metal5 8.7%
spare cells                 92 groups, 2.20% of cell area, farthest cell 131.8 um
decap                       52.2% of row area, 2.8% of sites left free
antenna violations          0 (diodes at global route and in three rounds after)
router markers              6, all supply (see below)
utilization at the end      54.6% (cells other than filler and decap, and macros)
GDS                         153 MB, seal ring, metal fill on Metal2 to TopMetal2
=========================== ======================================================

Hold after the tree was missed mostly at the SRAM inputs, whose hold time is
long; repair with a margin of 0.1 ns cleared it. Setup at the slow corner
kept 0.61 ns after repair, so no RTL change was needed.

Global route left one track of overflow on one Metal2 edge in the channel
between the two pairs of map banks, with free tracks beside it, and detailed
routing ended with no violation from the signal routing (review finding R7).
The six markers left are supply shorts: each VDD ring-feed strap on TopMetal2
overlaps its VDD pad's TopMetal2 obstruction by 16.5 um::

   violation type: Short
   	srcs: net:VDD inst:u_pad_vdd_west_0
   	bbox = (280.0000, 374.5000) - (296.5000, 439.5000) on Layer TopMetal2

The first port pins put by the bond-pad command stood on TopMetal2, two to a
port, which broke the Metal5 limit on signal nets and stopped the sign-off
command's router check. Each signal port now has one pin on the Metal5 edge
of its pad.

Utilization was 51.8% at the floorplan. The tree, repair buffers and spare
cells add about 10% of cell area, which brings the end figure to 54.6%,
2.6 points over the target. We leave the core at the size set from the
synthesis count for now and record the figure as open.

The router's extraction puts about 1.9 pF on each pad net once the bond
pads are attached, so its post-route summary shows a setup miss of 2.7 ns on
pad paths that the sign-off extraction does not see.

.. image:: route-1.png
   :width: 600
