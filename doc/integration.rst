Evaporite-GRC integration notes
===============================

Evaporite-GRC is a square die of 2,513.70 um with 56 pads, 14 a side, around
a flat core that holds seven SRAMs. The core runs from 1.2 V and the pad ring
from 3.3 V. These notes are for the board, package and test groups: what the
chip needs from its clocks, reset, host and supplies, where every pad sits,
and how the scan chains and the memory BIST are run on the tester. Pins,
registers and frame formats are defined in the Evaporite-GRC interface
document, and these notes repeat only what the board and the tester need.
Every figure names the run that produced it (runs table). Layout figures come
from the routed layout route-3. Power, timing and the drop at the workload's
power come from release 1.1's whole sign-off run signoff-5, which signed
release 1.1 off (SIGNOFF PASS), and the drop at 1.25 times that power from
the run named beside it.
Release 1.2's whole run, signoff-7, signed it off too, and its timing and
power figures equal release 1.1's within a few picoseconds and 0.1 mW.

Release 1.2 adds a checkerboard data background to the memory BIST (section
Memory BIST on the tester). It is built from release 1.1 by an ECO: the RTL
and bench changes are patches in ``eco/`` of the repository, applied to a
copy of the tree, and the layout change is a script on release 1.1's routed
layout that adds cells only in free row space and re-routes only the nets
that it changes and a few neighbours. Pads, pins, macros, the power grid and
every other cell stay where release 1.1 has them, so the pad map and the
floorplan figures below hold for both releases. Release 1.2's hand-off views
are under ``eco/views/``, release 1.1's under ``views/``.

``evaporite64`` is a second chip from the same design, with 32 lanes (64
lags) in place of 24, and its first release is release 1.3. It has release
1.2's function, the same 56 pads in the same order, and the same clocks,
supplies, host protocol and test procedures, on a larger die of 2,615.76 um
square with a layout of its own. Where a figure differs, these notes give it
for both chips: the ``ID`` value, the die, core and reserved corner, the pad
map, the scan chains, the power and the drop. Its layout figures come from
its routed layout e64-route-2. Its power, timing and drop at the workload's
power come from its whole sign-off run signoff-9, which signed release 1.3
off (SIGNOFF PASS), and the drop at 1.25 times that power from the run named
beside it. Its hand-off views are under ``e64/views/``.

Clocks
------

============ ===== ============================ ===============================================
Clock        Pin   Frequency                    Rule
============ ===== ============================ ===============================================
``core_clk`` south 120 MHz, 25 MHz in scan      free-running, needed by the core, registers and BIST
``smp_clk``  west  60 MHz                       at most half of ``core_clk``, same reference
``spi_sck``  north at most 15 MHz               runs only while ``spi_cs_n`` is low
``wf_clk``   east  30 MHz out, ``core_clk``/4   forwarded with the frame port
============ ===== ============================ ===============================================

The three input clocks are asynchronous to each other inside the chip. The
board must still derive ``smp_clk`` and ``core_clk`` from one reference, so
that the sample clock never runs faster than half of the core clock (design
review, finding R1). With two free-running oscillators at +50 and -50 ppm the
sample FIFO would fill within milliseconds. If the rule is broken, pairs are
dropped and counted in ``DROP_COUNT``, ``STATUS.PAIR_DROP`` and the frame
header, so the ground software can discard the affected frames. A slower
sample clock only leaves the core idle between pairs.

The constraints take each sample to change 8.0 ns after the rising edge of
``smp_clk`` that launched it, at the chip's pins, at the earliest and at the
latest. The chip captures it on the next rising edge, which leaves 8.7 ns of
the 16.7 ns period for the pad and the capture flop.

Reset and start-up
------------------

``rst_n`` must be low for at least 40 ns. It clears the chip asynchronously
whether the clocks run or not. Its release passes through two-flop
synchronizers in the core and sample domains, so the first two ``smp_clk``
edges after the release take no pair. A typical start is:

1. Hold ``rst_n`` low for at least 40 ns, with ``spi_cs_n`` high.
2. Release ``rst_n`` with ``core_clk`` and ``smp_clk`` running.
3. Wait at least 50 ns before the first falling edge of ``spi_cs_n``. A frame
   that began while ``rst_n`` was low is ignored until ``spi_cs_n`` rises
   (design review, finding R4).
4. Read ``ID`` (0x00). It reads 0x45560118 on ``evaporite`` (24 lanes) and
   0x45560120 on ``evaporite64`` (32 lanes).
5. Load the settings. ``CTRL`` comes out of reset as 0x00000001, so the
   datapath stays in soft reset until the host writes ``CTRL``, for example
   0x00000006 to clear ``SOFT_RESET`` and set ``TRK_ENABLE`` and
   ``WF_ENABLE``.

The soft reset (``CTRL.SOFT_RESET`` = 1) needs four core cycles, which any
SPI write exceeds. What each port does while either reset is applied is
tabled in the interface document, section Resets.

SPI at the board
----------------

The SPI port is a mode 0 slave, MSB first. A write frame is 40 bits, a
command byte ``{1, addr[6:0]}`` followed by 32 data bits. A read frame is 48
bits, the command byte ``{0, addr[6:0]}``, eight ignored bits and 32 bits of
register value on ``spi_miso``. For example, writing 0x00000006 to ``CTRL``
sends the bytes 0x81 0x00 0x00 0x00 0x06, and reading ``STATUS`` sends 0x02
and then 0x00 while ``spi_miso`` returns the value in the last four bytes.

================================ ===================================================================
Timing at the pins               Requirement
================================ ===================================================================
``spi_mosi`` and ``spi_cs_n``    change on a falling edge of ``spi_sck`` and are valid within 25 ns
``spi_miso``                     changes on a falling edge and is valid 25 ns before the next rising
                                 edge
``spi_cs_n`` high between frames at least 50 ns
first fall of ``spi_cs_n``       at least 50 ns after ``rst_n`` rises
================================ ===================================================================

``spi_miso`` is a push-pull 16 mA output that drives low whenever no read is
in progress. It cannot share a MISO line with another slave without a buffer
that the board enables with ``spi_cs_n``. ``host_irq`` is an active-high level
from a 16 mA pad, and the chip bounds its path to 20 ns into 10 pF.

Frame port at the board
-----------------------

``wf_clk`` is ``core_clk`` divided by four (30 MHz). ``wf_data[7:0]`` and
``wf_frame`` change one core period (8.33 ns) after a rising edge of
``wf_clk`` and are captured by the receiver on the next rising edge. Every
output is rated for 10 pF on the board, and all ten frame port pads are
``sg13g2_IOPadOut16mA``.

================================= =================================================================
Figure                            Value
================================= =================================================================
``wf_clk`` period                 33.33 ns
data change after ``wf_clk`` rise about 8.3 ns by design, timed only to come no earlier than the edge
output delay left to the board    14 ns before the capturing edge, into 10 pF
================================= =================================================================

The receiver therefore has 14 ns for its setup time and any skew between the
``wf_clk`` and data traces. The chip's own part, 11 ns for clock to output and
the pad into 10 pF, passes at every corner with no timing exception in run
signoff-5 (design review, finding R3). Route ``wf_clk`` and the data lines
with matched lengths, and keep each load at or below 10 pF, because sign-off
judged the pads only up to that load.

Port timing
-----------

Every output drives 10 pF on the board, and every input is driven by a
``sg13g2_buf_4`` model of the board's driver. Each port's net also holds its
bond pad, which the constraints add as wire load: 0.346 pF for setup (all six
plates over the substrate) and 0.101 pF for hold (the Metal2 plate), from the
technology's area and fringe figures (Evaporite-GRC specification, section
Port loads). Both the sign-off timing and ``make port-timing`` count it.

``make port-timing`` times every port path on the router's extraction of the
routed layout, at each corner in each mode, and fails on a negative slack.
``make signoff`` runs it. The table gives the worst slack over the three
modes in ns, with the mode, for the routed layout of run route-3. A clock
port's slack is that of the tree behind it, so it is not listed; the clock
rules are in the section on clocks. ``test_mode`` is held by case analysis in
every mode, and ``host_irq`` and ``rst_n`` have no hold requirement.

