// GPS L1 C/A tracker on the direct stream
// The tracker takes the pairs that arrive while it is enabled and out of soft reset. A pair is
// registered on arrival, wiped off and correlated in the next cycle, and steps both NCOs in the
// cycle after that. A map's dump runs through two loop stages, so the new rates are in their
// registers before the first step of the next map's first pair, whatever the pair spacing.
module trk_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        pair_valid,
  input  logic [3:0]  pair_dir,
  input  logic        pair_last_map,
  input  logic        trk_enable,
  input  logic [5:0]  trk_prn,
  input  logic [15:0] trk_code_wait,
  input  logic [31:0] trk_carr_base,
  input  logic [31:0] trk_code_base,
  input  logic [4:0]  trk_kp_c,
  input  logic [4:0]  trk_ki_c,
  input  logic [4:0]  trk_kp_d,
  input  logic [4:0]  trk_ki_d,
  input  logic [23:0] trk_lock_thresh,
  output logic [1:0]  state,
  output logic [7:0]  dumps,
  output logic [31:0] carr_rate,
  output logic [31:0] code_rate,
  output logic [31:0] prompt_i,
  output logic [31:0] prompt_q,
  output logic [31:0] early,
  output logic [31:0] late,
  output logic        lock_event,
  output logic        loss_event,
  output logic        locked
);

  localparam logic [1:0] LOCKED = 2'd2;

  logic               active;
  logic               active_q;
  logic               start;
  logic               pair_enable;
  logic               loop_enable;
  logic               pair_clk;
  logic               loop_clk;
  logic               valid_q;
  logic               step_q;
  logic               last_q;
  logic        [3:0]  dir_q;
  logic               dump;
  logic        [2:0]  carr_index;
  logic               code_on;
  logic               early_chip;
  logic               prompt_chip;
  logic               late_chip;
  logic               late_on;
  logic signed [23:0] sum_early_i;
  logic signed [23:0] sum_early_q;
  logic signed [23:0] sum_prompt_i;
  logic signed [23:0] sum_prompt_q;
  logic signed [23:0] sum_late_i;
  logic signed [23:0] sum_late_q;
  logic signed [23:0] dump_prompt_i;
  logic signed [23:0] dump_prompt_q;
  logic        [24:0] dump_early;
  logic        [24:0] dump_late;
  logic               rate_load;
  logic               loop_busy;
  logic        [1:0]  lock_state;
  logic               lock_pulse;
  logic               loss_pulse;

  // run control
  assign active = trk_enable & ~srst;
  assign start  = active & ~active_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= active;
    end
  end

  // Both clocks stop while the tracker is disabled. The pair clock ticks in the cycle a pair
  // arrives and the two after it, the loop clock from a dump until its events have cleared.
  assign pair_enable = srst | start | (pair_valid & active) | valid_q | step_q;
  assign loop_enable = srst | start | dump | loop_busy | lock_pulse | loss_pulse;

  clock_gate u_pair_gate (
    .clk     (clk),
    .en      (pair_enable),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  clock_gate u_loop_gate (
    .clk     (clk),
    .en      (loop_enable),
    .test_en (scan_en),
    .gclk    (loop_clk)
  );

  // pair input register
  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      step_q  <= 1'b0;
      last_q  <= 1'b0;
      dir_q   <= '0;
    end else if (srst) begin
      valid_q <= 1'b0;
      step_q  <= 1'b0;
      last_q  <= 1'b0;
      dir_q   <= '0;
    end else begin
      valid_q <= pair_valid & active;
      step_q  <= valid_q;
      last_q  <= pair_last_map;
      dir_q   <= pair_dir;
    end
  end

  assign dump = valid_q & last_q;

  // NCOs and replicas
  trk_nco u_carr_nco (
    .clk   (pair_clk),
    .rst_n (rst_n),
    .srst  (srst),
    .start (start),
    .step  (step_q),
    .rate  (carr_rate),
    .index (carr_index)
  );

  trk_code u_code (
    .clk         (pair_clk),
    .rst_n       (rst_n),
    .srst        (srst),
    .start       (start),
    .step        (step_q),
    .prn         (trk_prn),
    .code_wait   (trk_code_wait),
    .rate        (code_rate),
    .code_on     (code_on),
    .early_chip  (early_chip),
    .prompt_chip (prompt_chip),
    .late_chip   (late_chip),
    .late_on     (late_on)
  );

  // integrate and dump
  trk_corr u_corr (
    .clk         (pair_clk),
    .rst_n       (rst_n),
    .srst        (srst),
    .start       (start),
    .valid       (valid_q),
    .dump        (dump),
    .dir         (dir_q),
    .index       (carr_index),
    .code_on     (code_on),
    .early_chip  (early_chip),
    .prompt_chip (prompt_chip),
    .late_chip   (late_chip),
    .late_on     (late_on),
    .early_i     (sum_early_i),
    .early_q     (sum_early_q),
    .prompt_i    (sum_prompt_i),
    .prompt_q    (sum_prompt_q),
    .late_i      (sum_late_i),
    .late_q      (sum_late_q)
  );

  // discriminators and loop filters
  trk_loop u_loop (
    .clk          (loop_clk),
    .rst_n        (rst_n),
    .srst         (srst),
    .start        (start),
    .dump         (dump),
    .sum_early_i  (sum_early_i),
    .sum_early_q  (sum_early_q),
    .sum_prompt_i (sum_prompt_i),
    .sum_prompt_q (sum_prompt_q),
    .sum_late_i   (sum_late_i),
    .sum_late_q   (sum_late_q),
    .carr_base    (trk_carr_base),
    .code_base    (trk_code_base),
    .kp_c         (trk_kp_c),
    .ki_c         (trk_ki_c),
    .kp_d         (trk_kp_d),
    .ki_d         (trk_ki_d),
    .prompt_i     (dump_prompt_i),
    .prompt_q     (dump_prompt_q),
    .early        (dump_early),
    .late         (dump_late),
    .carr_rate    (carr_rate),
    .code_rate    (code_rate),
    .rate_load    (rate_load),
    .busy         (loop_busy)
  );

  // lock detection
  trk_lock u_lock (
    .clk        (loop_clk),
    .rst_n      (rst_n),
    .srst       (srst),
    .start      (start),
    .evaluate   (rate_load),
    .prompt_i   (dump_prompt_i),
    .prompt_q   (dump_prompt_q),
    .thresh     (trk_lock_thresh),
    .state      (lock_state),
    .dumps      (dumps),
    .lock_event (lock_pulse),
    .loss_event (loss_pulse)
  );

  // A disabled tracker reads as off and raises no event. A dump taken just before the
  // disable still completes, so the held rates and sums belong to one dump.
  assign state      = active_q ? lock_state : 2'd0;
  assign locked     = active_q & (lock_state == LOCKED);
  assign lock_event = active_q & lock_pulse;
  assign loss_event = active_q & loss_pulse;

  assign prompt_i = {{8{dump_prompt_i[23]}}, dump_prompt_i};
  assign prompt_q = {{8{dump_prompt_q[23]}}, dump_prompt_q};
  assign early    = {7'd0, dump_early};
  assign late     = {7'd0, dump_late};

  // Checks only. The history registers feed nothing but the assertions, so synthesis removes them.
  // A start drops the dumps in flight but not one taken in the start cycle itself.
  logic       check_taken;
  logic [2:0] check_dump;

  assign check_taken = pair_valid & pair_last_map & active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_dump <= '0;
    end else begin
      if (srst || start) begin
        check_dump <= {2'b00, check_taken};
      end else begin
        check_dump <= {check_dump[1:0], check_taken};
      end

      assert (!(pair_valid && valid_q))
        else $error("trk_top: pairs in consecutive cycles");
      assert (!(valid_q && step_q))
        else $error("trk_top: pair correlated while the previous pair steps the NCOs");
      assert (!(step_q && rate_load))
        else $error("trk_top: NCO step in the cycle of a rate load");
      assert (check_dump[2] == rate_load)
        else $error("trk_top: rates not loaded three cycles after the dump");
    end
  end

endmodule
