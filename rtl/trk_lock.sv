// Tracker lock state machine and dump counter
// A dump is good when |PI| reaches the threshold and is at least twice |PQ|. Four good dumps in a
// row take pull-in to locked, four bad ones in a row take locked back to pull-in, and each change
// gives a one-cycle event.
module trk_lock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst,
  input  logic        start,
  input  logic        evaluate,
  input  logic [23:0] prompt_i,
  input  logic [23:0] prompt_q,
  input  logic [23:0] thresh,
  output logic [1:0]  state,
  output logic [7:0]  dumps,
  output logic        lock_event,
  output logic        loss_event
);

  localparam logic [1:0] OFF     = 2'd0;
  localparam logic [1:0] PULL_IN = 2'd1;
  localparam logic [1:0] LOCKED  = 2'd2;

  logic [23:0] prompt_i_abs;
  logic [23:0] prompt_q_abs;
  logic        good;
  logic [1:0]  run;

  assign prompt_i_abs = (prompt_i ^ {24{prompt_i[23]}}) + {23'd0, prompt_i[23]};
  assign prompt_q_abs = (prompt_q ^ {24{prompt_q[23]}}) + {23'd0, prompt_q[23]};
  assign good = (prompt_i_abs >= thresh) && ({1'b0, prompt_i_abs} >= {prompt_q_abs, 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= OFF;
      run        <= '0;
      dumps      <= '0;
      lock_event <= 1'b0;
      loss_event <= 1'b0;
    end else if (srst) begin
      state      <= OFF;
      run        <= '0;
      dumps      <= '0;
      lock_event <= 1'b0;
      loss_event <= 1'b0;
    end else if (start) begin
      state      <= PULL_IN;
      run        <= '0;
      dumps      <= '0;
      lock_event <= 1'b0;
      loss_event <= 1'b0;
    end else begin
      lock_event <= 1'b0;
      loss_event <= 1'b0;
      if (evaluate) begin
        if (dumps != 8'hFF) begin
          dumps <= dumps + 8'd1;
        end

        // count good dumps in pull-in and bad ones when locked
        if (good == (state == LOCKED)) begin
          run <= '0;
        end else if (run != 2'd3) begin
          run <= run + 2'd1;
        end else if (state == LOCKED) begin
          run        <= '0;
          state      <= PULL_IN;
          loss_event <= 1'b1;
        end else begin
          run        <= '0;
          state      <= LOCKED;
          lock_event <= 1'b1;
        end
      end
    end
  end

endmodule
