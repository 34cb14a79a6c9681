// Transform sequencer.
// A map_done starts one pass over the finished sub-sum bank under the map's own
// tag. For every lane and bin we read the lane's 16 words once each, in groups of
// four (t = n2, n2+4, n2+8, n2+12), and pass each word's quarter-turn and each
// group's twiddle index down to the datapath with the word. The pass ends when
// the averaging stage reports the map's last write.
module dop_ctrl #(
  parameter int LANES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    srst,
  input  logic                    map_done,
  input  logic                    map_done_bank,
  input  evaporite_pkg::map_tag_t map_done_tag,
  input  logic                    map_written,
  output logic                    sub_rd_en,
  output logic                    sub_rd_bank,
  output logic              [8:0] sub_rd_addr,
  output logic                    map_start,
  output evaporite_pkg::map_tag_t map_tag,
  output logic                    word_valid,
  output logic                    word_load,
  output logic                    word_end,
  output logic              [1:0] word_turn,
  output logic              [3:0] group_twiddle,
  output logic                    group_first,
  output logic                    group_last
);

  logic       busy;
  logic       accept;
  logic [4:0] lane;
  logic [3:0] bin;
  logic [3:0] step;
  logic       step_wrap;
  logic       bin_wrap;
  logic       lane_wrap;
  logic       valid_d1;
  logic       valid_d2;
  logic [3:0] step_d1;
  logic [3:0] step_d2;
  logic [3:0] bin_d1;
  logic [3:0] bin_d2;

  assign accept = map_done & ~busy;

  // pass state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      map_start <= 1'b0;
    end else if (srst) begin
      busy      <= 1'b0;
      map_start <= 1'b0;
    end else begin
      map_start <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (map_written) begin
        busy <= 1'b0;
      end
      assert (!(map_done && busy))
        else $error("dop_ctrl: map_done while the previous map is transformed");
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_tag     <= '0;
      sub_rd_bank <= 1'b0;
    end else if (accept && !srst) begin
      map_tag     <= map_done_tag;
      sub_rd_bank <= map_done_bank;
    end
  end

  // read counters
  assign step_wrap = (step == 4'd15);
  assign bin_wrap  = step_wrap & (bin == 4'd15);
  assign lane_wrap = bin_wrap & (lane == 5'(LANES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_rd_en <= 1'b0;
      lane      <= '0;
      bin       <= '0;
      step      <= '0;
    end else if (srst) begin
      sub_rd_en <= 1'b0;
      lane      <= '0;
      bin       <= '0;
      step      <= '0;
    end else if (accept) begin
      sub_rd_en <= 1'b1;
      lane      <= '0;
      bin       <= '0;
      step      <= '0;
    end else if (sub_rd_en) begin
      step <= step + 4'd1;
      if (step_wrap) begin
        bin <= bin + 4'd1;
      end
      if (bin_wrap) begin
        lane <= lane + 5'd1;
      end
      if (lane_wrap) begin
        sub_rd_en <= 1'b0;
      end
    end
  end

  // word t = 4*n1 + n2 with step = {n2, n1}
  assign sub_rd_addr = {step[1:0], step[3:2], lane};

  // control beside the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d1 <= 1'b0;
      valid_d2 <= 1'b0;
    end else if (srst) begin
      valid_d1 <= 1'b0;
      valid_d2 <= 1'b0;
    end else begin
      valid_d1 <= sub_rd_en;
      valid_d2 <= valid_d1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_d1 <= '0;
      step_d2 <= '0;
      bin_d1  <= '0;
      bin_d2  <= '0;
    end else begin
      step_d1 <= step;
      step_d2 <= step_d1;
      bin_d1  <= bin;
      bin_d2  <= bin_d1;
    end
  end

  // quarter turns n1*k mod 4 and twiddle index n2*k mod 16
  assign word_turn     = step_d2[1:0] * bin_d2[1:0];
  assign group_twiddle = {2'd0, step_d2[3:2]} * bin_d2;

  assign word_valid    = valid_d2;
  assign word_load     = (step_d2[1:0] == 2'd0);
  assign word_end      = (step_d2[1:0] == 2'd3);
  assign group_first   = (step_d2[3:2] == 2'd0);
  assign group_last    = (step_d2[3:2] == 2'd3);

endmodule
