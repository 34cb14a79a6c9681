// Model NCO: a 32-bit phase that adds its rate on every taken pair, with the rate stepped by a first
// and second difference at every sub-sum end. Soft reset and an applied commit load all four registers
// from the active settings instead. The new rate is written in the cycle of the last pair of a
// sub-sum, so it is in use from the next pair on.
module olm_nco #(
  parameter int unsigned INDEX_BITS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        commit_apply,
  input  logic        pair_valid,
  input  logic        pair_last_sub,
  input  logic [31:0] start,
  input  logic [31:0] rate_init,
  input  logic [31:0] d1_init,
  input  logic [31:0] d2_init,
  output logic [INDEX_BITS-1:0] index
);

  logic        load;
  logic        advance;
  logic        sub_end;
  logic        phase_clk;
  logic        rate_clk;
  logic        d2_clk;
  logic [31:0] phase;
  logic [31:0] rate;
  logic [31:0] d1;
  logic [31:0] d2;

  assign load    = srst | commit_apply;
  assign advance = pair_valid & ~load;
  assign sub_end = advance & pair_last_sub;

  // phase
  clock_gate u_phase_gate (
    .clk     (clk),
    .en      (advance | load),
    .test_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (load) begin
      phase <= start;
    end else begin
      phase <= phase + rate;
    end
  end

  assign index = phase[31 -: INDEX_BITS];

  // rate and first difference
  clock_gate u_rate_gate (
    .clk     (clk),
    .en      (sub_end | load),
    .test_en (scan_en),
    .gclk    (rate_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
      d1   <= '0;
    end else if (load) begin
      rate <= rate_init;
      d1   <= d1_init;
    end else begin
      rate <= rate + d1;
      d1   <= d1 + d2;
    end
  end

  // second difference
  clock_gate u_d2_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (d2_clk)
  );

  always_ff @(posedge d2_clk or negedge rst_n) begin
    if (!rst_n) begin
      d2 <= '0;
    end else begin
      d2 <= d2_init;
    end
  end

  // Checks only. These registers feed nothing but the assertions, so synthesis removes them.
  logic        check_step;
  logic [31:0] check_phase;
  logic [31:0] check_rate;
  logic        check_pending;
  logic [2:0]  check_wait;
  logic [31:0] check_next_rate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_step      <= 1'b0;
      check_phase     <= '0;
      check_rate      <= '0;
      check_pending   <= 1'b0;
      check_wait      <= '0;
      check_next_rate <= '0;
    end else begin
      check_step  <= advance;
      check_phase <= phase;
      check_rate  <= rate;
      if (check_step) begin
        assert (phase == check_phase + check_rate)
          else $error("olm_nco: phase did not advance by the rate in force");
      end

      if (sub_end) begin
        check_pending   <= 1'b1;
        check_wait      <= '0;
        check_next_rate <= rate + d1;
      end else if (load || (check_pending && rate == check_next_rate)) begin
        check_pending <= 1'b0;
      end else if (check_pending) begin
        check_wait <= check_wait + 3'd1;
        assert (check_wait < 3'd4)
          else $error("olm_nco: rate not updated within 5 cycles of the sub-sum end");
      end
    end
  end

endmodule
