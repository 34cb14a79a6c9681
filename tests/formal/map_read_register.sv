// A read register that also loads on functional reads while bist_en is high holds the same word
module map_read_register (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       men,
  input  logic       wen,
  input  logic       ren,
  input  logic [1:0] addr,
  input  logic [3:0] din,
  input  logic       bist_en,
  input  logic       bist_men,
  input  logic       bist_wen,
  input  logic       bist_ren,
  input  logic [1:0] bist_addr,
  input  logic [3:0] bist_din
);

  logic [3:0] macro_dout;
  logic       read_strobe;
  logic       wide_strobe;
  logic [3:0] read_word;
  logic [3:0] wide_word;
  logic       loaded;

  // kit model at a reduced size; the claim does not depend on it
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (4),
    .P_ADDR_WIDTH (2)
  ) u_macro (
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_BM        (4'hf),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_CLK       (clk),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BIST_EN   (bist_en),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (4'hf),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_CLK  (clk)
  );

  // the wrapper's read register and one whose strobe ignores bist_en on the functional port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_strobe <= 1'b0;
      wide_strobe <= 1'b0;
      read_word   <= '0;
      wide_word   <= '0;
      loaded      <= 1'b0;
    end else begin
      read_strobe <= (men & ren & ~bist_en) | (bist_men & bist_ren & bist_en);
`ifdef NO_BIST_READS
      wide_strobe <= men & ren & ~bist_en;
`else
      wide_strobe <= (men & ren) | (bist_men & bist_ren & bist_en);
`endif
      if (read_strobe) begin
        read_word <= macro_dout;
        loaded    <= 1'b1;
      end
      if (wide_strobe) begin
        wide_word <= macro_dout;
      end
    end
  end

  initial assume (!rst_n);

  // Only rst_n clears the register and not the macro's output latch, so the two may differ until
  // the first read after a reset.
  always @(posedge clk) begin
`ifdef FROM_RESET
    assert (read_word == wide_word);
`else
    if (loaded) assert (read_word == wide_word);
`endif
  end

endmodule
