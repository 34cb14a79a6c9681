// Counts of the cycles in which mutants 21, 26 and 98 act, taken on the design
module mutant_activity (
  input logic core_clk
);

  longint clear_ends = 0;
  longint step_held = 0;
  longint cache_hits = 0;
  longint bist_word_hits = 0;
  logic   clear_q = 1'b0;
  logic   bist_word = 1'b0;

  always @(posedge core_clk) begin
    // mutant 21: one extra group 0 load after every end of group_clear
    if (clear_q && !evaporite_tb.dut.u_core.u_cor.group_clear[0]) clear_ends++;
    clear_q <= evaporite_tb.dut.u_core.u_cor.group_clear[0];

    // mutant 26: step clocked while the design's gate is shut
    if (!(evaporite_tb.dut.u_core.u_dop.u_ctrl.srst || evaporite_tb.dut.u_core.u_dop.u_ctrl.accept
          || evaporite_tb.dut.u_core.u_dop.u_ctrl.sub_rd_en)) step_held++;

    // mutant 98: a read in place of every hit
    if (evaporite_tb.dut.u_core.u_dly.valid_1 && !evaporite_tb.dut.u_core.u_dly.zero_1
        && !evaporite_tb.dut.u_core.u_dly.pack_1 && !evaporite_tb.dut.u_core.u_dly.srst
        && evaporite_tb.dut.u_core.u_dly.hit) begin
      cache_hits++;
      if (bist_word && !evaporite_tb.dut.u_core.u_dly.bist_en) bist_word_hits++;
    end

    // hits after a BIST, served by a read register that a BIST read loaded last
    if (evaporite_tb.dut.u_core.u_dly.u_dly_ram.men && evaporite_tb.dut.u_core.u_dly.u_dly_ram.ren
        && !evaporite_tb.dut.u_core.u_dly.bist_en)
      bist_word <= 1'b0;
    else if (evaporite_tb.dut.u_core.u_dly.bist_men && evaporite_tb.dut.u_core.u_dly.bist_ren
             && evaporite_tb.dut.u_core.u_dly.bist_en)
      bist_word <= 1'b1;
  end

  final
    $display("MUTANT ACTIVITY: group_clear ends %0d, cycles with the step gate shut %0d, delay line cache hits %0d (%0d after a BIST)",
             clear_ends, step_held, cache_hits, bist_word_hits);

endmodule

bind evaporite_tb mutant_activity u_mutant_activity (.core_clk(core_clk));
