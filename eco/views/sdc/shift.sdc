# Evaporite-GRC, scan shift and capture

# core clock from the tester
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# test clocking
# test_mode = 1 puts the sample and SPI domains and the frame port's registers on core_clk and bypasses the
# reset synchronizers. scan_en stays free, so shift paths and the capture paths between the merged domains
# are both timed and get hold repair.
set_case_analysis 1 [get_ports test_mode]

# constraints/common.sdc
# Evaporite-GRC, constraints shared by every mode

# uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# bond pads
# Each port's net also holds its bond pad, a stack of 70 um plates from Metal2 to TopMetal2 that joins the pad's
# pin by abutment. No extraction counts it as wire, so it is added to every port as wire load: every plate over
# the substrate for setup, the Metal2 plate alone for hold.
set bond_pad_max 0.346
set bond_pad_min 0.101
set signal_ports [concat [all_inputs] [all_outputs]]
set_load -wire_load -max $bond_pad_max $signal_ports
set_load -wire_load -min $bond_pad_min $signal_ports

# clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# reset
# rst_n asserts asynchronously in every domain and is released through reset_sync in the core and sample
# domains. In the SPI domain it acts directly and may rise while spi_sck runs, so the first flops of the bit
# counter and the shift register can go metastable at that edge. The core takes no request until it has seen
# spi_cs_n high after rst_n rose, so a frame under way at the release is ignored, and once the core is armed
# spi_cs_n high clears those framing flops, within three core clocks and so inside its 50 ns high time before
# the next frame. Its assertion must reach every flop well inside the 40 ns minimum reset pulse, so it is
# bounded at 20 ns.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# release is not timed against any clock
set_false_path -hold -from [get_ports rst_n]

# test ports, against core_clk at its pin
# The tester drives inputs between 2 and 5 ns after the clock edge and strobes outputs 10 ns before the next
# one. Inputs keep these figures in operation, where scan_in still reaches the flops' scan inputs.
set tester_input_max 5.0
set tester_input_min 2.0
set tester_output_max 10.0
set tester_output_min 0.0
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay $tester_input_max -clock core_clk -max $test_inputs
set_input_delay $tester_input_min -clock core_clk -min $test_inputs
set_output_delay $tester_output_max -clock core_clk -max [get_ports {scan_out[*]}]
set_output_delay $tester_output_min -clock core_clk -min [get_ports {scan_out[*]}]
# end of constraints/common.sdc

# functional pins under the tester, against core_clk at its pin
set other_inputs [get_ports {smp_clk smp_dir_i[*] smp_dir_q[*] smp_ref_i[*] smp_ref_q[*] spi_sck spi_cs_n spi_mosi}]
set_input_delay $tester_input_max -clock core_clk -max $other_inputs
set_input_delay $tester_input_min -clock core_clk -min $other_inputs
set other_outputs [get_ports {wf_clk wf_frame wf_data[*] spi_miso}]
set_output_delay $tester_output_max -clock core_clk -max $other_outputs
set_output_delay $tester_output_min -clock core_clk -min $other_outputs

# interrupt
# host_irq is a level, so it keeps the bound of the functional mode rather than a tester strobe.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports host_irq]
# no hold requirement on an unclocked level
set_false_path -hold -to [get_ports host_irq]
