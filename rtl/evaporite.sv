// Evaporite-GRC chip: the 56-pad ring around the core
module evaporite (
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [2:0] scan_in,
  output wire [2:0] scan_out,
  input  wire       smp_clk,
  input  wire [1:0] smp_dir_i,
  input  wire [1:0] smp_dir_q,
  input  wire [1:0] smp_ref_i,
  input  wire [1:0] smp_ref_q,
  output wire       wf_clk,
  output wire       wf_frame,
  output wire [7:0] wf_data,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       host_irq
);

  wire       core_clk_in;
  wire       rst_n_in;
  wire       test_mode_in;
  wire       scan_en_in;
  wire [2:0] scan_in_in;
  wire [2:0] scan_out_out;
  wire       smp_clk_in;
  wire [1:0] smp_dir_i_in;
  wire [1:0] smp_dir_q_in;
  wire [1:0] smp_ref_i_in;
  wire [1:0] smp_ref_q_in;
  wire       wf_clk_out;
  wire       wf_frame_out;
  wire [7:0] wf_data_out;
  wire       spi_sck_in;
  wire       spi_cs_n_in;
  wire       spi_mosi_in;
  wire       spi_miso_out;
  wire       host_irq_out;

  evaporite_core u_core (
    .core_clk  (core_clk_in),
    .rst_n     (rst_n_in),
    .test_mode (test_mode_in),
    .scan_en   (scan_en_in),
    .scan_in   (scan_in_in),
    .scan_out  (scan_out_out),
    .smp_clk   (smp_clk_in),
    .smp_dir_i (smp_dir_i_in),
    .smp_dir_q (smp_dir_q_in),
    .smp_ref_i (smp_ref_i_in),
    .smp_ref_q (smp_ref_q_in),
    .wf_clk    (wf_clk_out),
    .wf_frame  (wf_frame_out),
    .wf_data   (wf_data_out),
    .spi_sck   (spi_sck_in),
    .spi_cs_n  (spi_cs_n_in),
    .spi_mosi  (spi_mosi_in),
    .spi_miso  (spi_miso_out),
    .host_irq  (host_irq_out)
  );

  // Supply pads have no signal pins. Their supply pins, like those of the
  // signal pads, are joined by abutment in the ring and by global connection.

  // west side, south to north
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west_0 ();

  sg13g2_IOPadIn u_pad_smp_dir_i_1 (
    .pad (smp_dir_i[1]),
    .p2c (smp_dir_i_in[1])
  );

  sg13g2_IOPadIn u_pad_smp_dir_i_0 (
    .pad (smp_dir_i[0]),
    .p2c (smp_dir_i_in[0])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();

  sg13g2_IOPadIn u_pad_smp_dir_q_1 (
    .pad (smp_dir_q[1]),
    .p2c (smp_dir_q_in[1])
  );

  sg13g2_IOPadIn u_pad_smp_dir_q_0 (
    .pad (smp_dir_q[0]),
    .p2c (smp_dir_q_in[0])
  );

  sg13g2_IOPadIn u_pad_smp_clk (
    .pad (smp_clk),
    .p2c (smp_clk_in)
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_west_0 ();

  sg13g2_IOPadIn u_pad_smp_ref_i_1 (
    .pad (smp_ref_i[1]),
    .p2c (smp_ref_i_in[1])
  );

  sg13g2_IOPadIn u_pad_smp_ref_i_0 (
    .pad (smp_ref_i[0]),
    .p2c (smp_ref_i_in[0])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_west_0 ();

  sg13g2_IOPadIn u_pad_smp_ref_q_1 (
    .pad (smp_ref_q[1]),
    .p2c (smp_ref_q_in[1])
  );

  sg13g2_IOPadIn u_pad_smp_ref_q_0 (
    .pad (smp_ref_q[0]),
    .p2c (smp_ref_q_in[0])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west_1 ();

  // east side, south to north
  sg13g2_IOPadOut16mA u_pad_wf_clk (
    .pad (wf_clk),
    .c2p (wf_clk_out)
  );

  sg13g2_IOPadOut16mA u_pad_wf_frame (
    .pad (wf_frame),
    .c2p (wf_frame_out)
  );

  sg13g2_IOPadOut16mA u_pad_wf_data_7 (
    .pad (wf_data[7]),
    .c2p (wf_data_out[7])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east_0 ();

  sg13g2_IOPadOut16mA u_pad_wf_data_6 (
    .pad (wf_data[6]),
    .c2p (wf_data_out[6])
  );

  sg13g2_IOPadOut16mA u_pad_wf_data_5 (
    .pad (wf_data[5]),
    .c2p (wf_data_out[5])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();

  sg13g2_IOPadOut16mA u_pad_wf_data_4 (
    .pad (wf_data[4]),
    .c2p (wf_data_out[4])
  );

  sg13g2_IOPadOut16mA u_pad_wf_data_3 (
    .pad (wf_data[3]),
    .c2p (wf_data_out[3])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east_0 ();

  sg13g2_IOPadOut16mA u_pad_wf_data_2 (
    .pad (wf_data[2]),
    .c2p (wf_data_out[2])
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east_0 ();

  sg13g2_IOPadOut16mA u_pad_wf_data_1 (
    .pad (wf_data[1]),
    .c2p (wf_data_out[1])
  );

  sg13g2_IOPadOut16mA u_pad_wf_data_0 (
    .pad (wf_data[0]),
    .c2p (wf_data_out[0])
  );

  // north side, west to east
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_north_0 ();

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_in)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_in)
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north_0 ();

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_in)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_out)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north_1 ();

  sg13g2_IOPadOut16mA u_pad_host_irq (
    .pad (host_irq),
    .c2p (host_irq_out)
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_north_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north_2 ();

  // south side, west to east
  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (scan_in_in[0])
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south_0 ();

  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (scan_in_in[1])
  );

  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (scan_in_in[2])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south_0 ();

  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_in)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_in)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_in)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_in)
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (scan_out_out[0])
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south_1 ();

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (scan_out_out[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad (scan_out[2]),
    .c2p (scan_out_out[2])
  );
endmodule
