# Evaporite-GRC, functional mode

# core clock
create_clock -name core_clk -period 8.333 [get_ports core_clk]

# sample clock, forwarded by the front end
create_clock -name smp_clk -period 16.667 [get_ports smp_clk]

# SPI clock, running only during a transfer
create_clock -name spi_sck -period 66.667 [get_ports spi_sck]

# frame port clocks
# wf_clk leaves the chip on its pad as core_clk/4. Its generated clock sits on the port and not on the divider
# register, whose own output stops the tree builder.
create_generated_clock -name wf_clk -source [get_ports core_clk] -divide_by 4 [get_ports wf_clk]

# wf_launch clocks the frame port's output registers one core period after wf_clk rises. It is created on the
# output of the clock mux that passes it to them (core_clk in scan).
create_generated_clock -name wf_launch -source [get_ports core_clk] -edges {3 7 11} [get_pins {*.u_launch_mux.u_cell/X}]

# operation: scan and test clocking off
# test_mode = 0 selects the pad clocks in the clock muxes and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
# scan_en = 0 keeps the scan flops on their functional inputs and the clock gates on their enables.
set_case_analysis 0 [get_ports scan_en]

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

# sample input, against smp_clk at its pin
set samples [get_ports {smp_dir_i[*] smp_dir_q[*] smp_ref_i[*] smp_ref_q[*]}]
set_input_delay 8.0 -clock smp_clk -max $samples
set_input_delay 8.0 -clock smp_clk -min $samples

# frame port, against wf_clk at its pin
set frame [get_ports {wf_frame wf_data[*]}]
set_output_delay 14.0 -clock wf_clk -max $frame
set_output_delay 0.0 -clock wf_clk -min $frame

# SPI, mode 0, against spi_sck at its pin
# The host changes spi_mosi and spi_cs_n on the falling edge and we sample on the rising one, so 25 ns after the
# falling edge leaves 8.3 ns. spi_miso leaves on our falling edge and must be there 25 ns before the host's rising one.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay 25.0 -clock spi_sck -clock_fall -max $spi_inputs
set_input_delay 0.0 -clock spi_sck -clock_fall -min $spi_inputs
set_output_delay 25.0 -clock spi_sck -max [get_ports spi_miso]
set_output_delay 0.0 -clock spi_sck -min [get_ports spi_miso]

# spi_miso is forced low by spi_cs_n high and by rst_n low, without a clock. The host reads nothing at those
# times, so these paths only get a bound of half an sck period on the chip. A bound that ends at a port includes
# its port delays (25 ns at each SPI pin), so it is written as their sum plus 16.667 ns.
set_max_delay 66.667 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_ports spi_miso]
set_max_delay 41.667 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports spi_miso]
# no hold requirement on an unclocked change
set_false_path -hold -from [get_ports {spi_cs_n rst_n}] -to [get_ports spi_miso]

# interrupt
# host_irq is a level that the flight computer reads without a clock, so its path only needs a bound. 20 ns
# covers the pad into 10 pF (about 4.5 ns at the slow corner) with room.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports host_irq]
# no hold requirement on an unclocked level
set_false_path -hold -to [get_ports host_irq]

# crossings between the sample and core clocks
# The FIFO's Gray pointers and drop count cross through synchronizers, and its words are read under the
# synchronized write pointer. One core period keeps the bits of each word within a cycle of each other.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
# the read pointer crosses back into the sample domain
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# scan chain lock-up
# The first scan chain passes from the SPI flops to the sample FIFO through a lock-up latch. Shift runs on
# core_clk alone, so in operation the hop is only bounded like any other crossing.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks smp_clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks smp_clk]

# crossings between the SPI and core clocks
# Request toggles and spi_cs_n cross through synchronizers, and the held address and data are read after the
# toggle has been synchronized. One core period keeps each word within a cycle.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]
# spi_cs_n enters the core's synchronizer too. Its 25 ns input delay counts against spi_sck, so the bound is that
# delay plus one core period.
set_max_delay 33.333 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]
# The read holding register is loaded in the core well before the SPI logic shifts it out.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]
