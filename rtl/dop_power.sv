// Bin power BI*BI + BQ*BQ, shifted by the map's power shift and saturated to 32 bits
module dop_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst,
  input  logic        mag_valid,
  input  logic  [1:0] mag_slot,
  input  logic [19:0] mag,
  input  logic  [3:0] pwr_shift,
  output logic        read_request,
  output logic        read_odd,
  output logic        power_valid,
  output logic        power_odd,
  output logic [31:0] power,
  output logic        power_sat
);

  logic        sum_valid;
  logic        sum_odd;
  logic [39:0] sum;
  logic [39:0] shifted;

  // I part starts the sum and the Q part completes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= (mag_slot[0] ? sum : '0) + 40'(mag) * 40'(mag);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_odd   <= 1'b0;
    end else if (srst) begin
      sum_valid <= 1'b0;
      sum_odd   <= 1'b0;
    end else begin
      sum_valid <= mag_valid & mag_slot[0];
      sum_odd   <= mag_slot[1];
    end
  end

  // the old average is read now so that it arrives with the scaled power
  assign read_request = mag_valid & mag_slot[0];
  assign read_odd     = mag_slot[1];

  // power shift and saturation
  assign shifted = sum >> pwr_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power_odd   <= 1'b0;
    end else if (srst) begin
      power_valid <= 1'b0;
      power_odd   <= 1'b0;
    end else begin
      power_valid <= sum_valid;
      power_odd   <= sum_odd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power     <= '0;
      power_sat <= 1'b0;
    end else begin
      power     <= (shifted[39:32] != 8'd0) ? 32'hffff_ffff : shifted[31:0];
      power_sat <= (shifted[39:32] != 8'd0);
    end
  end

endmodule
