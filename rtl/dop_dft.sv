// This computes the 16-point DFT of both lags of a lane, one bin at a time.
// We split t = 4*n1 + n2, sum the four words of a group (fixed n2) with quarter
// turns only, and multiply the group sum once by the twiddle of n2*k. The result
// is exactly the sum over the integer table, because a quarter turn of an entry
// is the entry four places on. One multiplier pair makes the four products of a
// group (XI and XQ of both lags) during the next group, and a ring of four
// registers adds them up.
module dop_dft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst,
  input  logic [63:0] word,
  input  logic        word_valid,
  input  logic        word_load,
  input  logic        word_end,
  input  logic  [1:0] word_turn,
  input  logic  [3:0] group_twiddle,
  input  logic        group_first,
  input  logic        group_last,
  output logic        mag_valid,
  output logic  [1:0] mag_slot,
  output logic [19:0] mag
);

  // Sum widths: a group sum lies in -131,072 to 131,071 (only its first word is
  // not turned), a product with its twiddle needs 26 bits, and a bin sum 28
  // (the largest |X| is 84,410,368). After the shift by 7 the largest |B| is
  // 659,456, which fits 20 bits.
  localparam int GROUP_WIDTH = 18;
  localparam int PRODUCT_WIDTH = 26;
  localparam int SUM_WIDTH = 28;

  logic signed              [15:0] part [4];
  logic signed   [GROUP_WIDTH-1:0] group_sum [4];
  logic signed   [GROUP_WIDTH-1:0] group_next [4];
  logic signed   [GROUP_WIDTH-1:0] hold [4];
  logic                      [3:0] hold_twiddle;
  logic                            hold_first;
  logic                            hold_last;
  logic                            dot_run;
  logic                      [1:0] dot_phase;
  logic signed   [GROUP_WIDTH-1:0] a;
  logic signed   [GROUP_WIDTH-1:0] b;
  logic signed   [GROUP_WIDTH-1:0] x;
  logic signed   [GROUP_WIDTH-1:0] y;
  logic                            negate_a;
  logic                            negate_b;
  logic                            negate_x;
  logic                            negate_y;
  logic signed [PRODUCT_WIDTH-1:0] x_wide;
  logic signed [PRODUCT_WIDTH-1:0] y_wide;
  logic signed [PRODUCT_WIDTH-1:0] term [8];
  logic                            minus [8];
  logic signed [PRODUCT_WIDTH-1:0] dot;
  logic signed [PRODUCT_WIDTH-1:0] dot_q;
  logic                            ring_valid;
  logic                            ring_first;
  logic                            ring_last;
  logic                      [1:0] ring_slot;
  logic signed     [SUM_WIDTH-1:0] ring [4];
  logic signed     [SUM_WIDTH-1:0] ring_sum;
  logic signed     [SUM_WIDTH-8:0] bin_value;

  // word parts: lag 2j I, lag 2j Q, lag 2j+1 I, lag 2j+1 Q
  assign part[0] = word[15:0];
  assign part[1] = word[31:16];
  assign part[2] = word[47:32];
  assign part[3] = word[63:48];

  // group sums with the word's quarter turn
  // A turn of t*k quarter turns maps (I, Q) to (I, Q), (Q, -I), (-I, -Q) or (-Q, I).
  always_comb begin
    for (int lag = 0; lag < 2; lag++) begin
      logic signed [GROUP_WIDTH-1:0] in_phase;
      logic signed [GROUP_WIDTH-1:0] quadrature;
      logic signed [GROUP_WIDTH-1:0] turned_i;
      logic signed [GROUP_WIDTH-1:0] turned_q;
      in_phase   = GROUP_WIDTH'(part[2 * lag]);
      quadrature = GROUP_WIDTH'(part[2 * lag + 1]);
      turned_i   = word_turn[0] ? quadrature : in_phase;
      turned_q   = word_turn[0] ? in_phase : quadrature;
      if (word_turn[1]) begin
        turned_i = -turned_i;
      end
      if (word_turn[0] ^ word_turn[1]) begin
        turned_q = -turned_q;
      end
      group_next[2 * lag]     = (word_load ? '0 : group_sum[2 * lag]) + turned_i;
      group_next[2 * lag + 1] = (word_load ? '0 : group_sum[2 * lag + 1]) + turned_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        group_sum[i] <= '0;
      end
    end else begin
      group_sum <= group_next;
    end
  end

  // group sum held for the multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        hold[i] <= '0;
      end
      hold_twiddle <= '0;
      hold_first   <= 1'b0;
      hold_last    <= 1'b0;
    end else if (word_valid && word_end) begin
      hold         <= group_next;
      hold_twiddle <= group_twiddle;
      hold_first   <= group_first;
      hold_last    <= group_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dot_run   <= 1'b0;
      dot_phase <= '0;
    end else if (srst) begin
      dot_run   <= 1'b0;
      dot_phase <= '0;
    end else if (word_valid && word_end) begin
      dot_run   <= 1'b1;
      dot_phase <= '0;
    end else begin
      dot_phase <= dot_phase + 2'd1;
      if (dot_phase == 2'd3) begin
        dot_run <= 1'b0;
      end
    end
  end

  // twiddle product of one output part a cycle
  // Phase 0 and 1 give XI and XQ of the even lag, 2 and 3 those of the odd lag.
  // XQ is XI's sum with I and Q swapped and the sine term negated. The twiddle
  // of index u is the entry u mod 4, (128, 0), (118, 49), (91, 91) or (49, 118),
  // turned by u/4 quarter turns, which swaps and negates the two terms.
  always_comb begin
    a        = dot_phase[0] ? hold[2 * dot_phase[1] + 1] : hold[2 * dot_phase[1]];
    b        = dot_phase[0] ? hold[2 * dot_phase[1]] : hold[2 * dot_phase[1] + 1];
    negate_a = hold_twiddle[2] ^ hold_twiddle[3];
    negate_b = hold_twiddle[3] ^ dot_phase[0];
    x        = hold_twiddle[2] ? b : a;
    y        = hold_twiddle[2] ? a : b;
    negate_x = hold_twiddle[2] ? negate_b : negate_a;
    negate_y = hold_twiddle[2] ? negate_a : negate_b;
  end

  // both products as signed shifted terms of one sum
  // 128 = 2^7, 118 = 2^7 - 2^3 - 2^1, 91 = 2^7 - 2^5 - 2^2 - 1, 49 = 2^6 - 2^4 + 1
  always_comb begin
    x_wide = PRODUCT_WIDTH'(x);
    y_wide = PRODUCT_WIDTH'(y);
    for (int i = 0; i < 8; i++) begin
      term[i]  = '0;
      minus[i] = 1'b0;
    end

    case (hold_twiddle[1:0])
      2'd0: begin
        term[0]  = x_wide <<< 7;
        minus[0] = negate_x;
      end
      2'd1: begin
        term[0]  = x_wide <<< 7;
        minus[0] = negate_x;
        term[1]  = x_wide <<< 3;
        minus[1] = ~negate_x;
        term[2]  = x_wide <<< 1;
        minus[2] = ~negate_x;
        term[4]  = y_wide <<< 6;
        minus[4] = negate_y;
        term[5]  = y_wide <<< 4;
        minus[5] = ~negate_y;
        term[6]  = y_wide;
        minus[6] = negate_y;
      end
      2'd2: begin
        term[0]  = x_wide <<< 7;
        minus[0] = negate_x;
        term[1]  = x_wide <<< 5;
        minus[1] = ~negate_x;
        term[2]  = x_wide <<< 2;
        minus[2] = ~negate_x;
        term[3]  = x_wide;
        minus[3] = ~negate_x;
        term[4]  = y_wide <<< 7;
        minus[4] = negate_y;
        term[5]  = y_wide <<< 5;
        minus[5] = ~negate_y;
        term[6]  = y_wide <<< 2;
        minus[6] = ~negate_y;
        term[7]  = y_wide;
        minus[7] = ~negate_y;
      end
      default: begin
        term[0]  = x_wide <<< 6;
        minus[0] = negate_x;
        term[1]  = x_wide <<< 4;
        minus[1] = ~negate_x;
        term[2]  = x_wide;
        minus[2] = negate_x;
        term[4]  = y_wide <<< 7;
        minus[4] = negate_y;
        term[5]  = y_wide <<< 3;
        minus[5] = ~negate_y;
        term[6]  = y_wide <<< 1;
        minus[6] = ~negate_y;
      end
    endcase

    // a negated term is its complement plus one
    dot = '0;
    for (int i = 0; i < 8; i++) begin
      dot = dot + (minus[i] ? ~term[i] : term[i]) + PRODUCT_WIDTH'(minus[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dot_q <= '0;
    end else begin
      dot_q <= dot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_valid <= 1'b0;
      ring_first <= 1'b0;
      ring_last  <= 1'b0;
      ring_slot  <= '0;
    end else if (srst) begin
      ring_valid <= 1'b0;
      ring_first <= 1'b0;
      ring_last  <= 1'b0;
      ring_slot  <= '0;
    end else begin
      ring_valid <= dot_run;
      ring_first <= hold_first;
      ring_last  <= hold_last;
      ring_slot  <= dot_phase;
    end
  end

  // bin sums
  // The ring turns every cycle, so each part meets its own sum again four
  // cycles later. It needs no enable because the groups of a map follow each
  // other without a gap.
  assign ring_sum = (ring_first ? '0 : ring[3]) + SUM_WIDTH'(dot_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        ring[i] <= '0;
      end
    end else begin
      ring[0] <= ring_sum;
      ring[1] <= ring[0];
      ring[2] <= ring[1];
      ring[3] <= ring[2];
    end
  end

  // bin magnitude after the floor shift
  assign bin_value = ring_sum[SUM_WIDTH-1:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
      mag_slot  <= '0;
    end else if (srst) begin
      mag_valid <= 1'b0;
      mag_slot  <= '0;
    end else begin
      mag_valid <= ring_valid & ring_last;
      mag_slot  <= ring_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag <= '0;
    end else begin
      mag <= bin_value[SUM_WIDTH-8] ? 20'(-bin_value) : 20'(bin_value);
    end
  end

endmodule
