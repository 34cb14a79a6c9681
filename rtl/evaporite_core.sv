// Evaporite-GRC core: clocks, resets and the units from sample input to frame port.
// The sample and SPI domains run on core_clk in test_mode, and scan_out stays low until the chains
// are stitched in the layout.
module evaporite_core
  import evaporite_pkg::*;
(
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [2:0] scan_in,
  output logic [2:0] scan_out,
  input  logic       smp_clk,
  input  logic [1:0] smp_dir_i,
  input  logic [1:0] smp_dir_q,
  input  logic [1:0] smp_ref_i,
  input  logic [1:0] smp_ref_q,
  output logic       wf_clk,
  output logic       wf_frame,
  output logic [7:0] wf_data,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       host_irq
);

  // 24 lanes bring the first synthesis nearest the plan's 31,000 cells (run syn-1 in runs/)
  localparam int LANES = 24;

  // clocks and resets
  logic smp_clk_int;
  logic spi_clk_int;
  logic core_rst_n;
  logic smp_rst_n;

  clock_mux u_smp_clk_mux (
    .clk0    (smp_clk),
    .clk1    (core_clk),
    .sel     (test_mode),
    .clk_out (smp_clk_int)
  );

  clock_mux u_spi_clk_mux (
    .clk0    (spi_sck),
    .clk1    (core_clk),
    .sel     (test_mode),
    .clk_out (spi_clk_int)
  );

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_smp_rst (
    .clk       (smp_clk_int),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_n)
  );

  assign scan_out = 3'b000;

  // settings and status
  logic        srst;
  logic        trk_enable;
  logic        wf_enable;
  logic        commit_apply;
  logic [7:0]  epoch;
  logic [12:0] sub_len;
  logic [7:0]  avg_m;
  logic [2:0]  sub_shift;
  logic [3:0]  pwr_shift;
  logic [4:0]  out_shift;
  logic [31:0] dly_start;
  logic [31:0] dly_rate;
  logic [31:0] dly_d1;
  logic [31:0] dly_d2;
  logic [31:0] rot_start;
  logic [31:0] rot_rate;
  logic [31:0] rot_d1;
  logic [31:0] rot_d2;
  logic [5:0]  trk_prn;
  logic [15:0] trk_code_wait;
  logic [31:0] trk_carr_base;
  logic [31:0] trk_code_base;
  logic [4:0]  trk_kp_c;
  logic [4:0]  trk_ki_c;
  logic [4:0]  trk_kp_d;
  logic [4:0]  trk_ki_d;
  logic [23:0] trk_lock_thresh;

  // host interface
  logic        wr_req;
  logic [6:0]  wr_addr;
  logic [31:0] wr_data;
  logic [6:0]  rd_addr;
  logic [31:0] rd_data;

  spi_slave u_spi (
    .sck       (spi_clk_int),
    .spi_rst_n (rst_n),
    .test_mode (test_mode),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .wr_req    (wr_req),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_req    (),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data)
  );

  // sample input and pair slots
  logic        fifo_pop;
  logic        fifo_empty;
  logic [7:0]  fifo_head;
  logic [2:0]  drop_inc;
  logic        pair_valid;
  logic [3:0]  pair_dir;
  logic [3:0]  pair_ref;
  logic        pair_last_sub;
  logic        pair_last_map;
  logic        map_boundary;
  logic [31:0] pair_count;
  map_tag_t    cur_tag;

  smp_fifo u_fifo (
    .smp_clk   (smp_clk_int),
    .smp_rst_n (smp_rst_n),
    .smp_dir_i (smp_dir_i),
    .smp_dir_q (smp_dir_q),
    .smp_ref_i (smp_ref_i),
    .smp_ref_q (smp_ref_q),
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .srst      (srst),
    .scan_en   (scan_en),
    .pop       (fifo_pop),
    .empty     (fifo_empty),
    .head      (fifo_head),
    .drop_inc  (drop_inc)
  );

  slot_ctrl u_slot (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .srst          (srst),
    .scan_en       (scan_en),
    .empty         (fifo_empty),
    .head          (fifo_head),
    .pop           (fifo_pop),
    .drop_inc      (drop_inc),
    .sub_len       (sub_len),
    .avg_m         (avg_m),
    .epoch         (epoch),
    .sub_shift     (sub_shift),
    .pwr_shift     (pwr_shift),
    .out_shift     (out_shift),
    .commit_apply  (commit_apply),
    .pair_valid    (pair_valid),
    .pair_dir      (pair_dir),
    .pair_ref      (pair_ref),
    .pair_last_sub (pair_last_sub),
    .pair_last_map (pair_last_map),
    .map_boundary  (map_boundary),
    .pair_count    (pair_count),
    .cur_tag       (cur_tag)
  );

  // model, delay line and rotation
  logic [11:0] dly_int;
  logic [2:0]  rot_index;
  logic        dly_valid;
  logic [3:0]  dly_c;

  olm_model u_olm (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .srst          (srst),
    .scan_en       (scan_en),
    .commit_apply  (commit_apply),
    .pair_valid    (pair_valid),
    .pair_last_sub (pair_last_sub),
    .dly_start     (dly_start),
    .dly_rate      (dly_rate),
    .dly_d1        (dly_d1),
    .dly_d2        (dly_d2),
    .rot_start     (rot_start),
    .rot_rate      (rot_rate),
    .rot_d1        (rot_d1),
    .rot_d2        (rot_d2),
    .dly_int       (dly_int),
    .rot_index     (rot_index)
  );

  // memory BIST bus
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [6:0]  bist_fail_map;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [31:0] dly_ram_dout;
  logic [63:0] sub_ram_dout0;
  logic [63:0] sub_ram_dout1;
  logic [31:0] map_ram_dout0;
  logic [31:0] map_ram_dout1;
  logic [31:0] map_ram_dout2;
  logic [31:0] map_ram_dout3;

  dly_line u_dly (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .srst       (srst),
    .scan_en    (scan_en),
    .pair_valid (pair_valid),
    .pair_dir   (pair_dir),
    .dly_int    (dly_int),
    .dly_valid  (dly_valid),
    .dly_c      (dly_c),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din[31:0]),
    .bist_dout  (dly_ram_dout)
  );

  // correlator
  logic              cor_valid;
  logic [3:0]        cor_dir;
  logic signed [5:0] cor_ref_i;
  logic signed [5:0] cor_ref_q;
  logic              cor_last_sub;
  logic              cor_last_map;
  map_tag_t          cor_tag;

  cor_feed u_feed (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .srst          (srst),
    .scan_en       (scan_en),
    .pair_valid    (pair_valid),
    .pair_ref      (pair_ref),
    .pair_last_sub (pair_last_sub),
    .pair_last_map (pair_last_map),
    .cur_tag       (cur_tag),
    .rot_index     (rot_index),
    .dly_valid     (dly_valid),
    .dly_c         (dly_c),
    .cor_valid     (cor_valid),
    .cor_dir       (cor_dir),
    .cor_ref_i     (cor_ref_i),
    .cor_ref_q     (cor_ref_q),
    .cor_last_sub  (cor_last_sub),
    .cor_last_map  (cor_last_map),
    .cor_tag       (cor_tag)
  );

  logic        sub_wr_en;
  logic        sub_wr_bank;
  logic [8:0]  sub_wr_addr;
  logic [63:0] sub_wr_data;
  logic        map_done;
  logic        map_done_bank;
  map_tag_t    map_done_tag;

  cor_array #(
    .LANES (LANES)
  ) u_cor (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .srst          (srst),
    .scan_en       (scan_en),
    .cor_valid     (cor_valid),
    .cor_dir       (cor_dir),
    .cor_ref_i     (cor_ref_i),
    .cor_ref_q     (cor_ref_q),
    .cor_last_sub  (cor_last_sub),
    .cor_last_map  (cor_last_map),
    .cor_tag       (cor_tag),
    .sub_wr_en     (sub_wr_en),
    .sub_wr_bank   (sub_wr_bank),
    .sub_wr_addr   (sub_wr_addr),
    .sub_wr_data   (sub_wr_data),
    .map_done      (map_done),
    .map_done_bank (map_done_bank),
    .map_done_tag  (map_done_tag)
  );

  // sub-sum banks
  logic        sub_rd_en;
  logic        sub_rd_bank;
  logic [8:0]  sub_rd_addr;
  logic [63:0] sub_rd_data;

  sub_banks u_sub_banks (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .srst        (srst),
    .sub_wr_en   (sub_wr_en),
    .sub_wr_bank (sub_wr_bank),
    .sub_wr_addr (sub_wr_addr),
    .sub_wr_data (sub_wr_data),
    .sub_rd_en   (sub_rd_en),
    .sub_rd_bank (sub_rd_bank),
    .sub_rd_addr (sub_rd_addr),
    .sub_rd_data (sub_rd_data),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .ram_dout0   (sub_ram_dout0),
    .ram_dout1   (sub_ram_dout1)
  );

  // Doppler transform and averaging
  logic        avg_half;
  logic        avg_men;
  logic        avg_wen;
  logic        avg_odd;
  logic [8:0]  avg_addr;
  logic [31:0] avg_din;
  logic [31:0] avg_dout;
  logic        frame_done;
  logic        frame_ready;
  logic [7:0]  frame_epoch;
  logic [7:0]  frame_m;
  logic [3:0]  frame_flags;
  logic [15:0] frame_drops;
  logic [4:0]  frame_out_shift;
  logic        avg_sat_event;
  logic        avg_drop_event;
  logic [31:0] map_count;
  logic [31:0] avg_drop_count;

  dop_top #(
    .LANES (LANES)
  ) u_dop (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .srst            (srst),
    .map_done        (map_done),
    .map_done_bank   (map_done_bank),
    .map_done_tag    (map_done_tag),
    .sub_rd_en       (sub_rd_en),
    .sub_rd_bank     (sub_rd_bank),
    .sub_rd_addr     (sub_rd_addr),
    .sub_rd_data     (sub_rd_data),
    .avg_half        (avg_half),
    .avg_men         (avg_men),
    .avg_wen         (avg_wen),
    .avg_odd         (avg_odd),
    .avg_addr        (avg_addr),
    .avg_din         (avg_din),
    .avg_dout        (avg_dout),
    .frame_done      (frame_done),
    .frame_ready     (frame_ready),
    .frame_epoch     (frame_epoch),
    .frame_m         (frame_m),
    .frame_flags     (frame_flags),
    .frame_drops     (frame_drops),
    .frame_out_shift (frame_out_shift),
    .avg_sat         (avg_sat_event),
    .avg_drop        (avg_drop_event),
    .map_count       (map_count),
    .avg_drop_count  (avg_drop_count)
  );

  logic        out_men;
  logic        out_odd;
  logic [8:0]  out_addr;
  logic [31:0] out_dout;

  map_banks u_map_banks (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .srst      (srst),
    .avg_half  (avg_half),
    .avg_men   (avg_men),
    .avg_wen   (avg_wen),
    .avg_odd   (avg_odd),
    .avg_addr  (avg_addr),
    .avg_din   (avg_din),
    .avg_dout  (avg_dout),
    .out_men   (out_men),
    .out_odd   (out_odd),
    .out_addr  (out_addr),
    .out_dout  (out_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .ram_dout0 (map_ram_dout0),
    .ram_dout1 (map_ram_dout1),
    .ram_dout2 (map_ram_dout2),
    .ram_dout3 (map_ram_dout3)
  );

  // frame port
  logic [31:0] frame_count;

  wfo_top #(
    .LANES (LANES)
  ) u_wfo (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .srst            (srst),
    .test_mode       (test_mode),
    .wf_enable       (wf_enable),
    .frame_ready     (frame_ready),
    .frame_epoch     (frame_epoch),
    .frame_m         (frame_m),
    .frame_flags     (frame_flags),
    .frame_drops     (frame_drops),
    .frame_out_shift (frame_out_shift),
    .out_men         (out_men),
    .out_odd         (out_odd),
    .out_addr        (out_addr),
    .out_dout        (out_dout),
    .frame_done      (frame_done),
    .frame_count     (frame_count),
    .wf_clk          (wf_clk),
    .wf_frame        (wf_frame),
    .wf_data         (wf_data)
  );

  // tracker
  logic [1:0]  trk_state;
  logic [7:0]  trk_dumps;
  logic [31:0] trk_carr_rate;
  logic [31:0] trk_code_rate;
  logic [31:0] trk_prompt_i;
  logic [31:0] trk_prompt_q;
  logic [31:0] trk_early;
  logic [31:0] trk_late;
  logic        trk_lock_event;
  logic        trk_loss_event;

  trk_top u_trk (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .srst            (srst),
    .scan_en         (scan_en),
    .pair_valid      (pair_valid),
    .pair_dir        (pair_dir),
    .pair_last_map   (pair_last_map),
    .trk_enable      (trk_enable),
    .trk_prn         (trk_prn),
    .trk_code_wait   (trk_code_wait),
    .trk_carr_base   (trk_carr_base),
    .trk_code_base   (trk_code_base),
    .trk_kp_c        (trk_kp_c),
    .trk_ki_c        (trk_ki_c),
    .trk_kp_d        (trk_kp_d),
    .trk_ki_d        (trk_ki_d),
    .trk_lock_thresh (trk_lock_thresh),
    .state           (trk_state),
    .dumps           (trk_dumps),
    .carr_rate       (trk_carr_rate),
    .code_rate       (trk_code_rate),
    .prompt_i        (trk_prompt_i),
    .prompt_q        (trk_prompt_q),
    .early           (trk_early),
    .late            (trk_late),
    .lock_event      (trk_lock_event),
    .loss_event      (trk_loss_event),
    .locked          ()
  );

  // register file
  regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .wr_req           (wr_req),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data),
    .srst             (srst),
    .trk_enable       (trk_enable),
    .wf_enable        (wf_enable),
    .host_irq         (host_irq),
    .map_boundary     (map_boundary),
    .commit_apply     (commit_apply),
    .epoch            (epoch),
    .sub_len          (sub_len),
    .avg_m            (avg_m),
    .sub_shift        (sub_shift),
    .pwr_shift        (pwr_shift),
    .out_shift        (out_shift),
    .dly_start        (dly_start),
    .dly_rate         (dly_rate),
    .dly_d1           (dly_d1),
    .dly_d2           (dly_d2),
    .rot_start        (rot_start),
    .rot_rate         (rot_rate),
    .rot_d1           (rot_d1),
    .rot_d2           (rot_d2),
    .trk_prn          (trk_prn),
    .trk_code_wait    (trk_code_wait),
    .trk_carr_base    (trk_carr_base),
    .trk_code_base    (trk_code_base),
    .trk_kp_c         (trk_kp_c),
    .trk_ki_c         (trk_ki_c),
    .trk_kp_d         (trk_kp_d),
    .trk_ki_d         (trk_ki_d),
    .trk_lock_thresh  (trk_lock_thresh),
    .trk_state        (trk_state),
    .trk_dumps        (trk_dumps),
    .trk_carr_rate    (trk_carr_rate),
    .trk_code_rate    (trk_code_rate),
    .trk_prompt_i     (trk_prompt_i),
    .trk_prompt_q     (trk_prompt_q),
    .trk_early        (trk_early),
    .trk_late         (trk_late),
    .trk_lock_event   (trk_lock_event),
    .trk_loss_event   (trk_loss_event),
    .pair_count       (pair_count),
    .drop_inc         (drop_inc),
    .avg_drop_count   (avg_drop_count),
    .frame_count      (frame_count),
    .map_count        (map_count),
    .avg_sat_event    (avg_sat_event),
    .avg_drop_event   (avg_drop_event),
    .frame_done_event (frame_done),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_map    (bist_fail_map)
  );

  // memory BIST
  mbist u_mbist (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .start     (bist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .fail_map  (bist_fail_map),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dly_dout  (dly_ram_dout),
    .sub0_dout (sub_ram_dout0),
    .sub1_dout (sub_ram_dout1),
    .map0_dout (map_ram_dout0),
    .map1_dout (map_ram_dout1),
    .map2_dout (map_ram_dout2),
    .map3_dout (map_ram_dout3)
  );

endmodule
