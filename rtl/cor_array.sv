// Correlator: LANES lanes of two lags each, the direct chain through them and the drain.
// A pair is registered once at the input (stage 1) and once more in a copy for
// each group of eight lanes (stage 2). The group copy holds the rotated sample,
// pre-multiplied by +1, +3, -1 and -3, for the whole two-cycle slot, and the
// slot's timing and the dump strobe travel with it, so that every lag closes a
// sub-sum on the same pair. The group also owns the clock gates of its lanes.
module cor_array #(
  parameter int LANES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    srst,
  input  logic                    scan_en,
  input  logic                    cor_valid,
  input  logic              [3:0] cor_dir,
  input  logic signed       [5:0] cor_ref_i,
  input  logic signed       [5:0] cor_ref_q,
  input  logic                    cor_last_sub,
  input  logic                    cor_last_map,
  input  evaporite_pkg::map_tag_t cor_tag,
  output logic                    sub_wr_en,
  output logic                    sub_wr_bank,
  output logic              [8:0] sub_wr_addr,
  output logic             [63:0] sub_wr_data,
  output logic                    map_done,
  output logic                    map_done_bank,
  output evaporite_pkg::map_tag_t map_done_tag
);

  localparam int GROUPS = (LANES + 7) / 8;

  // stage 1
  logic              in_valid;
  logic        [3:0] in_dir;
  logic signed [5:0] in_ref_i;
  logic signed [5:0] in_ref_q;
  logic              in_dump;
  logic              cor_valid_q;

  // sample times the four direct values, in code order
  logic signed [6:0] ref_i_wide;
  logic signed [6:0] ref_q_wide;
  logic signed [6:0] ref_i_triple;
  logic signed [6:0] ref_q_triple;
  logic [3:0] [6:0]  ref_i_times;
  logic [3:0] [6:0]  ref_q_times;

  // group copies
  (* keep *) logic [GROUPS-1:0]           group_clear;
  (* keep *) logic [GROUPS-1:0] [3:0] [6:0] group_ref_i_times;
  (* keep *) logic [GROUPS-1:0] [3:0] [6:0] group_ref_q_times;
  (* keep *) logic [GROUPS-1:0]           group_dump;
  (* keep *) logic [GROUPS-1:0]           group_first;
  (* keep *) logic [GROUPS-1:0]           group_second;
  (* keep *) logic [GROUPS-1:0]           group_third;
  (* keep *) logic [GROUPS-1:0]           group_fresh;
  (* keep *) logic [GROUPS-1:0]           group_add_even;
  (* keep *) logic [GROUPS-1:0]           group_add_odd;
  (* keep *) logic [GROUPS-1:0]           group_dump_even;
  (* keep *) logic [GROUPS-1:0]           group_dump_odd;
  (* keep *) logic [GROUPS-1:0]           group_load;
  (* keep *) logic [GROUPS-1:0]           group_shift;
  logic [GROUPS-1:0] chain_clk;
  logic [GROUPS-1:0] mac_clk;
  logic [GROUPS-1:0] acc_even_clk;
  logic [GROUPS-1:0] acc_odd_clk;
  logic [GROUPS-1:0] shadow_clk;
  logic [GROUPS-1:0] shadow_load;

  // lane links
  logic [LANES-1:0] [3:0]  dir_feed;
  logic [LANES-1:0] [3:0]  dir_link;
  logic [3:0]              unused_chain_end;
  logic [LANES-1:0] [83:0] shadow_feed;
  logic [LANES-1:0] [83:0] shadow_link;
  logic                    drain_shift;
  logic                    drain_loaded;

  // stage 1
  // The pair is held here until the next one, so the group copies below can load
  // in every cycle and still see it for the whole slot. Clearing the sample also
  // clears the copies a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (srst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cor_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_dir   <= '0;
      in_ref_i <= '0;
      in_ref_q <= '0;
      in_dump  <= 1'b0;
    end else if (srst) begin
      in_dir   <= '0;
      in_ref_i <= '0;
      in_ref_q <= '0;
      in_dump  <= 1'b0;
    end else if (cor_valid) begin
      in_dir   <= cor_dir;
      in_ref_i <= cor_ref_i;
      in_ref_q <= cor_ref_q;
      in_dump  <= cor_last_sub;
    end
  end

  // at most one pair in a two-cycle slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_valid_q <= 1'b0;
    end else begin
      cor_valid_q <= cor_valid;
      assert (!(cor_valid && cor_valid_q))
        else $error("cor_array: cor_valid in two consecutive cycles");
    end
  end

  // sample times +1, +3, -1, -3
  assign ref_i_wide   = 7'(in_ref_i);
  assign ref_q_wide   = 7'(in_ref_q);
  assign ref_i_triple = ref_i_wide + (ref_i_wide <<< 1);
  assign ref_q_triple = ref_q_wide + (ref_q_wide <<< 1);

  assign ref_i_times = {-ref_i_triple, -ref_i_wide, ref_i_triple, ref_i_wide};
  assign ref_q_times = {-ref_q_triple, -ref_q_wide, ref_q_triple, ref_q_wide};

  // lane groups
  // Every register below exists once a group and is kept apart in synthesis.
  // Together the copies bound the fan-out of the broadcast and of the lanes' controls.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_clear[g] <= 1'b0;
      end else begin
        group_clear[g] <= srst;
      end
    end

    // pair for its slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_ref_i_times[g] <= '0;
        group_ref_q_times[g] <= '0;
        group_dump[g]        <= 1'b0;
      end else begin
        group_ref_i_times[g] <= ref_i_times;
        group_ref_q_times[g] <= ref_q_times;
        group_dump[g]        <= in_dump;
      end
    end

    // slot timing
    // first: product of the even lag; second: even add and odd product;
    // third: odd add; load: both accumulators into the shadow word.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_first[g]     <= 1'b0;
        group_second[g]    <= 1'b0;
        group_third[g]     <= 1'b0;
        group_fresh[g]     <= 1'b1;
        group_add_even[g]  <= 1'b0;
        group_add_odd[g]   <= 1'b0;
        group_dump_even[g] <= 1'b0;
        group_dump_odd[g]  <= 1'b0;
        group_load[g]      <= 1'b0;
        group_shift[g]     <= 1'b0;
      end else if (group_clear[g]) begin
        group_first[g]     <= 1'b0;
        group_second[g]    <= 1'b0;
        group_third[g]     <= 1'b0;
        group_fresh[g]     <= 1'b1;
        group_add_even[g]  <= 1'b0;
        group_add_odd[g]   <= 1'b0;
        group_dump_even[g] <= 1'b0;
        group_dump_odd[g]  <= 1'b0;
        group_load[g]      <= 1'b0;
        group_shift[g]     <= 1'b0;
      end else begin
        group_first[g]     <= in_valid;
        group_second[g]    <= group_first[g];
        group_third[g]     <= group_second[g];
        group_add_even[g]  <= group_first[g] & ~group_fresh[g];
        group_add_odd[g]   <= group_add_even[g];
        group_dump_even[g] <= group_first[g] & group_dump[g];
        group_dump_odd[g]  <= group_dump_even[g];
        group_load[g]      <= group_dump_odd[g];
        group_shift[g]     <= drain_shift;
        if (group_first[g]) begin
          group_fresh[g] <= group_dump[g];
        end
      end
    end

    // clock gates
    // While group_clear is high every gate is open. The cleared sample gives zero
    // products and zero sums, which reach the accumulators and shadows within a
    // soft reset of four cycles. A shorter one still restarts every sum, through fresh.
    assign shadow_load[g] = group_load[g] | group_clear[g];

    clock_gate u_chain_gate (
      .clk     (clk),
      .en      (in_valid | group_clear[g]),
      .test_en (scan_en),
      .gclk    (chain_clk[g])
    );

    clock_gate u_mac_gate (
      .clk     (clk),
      .en      (group_first[g] | group_second[g] | group_clear[g]),
      .test_en (scan_en),
      .gclk    (mac_clk[g])
    );

    clock_gate u_acc_even_gate (
      .clk     (clk),
      .en      (group_second[g] | group_clear[g]),
      .test_en (scan_en),
      .gclk    (acc_even_clk[g])
    );

    clock_gate u_acc_odd_gate (
      .clk     (clk),
      .en      (group_third[g] | group_clear[g]),
      .test_en (scan_en),
      .gclk    (acc_odd_clk[g])
    );

    clock_gate u_shadow_gate (
      .clk     (clk),
      .en      (group_load[g] | group_shift[g] | group_clear[g]),
      .test_en (scan_en),
      .gclk    (shadow_clk[g])
    );

  end

  // lanes
  // Lane 0 takes the direct sample from stage 1, so that its even position holds
  // c(n) when the group copy holds y(n). Lane LANES-1 lies next to the drain.
  for (genvar j = 0; j < LANES; j++) begin : g_lane

    if (j == 0) begin : g_head
      assign dir_feed[j]    = in_dir;
      assign shadow_feed[j] = '0;
    end else begin : g_link
      assign dir_feed[j]    = dir_link[j-1];
      assign shadow_feed[j] = shadow_link[j-1];
    end

    if (j == LANES - 1) begin : g_tail
      assign unused_chain_end = dir_link[j];
    end

    cor_lane u_lane (
      .rst_n        (rst_n),
      .chain_clk    (chain_clk[j / 8]),
      .mac_clk      (mac_clk[j / 8]),
      .acc_even_clk (acc_even_clk[j / 8]),
      .acc_odd_clk  (acc_odd_clk[j / 8]),
      .shadow_clk   (shadow_clk[j / 8]),
      .clear        (group_clear[j / 8]),
      .dir_in       (dir_feed[j]),
      .dir_out      (dir_link[j]),
      .ref_i_times  (group_ref_i_times[j / 8]),
      .ref_q_times  (group_ref_q_times[j / 8]),
      .odd          (group_second[j / 8]),
      .add_even     (group_add_even[j / 8]),
      .add_odd      (group_add_odd[j / 8]),
      .shadow_load  (shadow_load[j / 8]),
      .shadow_in    (shadow_feed[j]),
      .shadow_out   (shadow_link[j])
    );

  end

  // drain
  // The last group sits next to the drain, so its load strobe starts the drain.
  assign drain_loaded = group_load[GROUPS-1];

  cor_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .srst          (srst),
    .scan_en       (scan_en),
    .dump          (cor_valid & cor_last_sub),
    .dump_last_map (cor_last_map),
    .dump_tag      (cor_tag),
    .loaded        (drain_loaded),
    .shadow        (shadow_link[LANES-1]),
    .shift         (drain_shift),
    .sub_wr_en     (sub_wr_en),
    .sub_wr_bank   (sub_wr_bank),
    .sub_wr_addr   (sub_wr_addr),
    .sub_wr_data   (sub_wr_data),
    .map_done      (map_done),
    .map_done_bank (map_done_bank),
    .map_done_tag  (map_done_tag)
  );

endmodule