============ ====== ============= ============= ============= ============= ============= =============
port         dir    setup slow    hold slow     setup typ     hold typ      setup fast    hold fast
============ ====== ============= ============= ============= ============= ============= =============
core_clk     input  clock         clock         clock         clock         clock         clock
host_irq     output +14.064 func  -             +16.351 func  -             +17.495 func  -
rst_n        input  +2.467 shift  -             +5.586 shift  -             +7.038 shift  -
scan_en      input  +9.469 shift  +1.020 shift  +11.500 shift +1.349 shift  +12.604 shift +1.541 shift
scan_in[0]   input  +0.667 func   +20.249 shift +1.670 func   +20.888 shift +2.217 func   +21.228 shift
scan_in[1]   input  +1.765 func   +1.110 func   +2.286 func   +1.407 func   +2.540 func   +1.603 func
scan_in[2]   input  +1.995 func   +1.014 func   +2.460 func   +1.332 func   +2.681 func   +1.520 func
scan_out[0]  output +20.900 shift +6.949 shift  +24.240 shift +4.091 shift  +26.011 shift +2.701 shift
scan_out[1]  output +20.600 shift +7.106 shift  +24.016 shift +4.208 shift  +25.844 shift +2.797 shift
scan_out[2]  output +20.548 shift +7.289 shift  +24.026 shift +4.291 shift  +25.875 shift +2.825 shift
smp_clk      input  clock         clock         clock         clock         clock         clock
smp_dir_i[0] input  +6.867 func   +1.243 shift  +7.479 func   +1.482 shift  +7.781 func   +1.651 shift
smp_dir_i[1] input  +7.026 func   +1.171 shift  +7.566 func   +1.437 shift  +7.832 func   +1.627 shift
smp_dir_q[0] input  +6.936 func   +1.160 shift  +7.511 func   +1.426 shift  +7.792 func   +1.616 shift
smp_dir_q[1] input  +6.863 func   +1.174 shift  +7.472 func   +1.431 shift  +7.776 func   +1.616 shift
smp_ref_i[0] input  +7.020 func   +1.234 shift  +7.578 func   +1.465 shift  +7.846 func   +1.636 shift
smp_ref_i[1] input  +7.039 func   +1.181 shift  +7.588 func   +1.434 shift  +7.851 func   +1.616 shift
smp_ref_q[0] input  +6.790 func   +1.244 shift  +7.429 func   +1.478 shift  +7.744 func   +1.648 shift
smp_ref_q[1] input  +6.989 func   +1.157 shift  +7.561 func   +1.426 shift  +7.838 func   +1.612 shift
spi_cs_n     input  +4.381 func   +1.695 shift  +5.826 func   +1.444 func   +6.574 func   +0.936 func
spi_miso     output +0.419 func   +7.245 shift  +3.374 func   +5.010 shift  +4.845 func   +3.979 shift
spi_mosi     input  +6.077 func   +1.046 shift  +6.863 func   +1.342 shift  +7.266 func   +1.536 shift
spi_sck      input  clock         clock         clock         clock         clock         clock
test_mode    input  -             -             -             -             -             -
wf_clk       output clock         clock         clock         clock         clock         clock
wf_data[0]   output +9.909 func   +6.221 shift  +10.213 func  +3.641 shift  +10.385 func  +2.396 shift
wf_data[1]   output +9.953 func   +6.201 shift  +10.242 func  +3.627 shift  +10.404 func  +2.386 shift
wf_data[2]   output +10.008 func  +6.175 shift  +10.280 func  +3.609 shift  +10.428 func  +2.372 shift
wf_data[3]   output +9.971 func   +6.177 shift  +10.255 func  +3.610 shift  +10.414 func  +2.374 shift
wf_data[4]   output +10.031 func  +6.147 shift  +10.295 func  +3.591 shift  +10.439 func  +2.361 shift
wf_data[5]   output +9.804 func   +6.290 shift  +10.148 func  +3.684 shift  +10.346 func  +2.422 shift
wf_data[6]   output +9.783 func   +6.268 shift  +10.134 func  +3.670 shift  +10.337 func  +2.414 shift
wf_data[7]   output +9.897 func   +6.241 shift  +10.206 func  +3.653 shift  +10.381 func  +2.403 shift
wf_frame     output +9.849 func   +6.263 shift  +10.175 func  +3.668 shift  +10.361 func  +2.413 shift
============ ====== ============= ============= ============= ============= ============= =============

The sign-off timing of the same layout (run signoff-5) agrees: ``spi_miso``
is the tightest port path at +0.489 ns (slow, ``func``), ahead of
``scan_in[0]`` at +0.674 ns, which is timed in ``func`` against the tester's
budget although ``scan_en`` is low there. Both are above the 0.25 ns setup
uncertainty.

``evaporite64``'s port paths are timed the same way by ``make
e64-port-timing`` on its routed layout e64-route-2, which ``make
signoff-e64`` runs. In run signoff-9 it found no negative slack:

============ ====== ============= ============= ============= ============= ============= =============
port         dir    setup slow    hold slow     setup typ     hold typ      setup fast    hold fast
============ ====== ============= ============= ============= ============= ============= =============
core_clk     input  clock         clock         clock         clock         clock         clock
host_irq     output +14.064 func  -             +16.352 func  -             +17.494 func  -
rst_n        input  +2.319 shift  -             +5.493 shift  -             +6.962 shift  -
scan_en      input  +9.018 shift  +1.270 shift  +11.200 shift +1.494 shift  +12.414 shift +1.648 shift
scan_in[0]   input  +0.642 func   +20.180 shift +1.653 func   +20.847 shift +2.206 func   +21.198 shift
scan_in[1]   input  +1.722 func   +1.108 func   +2.270 func   +1.397 func   +2.539 func   +1.587 func
scan_in[2]   input  +2.106 func   +0.891 func   +2.519 func   +1.264 func   +2.706 func   +1.494 func
scan_out[0]  output +21.152 shift +6.643 shift  +24.371 shift +3.923 shift  +26.078 shift +2.603 shift
scan_out[1]  output +19.839 shift +7.436 shift  +23.567 shift +4.391 shift  +25.606 shift +2.898 shift
scan_out[2]  output +20.076 shift +7.462 shift  +23.714 shift +4.404 shift  +25.682 shift +2.909 shift
smp_clk      input  clock         clock         clock         clock         clock         clock
smp_dir_i[0] input  +6.764 func   +1.126 shift  +7.403 func   +1.424 shift  +7.725 func   +1.620 shift
smp_dir_i[1] input  +6.739 func   +1.107 shift  +7.388 func   +1.421 shift  +7.717 func   +1.615 shift
smp_dir_q[0] input  +6.753 func   +1.139 shift  +7.402 func   +1.434 shift  +7.726 func   +1.619 shift
smp_dir_q[1] input  +6.712 func   +1.171 shift  +7.372 func   +1.456 shift  +7.706 func   +1.637 shift
smp_ref_i[0] input  +6.803 func   +1.158 shift  +7.441 func   +1.436 shift  +7.753 func   +1.619 shift
smp_ref_i[1] input  +6.768 func   +1.187 shift  +7.423 func   +1.452 shift  +7.742 func   +1.627 shift
smp_ref_q[0] input  +6.882 func   +1.111 shift  +7.490 func   +1.413 shift  +7.788 func   +1.602 shift
smp_ref_q[1] input  +6.799 func   +1.041 shift  +7.437 func   +1.374 shift  +7.753 func   +1.585 shift
spi_cs_n     input  +4.544 func   +1.365 shift  +5.925 func   +0.862 func   +6.660 func   +0.522 func
spi_miso     output +0.290 func   +7.283 shift  +3.285 func   +5.032 shift  +4.782 func   +3.980 shift
spi_mosi     input  +6.324 func   +0.949 shift  +7.016 func   +1.287 shift  +7.363 func   +1.512 shift
spi_sck      input  clock         clock         clock         clock         clock         clock
test_mode    input  -             -             -             -             -             -
wf_clk       output clock         clock         clock         clock         clock         clock
wf_data[0]   output +9.581 func   +6.368 shift  +10.016 func  +3.736 shift  +10.268 func  +2.462 shift
wf_data[1]   output +9.680 func   +6.323 shift  +10.080 func  +3.708 shift  +10.307 func  +2.444 shift
wf_data[2]   output +9.999 func   +6.206 shift  +10.287 func  +3.632 shift  +10.434 func  +2.391 shift
wf_data[3]   output +9.854 func   +6.271 shift  +10.193 func  +3.676 shift  +10.376 func  +2.422 shift
wf_data[4]   output +10.002 func  +6.206 shift  +10.288 func  +3.632 shift  +10.434 func  +2.392 shift
wf_data[5]   output +9.613 func   +6.390 shift  +10.039 func  +3.751 shift  +10.281 func  +2.472 shift
wf_data[6]   output +9.775 func   +6.280 shift  +10.140 func  +3.682 shift  +10.343 func  +2.426 shift
wf_data[7]   output +9.908 func   +6.252 shift  +10.226 func  +3.663 shift  +10.395 func  +2.414 shift
wf_frame     output +9.789 func   +6.306 shift  +10.150 func  +3.700 shift  +10.348 func  +2.439 shift
============ ====== ============= ============= ============= ============= ============= =============

