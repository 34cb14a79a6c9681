// Open-loop model: the delay NCO (12.20 samples) steers the delay line and the rotation NCO picks the
// rotation of the reflected sample. Both outputs come straight from the phase registers and hold the
// values for the pair presented with pair_valid.
module olm_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        commit_apply,
  input  logic        pair_valid,
  input  logic        pair_last_sub,
  input  logic [31:0] dly_start,
  input  logic [31:0] dly_rate,
  input  logic [31:0] dly_d1,
  input  logic [31:0] dly_d2,
  input  logic [31:0] rot_start,
  input  logic [31:0] rot_rate,
  input  logic [31:0] rot_d1,
  input  logic [31:0] rot_d2,
  output logic [11:0] dly_int,
  output logic [2:0]  rot_index
);

  olm_nco #(.INDEX_BITS(12)) u_dly_nco (
    .clk           (clk),
    .rst_n         (rst_n),
    .srst          (srst),
    .scan_en       (scan_en),
    .commit_apply  (commit_apply),
    .pair_valid    (pair_valid),
    .pair_last_sub (pair_last_sub),
    .start         (dly_start),
    .rate_init     (dly_rate),
    .d1_init       (dly_d1),
    .d2_init       (dly_d2),
    .index         (dly_int)
  );

  olm_nco #(.INDEX_BITS(3)) u_rot_nco (
    .clk           (clk),
    .rst_n         (rst_n),
    .srst          (srst),
    .scan_en       (scan_en),
    .commit_apply  (commit_apply),
    .pair_valid    (pair_valid),
    .pair_last_sub (pair_last_sub),
    .start         (rot_start),
    .rate_init     (rot_rate),
    .d1_init       (rot_d1),
    .d2_init       (rot_d2),
    .index         (rot_index)
  );

endmodule
