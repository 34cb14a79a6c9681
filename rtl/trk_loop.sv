// Tracker discriminators and loop filters, two stages after a dump
// In the cycle after the dump strobe the first stage forms the early and late envelopes, the code
// error E - L and the carrier error from the dumped sums, each as one multi-operand sum. One cycle
// later the second stage shifts both errors by the gains and loads the integrators and the rates.
// There is no room for a third stage, because with pairs every second cycle the next map's first
// NCO step would then miss the new rates.
module trk_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               srst,
  input  logic               start,
  input  logic               dump,
  input  logic signed [23:0] sum_early_i,
  input  logic signed [23:0] sum_early_q,
  input  logic signed [23:0] sum_prompt_i,
  input  logic signed [23:0] sum_prompt_q,
  input  logic signed [23:0] sum_late_i,
  input  logic signed [23:0] sum_late_q,
  input  logic        [31:0] carr_base,
  input  logic        [31:0] code_base,
  input  logic        [4:0]  kp_c,
  input  logic        [4:0]  ki_c,
  input  logic        [4:0]  kp_d,
  input  logic        [4:0]  ki_d,
  output logic signed [23:0] prompt_i,
  output logic signed [23:0] prompt_q,
  output logic        [24:0] early,
  output logic        [24:0] late,
  output logic        [31:0] carr_rate,
  output logic        [31:0] code_rate,
  output logic               rate_load,
  output logic               busy
);

  logic               discriminate;
  logic               early_i_sign;
  logic               early_q_sign;
  logic               late_i_sign;
  logic               late_q_sign;
  logic               prompt_sign;
  logic        [23:0] early_i_fold;
  logic        [23:0] early_q_fold;
  logic        [23:0] late_i_fold;
  logic        [23:0] late_q_fold;
  logic        [24:0] prompt_q_fold;
  logic        [24:0] early_sum;
  logic        [24:0] late_sum;
  logic        [25:0] code_error_sum;
  logic        [24:0] carr_error_sum;
  logic signed [25:0] code_error;
  logic signed [24:0] carr_error;
  logic signed [31:0] code_error_wide;
  logic signed [31:0] carr_error_wide;
  logic signed [31:0] code_int_step;
  logic signed [31:0] code_prop;
  logic signed [31:0] carr_int_step;
  logic signed [31:0] carr_prop;
  logic        [31:0] code_int;
  logic        [31:0] carr_int;

  // stage strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discriminate <= 1'b0;
      rate_load    <= 1'b0;
    end else if (srst || start) begin
      discriminate <= 1'b0;
      rate_load    <= 1'b0;
    end else begin
      discriminate <= dump;
      rate_load    <= discriminate;
    end
  end

  assign busy = discriminate | rate_load;

  // Magnitudes as x ^ sign plus sign. The plus-sign bits go into the same sums as the folded
  // words so that every sum below is one carry-save tree and one adder.
  assign early_i_sign = sum_early_i[23];
  assign early_q_sign = sum_early_q[23];
  assign late_i_sign  = sum_late_i[23];
  assign late_q_sign  = sum_late_q[23];
  assign prompt_sign  = sum_prompt_i[23];

  assign early_i_fold = sum_early_i ^ {24{early_i_sign}};
  assign early_q_fold = sum_early_q ^ {24{early_q_sign}};
  assign late_i_fold  = sum_late_i ^ {24{late_i_sign}};
  assign late_q_fold  = sum_late_q ^ {24{late_q_sign}};

  assign early_sum = {1'b0, early_i_fold} + {1'b0, early_q_fold}
                   + {24'd0, early_i_sign} + {24'd0, early_q_sign};
  assign late_sum  = {1'b0, late_i_fold} + {1'b0, late_q_fold}
                   + {24'd0, late_i_sign} + {24'd0, late_q_sign};

  // E - L from |EI| + |EQ| - |LI| - |LQ|, where -|x| is (x ^ ~s) + ~s
  assign code_error_sum = {2'b00, early_i_fold} + {2'b00, early_q_fold}
                        + {{2{~late_i_fold[23]}}, ~late_i_fold}
                        + {{2{~late_q_fold[23]}}, ~late_q_fold}
                        + {25'd0, early_i_sign} + {25'd0, early_q_sign}
                        + {25'd0, ~late_i_sign} + {25'd0, ~late_q_sign};

  // PQ, negated when PI is negative
  assign prompt_q_fold  = {sum_prompt_q[23], sum_prompt_q} ^ {25{prompt_sign}};
  assign carr_error_sum = prompt_q_fold + {24'd0, prompt_sign};

  // stage 1: discriminators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_i   <= '0;
      prompt_q   <= '0;
      early      <= '0;
      late       <= '0;
      code_error <= '0;
      carr_error <= '0;
    end else if (srst || start) begin
      prompt_i   <= '0;
      prompt_q   <= '0;
      early      <= '0;
      late       <= '0;
      code_error <= '0;
      carr_error <= '0;
    end else if (discriminate) begin
      prompt_i   <= sum_prompt_i;
      prompt_q   <= sum_prompt_q;
      early      <= early_sum;
      late       <= late_sum;
      code_error <= code_error_sum;
      carr_error <= carr_error_sum;
    end
  end

  // loop gains as arithmetic shifts
  assign code_error_wide = {{6{code_error[25]}}, code_error};
  assign carr_error_wide = {{7{carr_error[24]}}, carr_error};
  assign code_int_step   = code_error_wide >>> ki_d;
  assign code_prop       = code_error_wide >>> kp_d;
  assign carr_int_step   = carr_error_wide >>> ki_c;
  assign carr_prop       = carr_error_wide >>> kp_c;

  // stage 2: integrators and rates, wrapping at 32 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_int  <= '0;
      carr_int  <= '0;
      code_rate <= '0;
      carr_rate <= '0;
    end else if (srst) begin
      code_int  <= '0;
      carr_int  <= '0;
      code_rate <= '0;
      carr_rate <= '0;
    end else if (start) begin
      code_int  <= '0;
      carr_int  <= '0;
      code_rate <= code_base;
      carr_rate <= carr_base;
    end else if (rate_load) begin
      code_int  <= code_int + code_int_step;
      carr_int  <= carr_int + carr_int_step;
      code_rate <= code_base + code_int + code_int_step + code_prop;
      carr_rate <= carr_base + carr_int + carr_int_step + carr_prop;
    end
  end

endmodule