Its sign-off timing (run signoff-9) agrees: ``spi_miso`` is the tightest
port path at +0.353 ns (slow, ``func``), ahead of ``scan_in[0]`` at
+0.641 ns. On the router's extraction above, ``spi_miso`` has +0.290 ns, as
in the flow's routed timing of e64-route-2.

The output pads' slew into the board's 10 pF and the bond pad, at the slow
corner, from the pads' Liberty tables (the worst over the modes, in ns):

=========== ==================== ===== =====
port        pad pin              rise  fall
=========== ==================== ===== =====
host_irq    u_pad_host_irq/pad   3.873 3.660
scan_out[0] u_pad_scan_out_0/pad 3.873 3.660
scan_out[1] u_pad_scan_out_1/pad 3.873 3.660
scan_out[2] u_pad_scan_out_2/pad 3.873 3.660
spi_miso    u_pad_spi_miso/pad   3.872 3.660
wf_clk      u_pad_wf_clk/pad     3.873 3.660
wf_data[0]  u_pad_wf_data_0/pad  3.873 3.660
wf_data[1]  u_pad_wf_data_1/pad  3.873 3.660
wf_data[2]  u_pad_wf_data_2/pad  3.873 3.660
wf_data[3]  u_pad_wf_data_3/pad  3.873 3.660
wf_data[4]  u_pad_wf_data_4/pad  3.873 3.660
wf_data[5]  u_pad_wf_data_5/pad  3.873 3.660
wf_data[6]  u_pad_wf_data_6/pad  3.873 3.660
wf_data[7]  u_pad_wf_data_7/pad  3.873 3.660
wf_frame    u_pad_wf_frame/pad   3.873 3.660
=========== ==================== ===== =====

