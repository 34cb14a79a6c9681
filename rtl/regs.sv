// Register file: control, status and interrupt, shadowed settings with commit, counters
//
// Host writes arrive as a one-cycle request with a held address and data, and reads are a
// multiplexer on the read address. Shadowed settings have a shadow that the host writes and an
// active copy that the datapath uses. A commit request waits for the map boundary strobe and then
// copies every shadow at once, so the active values change from the next cycle on, when
// commit_apply pulses. While soft reset is set the active copies follow the shadows.
module regs
  import evaporite_pkg::*;
#(
  parameter int unsigned LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        wr_req,
  input  logic [6:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [6:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        srst,
  output logic        trk_enable,
  output logic        wf_enable,
  output logic        host_irq,
  input  logic        map_boundary,
  output logic        commit_apply,
  output logic [7:0]  epoch,
  output logic [12:0] sub_len,
  output logic [7:0]  avg_m,
  output logic [2:0]  sub_shift,
  output logic [3:0]  pwr_shift,
  output logic [4:0]  out_shift,
  output logic [31:0] dly_start,
  output logic [31:0] dly_rate,
  output logic [31:0] dly_d1,
  output logic [31:0] dly_d2,
  output logic [31:0] rot_start,
  output logic [31:0] rot_rate,
  output logic [31:0] rot_d1,
  output logic [31:0] rot_d2,
  output logic [5:0]  trk_prn,
  output logic [15:0] trk_code_wait,
  output logic [31:0] trk_carr_base,
  output logic [31:0] trk_code_base,
  output logic [4:0]  trk_kp_c,
  output logic [4:0]  trk_ki_c,
  output logic [4:0]  trk_kp_d,
  output logic [4:0]  trk_ki_d,
  output logic [23:0] trk_lock_thresh,
  input  logic [1:0]  trk_state,
  input  logic [7:0]  trk_dumps,
  input  logic [31:0] trk_carr_rate,
  input  logic [31:0] trk_code_rate,
  input  logic [31:0] trk_prompt_i,
  input  logic [31:0] trk_prompt_q,
  input  logic [31:0] trk_early,
  input  logic [31:0] trk_late,
  input  logic        trk_lock_event,
  input  logic        trk_loss_event,
  input  logic [31:0] pair_count,
  input  logic [2:0]  drop_inc,
  input  logic [31:0] avg_drop_count,
  input  logic [31:0] frame_count,
  input  logic [31:0] map_count,
  input  logic        avg_sat_event,
  input  logic        avg_drop_event,
  input  logic        frame_done_event,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [6:0]  bist_fail_map
);

  // addresses
  localparam logic [6:0] ADDR_ID              = 7'h00;
  localparam logic [6:0] ADDR_CTRL            = 7'h01;
  localparam logic [6:0] ADDR_STATUS          = 7'h02;
  localparam logic [6:0] ADDR_IRQ_ENABLE      = 7'h03;
  localparam logic [6:0] ADDR_COMMIT          = 7'h04;
  localparam logic [6:0] ADDR_BIST_START      = 7'h05;
  localparam logic [6:0] ADDR_SUB_LEN         = 7'h08;
  localparam logic [6:0] ADDR_AVG_M           = 7'h09;
  localparam logic [6:0] ADDR_SHIFTS          = 7'h0A;
  localparam logic [6:0] ADDR_DLY_START       = 7'h0B;
  localparam logic [6:0] ADDR_DLY_RATE        = 7'h0C;
  localparam logic [6:0] ADDR_DLY_D1          = 7'h0D;
  localparam logic [6:0] ADDR_DLY_D2          = 7'h0E;
  localparam logic [6:0] ADDR_ROT_START       = 7'h0F;
  localparam logic [6:0] ADDR_ROT_RATE        = 7'h10;
  localparam logic [6:0] ADDR_ROT_D1          = 7'h11;
  localparam logic [6:0] ADDR_ROT_D2          = 7'h12;
  localparam logic [6:0] ADDR_TRK_PRN         = 7'h18;
  localparam logic [6:0] ADDR_TRK_CODE_WAIT   = 7'h19;
  localparam logic [6:0] ADDR_TRK_CARR_BASE   = 7'h1A;
  localparam logic [6:0] ADDR_TRK_CODE_BASE   = 7'h1B;
  localparam logic [6:0] ADDR_TRK_GAINS       = 7'h1C;
  localparam logic [6:0] ADDR_TRK_LOCK_THRESH = 7'h1D;
  localparam logic [6:0] ADDR_TRK_STATE       = 7'h20;
  localparam logic [6:0] ADDR_TRK_CARR_RATE   = 7'h21;
  localparam logic [6:0] ADDR_TRK_CODE_RATE   = 7'h22;
  localparam logic [6:0] ADDR_TRK_PROMPT_I    = 7'h23;
  localparam logic [6:0] ADDR_TRK_PROMPT_Q    = 7'h24;
  localparam logic [6:0] ADDR_TRK_EARLY       = 7'h25;
  localparam logic [6:0] ADDR_TRK_LATE        = 7'h26;
  localparam logic [6:0] ADDR_PAIR_COUNT      = 7'h28;
  localparam logic [6:0] ADDR_DROP_COUNT      = 7'h29;
  localparam logic [6:0] ADDR_AVG_DROP_COUNT  = 7'h2A;
  localparam logic [6:0] ADDR_FRAME_COUNT     = 7'h2B;
  localparam logic [6:0] ADDR_EPOCH           = 7'h2C;
  localparam logic [6:0] ADDR_MAP_COUNT       = 7'h2D;

  // reset values
  localparam logic [12:0] SUB_LEN_RESET         = 13'd3750;
  localparam logic [7:0]  AVG_M_RESET           = 8'd1;
  localparam logic [5:0]  TRK_PRN_RESET         = 6'd1;
  localparam logic [31:0] TRK_CODE_BASE_RESET   = 32'h045D_6388;
  localparam logic [31:0] TRK_GAINS_RESET       = 32'h0E0C_100A;
  localparam logic [23:0] TRK_LOCK_THRESH_RESET = 24'h00_0800;
  localparam logic [31:0] ID_VALUE              = {16'h4556, 8'h01, 8'(LANES)};

  logic        soft_reset;
  logic        write_ctrl;
  logic        write_status;
  logic        write_irq_enable;
  logic        write_commit;
  logic        write_bist_start;
  logic        write_shadowed;
  logic        shadow_accept;
  logic        shadow_error;
  logic        commit_pending;
  logic        commit_take;
  logic        bist_active;
  logic        bist_request;
  logic [8:0]  status_flags;
  logic [8:0]  status_events;
  logic [8:0]  status_clear;
  logic [8:0]  irq_enable;
  logic [31:0] status_value;
  logic [32:0] drop_sum;
  logic [31:0] drop_count;
  logic [7:0]  nco_write;
  logic [7:0]  nco_clk;
  logic        active_load;
  logic        reset_active;
  logic        active_clk;
  logic        write_code_wait;
  logic        write_carr_base;
  logic        write_code_base;
  logic        write_gains;
  logic        write_lock_thresh;
  logic        code_wait_clk;
  logic        carr_base_clk;
  logic        code_base_clk;
  logic        gains_clk;
  logic        lock_thresh_clk;

  // shadows
  logic [12:0] sub_len_shadow;
  logic [7:0]  avg_m_shadow;
  logic [2:0]  sub_shift_shadow;
  logic [3:0]  pwr_shift_shadow;
  logic [4:0]  out_shift_shadow;
  logic [31:0] nco_shadow [8];
  logic [31:0] nco_active [8];
  logic [12:0] sub_len_clamped;
  logic [7:0]  avg_m_clamped;

  // tracker settings
  logic [5:0]  trk_prn_value;
  logic [31:0] trk_gains_value;

  // In scan only rst_n may reset a flop, so test_mode masks soft reset here for every unit.
  assign srst = soft_reset & ~test_mode;

  // write decode
  assign write_ctrl       = wr_req & (wr_addr == ADDR_CTRL);
  assign write_status     = wr_req & (wr_addr == ADDR_STATUS);
  assign write_irq_enable = wr_req & (wr_addr == ADDR_IRQ_ENABLE);
  assign write_commit     = wr_req & (wr_addr == ADDR_COMMIT) & wr_data[0];
  assign write_bist_start = wr_req & (wr_addr == ADDR_BIST_START) & wr_data[0];
  assign write_shadowed   = wr_req & (wr_addr >= ADDR_SUB_LEN) & (wr_addr <= ADDR_ROT_D2);

  // A pending commit locks the shadows, so the set that is applied is the set the host committed.
  assign shadow_accept = write_shadowed & ~commit_pending;
  assign shadow_error  = write_shadowed & commit_pending;

  // BIST start forces soft reset, which cannot be cleared until BIST has finished
  assign bist_active  = bist_busy | bist_start;
  assign bist_request = write_bist_start & ~bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b1;
      trk_enable <= 1'b0;
      wf_enable  <= 1'b0;
    end else if (bist_request) begin
      soft_reset <= 1'b1;
    end else if (write_ctrl) begin
      soft_reset <= wr_data[0] | bist_active;
      trk_enable <= wr_data[1];
      wf_enable  <= wr_data[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= bist_request;
    end
  end

  // commit
  assign commit_take = map_boundary & commit_pending & ~srst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (srst | commit_take) begin
      commit_pending <= 1'b0;
    end else if (write_commit) begin
      commit_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_apply <= 1'b0;
    end else begin
      commit_apply <= commit_take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (srst) begin
      epoch <= '0;
    end else if (commit_take) begin
      epoch <= epoch + 8'd1;
    end
  end

  // shadow registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_len_shadow   <= SUB_LEN_RESET;
      avg_m_shadow     <= AVG_M_RESET;
      sub_shift_shadow <= '0;
      pwr_shift_shadow <= '0;
      out_shift_shadow <= '0;
    end else if (shadow_accept) begin
      if (wr_addr == ADDR_SUB_LEN) begin
        sub_len_shadow <= wr_data[12:0];
      end
      if (wr_addr == ADDR_AVG_M) begin
        avg_m_shadow <= wr_data[7:0];
      end
      if (wr_addr == ADDR_SHIFTS) begin
        sub_shift_shadow <= wr_data[2:0];
        pwr_shift_shadow <= wr_data[11:8];
        out_shift_shadow <= wr_data[20:16];
      end
    end
  end

  // The wide registers load on gated clocks; a write or a commit opens the gate for one cycle.
  // The gates are also open while rst_n is low, so that their flops see clock edges in reset.
  // A simulator otherwise leaves a gated flop at its start value when its reset net never falls.
  assign reset_active = ~rst_n;

  for (genvar i = 0; i < 8; i++) begin : g_nco_shadow
    logic [31:0] value;

    assign nco_write[i] = shadow_accept & (wr_addr == ADDR_DLY_START + 7'(i));

    clock_gate u_gate (
      .clk     (clk),
      .en      (nco_write[i] | reset_active),
      .test_en (scan_en),
      .gclk    (nco_clk[i])
    );

    always_ff @(posedge nco_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= wr_data;
      end
    end

    assign nco_shadow[i] = value;
  end

  // active copies, clamped as they are loaded
  assign sub_len_clamped = (sub_len_shadow < 13'(MIN_SUB_LEN)) ? 13'(MIN_SUB_LEN) : sub_len_shadow;
  assign avg_m_clamped   = (avg_m_shadow == 8'd0) ? 8'd1 : avg_m_shadow;
  assign active_load     = srst | commit_take;

  clock_gate u_active_gate (
    .clk     (clk),
    .en      (active_load | reset_active),
    .test_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_len   <= SUB_LEN_RESET;
      avg_m     <= AVG_M_RESET;
      sub_shift <= '0;
      pwr_shift <= '0;
      out_shift <= '0;
      for (int i = 0; i < 8; i++) begin
        nco_active[i] <= '0;
      end
    end else begin
      sub_len   <= sub_len_clamped;
      avg_m     <= avg_m_clamped;
      sub_shift <= sub_shift_shadow;
      pwr_shift <= pwr_shift_shadow;
      out_shift <= out_shift_shadow;
      for (int i = 0; i < 8; i++) begin
        nco_active[i] <= nco_shadow[i];
      end
    end
  end

  assign dly_start = nco_active[0];
  assign dly_rate  = nco_active[1];
  assign dly_d1    = nco_active[2];
  assign dly_d2    = nco_active[3];
  assign rot_start = nco_active[4];
  assign rot_rate  = nco_active[5];
  assign rot_d1    = nco_active[6];
  assign rot_d2    = nco_active[7];

  // tracker settings
  assign write_code_wait   = wr_req & (wr_addr == ADDR_TRK_CODE_WAIT);
  assign write_carr_base   = wr_req & (wr_addr == ADDR_TRK_CARR_BASE);
  assign write_code_base   = wr_req & (wr_addr == ADDR_TRK_CODE_BASE);
  assign write_gains       = wr_req & (wr_addr == ADDR_TRK_GAINS);
  assign write_lock_thresh = wr_req & (wr_addr == ADDR_TRK_LOCK_THRESH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_prn_value <= TRK_PRN_RESET;
    end else if (wr_req & (wr_addr == ADDR_TRK_PRN)) begin
      trk_prn_value <= wr_data[5:0];
    end
  end

  clock_gate u_code_wait_gate (
    .clk     (clk),
    .en      (write_code_wait | reset_active),
    .test_en (scan_en),
    .gclk    (code_wait_clk)
  );

  always_ff @(posedge code_wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_code_wait <= '0;
    end else begin
      trk_code_wait <= wr_data[15:0];
    end
  end

  clock_gate u_carr_base_gate (
    .clk     (clk),
    .en      (write_carr_base | reset_active),
    .test_en (scan_en),
    .gclk    (carr_base_clk)
  );

  always_ff @(posedge carr_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_carr_base <= '0;
    end else begin
      trk_carr_base <= wr_data;
    end
  end

  clock_gate u_code_base_gate (
    .clk     (clk),
    .en      (write_code_base | reset_active),
    .test_en (scan_en),
    .gclk    (code_base_clk)
  );

  always_ff @(posedge code_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_code_base <= TRK_CODE_BASE_RESET;
    end else begin
      trk_code_base <= wr_data;
    end
  end

  clock_gate u_gains_gate (
    .clk     (clk),
    .en      (write_gains | reset_active),
    .test_en (scan_en),
    .gclk    (gains_clk)
  );

  always_ff @(posedge gains_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_gains_value <= TRK_GAINS_RESET;
    end else begin
      trk_gains_value <= wr_data & 32'h1F1F_1F1F;
    end
  end

  clock_gate u_lock_thresh_gate (
    .clk     (clk),
    .en      (write_lock_thresh | reset_active),
    .test_en (scan_en),
    .gclk    (lock_thresh_clk)
  );

  always_ff @(posedge lock_thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_lock_thresh <= TRK_LOCK_THRESH_RESET;
    end else begin
      trk_lock_thresh <= wr_data[23:0];
    end
  end

  assign trk_prn  = ((trk_prn_value == 6'd0) | (trk_prn_value > 6'd32)) ? 6'd1 : trk_prn_value;
  assign trk_kp_c = trk_gains_value[4:0];
  assign trk_ki_c = trk_gains_value[12:8];
  assign trk_kp_d = trk_gains_value[20:16];
  assign trk_ki_d = trk_gains_value[28:24];

  // dropped pairs since rst_n, saturating
  assign drop_sum = {1'b0, drop_count} + 33'(drop_inc);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop_sum[32]) begin
      drop_count <= '1;
    end else begin
      drop_count <= drop_sum[31:0];
    end
  end

  // status flags, an event in the cycle of a clear wins
  assign status_events = {
    commit_apply,
    shadow_error,
    bist_done,
    trk_loss_event,
    trk_lock_event,
    frame_done_event,
    avg_drop_event,
    avg_sat_event,
    (drop_inc != 3'd0)
  };
  assign status_clear = write_status ? wr_data[8:0] : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_flags <= '0;
    end else begin
      status_flags <= (status_flags & ~status_clear) | status_events;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (write_irq_enable) begin
      irq_enable <= wr_data[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_irq <= 1'b0;
    end else begin
      host_irq <= |(status_flags & irq_enable);
    end
  end

  assign status_value = {
    5'd0,
    bist_fail_map,
    bist_fail,
    bist_busy,
    (trk_state == 2'd2),
    commit_pending,
    7'd0,
    status_flags
  };

  // read multiplexer
  always_comb begin
    rd_data = '0;
    case (rd_addr)
      ADDR_ID:              rd_data = ID_VALUE;
      ADDR_CTRL:            rd_data = {29'd0, wf_enable, trk_enable, soft_reset};
      ADDR_STATUS:          rd_data = status_value;
      ADDR_IRQ_ENABLE:      rd_data = {23'd0, irq_enable};
      ADDR_COMMIT:          rd_data = {31'd0, commit_pending};
      ADDR_SUB_LEN:         rd_data = {19'd0, sub_len_shadow};
      ADDR_AVG_M:           rd_data = {24'd0, avg_m_shadow};
      ADDR_SHIFTS:          rd_data = {11'd0, out_shift_shadow, 4'd0, pwr_shift_shadow, 5'd0, sub_shift_shadow};
      ADDR_DLY_START:       rd_data = nco_shadow[0];
      ADDR_DLY_RATE:        rd_data = nco_shadow[1];
      ADDR_DLY_D1:          rd_data = nco_shadow[2];
      ADDR_DLY_D2:          rd_data = nco_shadow[3];
      ADDR_ROT_START:       rd_data = nco_shadow[4];
      ADDR_ROT_RATE:        rd_data = nco_shadow[5];
      ADDR_ROT_D1:          rd_data = nco_shadow[6];
      ADDR_ROT_D2:          rd_data = nco_shadow[7];
      ADDR_TRK_PRN:         rd_data = {26'd0, trk_prn_value};
      ADDR_TRK_CODE_WAIT:   rd_data = {16'd0, trk_code_wait};
      ADDR_TRK_CARR_BASE:   rd_data = trk_carr_base;
      ADDR_TRK_CODE_BASE:   rd_data = trk_code_base;
      ADDR_TRK_GAINS:       rd_data = trk_gains_value;
      ADDR_TRK_LOCK_THRESH: rd_data = {8'd0, trk_lock_thresh};
      ADDR_TRK_STATE:       rd_data = {16'd0, trk_dumps, 6'd0, trk_state};
      ADDR_TRK_CARR_RATE:   rd_data = trk_carr_rate;
      ADDR_TRK_CODE_RATE:   rd_data = trk_code_rate;
      ADDR_TRK_PROMPT_I:    rd_data = trk_prompt_i;
      ADDR_TRK_PROMPT_Q:    rd_data = trk_prompt_q;
      ADDR_TRK_EARLY:       rd_data = trk_early;
      ADDR_TRK_LATE:        rd_data = trk_late;
      ADDR_PAIR_COUNT:      rd_data = pair_count;
      ADDR_DROP_COUNT:      rd_data = drop_count;
      ADDR_AVG_DROP_COUNT:  rd_data = avg_drop_count;
      ADDR_FRAME_COUNT:     rd_data = frame_count;
      ADDR_EPOCH:           rd_data = {24'd0, epoch};
      ADDR_MAP_COUNT:       rd_data = map_count;
      default:              rd_data = '0;
    endcase
  end

endmodule
