// Map banks: one half (even and odd lags) is averaged while the other is read out
module map_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst,
  input  logic        avg_half,
  input  logic        avg_men,
  input  logic        avg_wen,
  input  logic        avg_odd,
  input  logic  [8:0] avg_addr,
  input  logic [31:0] avg_din,
  output logic [31:0] avg_dout,
  input  logic        out_men,
  input  logic        out_odd,
  input  logic  [8:0] out_addr,
  output logic [31:0] out_dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic  [8:0] bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] ram_dout0,
  output logic [31:0] ram_dout1,
  output logic [31:0] ram_dout2,
  output logic [31:0] ram_dout3
);

  logic [3:0]       averaging;
  logic [3:0]       men;
  logic [3:0]       wen;
  logic [3:0]       ren;
  logic [3:0] [8:0] addr;
  logic [1:0]       avg_select_d1;
  logic [1:0]       avg_select_d2;
  logic [1:0]       out_select_d1;
  logic [1:0]       out_select_d2;

  // port of each RAM
  // RAM i belongs to half i[1] and holds the lags of parity i[0].
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      averaging[i] = (avg_half == i[1]);
      if (averaging[i]) begin
        men[i]  = ~srst & avg_men & (avg_odd == i[0]);
        wen[i]  = avg_wen;
        ren[i]  = ~avg_wen;
        addr[i] = avg_addr;
      end else begin
        men[i]  = ~srst & out_men & (out_odd == i[0]);
        wen[i]  = 1'b0;
        ren[i]  = 1'b1;
        addr[i] = out_addr;
      end
    end
  end

  sram_512x32 u_map_ram0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men[0]),
    .wen       (wen[0]),
    .ren       (ren[0]),
    .addr      (addr[0]),
    .din       (avg_din),
    .dout      (ram_dout0),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_512x32 u_map_ram1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men[1]),
    .wen       (wen[1]),
    .ren       (ren[1]),
    .addr      (addr[1]),
    .din       (avg_din),
    .dout      (ram_dout1),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_512x32 u_map_ram2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men[2]),
    .wen       (wen[2]),
    .ren       (ren[2]),
    .addr      (addr[2]),
    .din       (avg_din),
    .dout      (ram_dout2),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_512x32 u_map_ram3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men[3]),
    .wen       (wen[3]),
    .ren       (ren[3]),
    .addr      (addr[3]),
    .din       (avg_din),
    .dout      (ram_dout3),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // read data of the RAM read last
  // The select is taken with the read and held like the read registers, so a
  // word stays readable until the next read of its port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_select_d1 <= '0;
      out_select_d1 <= '0;
    end else begin
      if (avg_men && !avg_wen) begin
        avg_select_d1 <= {avg_half, avg_odd};
      end
      if (out_men) begin
        out_select_d1 <= {~avg_half, out_odd};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_select_d2 <= '0;
      out_select_d2 <= '0;
    end else begin
      avg_select_d2 <= avg_select_d1;
      out_select_d2 <= out_select_d1;
    end
  end

  always_comb begin
    case (avg_select_d2)
      2'd0:    avg_dout = ram_dout0;
      2'd1:    avg_dout = ram_dout1;
      2'd2:    avg_dout = ram_dout2;
      default: avg_dout = ram_dout3;
    endcase
    case (out_select_d2)
      2'd0:    out_dout = ram_dout0;
      2'd1:    out_dout = ram_dout1;
      2'd2:    out_dout = ram_dout2;
      default: out_dout = ram_dout3;
    endcase
  end

endmodule