On ``evaporite64`` (signoff-9's port timing) every slew is the same, except
that ``scan_out[1]`` falls in 3.661 ns. These loads lie above the pad's own
Liberty limit of 2.1 pF but inside its delay tables, which reach 15 pF, and
sign-off holds them to that range. Every output pad is
``sg13g2_IOPadOut16mA``: the 4 mA pad's tables end at 10 pF, which the board
load and the bond pad together exceed.

Supplies and power
------------------

The core supply is 1.2 V (timed from 1.08 V at 125 C to 1.32 V at -40 C) and
the pad ring's is 3.3 V (timed from 3.0 V to 3.6 V). The core grid has a ring on
TopMetal1 and TopMetal2 that is fed only from the six core VDD and six core
VSS pads, and the pads' own rails are fed from five I/O VDD and five I/O VSS
pads.

===== ======== ======== ======= =======
Side  core VDD core VSS I/O VDD I/O VSS
===== ======== ======== ======= =======
south 1        2        0       1
east  1        1        1       1
north 2        2        3       2
west  2        1        1       1
total 6        6        5       5
===== ======== ======== ======= =======

The drop below was computed with every core supply pad feeding its rail, so
every supply pad must be bonded. The figures come from the workload run of
the bench at the typical corner.

============================== =========================================== ==============
Figure                         Value                                       Run
============================== =========================================== ==============
power, workload                48.1 mW                                     signoff-5
of which clock trees           7.6 mW                                      signoff-5
of which pads                  6.2 mW                                      signoff-5
of which SRAMs                 1.3 mW                                      signoff-5
static IR drop, each rail      0.34% (4.0 mV) at 1 x the workload's power  signoff-5
static IR drop, 1.25 x power   0.419% VDD, 0.422% VSS                                  signoff-10
limit on the drop              2% at 1.25 x power, held to 1.6% at 1 x     spec
============================== =========================================== ==============

``evaporite64`` has the same supply pads and grid rules, and its drop is
judged against the same limit at its own workload power. Its figures come
from the workload run of its own bench at the typical corner, each in the
run named beside it:

============================== =========================================== ==============
Figure                         Value                                       Run
============================== =========================================== ==============
power, workload                57.1 mW                                     signoff-9
of which clock trees           8.9 mW                                      signoff-9
of which pads                  6.9 mW                                      signoff-9
of which SRAMs                 1.8 mW                                      signoff-9
static IR drop, VDD            0.485% (5.82 mV) at 1 x the workload's      signoff-9
                               power
static IR drop, VSS            0.40% (4.84 mV) at 1 x the workload's power signoff-9
static IR drop, 1.25 x power   0.607% VDD, 0.505% VSS                                  signoff-12
============================== =========================================== ==============

Release 1.4 of ``evaporite64`` puts clock gates in front of the registers
whose data hold, and has the same pads, SRAMs, die and grid. The workload's
power by class, each release from its own whole run at the typical corner:

========================== ============== ============== ==========
Class (mW)                 release 1.3    release 1.4    Change
                           (signoff-12)   (signoff-14)
========================== ============== ============== ==========
whole chip                 57.065         46.114         -19.2%
core (whole less pads)     50.214         39.264         -21.8%
internal                   37.319         28.659         -23.2%
switching                  19.642         17.352         -11.7%
leakage                    0.103          0.104          +0.7%
clock trees                8.908          6.377          -28.4%
sequential                 29.147         21.477         -26.3%
combinational              10.356         9.766          -5.7%
SRAMs                      1.802          1.643          -8.8%
pads                       6.851          6.850          0.0%
========================== ============== ============== ==========

Release 1.4's static drop is 0.328% (3.94 mV) on the worse rail at 1 x the
workload's power, and 0.408% VDD and 0.411% VSS at 1.25 x (signoff-14).

Reserved north-east corner
--------------------------

A square of 359.10 um at the north-east corner of the core is held for the
mixed-signal group's process monitor and trim fuses. In die coordinates, with
the origin at the die's south-west corner, it spans (1,791.30, 1,791.72) to
(2,150.40, 2,150.82) um. In route-3 it holds no cell, wire, via, pin, fill or
grid strap on any layer, in the DEF and in the final GDS (the routed layout
check of ``make check-final``). The core ring runs outside the core, so it
passes the square on its north and east sides, and the nearest pads are the
north side's I/O VDD (pad 29) and the east side's ``wf_data[0]`` (pad 28).

On ``evaporite64`` the square is 378.00 um, a fifth of its core side, and
spans (1,874.64, 1,874.88) to (2,252.64, 2,252.88) um in its die
coordinates. The same pads are nearest to it. In e64-route-2 the route
stage reported it empty in the routed layout. In signoff-9 the routed layout
check (``make e64-check-final``) found it empty in the DEF and in the final
GDS, and the GDS merge found it empty on every layer.

Pad map
-------

Pads are numbered counter-clockwise from the south-west corner: the south
side from west to east, then the east side from south to north, the north
side from east to west and the west side from north to south. Place counts
along the side in the same direction. Bond pads are 70 um square, outboard of
their pads, and their centres are given. Drive is the output pad's rating,
and every output is rated for 10 pF.

.. pad-map start

The tables below are generated by ``scripts/pad_map.py`` from the routed layout of run route-3,
in die coordinates with the origin at the die's south-west corner. ``make pad-map`` writes them again.

==================== ============================================
Outline              Lower left to upper right (um)
==================== ============================================
die                  (0.00, 0.00) to (2,513.70, 2,513.70)
seal ring, drawn     (25.00, 25.00) to (2,488.70, 2,488.70)
inside the seal ring (36.40, 36.40) to (2,477.30, 2,477.30)
core                 (362.88, 362.88) to (2,150.40, 2,150.82)
keep-out corner      (1,791.30, 1,791.72) to (2,150.40, 2,150.82)
==================== ============================================

=== ===== ===== ================ ======================= ======== ===== ======== ========
Pad Side  Place Signal           Instance                Type     Drive Bond x   Bond y
=== ===== ===== ================ ======================= ======== ===== ======== ========
1   south 1     ``scan_in[0]``   ``u_pad_scan_in_0``     input    -     410.00   105.00
2   south 2     ``VSS``          ``u_pad_vss_south_0``   core VSS -     540.00   105.00
3   south 3     ``scan_in[1]``   ``u_pad_scan_in_1``     input    -     670.00   105.00
4   south 4     ``scan_in[2]``   ``u_pad_scan_in_2``     input    -     800.00   105.00
5   south 5     ``IOVSS``        ``u_pad_iovss_south_0`` I/O VSS  -     930.00   105.00
6   south 6     ``VDD``          ``u_pad_vdd_south_0``   core VDD -     1,060.00 105.00
7   south 7     ``core_clk``     ``u_pad_core_clk``      input    -     1,190.00 105.00
8   south 8     ``rst_n``        ``u_pad_rst_n``         input    -     1,320.00 105.00
9   south 9     ``test_mode``    ``u_pad_test_mode``     input    -     1,450.00 105.00
10  south 10    ``scan_en``      ``u_pad_scan_en``       input    -     1,580.00 105.00
11  south 11    ``scan_out[0]``  ``u_pad_scan_out_0``    output   16 mA 1,710.00 105.00
12  south 12    ``VSS``          ``u_pad_vss_south_1``   core VSS -     1,840.00 105.00
13  south 13    ``scan_out[1]``  ``u_pad_scan_out_1``    output   16 mA 1,970.00 105.00
14  south 14    ``scan_out[2]``  ``u_pad_scan_out_2``    output   16 mA 2,100.00 105.00
15  east  1     ``wf_clk``       ``u_pad_wf_clk``        output   16 mA 2,408.00 410.00
16  east  2     ``wf_frame``     ``u_pad_wf_frame``      output   16 mA 2,408.00 540.00
17  east  3     ``wf_data[7]``   ``u_pad_wf_data_7``     output   16 mA 2,408.00 670.00
18  east  4     ``VDD``          ``u_pad_vdd_east_0``    core VDD -     2,408.00 800.00
19  east  5     ``wf_data[6]``   ``u_pad_wf_data_6``     output   16 mA 2,408.00 930.00
20  east  6     ``wf_data[5]``   ``u_pad_wf_data_5``     output   16 mA 2,408.00 1,060.00
21  east  7     ``IOVDD``        ``u_pad_iovdd_east_0``  I/O VDD  -     2,408.00 1,190.00
22  east  8     ``wf_data[4]``   ``u_pad_wf_data_4``     output   16 mA 2,408.00 1,320.00
23  east  9     ``wf_data[3]``   ``u_pad_wf_data_3``     output   16 mA 2,408.00 1,450.00
24  east  10    ``IOVSS``        ``u_pad_iovss_east_0``  I/O VSS  -     2,408.00 1,580.00
25  east  11    ``wf_data[2]``   ``u_pad_wf_data_2``     output   16 mA 2,408.00 1,710.00
26  east  12    ``VSS``          ``u_pad_vss_east_0``    core VSS -     2,408.00 1,840.00
27  east  13    ``wf_data[1]``   ``u_pad_wf_data_1``     output   16 mA 2,408.00 1,970.00
28  east  14    ``wf_data[0]``   ``u_pad_wf_data_0``     output   16 mA 2,408.00 2,100.00
29  north 1     ``IOVDD``        ``u_pad_iovdd_north_2`` I/O VDD  -     2,100.00 2,408.00
30  north 2     ``VSS``          ``u_pad_vss_north_1``   core VSS -     1,970.00 2,408.00
31  north 3     ``IOVSS``        ``u_pad_iovss_north_1`` I/O VSS  -     1,840.00 2,408.00
32  north 4     ``host_irq``     ``u_pad_host_irq``      output   16 mA 1,710.00 2,408.00
33  north 5     ``VDD``          ``u_pad_vdd_north_1``   core VDD -     1,580.00 2,408.00
34  north 6     ``IOVDD``        ``u_pad_iovdd_north_1`` I/O VDD  -     1,450.00 2,408.00
35  north 7     ``spi_miso``     ``u_pad_spi_miso``      output   16 mA 1,320.00 2,408.00
36  north 8     ``spi_mosi``     ``u_pad_spi_mosi``      input    -     1,190.00 2,408.00
37  north 9     ``VSS``          ``u_pad_vss_north_0``   core VSS -     1,060.00 2,408.00
38  north 10    ``spi_cs_n``     ``u_pad_spi_cs_n``      input    -     930.00   2,408.00
39  north 11    ``spi_sck``      ``u_pad_spi_sck``       input    -     800.00   2,408.00
40  north 12    ``IOVSS``        ``u_pad_iovss_north_0`` I/O VSS  -     670.00   2,408.00
41  north 13    ``VDD``          ``u_pad_vdd_north_0``   core VDD -     540.00   2,408.00
42  north 14    ``IOVDD``        ``u_pad_iovdd_north_0`` I/O VDD  -     410.00   2,408.00
43  west  1     ``VDD``          ``u_pad_vdd_west_1``    core VDD -     105.00   2,100.00
44  west  2     ``smp_ref_q[0]`` ``u_pad_smp_ref_q_0``   input    -     105.00   1,970.00
45  west  3     ``smp_ref_q[1]`` ``u_pad_smp_ref_q_1``   input    -     105.00   1,840.00
46  west  4     ``IOVSS``        ``u_pad_iovss_west_0``  I/O VSS  -     105.00   1,710.00
47  west  5     ``smp_ref_i[0]`` ``u_pad_smp_ref_i_0``   input    -     105.00   1,580.00
48  west  6     ``smp_ref_i[1]`` ``u_pad_smp_ref_i_1``   input    -     105.00   1,450.00
49  west  7     ``VSS``          ``u_pad_vss_west_0``    core VSS -     105.00   1,320.00
50  west  8     ``smp_clk``      ``u_pad_smp_clk``       input    -     105.00   1,190.00
51  west  9     ``smp_dir_q[0]`` ``u_pad_smp_dir_q_0``   input    -     105.00   1,060.00
52  west  10    ``smp_dir_q[1]`` ``u_pad_smp_dir_q_1``   input    -     105.00   930.00
53  west  11    ``IOVDD``        ``u_pad_iovdd_west_0``  I/O VDD  -     105.00   800.00
54  west  12    ``smp_dir_i[0]`` ``u_pad_smp_dir_i_0``   input    -     105.00   670.00
55  west  13    ``smp_dir_i[1]`` ``u_pad_smp_dir_i_1``   input    -     105.00   540.00
56  west  14    ``VDD``          ``u_pad_vdd_west_0``    core VDD -     105.00   410.00
=== ===== ===== ================ ======================= ======== ===== ======== ========

.. pad-map end

Pad map of evaporite64
----------------------

``evaporite64`` has the same pads in the same order, numbered by the rules
above. Along its longer edges the bond pads stand 137 um apart, where
``evaporite``'s stand 130 um apart. ``make e64-pad-map RUN=NAME`` writes its
map below from the derivative's routed layout, and ``make
e64-check-pad-map`` holds the map to that layout.

.. pad-map evaporite64 start

The tables below are generated by ``scripts/pad_map.py`` from the routed layout of run e64-route-2,
in die coordinates with the origin at the die's south-west corner. ``make e64-pad-map`` writes them again.

==================== ============================================
Outline              Lower left to upper right (um)
==================== ============================================
die                  (0.00, 0.00) to (2,615.76, 2,615.76)
seal ring, drawn     (25.00, 25.00) to (2,590.76, 2,590.76)
inside the seal ring (36.40, 36.40) to (2,579.36, 2,579.36)
core                 (362.88, 362.88) to (2,252.64, 2,252.88)
keep-out corner      (1,874.64, 1,874.88) to (2,252.64, 2,252.88)
==================== ============================================

=== ===== ===== ================ ======================= ======== ===== ======== ========
Pad Side  Place Signal           Instance                Type     Drive Bond x   Bond y
=== ===== ===== ================ ======================= ======== ===== ======== ========
1   south 1     ``scan_in[0]``   ``u_pad_scan_in_0``     input    -     417.00   105.00
2   south 2     ``VSS``          ``u_pad_vss_south_0``   core VSS -     554.00   105.00
3   south 3     ``scan_in[1]``   ``u_pad_scan_in_1``     input    -     691.00   105.00
4   south 4     ``scan_in[2]``   ``u_pad_scan_in_2``     input    -     828.00   105.00
5   south 5     ``IOVSS``        ``u_pad_iovss_south_0`` I/O VSS  -     965.00   105.00
6   south 6     ``VDD``          ``u_pad_vdd_south_0``   core VDD -     1,102.00 105.00
7   south 7     ``core_clk``     ``u_pad_core_clk``      input    -     1,239.00 105.00
8   south 8     ``rst_n``        ``u_pad_rst_n``         input    -     1,376.00 105.00
9   south 9     ``test_mode``    ``u_pad_test_mode``     input    -     1,513.00 105.00
10  south 10    ``scan_en``      ``u_pad_scan_en``       input    -     1,650.00 105.00
11  south 11    ``scan_out[0]``  ``u_pad_scan_out_0``    output   16 mA 1,787.00 105.00
12  south 12    ``VSS``          ``u_pad_vss_south_1``   core VSS -     1,924.00 105.00
13  south 13    ``scan_out[1]``  ``u_pad_scan_out_1``    output   16 mA 2,061.00 105.00
14  south 14    ``scan_out[2]``  ``u_pad_scan_out_2``    output   16 mA 2,198.00 105.00
15  east  1     ``wf_clk``       ``u_pad_wf_clk``        output   16 mA 2,510.00 417.00
16  east  2     ``wf_frame``     ``u_pad_wf_frame``      output   16 mA 2,510.00 554.00
17  east  3     ``wf_data[7]``   ``u_pad_wf_data_7``     output   16 mA 2,510.00 691.00
18  east  4     ``VDD``          ``u_pad_vdd_east_0``    core VDD -     2,510.00 828.00
19  east  5     ``wf_data[6]``   ``u_pad_wf_data_6``     output   16 mA 2,510.00 965.00
20  east  6     ``wf_data[5]``   ``u_pad_wf_data_5``     output   16 mA 2,510.00 1,102.00
21  east  7     ``IOVDD``        ``u_pad_iovdd_east_0``  I/O VDD  -     2,510.00 1,239.00
22  east  8     ``wf_data[4]``   ``u_pad_wf_data_4``     output   16 mA 2,510.00 1,376.00
23  east  9     ``wf_data[3]``   ``u_pad_wf_data_3``     output   16 mA 2,510.00 1,513.00
24  east  10    ``IOVSS``        ``u_pad_iovss_east_0``  I/O VSS  -     2,510.00 1,650.00
25  east  11    ``wf_data[2]``   ``u_pad_wf_data_2``     output   16 mA 2,510.00 1,787.00
26  east  12    ``VSS``          ``u_pad_vss_east_0``    core VSS -     2,510.00 1,924.00
27  east  13    ``wf_data[1]``   ``u_pad_wf_data_1``     output   16 mA 2,510.00 2,061.00
28  east  14    ``wf_data[0]``   ``u_pad_wf_data_0``     output   16 mA 2,510.00 2,198.00
29  north 1     ``IOVDD``        ``u_pad_iovdd_north_2`` I/O VDD  -     2,198.00 2,510.00
30  north 2     ``VSS``          ``u_pad_vss_north_1``   core VSS -     2,061.00 2,510.00
31  north 3     ``IOVSS``        ``u_pad_iovss_north_1`` I/O VSS  -     1,924.00 2,510.00
32  north 4     ``host_irq``     ``u_pad_host_irq``      output   16 mA 1,787.00 2,510.00
33  north 5     ``VDD``          ``u_pad_vdd_north_1``   core VDD -     1,650.00 2,510.00
34  north 6     ``IOVDD``        ``u_pad_iovdd_north_1`` I/O VDD  -     1,513.00 2,510.00
35  north 7     ``spi_miso``     ``u_pad_spi_miso``      output   16 mA 1,376.00 2,510.00
36  north 8     ``spi_mosi``     ``u_pad_spi_mosi``      input    -     1,239.00 2,510.00
37  north 9     ``VSS``          ``u_pad_vss_north_0``   core VSS -     1,102.00 2,510.00
38  north 10    ``spi_cs_n``     ``u_pad_spi_cs_n``      input    -     965.00   2,510.00
39  north 11    ``spi_sck``      ``u_pad_spi_sck``       input    -     828.00   2,510.00
40  north 12    ``IOVSS``        ``u_pad_iovss_north_0`` I/O VSS  -     691.00   2,510.00
41  north 13    ``VDD``          ``u_pad_vdd_north_0``   core VDD -     554.00   2,510.00
42  north 14    ``IOVDD``        ``u_pad_iovdd_north_0`` I/O VDD  -     417.00   2,510.00
43  west  1     ``VDD``          ``u_pad_vdd_west_1``    core VDD -     105.00   2,198.00
44  west  2     ``smp_ref_q[0]`` ``u_pad_smp_ref_q_0``   input    -     105.00   2,061.00
45  west  3     ``smp_ref_q[1]`` ``u_pad_smp_ref_q_1``   input    -     105.00   1,924.00
46  west  4     ``IOVSS``        ``u_pad_iovss_west_0``  I/O VSS  -     105.00   1,787.00
47  west  5     ``smp_ref_i[0]`` ``u_pad_smp_ref_i_0``   input    -     105.00   1,650.00
48  west  6     ``smp_ref_i[1]`` ``u_pad_smp_ref_i_1``   input    -     105.00   1,513.00
49  west  7     ``VSS``          ``u_pad_vss_west_0``    core VSS -     105.00   1,376.00
50  west  8     ``smp_clk``      ``u_pad_smp_clk``       input    -     105.00   1,239.00
51  west  9     ``smp_dir_q[0]`` ``u_pad_smp_dir_q_0``   input    -     105.00   1,102.00
52  west  10    ``smp_dir_q[1]`` ``u_pad_smp_dir_q_1``   input    -     105.00   965.00
53  west  11    ``IOVDD``        ``u_pad_iovdd_west_0``  I/O VDD  -     105.00   828.00
54  west  12    ``smp_dir_i[0]`` ``u_pad_smp_dir_i_0``   input    -     105.00   691.00
55  west  13    ``smp_dir_i[1]`` ``u_pad_smp_dir_i_1``   input    -     105.00   554.00
56  west  14    ``VDD``          ``u_pad_vdd_west_0``    core VDD -     105.00   417.00
=== ===== ===== ================ ======================= ======== ===== ======== ========

.. pad-map evaporite64 end

Supply pad currents
-------------------

Each core supply pad's current below is taken from the static analysis at
1.25 times the workload's power (typical corner), with all twelve core
supply pads bonded. The current of a pad is what flows from its bond pad
into the core grid. Both chips have the same pads, and the south VDD pad
carries the most on every release. Bond wires and pads should be sized for the
largest figure of the product, with the margin the package group uses for
dynamic current, which this analysis does not give.

=================== ==== ==================== ==================== ====================
Pad                 Rail ``evaporite`` 1.2    ``evaporite64`` 1.3  ``evaporite64`` 1.4
                         (signoff-10)         (signoff-12)         (signoff-14)
=================== ==== ==================== ==================== ====================
``vdd_east_0``      VDD  8.69 mA              9.92 mA              7.53 mA
``vdd_north_0``     VDD  7.96 mA              8.82 mA              7.06 mA
``vdd_north_1``     VDD  8.82 mA              10.48 mA             8.23 mA
``vdd_south_0``     VDD  10.85 mA             13.02 mA             10.11 mA
``vdd_west_0``      VDD  5.07 mA              6.06 mA              4.76 mA
``vdd_west_1``      VDD  2.33 mA              4.00 mA              3.21 mA
``vss_east_0``      VSS  3.51 mA              4.14 mA              3.24 mA
``vss_north_0``     VSS  9.34 mA              11.29 mA             8.92 mA
``vss_north_1``     VSS  3.25 mA              3.78 mA              2.96 mA
``vss_south_0``     VSS  9.21 mA              11.32 mA             8.80 mA
``vss_south_1``     VSS  9.41 mA              11.76 mA             8.96 mA
``vss_west_0``      VSS  9.01 mA              10.02 mA             8.02 mA
total               VDD  43.72 mA             52.31 mA             40.90 mA
total               VSS  43.73 mA             52.30 mA             40.90 mA
=================== ==== ==================== ==================== ====================

Test access
-----------

Scan
~~~~

Every flop is a scan flop (``sg13g2_sdfrbp``) in one of three chains from
``scan_in[k]`` to ``scan_out[k]``. ``scan_out`` is held low outside test mode
by a gate on ``test_mode``.

===== ===== ======== ============= ================================================
Chain Flops Lock-ups Shift cycles  Content from ``scan_in``
===== ===== ======== ============= ================================================
0     2,758 2        2,757         SPI flops, lock-up, sample-domain flops, lock-up,
                                   core flops
1     2,758 0        2,758         core flops
2     2,758 1        2,758         core flops, lock-up, the frame port's registers
===== ===== ======== ============= ================================================

Shift cycles are the ``core_clk`` cycles from driving a bit on ``scan_in`` to
strobing it on ``scan_out``. Chain 0 is one cycle shorter because its first
flop (the SPI output bit) takes the falling edge. The lock-up latches
(``sg13g2_dllrq_1``) sit where a chain passes from one clock tree to the next
and are open while the earlier tree's clock is low, so they add no cycle.
Counts and shift cycles are those of route-3 and of the netlist flush of
``make gate``.

``evaporite64`` has 9,879 flops in the same three chains, 3,293 each, with
2, 0 and 1 lock-up latches as above (scan stage of e64-route-2). Its
chains shift by the same rule, chain 0 one cycle short of its length. In
signoff-9 all three chains flushed on its routed netlist (``make e64-gate``)
with ``spi_cs_n`` at either level.

The tester runs scan as follows:

1. Set ``test_mode`` = 1 and keep it there for the whole test. The sample and
   SPI domains and the frame port's registers then run from ``core_clk``, the
   reset synchronizers are bypassed and every clock gate opens while
   ``scan_en`` is 1. ``smp_clk`` and ``spi_sck`` are not used and can be held
   low. ``spi_cs_n`` may sit at either level, since it resets no flop in test
   mode.
2. Pulse ``rst_n`` low for at least 40 ns if a known state is wanted, then
   hold it high and steady through shift and capture. In test mode it acts
   directly on every flop.
3. Shift with ``scan_en`` = 1 and ``core_clk`` at up to 25 MHz (40 ns).
   Inputs are driven 2 to 5 ns after the rising edge of ``core_clk`` at its
   pin and outputs strobed at the latest 10 ns before the next rising edge.
4. Capture with ``scan_en`` = 0 for one or more cycles at the same period.
   The capture paths between the domains that test mode merges are timed at
   40 ns as well.

``make views`` writes the chain order as ``scan_chains.txt`` with the other
views. It follows each chain in the routed database back from its
``scan_out`` gate to its ``scan_in`` pad, through any buffer that repair
placed on the scan path, and lists every flop and lock-up latch by its place,
counted from ``scan_in``. The flow's own chain report gives only the counts
and the first and last flop of each chain, and the views target stops if the
traced chains disagree with it. No ATPG patterns or fault coverage figure
exist yet, and the chains are only flushed.

Memory BIST
~~~~~~~~~~~

The BIST engine runs March C- on all seven SRAMs at once, through the macros'
own BIST ports, with one operation a core cycle. Every memory sees the same
addresses and data. A run has one of two data backgrounds, chosen by bit 1 of
the ``BIST_START`` write that starts it: solid (all zeros or all ones across
the word) or checkerboard, in which the odd bits of every word are inverted
(a written 0 is 0xAAAAAAAA in a 32-bit word). Each element runs over all 512
addresses, with 0 and 1 meaning the background and its complement:

======= ========= ============= ==============================================
Element Addresses Operations    Effect
======= ========= ============= ==============================================
1       up        w0            clears every word
2       up        r0, w1        checks 0, then sets the word
3       up        r1, w0        checks 1, then clears the word
4       down      r0, w1        checks 0, then sets the word
5       down      r1, w0        checks 1, then clears the word
6       up        r0            checks 0 once more
======= ========= ============= ==============================================

Each read is compared two cycles later, when the read register beside the
macro holds it, so the test covers that register too. A mismatch sets the
memory's bit in ``STATUS.BIST_FAIL_MAP``, with either background. The solid
background finds stuck-at, transition and address faults. Two neighbouring
bits of one word always hold the same value under it, so a fault that couples
them (a bridge) passes, and the checkerboard run finds it. A tester must run
both, and the memories pass only when both runs leave ``BIST_FAIL_MAP`` at 0.
The background select reads back as ``BIST_START[1]`` and is cleared only by
``rst_n`` (interface document, Memory BIST).

A run keeps ``STATUS.BIST_BUSY`` high for 5,139 core cycles, or 42.8 us at
120 MHz: 16 cycles in which the datapath, already in soft reset, lets go of
the memories, 5,120 cycles of March C- (512 + 4 x 1,024 + 512) and three
cycles to close. The SPI write that starts it and its crossing into the core
add a few cycles. The figure is the same on ``evaporite64``, because the
engine and the seven macros do not change with the number of lanes.

The macros allow no access in the cycle before or after a change of
``A_BIST_EN`` (design review, finding R6). The chip keeps that rule by
itself: ``BIST_START`` sets ``CTRL.SOFT_RESET``, which drops every functional
``A_MEN``, and the engine holds ``A_BIST_MEN`` low for one cycle on each side
of each ``A_BIST_EN`` edge. ``SOFT_RESET`` cannot be cleared while BIST runs,
and ``A_BIST_EN`` has fallen by the time ``BIST_DONE`` is set, so the host
only has to wait for ``BIST_DONE`` before it clears ``SOFT_RESET``. The host
may start BIST in mid-traffic, but only with ``test_mode`` low. In test mode
``SOFT_RESET`` acts on no flop, so the delay line keeps accessing
``u_dly_ram`` and breaks the rule at the ``A_BIST_EN`` edges (design review,
finding H5). The rule is held by assertions in the SRAM
wrappers in RTL simulation, and on the netlist by a monitor at the pins of
every macro in the bench below.

The procedure below is exactly what the netlist simulation of ``make gate``
does on release 1.2's netlist (the patched ``tb/gate/bist_tb.sv``, run by
``make bist-netlist``), and what ``make e64-gate`` does on the derivative's, with
``spi_sck`` at 15 MHz and 100 ns of ``spi_cs_n`` high between frames. Steps 3
and 4 only set the datapath running, so that BIST starts against live memory
traffic, and a tester can leave them out. Steps 5 to 10 run the solid
background and steps 11 to 16 the checkerboard. Bytes are sent MSB first.

