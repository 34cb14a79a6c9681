# Evaporite-GRC, scan shift and capture

# core clock from the tester
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# test clocking
# test_mode = 1 puts the sample and SPI domains and the frame port's registers on core_clk and bypasses the
# reset synchronizers. scan_en stays free, so shift paths and the capture paths between the merged domains
# are both timed and get hold repair.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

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
