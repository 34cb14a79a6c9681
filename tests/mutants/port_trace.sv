// Output trace of the chip, bound into the locked testbench
module port_trace (
  input logic       wf_clk,
  input logic       wf_frame,
  input logic [7:0] wf_data,
  input logic       spi_miso,
  input logic       host_irq,
  input logic [2:0] scan_out
);

  int    trace_fd = 0;
  string trace_file;

  initial begin
    if ($value$plusargs("port_trace=%s", trace_file)) trace_fd = $fopen(trace_file, "w");
  end

  always @(wf_clk or wf_frame or wf_data or spi_miso or host_irq or scan_out)
    if (trace_fd != 0)
      $fwrite(trace_fd, "%0.3f %b %b %h %b %b %b\n", $realtime, wf_clk, wf_frame, wf_data, spi_miso, host_irq, scan_out);

  final
    if (trace_fd != 0) $fclose(trace_fd);

endmodule

bind evaporite_tb port_trace u_port_trace (.*);