.. list-table::
   :header-rows: 1
   :widths: 5 25 30 40

   * - Step
     - Frame
     - Bytes on ``spi_mosi``
     - Expected
   * - 1
     - release ``rst_n``
     - none
     - ``spi_cs_n`` falls at least 50 ns later
   * - 2
     - read ``ID`` (0x00)
     - 0x00 0x00, then 32 bits
     - 0x45560118, or 0x45560120 on ``evaporite64`` (bits 31:8 are
       0x455601)
   * - 3
     - write 0x6 to ``CTRL`` (0x01)
     - 0x81 0x00 0x00 0x00 0x06
     - soft reset released, tracker and frame port enabled
   * - 4
     - wait 3,000 core cycles
     - none
     - the datapath reads and writes the SRAMs
   * - 5
     - write 1 to ``BIST_START`` (0x05)
     - 0x85 0x00 0x00 0x00 0x01
     - BIST starts with the solid background and ``CTRL.SOFT_RESET`` is set
   * - 6
     - read ``STATUS`` (0x02), repeated
     - 0x02 0x00, then 32 bits
     - ``BIST_BUSY`` (bit 18) is seen at 1 at least once, then reads 0 with
       ``BIST_DONE`` (bit 6) at 1
   * - 7
     - judge the last ``STATUS`` read
     - none
     - ``BIST_FAIL`` (bit 19) is 0 and ``BIST_FAIL_MAP`` (bits 26:20) is 0
   * - 8
     - read ``BIST_START`` (0x05)
     - 0x05 0x00, then 32 bits
     - 0x00000000 (solid)
   * - 9
     - write 0x40 to ``STATUS`` (0x02)
     - 0x82 0x00 0x00 0x00 0x40
     - ``BIST_DONE`` is cleared
   * - 10
     - read ``STATUS`` (0x02)
     - 0x02 0x00, then 32 bits
     - ``BIST_DONE`` reads 0
   * - 11
     - write 3 to ``BIST_START`` (0x05)
     - 0x85 0x00 0x00 0x00 0x03
     - BIST starts with the checkerboard background
   * - 12 to 13
     - as steps 6 and 7
     - as steps 6 and 7
     - as steps 6 and 7
   * - 14
     - read ``BIST_START`` (0x05)
     - 0x05 0x00, then 32 bits
     - 0x00000002 (checkerboard)
   * - 15 to 16
     - as steps 9 and 10
     - as steps 9 and 10
     - as steps 9 and 10
   * - 17
     - write 0 to ``CTRL`` (0x01)
     - 0x81 0x00 0x00 0x00 0x00
     - ``SOFT_RESET`` is cleared
   * - 18
     - read ``CTRL`` (0x01)
     - 0x01 0x00, then 32 bits
     - ``SOFT_RESET`` (bit 0) reads 0
   * - 19
     - none
     - none
     - at each of the seven macros, ``A_BIST_EN`` rose and fell once in
       each run, and no functional or BIST access came in the cycle before
       or after any edge

