// Rotation of a 2-bit complex sample by the eight-point model table, y = r * (a - jb)
module olm_rotator (
  input  logic              [1:0] in_i,
  input  logic              [1:0] in_q,
  input  logic              [2:0] index,
  output logic signed       [5:0] out_i,
  output logic signed       [5:0] out_q
);

  logic signed [2:0] value_i;
  logic signed [2:0] value_q;
  logic signed [2:0] coef_a;
  logic signed [2:0] coef_b;

  // sign and magnitude decode
  always_comb begin
    case (in_i)
      2'b00:   value_i = 3'sd1;
      2'b01:   value_i = 3'sd3;
      2'b10:   value_i = -3'sd1;
      default: value_i = -3'sd3;
    endcase
    case (in_q)
      2'b00:   value_q = 3'sd1;
      2'b01:   value_q = 3'sd3;
      2'b10:   value_q = -3'sd1;
      default: value_q = -3'sd3;
    endcase
  end

  // rotation table
  always_comb begin
    case (index)
      3'd0:    begin coef_a = 3'sd3;  coef_b = 3'sd1;  end
      3'd1:    begin coef_a = 3'sd1;  coef_b = 3'sd3;  end
      3'd2:    begin coef_a = -3'sd1; coef_b = 3'sd3;  end
      3'd3:    begin coef_a = -3'sd3; coef_b = 3'sd1;  end
      3'd4:    begin coef_a = -3'sd3; coef_b = -3'sd1; end
      3'd5:    begin coef_a = -3'sd1; coef_b = -3'sd3; end
      3'd6:    begin coef_a = 3'sd1;  coef_b = -3'sd3; end
      default: begin coef_a = 3'sd3;  coef_b = -3'sd1; end
    endcase
  end

  // products are at most 9 in magnitude, the sums at most 18
  always_comb begin
    out_i = 6'(value_i * coef_a) + 6'(value_q * coef_b);
    out_q = 6'(value_q * coef_a) - 6'(value_i * coef_b);
  end

endmodule
