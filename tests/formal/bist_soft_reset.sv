// While bist_en is high the soft reset is on, so no map bank has a functional A_MEN (test_mode low)
module bist_soft_reset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        wr_req,
  input  logic [6:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [6:0]  rd_addr,
  input  logic        map_boundary,
  input  logic [1:0]  trk_state,
  input  logic [7:0]  trk_dumps,
  input  logic [31:0] trk_word,
  input  logic        trk_lock_event,
  input  logic        trk_loss_event,
  input  logic [31:0] count_word,
  input  logic [2:0]  drop_inc,
  input  logic        avg_sat_event,
  input  logic        avg_drop_event,
  input  logic        frame_done_event,
  input  logic [63:0] sub_dout,
  input  logic [31:0] map_dout
);

  logic        srst;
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

  regs u_regs (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .scan_en (scan_en),
    .wr_req (wr_req), .wr_addr (wr_addr), .wr_data (wr_data), .rd_addr (rd_addr), .rd_data (),
    .srst (srst), .trk_enable (), .wf_enable (), .host_irq (), .map_boundary (map_boundary),
    .commit_apply (), .epoch (), .sub_len (), .avg_m (), .sub_shift (), .pwr_shift (), .out_shift (),
    .dly_start (), .dly_rate (), .dly_d1 (), .dly_d2 (), .rot_start (), .rot_rate (), .rot_d1 (), .rot_d2 (),
    .trk_prn (), .trk_code_wait (), .trk_carr_base (), .trk_code_base (),
    .trk_kp_c (), .trk_ki_c (), .trk_kp_d (), .trk_ki_d (), .trk_lock_thresh (),
    .trk_state (trk_state), .trk_dumps (trk_dumps), .trk_carr_rate (trk_word), .trk_code_rate (trk_word),
    .trk_prompt_i (trk_word), .trk_prompt_q (trk_word), .trk_early (trk_word), .trk_late (trk_word),
    .trk_lock_event (trk_lock_event), .trk_loss_event (trk_loss_event),
    .pair_count (count_word), .drop_inc (drop_inc), .avg_drop_count (count_word), .frame_count (count_word),
    .map_count (count_word), .avg_sat_event (avg_sat_event), .avg_drop_event (avg_drop_event),
    .frame_done_event (frame_done_event),
    .bist_start (bist_start), .bist_busy (bist_busy), .bist_done (bist_done), .bist_fail (bist_fail),
    .bist_fail_map (bist_fail_map)
  );

  mbist u_mbist (
    .clk (clk), .rst_n (rst_n), .start (bist_start), .busy (bist_busy), .done (bist_done), .fail (bist_fail),
    .fail_map (bist_fail_map), .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen),
    .bist_ren (bist_ren), .bist_addr (bist_addr), .bist_din (bist_din),
    .dly_dout (map_dout), .sub0_dout (sub_dout), .sub1_dout (sub_dout),
    .map0_dout (map_dout), .map1_dout (map_dout), .map2_dout (map_dout), .map3_dout (map_dout)
  );

  // from a reset, in the functional and memory BIST modes
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  always @* begin
    if (first) assume (!rst_n);
`ifndef TEST_MODE_FAULT
    assume (!test_mode);
`endif
    assert (!(bist_en && !srst));
  end

endmodule