The bench gives up after 40,000 core cycles without ``BIST_DONE``. On the
routed netlist of release 1.2's ECO (run signoff-7) the polls
of steps 6 and 12 saw the result 5,599 and 5,600 core cycles after the start
frame, because one read frame takes about 400 core cycles at 15 MHz, and the
monitor saw 233 functional accesses before BIST, 28 edges of ``A_BIST_EN``
and no violation. On the routed netlist of ``evaporite64`` (run signoff-9)
both runs passed with ``STATUS`` = 0x00000040, the polls saw the result
5,599 and 5,600 core cycles after the start frame, and the monitor saw no
violation. Step 17 also clears ``TRK_ENABLE`` and ``WF_ENABLE``. On a board
the host should write the value it wants for them instead.

``make bist-bridge-netlist`` runs the same procedure on a copy of the netlist
in which bits 4 and 5 of map bank 1's outputs are joined as a wired-AND. The
solid run passes, and the checkerboard run reads ``STATUS`` = 0x01080040,
map bank 1 alone. ``make bist-bridge-rtl`` does the same on the RTL.

In the bench, ``STATUS`` reads 0x00000040 on a pass. A failure sets
``BIST_FAIL`` and the memory's bit, so a single failing SRAM gives:

================== ========================================== ================ ===============
Memory             Macro                                      ``STATUS`` bit   ``STATUS`` reads
================== ========================================== ================ ===============
delay line         ``u_dly_ram`` (512x32)                     20               0x00180040
sub-sum bank 0     ``u_sub_ram0`` (512x64)                    21               0x00280040
sub-sum bank 1     ``u_sub_ram1`` (512x64)                    22               0x00480040
map bank 0         ``u_map_ram0`` (512x32)                    23               0x00880040
map bank 1         ``u_map_ram1`` (512x32)                    24               0x01080040
map bank 2         ``u_map_ram2`` (512x32)                    25               0x02080040
map bank 3         ``u_map_ram3`` (512x32)                    26               0x04080040
================== ========================================== ================ ===============

