// Correlator feed: the delay line's c(n), the rotated reflected sample y(n), the sub-sum and map flags
// and the map tag of pair n leave together, four cycles after pair n's pair_valid. Pairs are at least
// two cycles apart, so each data stage holds its pair for two cycles and two stages cover the four.
module cor_feed
  import evaporite_pkg::map_tag_t;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              srst,
  input  logic              scan_en,
  input  logic              pair_valid,
  input  logic [3:0]        pair_ref,
  input  logic              pair_last_sub,
  input  logic              pair_last_map,
  input  map_tag_t          cur_tag,
  input  logic [2:0]        rot_index,
  input  logic              dly_valid,
  input  logic [3:0]        dly_c,
  output logic              cor_valid,
  output logic [3:0]        cor_dir,
  output logic signed [5:0] cor_ref_i,
  output logic signed [5:0] cor_ref_q,
  output logic              cor_last_sub,
  output logic              cor_last_map,
  output map_tag_t          cor_tag
);

  logic              valid_1;
  logic              valid_2;
  logic              valid_3;
  logic              valid_4;
  logic signed [5:0] rot_i;
  logic signed [5:0] rot_q;
  logic              first_clk;
  logic              second_clk;
  logic signed [5:0] ref_i_1;
  logic signed [5:0] ref_q_1;
  logic              last_sub_1;
  logic              last_map_1;
  map_tag_t          tag_1;

  olm_rotator u_rotator (
    .in_i  (pair_ref[3:2]),
    .in_q  (pair_ref[1:0]),
    .index (rot_index),
    .out_i (rot_i),
    .out_q (rot_q)
  );

  // valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_3   <= 1'b0;
      valid_4   <= 1'b0;
    end else if (srst) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_3   <= 1'b0;
      valid_4   <= 1'b0;
    end else begin
      valid_1   <= pair_valid;
      valid_2   <= valid_1;
      valid_3   <= valid_2;
      valid_4   <= valid_3;
    end
  end

  assign cor_valid = valid_4 & ~srst;

  // first data stage, loaded with the pair
  // Both stages also load during soft reset, so the outputs are defined once it ends.
  clock_gate u_first_gate (
    .clk     (clk),
    .en      (pair_valid | srst),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_i_1    <= '0;
      ref_q_1    <= '0;
      last_sub_1 <= 1'b0;
      last_map_1 <= 1'b0;
      tag_1      <= '0;
    end else begin
      ref_i_1    <= rot_i;
      ref_q_1    <= rot_q;
      last_sub_1 <= pair_last_sub;
      last_map_1 <= pair_last_map;
      tag_1      <= cur_tag;
    end
  end

  // second data stage, loaded two cycles later and read out two cycles after that
  clock_gate u_second_gate (
    .clk     (clk),
    .en      (valid_2 | srst),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_ref_i    <= '0;
      cor_ref_q    <= '0;
      cor_last_sub <= 1'b0;
      cor_last_map <= 1'b0;
      cor_tag      <= '0;
    end else begin
      cor_ref_i    <= ref_i_1;
      cor_ref_q    <= ref_q_1;
      cor_last_sub <= last_sub_1;
      cor_last_map <= last_map_1;
      cor_tag      <= tag_1;
    end
  end

  assign cor_dir = dly_c;

  assert property (@(posedge clk) disable iff (!rst_n) valid_4 == dly_valid)
    else $error("cor_feed: delay line out of step with the feed");

endmodule
