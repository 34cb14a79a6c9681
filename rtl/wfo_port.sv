// Frame port output registers on the launch clock
module wfo_port (
  input  logic       launch_clk,
  input  logic       rst_n,
  input  logic       frame_next,
  input  logic [7:0] data_next,
  output logic       wf_frame,
  output logic [7:0] wf_data
);

  always_ff @(posedge launch_clk or negedge rst_n) begin
    if (!rst_n) begin
      wf_frame <= 1'b0;
      wf_data  <= '0;
    end else begin
      wf_frame <= frame_next;
      wf_data  <= data_next;
    end
  end

endmodule