Several failing memories set several bits. Other sticky flags (bits 8:0) and
live bits may also be set on a board, so a host should judge bits 6, 18, 19
and 26:20 only. ``BIST_FAIL_MAP`` holds until the next ``BIST_START``. The
map bank 2 row was seen on the netlists of route-1 and route-2, where ``make gate-faults``
holds one output bit of that macro at 0.

Antenna check at the pads
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off antenna check runs on the routed database and judges every net
against the gate areas that the LEF files give, which covers the inputs of
the standard cells and the SRAMs. The pad cells' and the bond pad's LEF carry
no antenna figures, so that check cannot judge the 15 nets from the core to
the output pads' ``c2p`` inputs. Each of those nets now has a diode beside
the pad's input, placed by the flow before global routing.

``make antenna-gds`` runs two decks on the final GDS itself, so they judge
every net from the gates drawn in the layout, the pads' own inputs included:

- the kit's antenna deck as installed, which counts any source or drain
  diffusion on a net as protection, even where only a higher metal joins it;
- a stricter copy of it, derived at run time into ``build/``, which counts
  diffusion only at the layers whose metal, patterned so far, joins it to the
  gate.

The target fails on any marker of either deck, on a deck that does not
finish or exits with an error, and on a report that it cannot read, and it
lists the 15 pad input nets with the markers on each. On the GDS of route-3
both decks gave no marker, in 1,604 s and 1,529 s side by side (about 5 GB
each); ``make signoff`` runs them beside the sign-off command, and ``make
signoff-e64`` does the same for ``evaporite64``. On its GDS (run signoff-9)
neither deck gave a marker, in 1,838 s and 1,699 s, and all 15 pad input
nets were clean. ``make antenna-gds-fault`` draws a Metal2 antenna of
115,000 um2 from ``host_irq``'s pad input into the empty corner and must
fail. A third copy,
in which only diffusion under the diode marker protects a gate, is not part
of the target: it counts no driver at all and flags 2,075 markers on 647
core gates whose drivers are joined at or below the failing layer (record
closure-antenna).

Hand-off views
--------------

``make views`` builds the views of release 1.1's layout in ``build/flow``
into ``build/views`` (``VIEWS_DIR``) without running the flow, and lists
every file with its size in ``MANIFEST.txt``; ``make eco-views`` does the
same for release 1.2's layout in ``build/eco/flow``, into
``build/eco/views``, ``make e64-views`` for the layout of
``evaporite64`` (release 1.3) in ``build/e64/flow``, into
``build/e64/views``, and ``make power-views`` for release 1.4 in
``build/e64/power/flow``, into ``build/e64/power/views``. The small views
that the package and chip groups take are also committed, release 1.1's
under ``views/``, release 1.2's under ``eco/views/``, release 1.3's under
``e64/views/`` and release 1.4's under ``e64/power/views/``, and every whole
sign-off run holds them to the ones just built from the routed layout (the
check ``rebuilt``), so the committed files are those of the signed-off
layout. ``make update-views``, ``make eco-update-views``, ``make
e64-update-views`` and ``make power-update-views`` copy them there after a
change of the layout. Release 1.4's abstract has the same size and pins as
release 1.3's, and its pad map is the same file; its obstructions, timing
models, spare places and scan order are its own. The GDS, the netlists and the parasitics are built views only.

==================================== ========= ===========================================================
File                                 Committed Content
==================================== ========= ===========================================================
``gds/evaporite.gds``                no        final GDS with seal ring and fill, and the manifest says
                                               whether the sign-off report names it
``lef/evaporite.lef``                yes       abstract: die size, pins and obstructions
``lib/evaporite_CORNER.lib``         yes       timing model of the ``func`` mode at the slow, typical and
                                               fast corners, each from its own session with that corner's
                                               libraries
``sdc/func.sdc`` and others          yes       constraints of each mode, with the shared file spliced in
``pad_map.csv``                      yes       pad map: side, place, signal, instance, type, drive and
                                               bond pad centre
``spares.csv``                       yes       spare cells: group, instance, cell, lower-left corner,
                                               orientation, and ``free`` or ``used``
``scan_chains.txt``                  yes       scan chain order
``verilog/evaporite.v``              no        routed netlist without filler, decap, diodes, bond pads, pad
                                               fillers and corners
``verilog/evaporite_physical.v``     no        routed netlist with every cell and the supply connections
``spef/CORNER.spef``                 no        parasitics of each corner
==================================== ========= ===========================================================

