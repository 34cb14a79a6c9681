// Bridge fault on the RTL: A_DOUT bits 4 and 5 of map bank 1 wired-AND at the macro's output
`timescale 1ns/1ps

module bist_bridge_rtl;

  // The forced net is the macro's own A_DOUT, so both bits are taken from the output register of the
  // kit's behavioural model behind it.
  initial begin
    force bist_tb.dut.u_core.u_map_banks.u_map_ram1.macro_dout[4] =
      bist_tb.dut.u_core.u_map_banks.u_map_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[4]
      & bist_tb.dut.u_core.u_map_banks.u_map_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[5];
    force bist_tb.dut.u_core.u_map_banks.u_map_ram1.macro_dout[5] =
      bist_tb.dut.u_core.u_map_banks.u_map_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[4]
      & bist_tb.dut.u_core.u_map_banks.u_map_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[5];
    $display("BIST BRIDGE u_map_ram1 A_DOUT[4] and A_DOUT[5], wired-AND");
  end

endmodule

bind bist_tb bist_bridge_rtl u_bridge ();
