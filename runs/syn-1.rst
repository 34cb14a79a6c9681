syn-1 and syn-2: first synthesis and the choice of LANES
========================================================

The plan puts the core at about 31,000 cells and lets ``LANES`` (24 to 32)
take up the difference after the first synthesis of the whole chip. We
synthesized at 120 MHz at the slow corner with scan-ready registers and the
clock gates in, first at 32 lanes and then at 24.

======== ======= ============ ========== ============ ==========================
Run      LANES   Cells        Registers  Area (um2)   Estimated slack (ns)
======== ======= ============ ========== ============ ==========================
syn-1    32      46,574       9,878      2,371,585    -0.19
syn-2    24      40,266       8,274      2,243,569    -0.19
======== ======= ============ ========== ============ ==========================

Counts include the 56 pads and seven SRAMs. Eight lanes are 6,308 cells, about
790 a lane, against the plan's 600. The rest of the chip is about 21,000 cells
against the plan's 12,000; the flat netlist does not say which units carry
the excess. Even the smallest setting leaves the design 9,000 cells above
the plan's figure, so we set ``LANES`` = 24, which comes nearest, and the map
has 48 lags. The locked cell ceiling of 62,000 is far away.

The estimated miss of 0.19 ns is synthesis' own layout estimate of the path
from ``rst_n`` into the SPI flops' asynchronous resets, which the constraints
bound at 20 ns. Placed timing (run place-1) shows no such miss.

From the synthesis log of syn-2::

   Note: [FLOW-040] 40266 cells, 8274 of them registers, area 2243569.4
