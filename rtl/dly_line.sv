// Direct-sample delay line of 4,096 samples in u_dly_ram, eight samples a word.
// A completed word is written two cycles after its last pair, and the word holding x(n - d(n)) is read
// one cycle after pair n. Pairs are at least two cycles apart, so every completed word is already in
// the RAM when it is read, and only delays that reach into the word still being packed are served from
// the packing register. The RAM's read register doubles as a one-word cache, so a steady delay costs
// one read per eight pairs, and c(n) leaves four cycles after pair_valid.
module dly_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        pair_valid,
  input  logic [3:0]  pair_dir,
  input  logic [11:0] dly_int,
  output logic        dly_valid,
  output logic [3:0]  dly_c,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_dout
);

  logic [11:0]     wr_idx;
  logic            primed;
  logic [7:0][3:0] pack;
  logic [7:0][3:0] pack_now;
  logic [2:0]      pos;
  logic [11:0]     src;
  logic            src_zero;
  logic            src_pack;
  logic            front_clk;

  logic            valid_1;
  logic            valid_2;
  logic            valid_3;
  logic [8:0]      word_1;
  logic [2:0]      sel_1;
  logic            zero_1;
  logic            pack_1;
  logic [3:0]      sample_1;
  logic [2:0]      sel_3;
  logic            zero_3;
  logic            pack_3;
  logic [3:0]      sample_3;

  logic            write_1;
  logic            write_2;
  logic            write;
  logic [8:0]      write_word;
  logic            read;
  logic            hit;
  logic            cache_valid;
  logic [8:0]      cache_word;
  logic            ram_men;
  logic [8:0]      ram_addr;
  logic [31:0]     ram_dout;

  // source of x(n - d) for the pair presented now
  assign pos      = wr_idx[2:0];
  assign src      = wr_idx - dly_int;
  assign src_zero = ~primed & (dly_int > wr_idx);
  assign src_pack = (dly_int <= {9'd0, pos});

  always_comb begin
    pack_now = pack;
    pack_now[pos] = pair_dir;
  end

  // packing register, one gate per sample
  for (genvar k = 0; k < 8; k++) begin : g_pack
    logic       sample_clk;
    logic [3:0] sample;

    clock_gate u_gate (
      .clk     (clk),
      .en      ((pair_valid && (pos == 3'(k))) || srst),
      .test_en (scan_en),
      .gclk    (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample <= '0;
      end else begin
        sample <= pair_dir;
      end
    end

    assign pack[k] = sample;
  end

  // write point and first stage
  clock_gate u_front_gate (
    .clk     (clk),
    .en      (pair_valid | srst),
    .test_en (scan_en),
    .gclk    (front_clk)
  );

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_idx <= '0;
      primed <= 1'b0;
    end else if (srst) begin
      wr_idx <= '0;
      primed <= 1'b0;
    end else begin
      wr_idx <= wr_idx + 12'd1;
      if (wr_idx == 12'hFFF) begin
        primed <= 1'b1;
      end
    end
  end

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_1   <= '0;
      sel_1    <= '0;
      zero_1   <= 1'b0;
      pack_1   <= 1'b0;
      sample_1 <= '0;
    end else begin
      word_1   <= src[11:3];
      sel_1    <= src[2:0];
      zero_1   <= src_zero;
      pack_1   <= src_pack;
      sample_1 <= pack_now[src[2:0]];
    end
  end

  // stage valids and the write schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_3   <= 1'b0;
      dly_valid <= 1'b0;
      write_1   <= 1'b0;
      write_2   <= 1'b0;
    end else if (srst) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_3   <= 1'b0;
      dly_valid <= 1'b0;
      write_1   <= 1'b0;
      write_2   <= 1'b0;
    end else begin
      valid_1   <= pair_valid;
      valid_2   <= valid_1;
      valid_3   <= valid_2;
      dly_valid <= valid_3;
      write_1   <= pair_valid && (pos == 3'd7);
      write_2   <= write_1;
    end
  end

  // RAM access, read one cycle after the pair and write one cycle later
  assign hit        = cache_valid && (cache_word == word_1);
  assign read       = valid_1 & ~zero_1 & ~pack_1 & ~hit & ~srst;
  assign write      = write_2 & ~srst;
  assign write_word = wr_idx[11:3] - 9'd1;
  assign ram_men    = read | write;
  assign ram_addr   = write ? write_word : word_1;

  // The read register holds the last word read until the next read. It serves as the cache and is
  // dropped when its address is written, because that word then belongs to the new lap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_valid <= 1'b0;
      cache_word  <= '0;
    end else if (srst) begin
      cache_valid <= 1'b0;
    end else if (read) begin
      cache_valid <= 1'b1;
      cache_word  <= word_1;
    end else if (write && (write_word == cache_word)) begin
      cache_valid <= 1'b0;
    end
  end

  sram_512x32 u_dly_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (ram_men),
    .wen       (write),
    .ren       (read),
    .addr      (ram_addr),
    .din       (pack),
    .dout      (ram_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  assign bist_dout = ram_dout;

  // third stage, when the read data is out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_3    <= '0;
      zero_3   <= 1'b0;
      pack_3   <= 1'b0;
      sample_3 <= '0;
    end else if (valid_2) begin
      sel_3    <= sel_1;
      zero_3   <= zero_1;
      pack_3   <= pack_1;
      sample_3 <= sample_1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dly_c <= '0;
    end else if (valid_3) begin
      if (zero_3) begin
        dly_c <= 4'd0;
      end else if (pack_3) begin
        dly_c <= sample_3;
      end else begin
        dly_c <= ram_dout[4*sel_3 +: 4];
      end
    end
  end

  // single port, a read and a write never meet
  assert property (@(posedge clk) disable iff (!rst_n) !(read && write))
    else $error("dly_line: read and write in the same cycle");

endmodule
