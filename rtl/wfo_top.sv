// Frame port: clocks, frame builder and output registers
module wfo_top #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst,
  input  logic        test_mode,
  input  logic        wf_enable,
  input  logic        frame_ready,
  input  logic  [7:0] frame_epoch,
  input  logic  [7:0] frame_m,
  input  logic  [3:0] frame_flags,
  input  logic [15:0] frame_drops,
  input  logic  [4:0] frame_out_shift,
  output logic        out_men,
  output logic        out_odd,
  output logic  [8:0] out_addr,
  input  logic [31:0] out_dout,
  output logic        frame_done,
  output logic [31:0] frame_count,
  output logic        wf_clk,
  output logic        wf_frame,
  output logic  [7:0] wf_data
);

  logic       launch_clk;
  logic [1:0] phase;
  logic       frame_next;
  logic [7:0] data_next;

  wfo_clkgen u_clkgen (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .wf_clk     (wf_clk),
    .launch_clk (launch_clk),
    .phase      (phase)
  );

  wfo_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .srst            (srst),
    .phase           (phase),
    .wf_enable       (wf_enable),
    .frame_ready     (frame_ready),
    .frame_epoch     (frame_epoch),
    .frame_m         (frame_m),
    .frame_flags     (frame_flags),
    .frame_drops     (frame_drops),
    .frame_out_shift (frame_out_shift),
    .out_men         (out_men),
    .out_odd         (out_odd),
    .out_addr        (out_addr),
    .out_dout        (out_dout),
    .frame_next      (frame_next),
    .data_next       (data_next),
    .frame_done      (frame_done),
    .frame_count     (frame_count)
  );

  wfo_port u_port (
    .launch_clk (launch_clk),
    .rst_n      (rst_n),
    .frame_next (frame_next),
    .data_next  (data_next),
    .wf_frame   (wf_frame),
    .wf_data    (wf_data)
  );

endmodule
