// Pair slots of two core cycles.
// A slot starts whenever the FIFO holds a pair and the previous slot is over. The pair is popped in
// the first cycle and presented with pair_valid in the second, so a full-rate stream gives exactly one
// pair every two cycles, with no gap at sub-sum or map ends. Sub-sum and map positions, the pair count
// and the map tag advance only on taken pairs.
module slot_ctrl
  import evaporite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        empty,
  input  logic [7:0]  head,
  output logic        pop,
  input  logic [2:0]  drop_inc,
  input  logic [12:0] sub_len,
  input  logic [7:0]  avg_m,
  input  logic [7:0]  epoch,
  input  logic [2:0]  sub_shift,
  input  logic [3:0]  pwr_shift,
  input  logic [4:0]  out_shift,
  input  logic        commit_apply,
  output logic        pair_valid,
  output logic [3:0]  pair_dir,
  output logic [3:0]  pair_ref,
  output logic        pair_last_sub,
  output logic        pair_last_map,
  output logic        map_boundary,
  output logic [31:0] pair_count,
  output map_tag_t    cur_tag
);

  logic        take;
  logic        slot_busy;
  logic        take_last_sub;
  logic [12:0] sub_pos;
  logic [3:0]  sub_index;
  logic        boundary_q;
  logic        slot_clk;
  logic        tag_clk;
  logic        drop_clk;
  logic        drop_event;
  logic [16:0] drop_sum;
  logic [15:0] map_drops;
  logic [7:0]  tag_epoch;
  logic [7:0]  tag_avg_m;
  logic        tag_restart;
  logic [3:0]  tag_pwr_shift;
  logic [4:0]  tag_out_shift;
  logic [2:0]  tag_sub_shift;

  // slot start
  assign take          = ~empty & ~slot_busy & ~srst;
  assign pop           = take;
  assign take_last_sub = (sub_pos == sub_len - 13'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= 1'b0;
    end else begin
      slot_busy <= take;
      if (take) begin
        assert (sub_len >= 13'(MIN_SUB_LEN))
          else $error("slot_ctrl: sub-sum length %0d below the minimum", sub_len);
      end
    end
  end

  assign pair_valid   = slot_busy & ~srst;
  assign map_boundary = pair_valid & pair_last_map;

  // slot-rate registers
  clock_gate u_slot_gate (
    .clk     (clk),
    .en      (take | srst),
    .test_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_dir      <= '0;
      pair_ref      <= '0;
      pair_last_sub <= 1'b0;
      pair_last_map <= 1'b0;
      sub_pos       <= '0;
      sub_index     <= '0;
      pair_count    <= '0;
    end else if (srst) begin
      pair_dir      <= '0;
      pair_ref      <= '0;
      pair_last_sub <= 1'b0;
      pair_last_map <= 1'b0;
      sub_pos       <= '0;
      sub_index     <= '0;
      pair_count    <= '0;
    end else begin
      pair_dir      <= head[7:4];
      pair_ref      <= head[3:0];
      pair_last_sub <= take_last_sub;
      pair_last_map <= take_last_sub && (sub_index == 4'd15);
      pair_count    <= pair_count + 32'd1;
      if (take_last_sub) begin
        sub_pos   <= '0;
        sub_index <= sub_index + 4'd1;
      end else begin
        sub_pos   <= sub_pos + 13'd1;
      end
    end
  end

  // map tag, taken from the settings in the cycle after a boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_q <= 1'b0;
    end else begin
      boundary_q <= map_boundary;
    end
  end

  clock_gate u_tag_gate (
    .clk     (clk),
    .en      (boundary_q | srst),
    .test_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_epoch     <= '0;
      tag_avg_m     <= '0;
      tag_restart   <= 1'b0;
      tag_pwr_shift <= '0;
      tag_out_shift <= '0;
      tag_sub_shift <= '0;
    end else begin
      tag_epoch     <= epoch;
      tag_avg_m     <= avg_m;
      tag_restart   <= srst | commit_apply;
      tag_pwr_shift <= pwr_shift;
      tag_out_shift <= out_shift;
      tag_sub_shift <= sub_shift;
    end
  end

  // Drops of the map under way. A drop reported in the boundary cycle is counted in the next map.
  assign drop_event = (drop_inc != 3'd0);
  assign drop_sum   = {1'b0, map_drops} + {14'd0, drop_inc};

  clock_gate u_drop_gate (
    .clk     (clk),
    .en      (drop_event | map_boundary | srst),
    .test_en (scan_en),
    .gclk    (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_drops <= '0;
    end else if (srst) begin
      map_drops <= '0;
    end else if (map_boundary) begin
      map_drops <= {13'd0, drop_inc};
    end else if (drop_sum[16]) begin
      map_drops <= 16'hFFFF;
    end else begin
      map_drops <= drop_sum[15:0];
    end
  end

  always_comb begin
    cur_tag           = '0;
    cur_tag.drops     = map_drops;
    cur_tag.epoch     = tag_epoch;
    cur_tag.avg_m     = tag_avg_m;
    cur_tag.restart   = tag_restart;
    cur_tag.pwr_shift = tag_pwr_shift;
    cur_tag.out_shift = tag_out_shift;
    cur_tag.sub_shift = tag_sub_shift;
  end

endmodule
