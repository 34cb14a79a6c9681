// The clock gate read as an enable: a register behind the kit's gate cell, and one behind two gates in
// a row, each equal at every step to a register on the root clock whose data multiplexer holds it unless
// the gates' enables (GATE | SCE) are high. The cell is its function (tests/formal/kit_cells.sv): a latch
// open while CLK is low and holding GATE | SCE while it is high, ANDed with CLK, as the kit's model builds
// it from a latch primitive enabled by the inverted clock and an AND gate. The job runs with multiclock on,
// so the clock and every input may change at any step. From a reset, with the clock low in the first step.
// GATE_LEMMA_FAULT reads the cell with its latch open while the clock is high, which must fail.
module gate_lemma (
  input wire       clk,
  input wire       rst_n,
  input wire       en_a,
  input wire       te_a,
  input wire       en_b,
  input wire       te_b,
  input wire [3:0] d
);
  wire g1, g2;
`ifdef GATE_LEMMA_FAULT
  reg l1, l2;
  always @* if (clk) l1 = en_a | te_a;
  always @* if (g1) l2 = en_b | te_b;
  assign g1 = clk & l1;
  assign g2 = g1 & l2;
`else
  sg13g2_slgcp_1 u_first (.CLK (clk), .GATE (en_a), .SCE (te_a), .GCLK (g1));
  sg13g2_slgcp_1 u_second (.CLK (g1), .GATE (en_b), .SCE (te_b), .GCLK (g2));
`endif
  reg [3:0] q1, q2, r1, r2;
  always @(posedge g1 or negedge rst_n) if (!rst_n) q1 <= 4'd0; else q1 <= d;
  always @(posedge g2 or negedge rst_n) if (!rst_n) q2 <= 4'd0; else q2 <= d;
  always @(posedge clk or negedge rst_n) if (!rst_n) r1 <= 4'd0; else if (en_a | te_a) r1 <= d;
  always @(posedge clk or negedge rst_n) if (!rst_n) r2 <= 4'd0; else if ((en_a | te_a) & (en_b | te_b)) r2 <= d;

  reg init = 1'b1;
  always @($global_clock) init <= 1'b0;
  always @* if (init) assume (!rst_n && !clk);
  always @* assert (q1 == r1);
  always @* assert (q2 == r2);
endmodule
