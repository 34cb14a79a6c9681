place-1: placed timing at 24 lanes
==================================

The first placement of the whole chip on the designed floorplan: core side
1,742.6 um from 52% utilization, die 2,468.3 um, the seven SRAMs fixed and
unrotated with their pins to the logic, the north-east corner of 351.5 um kept
clear, three scan chains stitched by location. Timing is at the slow corner
with the 5% derate and 250 ps setup uncertainty of the constraints, ideal
clocks and placement parasitics.

========================= =========
Figure                    place-1
========================= =========
setup WNS                 +0.415 ns
setup TNS                 0.000 ns
hold WNS (ideal clocks)   -0.541 ns
core_clk worst            +0.648 ns
smp_clk worst             +5.797 ns
spi_sck worst             +2.222 ns
wf_launch worst           +3.220 ns
standard cells            45,187
standard cell area        906,948 um2
utilization at floorplan  51.8 %
========================= =========

Setup is met with 0.42 ns to spare, so the RTL needed no change for the
trial netlist. The worst core path is the SRAM read: the macro's
clock-to-output takes 6.71 ns with derate, and the register beside each macro
(review finding R8) leaves 0.65 to 0.81 ns on every one of the seven::

   6.714    6.714 ^ u_core.u_dly.u_dly_ram.u_macro/A_DOUT[0] (RM_IHPSG13_1P_512x32_c2_bm_bist)
   0.000    7.019 ^ u_core.u_dly.u_dly_ram.dout[0]$_DFFE_PN0P_/D (sg13g2_sdfrbp_1)
            0.723   slack (MET)

The overall worst path (+0.415 ns) is the bound of one core period on the
scan input into the first flop of chain 0, an SPI flop, which is inactive in
operation.

Hold misses up to 0.54 ns are the write data into the sub-sum banks and the
delay line's SRAM, whose hold time is long. They are left for hold repair
after the clock trees, with a margin of about 0.1 ns into the SRAMs.

The same netlist was proved equivalent to the RTL with scan held off
(``make equiv``), and the sign-off command's early run on its DEF passed
``sdc``, ``constrained`` and ``exceptions``. Global routing was not run, so
congestion at the map banks' channel (review finding R7) is still open.

.. image:: place-1.png
   :width: 600
