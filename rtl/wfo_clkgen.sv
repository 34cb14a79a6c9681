// Frame port clocks: wf_clk is core_clk / 4, and the launch clock follows it by one core cycle
module wfo_clkgen (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       wf_clk,
  output logic       launch_clk,
  output logic [1:0] phase
);

  logic [1:0] divider;
  logic       launch;

  // divider and launch phase
  // Neither flop takes the soft reset, so wf_clk keeps running through it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= '0;
      launch  <= 1'b0;
    end else begin
      divider <= divider + 2'd1;
      launch  <= divider[1];
    end
  end

  assign wf_clk = divider[1];
  assign phase  = divider;

  // the output registers shift with the core clock in scan
  clock_mux u_launch_mux (
    .clk0    (launch),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (launch_clk)
  );

endmodule
