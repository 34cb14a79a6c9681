// The correlator array's environment, proved of the chip's feed: from reset and in function mode
// (scan_en low), cor_valid is never high at two rising edges of the core clock in a row. slot_ctrl
// and cor_feed are wired as in evaporite_core; every other input is free at every step.
// Read with read_verilog -formal, after the RTL (read_slang, tops slot_ctrl and cor_feed).
module feed_spacing (
  input wire        clk,
  input wire        rst_n,
  input wire        srst,
  input wire        empty,
  input wire [7:0]  head,
  input wire [2:0]  drop_inc,
  input wire [12:0] sub_len,
  input wire [7:0]  avg_m,
  input wire [7:0]  epoch,
  input wire [2:0]  sub_shift,
  input wire [3:0]  pwr_shift,
  input wire [4:0]  out_shift,
  input wire        commit_apply,
  input wire [2:0]  rot_index,
  input wire        dly_valid,
  input wire [3:0]  dly_c
);

  wire         pair_valid;
  wire  [3:0]  pair_ref;
  wire         pair_last_sub;
  wire         pair_last_map;
  wire  [44:0] cur_tag;          // map_tag_t
  wire         cor_valid;

  slot_ctrl u_slot (
    .clk (clk), .rst_n (rst_n), .srst (srst), .scan_en (1'b0), .empty (empty), .head (head), .pop (),
    .drop_inc (drop_inc), .sub_len (sub_len), .avg_m (avg_m), .epoch (epoch), .sub_shift (sub_shift),
    .pwr_shift (pwr_shift), .out_shift (out_shift), .commit_apply (commit_apply),
    .pair_valid (pair_valid), .pair_dir (), .pair_ref (pair_ref), .pair_last_sub (pair_last_sub),
    .pair_last_map (pair_last_map), .map_boundary (), .pair_count (), .cur_tag (cur_tag)
  );

  cor_feed u_feed (
    .clk (clk), .rst_n (rst_n), .srst (srst), .scan_en (1'b0), .pair_valid (pair_valid),
    .pair_ref (pair_ref), .pair_last_sub (pair_last_sub), .pair_last_map (pair_last_map),
    .cur_tag (cur_tag), .rot_index (rot_index), .dly_valid (dly_valid), .dly_c (dly_c),
    .cor_valid (cor_valid), .cor_dir (), .cor_ref_i (), .cor_ref_q (), .cor_last_sub (),
    .cor_last_map (), .cor_tag ()
  );

  // from reset, clock low in the first step
  reg init = 1'b1;
  always @($global_clock) init <= 1'b0;
  always @* if (init) assume (!rst_n && !clk);

  // cor_valid as the array's registers take it: the value before each rising edge of clk
  reg clk_q = 1'b0;
  reg valid_q = 1'b0;
  reg valid_last = 1'b0;
  always @($global_clock) begin
    clk_q <= clk;
    valid_q <= cor_valid;
    if (clk && !clk_q) valid_last <= valid_q;
  end
  always @* if (clk && !clk_q) assert (!(valid_q && valid_last));

endmodule
