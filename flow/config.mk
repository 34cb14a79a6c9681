# Evaporite-GRC layout settings, by stage of the flow

# synthesis
SYNTH_SDC = constraints/func.sdc

# floorplan
# The core is square, sized for 52% utilization at the end of the flow by standard cells (filler and decap aside)
# and the seven SRAMs. The settings that follow from the outline (the routed cell area that sets the side S, and the
# pitches derived from S) are kept per design in DESIGN_SETTINGS, which the Makefile includes after this file.
# Die edge to core edge: 70 um seal ring offset, 70 um bond pad, 180 um pad and 40 um for the core ring.
CORE_UTILIZATION = 0.52
CORE_MARGIN = 360
PAD_RING_OFFSET = 140
KEEPOUT_SHARE = 0.2
MACRO_HALO = 10
PIN_CHANNEL = 60
SOUTH_CHANNEL = 40
PAIR_CHANNEL = 110
PADS_WEST = u_pad_vdd_west_0 u_pad_smp_dir_i_1 u_pad_smp_dir_i_0 u_pad_iovdd_west_0 u_pad_smp_dir_q_1 u_pad_smp_dir_q_0 u_pad_smp_clk u_pad_vss_west_0 u_pad_smp_ref_i_1 u_pad_smp_ref_i_0 u_pad_iovss_west_0 u_pad_smp_ref_q_1 u_pad_smp_ref_q_0 u_pad_vdd_west_1
PADS_EAST = u_pad_wf_clk u_pad_wf_frame u_pad_wf_data_7 u_pad_vdd_east_0 u_pad_wf_data_6 u_pad_wf_data_5 u_pad_iovdd_east_0 u_pad_wf_data_4 u_pad_wf_data_3 u_pad_iovss_east_0 u_pad_wf_data_2 u_pad_vss_east_0 u_pad_wf_data_1 u_pad_wf_data_0
PADS_NORTH = u_pad_iovdd_north_0 u_pad_vdd_north_0 u_pad_iovss_north_0 u_pad_spi_sck u_pad_spi_cs_n u_pad_vss_north_0 u_pad_spi_mosi u_pad_spi_miso u_pad_iovdd_north_1 u_pad_vdd_north_1 u_pad_host_irq u_pad_iovss_north_1 u_pad_vss_north_1 u_pad_iovdd_north_2
PADS_SOUTH = u_pad_scan_in_0 u_pad_vss_south_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_iovss_south_0 u_pad_vdd_south_0 u_pad_core_clk u_pad_rst_n u_pad_test_mode u_pad_scan_en u_pad_scan_out_0 u_pad_vss_south_1 u_pad_scan_out_1 u_pad_scan_out_2
# Metal1 carries the rails and the cells' own pins, so signals are routed on Metal2 to Metal5.
SIGNAL_LAYERS = Metal2-Metal5

# placement
# Pads, clock gates, hold and probe cells, tri-states and fill are never chosen by repair.
DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate4sd* sg13g2_antennanp \
  sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*
PLACE_DENSITY = 0.60
PLACE_SEED = 1

# scan
SCAN_CHAINS = 3
SCAN_CELL = sg13g2_sdfrbp_1
LOCKUP_CELL = sg13g2_dllrq_1

# placed timing, slow corner
TIMING_CORNER = slow

# clock tree and repair, slow and fast corners
# Leaves drive at most 8 pins, the kit's fanout limit. The slew aim at the clock pins is sign-off's limit at
# typical, met here at the slow corner.
CTS_CLUSTER_SIZE = 8
CTS_MAX_SLEW = 0.15
CTS_MAX_SKEW = 0.3
SETUP_MARGIN = 0.05
# The last global route and detailed routing leave the worst hold paths 40 to 50 ps under the repair margin. A
# margin of 0.15 gave 0.100 ns at sign-off but took utilization over 53%.
HOLD_MARGIN = 0.13
HOLD_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
SHIFT_SDC = constraints/shift.sdc

# spare cells, global route, antennas and decap
# A group stands on each point of a square grid over the core (its pitch is a design setting), so that no point of
# the core is more than the reach from one. A group is about 220 um2, which comes to about 2% of the cell area.
SPARE_REACH = 150
SPARE_CELLS = sg13g2_dfrbp_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2 \
  sg13g2_mux2_2 sg13g2_buf_4 sg13g2_a21oi_2 sg13g2_xor2_1 sg13g2_and2_2 sg13g2_o21ai_1
# capacity taken off each routing layer for global routing: Metal2 is crowded by pin access and Metal3 by vias
GRT_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
ANTENNA_MARGIN = 30
DIODE_CELL = sg13g2_antennanp
# Decap fills the free row space before detailed routing, but about 1% of the sites stay free for the diodes
# that the router may still add.
DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
DIODE_ROOM = 0.01
BONDPAD_CELL = bondpad_70x70
BONDPAD_OFFSET = 5.0 -70.0

# detailed route and filler
FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
