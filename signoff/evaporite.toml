include = "signoff/evaporite.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final/evaporite.def"
gds = "build/flow/final/evaporite.gds"

# The pad ring's views join the kit's: the layout holds pads, corners and pad fillers.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# pad views of each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# frame port launch clock, core_clk/4 like wf_clk
[[timing.clock]]
name = "wf_launch"
modes = ["func", "mbist"]
period_ns = 33.333

# tester budgets against core_clk at its pin
[[timing.port]]
name = "scan_in*"
input_ns = [2.0, 5.0]

[[timing.port]]
name = "scan_en"
input_ns = [2.0, 5.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 10.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [2.0, 5.0]

[[timing.port]]
name = "spi_*"
modes = ["shift"]
input_ns = [2.0, 5.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "wf_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# output pads into the board
[[timing.macro_pin]]
name = ["u_pad_wf_clk/pad", "u_pad_wf_frame/pad", "u_pad_wf_data_*/pad", "u_pad_spi_miso/pad", "u_pad_host_irq/pad", "u_pad_scan_out_*/pad"]
reason = "Every output is rated for 10 pF on the board. The pads' Liberty limits (0.66 pF for 4 mA, 2.1 pF for 16 mA) lie below that, while their delay tables reach 10 and 15 pF."

# crossings in the test modes
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In test mode the reset synchronizers are bypassed and rst_n acts directly. The tester holds it steady through shift and capture."

# reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "mbist"]
reason = "rst_n acts directly in the SPI domain and may rise while spi_sck runs (Evaporite-GRC specification, section Resets), so the first flops of the bit counter and the shift register can go metastable at that edge. The core takes no request until it has seen spi_cs_n high after rst_n rose, so the requests of a frame under way at the release are dropped, and once the core is armed spi_cs_n high clears the framing flops within three core clocks, inside its 50 ns high time, before the next frame."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n asserts asynchronously and is released through reset_sync in the core and sample domains."

# sample FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.wr_gray", "u_core.u_fifo.drop_gray", "u_core.u_fifo.rd_gray"]
reason = "Gray-coded write and read pointers and drop count, of which one bit changes per write, read or dropped pair."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.g_entry*"]
reason = "A FIFO word is read only below the synchronized write pointer, at least two core clocks after it was written."

# SPI
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.u_write_sync.src_toggle", "u_core.u_spi.u_read_sync.src_toggle", "spi_cs_n"]
reason = "Request toggles from the SPI clock, and spi_cs_n high, which arms the core."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.wr_addr", "u_core.u_spi.wr_data", "u_core.u_spi.rd_addr"]
reason = "Held address and data change only at the end of the next frame of their kind, and the core reads them after the request toggle has been synchronized."

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.read_hold"]
reason = "The core loads the read holding register within a few core cycles of the read request, and the SPI side copies it eight sck periods later (over 500 ns at 15 MHz). The frame's timing qualifies it, not a synchronizer."

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.armed"]
reason = "armed rises once after rst_n, while spi_cs_n is high and spi_sck is stopped. It only lets spi_cs_n reset the framing flops."

# scan, added by the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched into three chains after global placement, and scan_out is held low outside test mode."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lock-up latches where a scan chain passes from one clock tree to another."

# floorplan targets
[[fault]]
name = "damaged_floorplan"
build = "python3 tests/faults/damage_def.py build/flow/scan/scan.def build/flow/scan/scan.def"
command = "python3 scripts/check_floorplan.py build/flow/scan/scan.def --geometry build/flow/floorplan/geometry.tcl"
says = "FLOORPLAN FAIL"

# A second bench of the chip: read frames cut short inside their data bits or broken by rst_n, and spi_miso outside
# a read's data bits (Evaporite-GRC interface, section SPI)
[[extra_bench]]
top = "spi_frames_tb"
files = ["tests/spi/spi_frames_tb.sv"]
plusargs = ["+test=first_frame", "+test=cut_read", "+test=reset_read"]

[power]
workload = "test=workload"

# committed hand-off views, held to the ones that make views builds from this layout
[[rebuilt]]
committed = "views/lef/*.lef"
built = "build/views/lef/*.lef"

[[rebuilt]]
committed = "views/lib/*.lib"
built = "build/views/lib/*.lib"

[[rebuilt]]
committed = "views/sdc/*.sdc"
built = "build/views/sdc/*.sdc"

[[rebuilt]]
committed = "views/*.csv"
built = "build/views/*.csv"

[[rebuilt]]
committed = "views/scan_chains.txt"
built = "build/views/scan_chains.txt"
