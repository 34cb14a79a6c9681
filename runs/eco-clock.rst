Clock record of the ECO
=======================

Where release 1.1's skew figure comes from
------------------------------------------

The sign-off command's clock skew rose from 0.739 ns (release 1.0,
signoff-4) to 0.993 ns in release 1.1 (signoff-5). The command takes, for
every mode, corner and clock, the latest sink latency minus the earliest,
each sink measured at its active edge as the mid of its early and late
arrival, with the SRAMs' clock pins left out. We traced the figure with
OpenSTA on signoff-5's DEF and parasitics, one corner loaded at a time, and
reproduced the command's latency for all 8,277 sinks to the picosecond.

The figure belongs to ``core_clk`` in the ``shift`` mode at the slow corner:

=================================================== ====== ======= ====== =====
Pin                                                 Edge   Early   Late   Mid
=================================================== ====== ======= ====== =====
``scan_lockup_0_95/GATE_N`` (latest)                fall   2.678   3.489  3.084
``u_core.u_fifo.g_entry[3].value[7]$_DFF_PN0_/CLK`` rise   1.823   2.359  2.091
=================================================== ====== ======= ====== =====

The latch is the lock-up latch of chain 0 between ``u_spi.shift[24]`` and
``u_fifo.drop_gray[5]``, alone on leaf ``clkbuf_leaf_6__00311_`` of the SPI
subtree behind ``u_spi_clk_mux``. The flop is one bit of FIFO entry 3, on
leaf ``clkbuf_leaf_0__00304_`` behind ``u_smp_clk_mux`` and the entry's clock
gate. In ``shift`` both subtrees hang off ``core_clk`` through the test clock
muxes. The two pins share no timed path in either direction.

The 0.993 ns is two things. 0.224 ns is a real difference on one edge: the
SPI mux taps the core tree two buffer levels deeper than the sample mux. The
other 0.768 ns is the latch measured on the falling edge against a flop on
the rising edge, and 0.742 ns of it arises in the clock port and its input
pad (``sg13g2_IOPadIn``), whose late fall takes 1.109 ns against 0.131 ns
for a rise, with the bond pad's wire load on the port. The arrivals do not
really spread that far. On one edge, the rising flops of that session span
0.385 ns and the SRAM clock pins 0.298 ns. Over every launch and capture
pair that the timer connects (175,287 pairs in ``shift``, 176,598 in
``func``), the latency difference is at most 0.267 ns between flops and
0.275 ns between a flop and an SRAM, against 0.277 ns in release 1.0. The
latch's own paths are half-cycle paths with 17.9 ns of setup and 1.0 ns of
hold slack.

Of the rise from release 1.0, 0.142 ns comes from the bond pad's wire load,
which release 1.1 added to every port in the constraints and which slows the
pad's falling edge (with that load set to zero the figure is 0.850 ns). The
other 0.111 ns came with release 1.1's new tree, whose same-edge gap between
the two pins grew from 0.144 to 0.224 ns. ``report_clock_skew`` in the same
session reads 1.386 ns, because it pairs the latch's late fall with a flop's
early rise. The trace's limits: the pair search applies case analysis but no
timing exceptions, and counts pairs on one clock only.

The new flop's clock leaf
-------------------------

The ECO's register joins ``clknet_leaf_270__00315_``, a leaf of the core
tree (root net ``_00315_``, the same root as the BIST engine's and the
register file's flops), which had 6 sinks and has 7. No leaf was split and
no clock buffer was added (record eco-1).
