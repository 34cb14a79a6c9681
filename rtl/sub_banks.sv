// Sub-sum banks: the drain fills one 512x64 bank while the transform reads the other
module sub_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst,
  input  logic        sub_wr_en,
  input  logic        sub_wr_bank,
  input  logic  [8:0] sub_wr_addr,
  input  logic [63:0] sub_wr_data,
  input  logic        sub_rd_en,
  input  logic        sub_rd_bank,
  input  logic  [8:0] sub_rd_addr,
  output logic [63:0] sub_rd_data,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic  [8:0] bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] ram_dout0,
  output logic [63:0] ram_dout1
);

  logic [1:0] write;
  logic [1:0] read;
  logic [1:0] men;
  logic       bank_d1;
  logic       bank_d2;

  // bank select
  // A drain write wins a collision so that no sub-sum is lost; the transform
  // never reads the bank being filled in normal operation.
  assign write[0] = sub_wr_en & ~sub_wr_bank;
  assign write[1] = sub_wr_en & sub_wr_bank;
  assign read[0]  = sub_rd_en & ~sub_rd_bank & ~write[0];
  assign read[1]  = sub_rd_en & sub_rd_bank & ~write[1];
  assign men[0]   = ~srst & (write[0] | read[0]);
  assign men[1]   = ~srst & (write[1] | read[1]);

  sram_512x64 u_sub_ram0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men[0]),
    .wen       (write[0]),
    .ren       (read[0]),
    .addr      (write[0] ? sub_wr_addr : sub_rd_addr),
    .din       (sub_wr_data),
    .dout      (ram_dout0),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_512x64 u_sub_ram1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men[1]),
    .wen       (write[1]),
    .ren       (read[1]),
    .addr      (write[1] ? sub_wr_addr : sub_rd_addr),
    .din       (sub_wr_data),
    .dout      (ram_dout1),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // read data of the bank read two cycles ago
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_d1 <= 1'b0;
      bank_d2 <= 1'b0;
    end else begin
      bank_d1 <= sub_rd_bank;
      bank_d2 <= bank_d1;
      assert (!(sub_rd_en && sub_wr_en && !srst && sub_rd_bank == sub_wr_bank))
        else $error("sub_banks: read and write of one bank in the same cycle");
    end
  end

  assign sub_rd_data = bank_d2 ? ram_dout1 : ram_dout0;

endmodule
