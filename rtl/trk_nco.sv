// Tracker carrier NCO: a 32-bit phase that adds the carrier rate once for every taken pair
module trk_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst,
  input  logic        start,
  input  logic        step,
  input  logic [31:0] rate,
  output logic [2:0]  index
);

  logic [31:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (srst || start) begin
      phase <= '0;
    end else if (step) begin
      phase <= phase + rate;
    end
  end

  assign index = phase[31:29];

  // Checks only. These registers feed nothing but the assertion, so synthesis removes them.
  logic        check_step;
  logic [31:0] check_phase;
  logic [31:0] check_rate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_step  <= 1'b0;
      check_phase <= '0;
      check_rate  <= '0;
    end else begin
      check_step  <= step & ~srst & ~start;
      check_phase <= phase;
      check_rate  <= rate;
      if (check_step) begin
        assert (phase == check_phase + check_rate)
          else $error("trk_nco: carrier phase did not advance by the rate in force");
      end
    end
  end

endmodule