The timing models are written on the router's extraction of the routed
layout, with the bond pads counted by the constraints as in the section Port
timing, so that they can be built and compared before sign-off runs. The
parasitics views are the sign-off extraction's when the sign-off report names
the layout's DEF, and otherwise the same router's extraction for every
corner. ``MANIFEST.txt`` says which. The timing models are written from the
functional constraints without the board's driving cell, which would
otherwise count in every input arc. Their output pins carry the pad's Liberty
limit of 2.1 pF, below the 10 pF that each output is rated for. Sign-off holds
the board load to the range of the pad's delay tables instead, and a
board-level tool will flag that limit. In the abstract, each signal pin is
the Metal5 edge of its pad's pin, where the flow placed it, and the supply
pins are the bond pads. The abstract carries no antenna gate areas.

``spares.csv`` comes with the spare-cell rule and its figures. A spare is
``used`` when one of its inputs is off its group's tie nets or its output
drives anything, read from the layout's connections, so that no used cell
looks free to the next ECO. The reach is judged on the groups that still hold
a free cell of every kind. In release 1.2 (eco-2, signoff-7), 97 groups take 2.23% of
the other logic cells' area (the rule asks about 2%, held to 1.5% to 3%), the
ECO used ``spare_44_0`` and ``spare_44_7``, and the farthest logic cell is
146.3 um from the centre of one of the other 96 groups, against the rule's
150 um (134.4 um in release 1.1). For each kind of cell, the farthest logic
cell from a free one of that kind is 128.3 um to 145.4 um, except the flop
(``sg13g2_dfrbp_1``, 96 free), for which two cells beside group 44 are
157.4 um away. A next ECO that needs a flop there must take one from a
neighbouring group or use new cells.

In ``evaporite64`` (e64-route-2, checked in signoff-9) the groups stand on a
grid of 157.5 um, a twelfth of its core side. Its 115 groups take 2.24% of
the other logic cells' area, and the farthest logic cell is 141.9 um from a
group with a free cell of every kind.

Open items
----------

- Release 1.6 (``evaporite64``) is signed off by its whole run from a
  clean checkout, signoff-19 (``make signoff-power``), and release 1.5
  (``evaporite``) by signoff-18 (``make signoff``): SIGNOFF PASS at every level
  and every own check passed in each, with nothing pending (records
  release-1.6 and release-1.5). The items below are limits of what was
  checked, not failures.
- Releases 1.1 to 1.4 passed the sign-off command (signoff-5, signoff-7,
  signoff-9, signoff-14), but their GDS break the kit's TV2.a and TV2.b at
  the six VDD pads, where the supply feeds' cuts fall on the pads' own
  (design review F1, record padring-1). The sign-off command's DRC takes
  the kit's pads as black boxes and checks nothing inside them. Releases 1.5
  and 1.6 replace releases 1.2 and 1.4.
- ``make pad-ring-drc`` stands in for the sign-off command's DRC inside the
  pad ring. It counts a marker of the kit's main or maximal deck only where
  the kit's cells alone, cut out the same way, do not give it, and only
  within 5 um of a ring cell over which the layout draws a shape of its own;
  the rest of the 10 um margin holds the cuts' edges and is not judged there,
  and the space between the ring and the core is left to the sign-off
  command. On a final GDS it takes the whole ring (pads, corners, I/O
  fillers and bond pads) in one cut. Markers that the kit's cells give alone
  (Pad.fR where a bond pad meets its pad, Pad.kR and Pad.d1R) are listed by rule and not
  counted. CI runs it on the floorplan's supply pads only.
- The second bench (``tests/spi``) counts in the sign-off command's
  mutation and coverage checks, but not at a release, where the locked bench
  alone counts; at a release the ``spi_miso`` register's reset is tested by
  ``make spi-frames`` and CI, not by the sign-off command.
- There are no ATPG patterns or stuck-at coverage figure for the scan
  chains, because no ATPG tool is installed on the machine that built the
  chip. The chains are flushed on the routed netlist, which shows that they
  shift, not which faults the capture would detect.
- Release 1.1's layout has solid backgrounds only, so faults that couple
  two bits of one word are not targeted there.
- The checkerboard background of releases 1.2 and 1.3 inverts the odd bits
  of each word only, so coupling between words and between bits two apart
  is not targeted.
- Release 1.4's clock gates are proved to keep release 1.3's function:
  every module that its patch changes, against release 1.3's module, from
  reset, in function mode, at ``LANES`` = 32, with unbounded proofs (PDR,
  k-induction or the equivalence tool's proof) and each proof seen to fail
  on a bad input (``make power-proof``, record power-proof, in ``make
  signoff-power`` and CI). Six modules (cor_lane, cor_drain, dop_dft,
  dop_power, dop_avg, dop_top) differ on their own and are proved with the
  environment they need, each environment proved by another job. The proofs
  leave SRAM contents free and are of RTL; the netlist is held to its RTL
  by the equivalence check of the flow and sign-off.
- On release 1.4 the mutation check draws from the patched sources and
  kills 27 of 30 and 19 of 20. Mutants 21, 26 and 98 survive the locked
  bench beside 17, each equal to the design in the chip's port traces
  (``make power-mutants``, 19 runs). The module proofs kill each inside its
  module (design review, section Mutation check): 21 at the array's pins to
  its lanes in function mode, 26 at dop_ctrl's SRAM address, 98 at the delay
  SRAM's enable. No proof covers the array's or the delay line's own ports
  for 21 and 98, or the chip's ports for 26.
- Release 1.4's power figures come from the bench's workload without cell
  delays, so glitch power is left out, and only the typical corner is
  measured. The changes were judged on routed layouts with the sign-off
  command's power check, not at the clock tree stage with the router's own
  power report.
- Release 1.4 keeps release 1.3's clock-tree settings. Smaller tree buffers
  (about 1 mW in the power record), setup buffers left where slack is large
  (under 0.5 mW) and a second gate for the tracker's correlator sums (about
  0.4 mW) were not built.
- Mutant 17 of the mutation check survives on both chips (29 of 30 killed,
  control 20 of 20). It is equal to the design at every port (design
  review, section Mutation check, and record closure-mutant17). At 32 lanes
  the proved read register and its drivers take no ``LANES``, and ``make
  e64-mutant17`` gives the same port traces for design and mutant with
  memory BIST started at four points (record e64-mutant17).
- The cell count is above the mission's estimate of 31,000. On
  ``evaporite`` synthesis gives 40,203 standard cells (run syn-2), about
  8,700 over. Counted by unit (run units-1), the excess lies in the unit
  estimates (Evaporite-GRC specification, section Units): a lane is 785
  cells against 600, the transform 5,577 against 3,000, the tracker 5,876
  against 4,000, and the SRAM read registers add 1,126 cells that the
  estimates left out. Only 32 register bits serve no
  function. On ``evaporite64`` synthesis gives 46,635 cells (run
  e64-syn-1), 15,635 over, most of it in the 32 lanes of 785 cells each.
- The sign-off extraction holds no parasitics for the port nets, so the
  bond pads reach sign-off only through the constraints' wire load.
  ``make port-timing`` times the port paths with them on the router's
  extraction (section Port timing).
- The timing models' output capacitance limit (2.1 pF) lies below the 10 pF
  board load.
- The abstract carries no antenna gate areas.
- With ``spare_44_0`` used by release 1.2's ECO, two logic cells beside
  group 44 are 157.4 um from the nearest free spare flop. The rule, judged
  on the groups with a free cell of every kind, holds at 146.3 um (section
  Hand-off views).
- The two delay cells on the write path of release 1.2's ECO answer a hold
  miss that came from the ECO's timing without wires (record eco-2). They
  are not needed for hold and stay in the layout. ``eco_background_tree``
  (3,963 um) has no room for a repair diode, and no antenna deck flags it.
- On ``evaporite64`` the fault of design review finding D2, its bench given
  the 48-lag cases, is caught by the bench's lane-count check at set-up and
  not by a frame comparison (record e64-function).
- On ``evaporite64`` the bench's ``map_lags`` counts the lags from each
  frame's length, and a frame is complete only at the length that ``ID``
  implies, so the figure cannot differ from twice the lanes that ``ID``
  reports.
