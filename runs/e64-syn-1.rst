e64-syn-1: first synthesis of evaporite64, counted by unit
==========================================================

The derivative's first synthesis (``make e64-synth``, 8 threads) takes the
copy that ``make e64-src`` builds: the tree, release 1.2's patches and
``LANES`` = 32. ``make e64-units`` then runs the report-only synthesis that
keeps each unit as a module, once keeping every register and once free to
drop them, as run units-1 did for the 48-lag chip.

=============================== ============ ============ ============
Figure                          evaporite64  evaporite    ratio
=============================== ============ ============ ============
cells, flat synthesis           46,635       40,173       1.161
registers                       9,879        8,275        1.194
area with pads and SRAMs (um2)  2,375,141    2,241,880    1.059
estimated slack (ns)            -0.19        -0.19        -
=============================== ============ ============ ============

The evaporite column is release 1.2's synthesis of its patched copy. Counts
include the 56 pads and the seven SRAMs. The estimated slack is synthesis'
own layout estimate, on the path from ``rst_n`` into the SPI flops'
asynchronous resets that the constraints bound at 20 ns, as in syn-1; placed
timing is in e64-route-2.

Against the mission's estimate and the plan
-------------------------------------------

The mission's estimate is 31,000 cells. The derivative has 46,635, which is
1.504 times that, and 15,635 over it. The planned size at 32 lanes, corrected
from this synthesis as for the 48-lag chip, is about 46,600. The locked
``cells`` figure of 62,000 is twice the mission's estimate, and the sign-off
size check allows 1.5 times it (93,000), so it is not a ceiling at 62,000.

The kept hierarchy counts 46,751 cells (116 more than the flat netlist), so
each unit's figure is within 1% of the flat one. The estimates are the plan's
unit table (31,500 in all):

=============================== ========= ========= ======== ===============
Unit                            Estimate  Measured  Excess   Registers
=============================== ========= ========= ======== ===============
lanes, broadcast, drain, feed   19,200    27,254    +8,054   6,735
transform and averaging         3,000     5,675     +2,675   655
tracker                         4,000     6,004     +2,004   555
SPI and register file           1,500     2,414     +914     923
frame port                      400       785       +385     78
open-loop model and NCOs        1,800     1,574     -226     256
memory BIST                     700       509       -191     48
delay line                      600       524       -76      124
sample FIFO                     300       263       -37      123
SRAM wrappers, read registers   none      1,136     +1,136   272
slot control                    none      396       +396     106
core, pads, other               none      217       +217     4
all                             31,500    46,751    +15,251  9,879
=============================== ========= ========= ======== ===============

A lane is 785 cells, 192 registers and 15,709 um2 (``g_lane[0]``), against
the plan's 600 cells, so the 32 lanes are 25,120 cells and most of the
excess. As at 24 lanes, the excess is in the estimates and not in dead
logic: the free synthesis drops 38 register bits of 9,879, listed in
``build/e64/units/units.txt``, the same kinds as at 24 lanes (constant low
bits of the tracker's correlators, unread tags, replicated valid flags).
No RTL change follows from the count.
