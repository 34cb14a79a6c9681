// Code NCO, C/A generator and early, prompt and late chips of the tracker
// After a start the code waits for the set number of pairs, then begins at chip 0 with the
// fraction at zero. Every carry of the 32-bit fraction advances one chip. The G1 and G2 registers
// run one chip ahead of the prompt, so the next chip is their output and the current and previous
// chips are kept in registers. Fraction bit 31 picks the half-chip early and late replicas.
module trk_code (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst,
  input  logic        start,
  input  logic        step,
  input  logic [5:0]  prn,
  input  logic [15:0] code_wait,
  input  logic [31:0] rate,
  output logic        code_on,
  output logic        early_chip,
  output logic        prompt_chip,
  output logic        late_chip,
  output logic        late_on
);

  // G1 and G2 one shift after all ones, the state that yields chip 1
  localparam logic [10:1] CHIP1_STATE = 10'h3FE;

  logic [15:0] wait_count;
  logic [5:0]  prn_q;
  logic [31:0] phase;
  logic [31:0] phase_next;
  logic        carry;
  logic [10:1] g1;
  logic [10:1] g2;
  logic        g2_out;
  logic        next_chip;
  logic        current_chip;
  logic        previous_chip;
  logic        previous_on;

  assign code_on = (wait_count == 16'd0);
  assign {carry, phase_next} = {1'b0, phase} + {1'b0, rate};

  // G2 phase selector taps by PRN
  always_comb begin
    case (prn_q)
      6'd2:    g2_out = g2[3] ^ g2[7];
      6'd3:    g2_out = g2[4] ^ g2[8];
      6'd4:    g2_out = g2[5] ^ g2[9];
      6'd5:    g2_out = g2[1] ^ g2[9];
      6'd6:    g2_out = g2[2] ^ g2[10];
      6'd7:    g2_out = g2[1] ^ g2[8];
      6'd8:    g2_out = g2[2] ^ g2[9];
      6'd9:    g2_out = g2[3] ^ g2[10];
      6'd10:   g2_out = g2[2] ^ g2[3];
      6'd11:   g2_out = g2[3] ^ g2[4];
      6'd12:   g2_out = g2[5] ^ g2[6];
      6'd13:   g2_out = g2[6] ^ g2[7];
      6'd14:   g2_out = g2[7] ^ g2[8];
      6'd15:   g2_out = g2[8] ^ g2[9];
      6'd16:   g2_out = g2[9] ^ g2[10];
      6'd17:   g2_out = g2[1] ^ g2[4];
      6'd18:   g2_out = g2[2] ^ g2[5];
      6'd19:   g2_out = g2[3] ^ g2[6];
      6'd20:   g2_out = g2[4] ^ g2[7];
      6'd21:   g2_out = g2[5] ^ g2[8];
      6'd22:   g2_out = g2[6] ^ g2[9];
      6'd23:   g2_out = g2[1] ^ g2[3];
      6'd24:   g2_out = g2[4] ^ g2[6];
      6'd25:   g2_out = g2[5] ^ g2[7];
      6'd26:   g2_out = g2[6] ^ g2[8];
      6'd27:   g2_out = g2[7] ^ g2[9];
      6'd28:   g2_out = g2[8] ^ g2[10];
      6'd29:   g2_out = g2[1] ^ g2[6];
      6'd30:   g2_out = g2[2] ^ g2[7];
      6'd31:   g2_out = g2[3] ^ g2[8];
      6'd32:   g2_out = g2[4] ^ g2[9];
      default: g2_out = g2[2] ^ g2[6];
    endcase
  end

  assign next_chip = g1[10] ^ g2_out;

  // wait, code NCO and generator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count    <= '0;
      prn_q         <= '0;
      phase         <= '0;
      g1            <= CHIP1_STATE;
      g2            <= CHIP1_STATE;
      current_chip  <= 1'b1;
      previous_chip <= 1'b0;
      previous_on   <= 1'b0;
    end else if (srst) begin
      wait_count    <= '0;
      prn_q         <= '0;
      phase         <= '0;
      g1            <= CHIP1_STATE;
      g2            <= CHIP1_STATE;
      current_chip  <= 1'b1;
      previous_chip <= 1'b0;
      previous_on   <= 1'b0;
    end else if (start) begin
      wait_count    <= code_wait;
      prn_q         <= prn;
      phase         <= '0;
      g1            <= CHIP1_STATE;
      g2            <= CHIP1_STATE;
      current_chip  <= 1'b1;
      previous_chip <= 1'b0;
      previous_on   <= 1'b0;
    end else if (step) begin
      if (!code_on) begin
        wait_count <= wait_count - 16'd1;
      end else begin
        phase <= phase_next;
        if (carry) begin
          g1            <= {g1[9:1], g1[3] ^ g1[10]};
          g2            <= {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
          current_chip  <= next_chip;
          previous_chip <= current_chip;
          previous_on   <= 1'b1;
        end
      end
    end
  end

  // half-chip replicas
  assign prompt_chip = current_chip;
  assign early_chip  = phase[31] ? next_chip : current_chip;
  assign late_chip   = phase[31] ? current_chip : previous_chip;
  assign late_on     = phase[31] | previous_on;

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
      check_step  <= step & code_on & ~srst & ~start;
      check_phase <= phase;
      check_rate  <= rate;
      if (check_step) begin
        assert (phase == check_phase + check_rate)
          else $error("trk_code: code phase did not advance by the rate in force");
      end
    end
  end

endmodule
