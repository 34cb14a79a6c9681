// Sub-sum writer at the end of the lane chain.
// The tag of a sub-sum is taken with its last pair, because the last sub-sum of a
// map drains after the map boundary, when the settings may have changed. Once the
// lanes have loaded their shadow words, the drain writes lane LANES-1 first and
// shifts the chain one lane a cycle, scaling each word by the sub-sum's own shift.
module cor_drain #(
  parameter int LANES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    srst,
  input  logic                    scan_en,
  input  logic                    dump,
  input  logic                    dump_last_map,
  input  evaporite_pkg::map_tag_t dump_tag,
  input  logic                    loaded,
  input  logic             [83:0] shadow,
  output logic                    shift,
  output logic                    sub_wr_en,
  output logic                    sub_wr_bank,
  output logic              [8:0] sub_wr_addr,
  output logic             [63:0] sub_wr_data,
  output logic                    map_done,
  output logic                    map_done_bank,
  output evaporite_pkg::map_tag_t map_done_tag
);

  evaporite_pkg::map_tag_t tag;
  logic                    last_map;
  logic                    arm;
  logic                    take;
  logic                    take_next;
  logic              [4:0] lane;
  logic              [4:0] lane_next;
  logic                    final_word;
  logic              [3:0] sub_index;
  logic                    bank;
  logic             [63:0] word;
  logic                    tag_clk;
  logic                    done_clk;

  // saturating scale of one 21-bit sum
  function automatic logic [15:0] scale(input logic signed [20:0] value, input logic [2:0] amount);
    logic signed [20:0] shifted;
    shifted = value >>> amount;
    if (shifted > 21'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -21'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // tag of the sub-sum
  clock_gate u_tag_gate (
    .clk     (clk),
    .en      (dump & ~srst),
    .test_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag      <= '0;
      last_map <= 1'b0;
    end else begin
      tag      <= dump_tag;
      last_map <= dump_last_map;
    end
  end

  // sequence
  // arm follows the load, and take marks the cycles in which the last lane's word
  // is scaled, with lane counting down from LANES-1. The lanes shift after every
  // take but the last, and the groups register shift once more, so it is raised a
  // cycle ahead of those takes: with the load, then while the following lane is 2 or more.
  assign take_next = arm | (take & (lane != 5'd0));
  assign lane_next = arm ? 5'(LANES - 1) : (take ? lane - 5'd1 : lane);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm        <= 1'b0;
      take       <= 1'b0;
      lane       <= '0;
      shift      <= 1'b0;
      final_word <= 1'b0;
    end else if (srst) begin
      arm        <= 1'b0;
      take       <= 1'b0;
      lane       <= '0;
      shift      <= 1'b0;
      final_word <= 1'b0;
    end else begin
      arm        <= loaded;
      take       <= take_next;
      lane       <= lane_next;
      shift      <= loaded | (take_next & (lane_next > 5'd1));
      final_word <= take & (lane == 5'd0);

      // a sub-sum must be written before the next one ends
      assert (!(dump && (arm || take)))
        else $error("cor_drain: sub-sum ended while the previous one drains");
      assert (!(loaded && (arm || take)))
        else $error("cor_drain: shadows loaded while the previous sub-sum drains");
      assert (!(final_word && (last_map != (sub_index == 4'd15))))
        else $error("cor_drain: map end does not fall on the 16th sub-sum");
    end
  end

  // position in the map
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_index <= '0;
      bank      <= 1'b0;
    end else if (srst) begin
      sub_index <= '0;
      bank      <= 1'b0;
    end else if (final_word) begin
      if (last_map) begin
        sub_index <= '0;
        bank      <= ~bank;
      end else begin
        sub_index <= sub_index + 4'd1;
      end
    end
  end

  // word write
  assign word = {scale(shadow[83:63], tag.sub_shift),
                 scale(shadow[62:42], tag.sub_shift),
                 scale(shadow[41:21], tag.sub_shift),
                 scale(shadow[20:0], tag.sub_shift)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_wr_en <= 1'b0;
    end else if (srst) begin
      sub_wr_en <= 1'b0;
    end else begin
      sub_wr_en <= take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_wr_bank <= 1'b0;
      sub_wr_addr <= '0;
      sub_wr_data <= '0;
    end else begin
      sub_wr_bank <= bank;
      sub_wr_addr <= {sub_index, lane};
      sub_wr_data <= word;
    end
  end

  // map end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_done <= 1'b0;
    end else if (srst) begin
      map_done <= 1'b0;
    end else begin
      map_done <= final_word & last_map;
    end
  end

  clock_gate u_done_gate (
    .clk     (clk),
    .en      (final_word & last_map & ~srst),
    .test_en (scan_en),
    .gclk    (done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_done_bank <= 1'b0;
      map_done_tag  <= '0;
    end else begin
      map_done_bank <= bank;
      map_done_tag  <= tag;
    end
  end

endmodule
