// Stand-in for the last lane in the correlator array's proof with the clock gates read as enables:
// its clock pins are then the enables of their gates. The lane's outputs are registers, the direct
// chain's last position behind chain_clk and the shadow word behind shadow_clk, both cleared by
// rst_n; here each takes a free value in a cycle in which its enable is high. The lane proof shows
// that both releases' lanes give the same values from the same pins.
module lane_model_cycle (
  input  wire        rst_n,
  input  wire        chain_clk,
  input  wire        shadow_clk,
  input  wire  [3:0] dir_next,
  input  wire [83:0] shadow_next,
  output wire  [3:0] dir_out,
  output wire [83:0] shadow_out
);
  reg  [3:0] dir_q = 4'd0;
  reg [83:0] shadow_q = 84'd0;
  always @($global_clock) begin
    if (!rst_n) begin
      dir_q <= 4'd0;
      shadow_q <= 84'd0;
    end else begin
      if (chain_clk) dir_q <= dir_next;
      if (shadow_clk) shadow_q <= shadow_next;
    end
  end
  assign dir_out = rst_n ? dir_q : 4'd0;
  assign shadow_out = rst_n ? shadow_q : 84'd0;
endmodule
