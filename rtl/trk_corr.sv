// Tracker integrate and dump: carrier wipe-off, then early, prompt and late I/Q sums over a map
// Each taken pair is rotated by the carrier index and added, times the replica's chip, into six
// 24-bit accumulators. At the last pair of a map the sums stay in place for the loop to read in
// the next cycle, and the next pair starts the new map from zero.
module trk_corr (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               srst,
  input  logic               start,
  input  logic               valid,
  input  logic               dump,
  input  logic        [3:0]  dir,
  input  logic        [2:0]  index,
  input  logic               code_on,
  input  logic               early_chip,
  input  logic               prompt_chip,
  input  logic               late_chip,
  input  logic               late_on,
  output logic signed [23:0] early_i,
  output logic signed [23:0] early_q,
  output logic signed [23:0] prompt_i,
  output logic signed [23:0] prompt_q,
  output logic signed [23:0] late_i,
  output logic signed [23:0] late_q
);

  logic signed [5:0]  wiped_i;
  logic signed [5:0]  wiped_q;
  logic signed [5:0]  early_term_i;
  logic signed [5:0]  early_term_q;
  logic signed [5:0]  prompt_term_i;
  logic signed [5:0]  prompt_term_q;
  logic signed [5:0]  late_term_i;
  logic signed [5:0]  late_term_q;
  logic               dumped;
  logic        [23:0] keep;

  // carrier wipe-off
  olm_rotator u_wipeoff (
    .in_i  (dir[3:2]),
    .in_q  (dir[1:0]),
    .index (index),
    .out_i (wiped_i),
    .out_q (wiped_q)
  );

  // chip 0 is +1 and 1 is -1; a replica that has not started adds nothing
  function automatic logic signed [5:0] weigh(input logic signed [5:0] value, input logic on,
                                              input logic chip);
    if (!on) begin
      return 6'sd0;
    end else if (chip) begin
      return -value;
    end else begin
      return value;
    end
  endfunction

  always_comb begin
    early_term_i  = weigh(wiped_i, code_on, early_chip);
    early_term_q  = weigh(wiped_q, code_on, early_chip);
    prompt_term_i = weigh(wiped_i, code_on, prompt_chip);
    prompt_term_q = weigh(wiped_q, code_on, prompt_chip);
    late_term_i   = weigh(wiped_i, code_on & late_on, late_chip);
    late_term_q   = weigh(wiped_q, code_on & late_on, late_chip);
  end

  // the first pair after a dump starts from zero
  assign keep = {24{~dumped}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_i  <= '0;
      early_q  <= '0;
      prompt_i <= '0;
      prompt_q <= '0;
      late_i   <= '0;
      late_q   <= '0;
      dumped   <= 1'b0;
    end else if (srst || start) begin
      early_i  <= '0;
      early_q  <= '0;
      prompt_i <= '0;
      prompt_q <= '0;
      late_i   <= '0;
      late_q   <= '0;
      dumped   <= 1'b0;
    end else if (valid) begin
      early_i  <= (early_i & keep) + {{18{early_term_i[5]}}, early_term_i};
      early_q  <= (early_q & keep) + {{18{early_term_q[5]}}, early_term_q};
      prompt_i <= (prompt_i & keep) + {{18{prompt_term_i[5]}}, prompt_term_i};
      prompt_q <= (prompt_q & keep) + {{18{prompt_term_q[5]}}, prompt_term_q};
      late_i   <= (late_i & keep) + {{18{late_term_i[5]}}, late_term_i};
      late_q   <= (late_q & keep) + {{18{late_term_q[5]}}, late_term_q};
      dumped   <= dump;
    end
  end

endmodule
