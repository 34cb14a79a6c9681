// Sample FIFO from the sample clock into the core clock, eight entries with Gray pointers.
// Each sample clock edge captures the pad pair straight into the entry under the write pointer, or
// drops and counts it when the FIFO is full. We keep no capture stage in front of the entries, so a
// pair taken in during soft reset always lands in the FIFO and is flushed, even when the sample clock
// stops right after it. Soft reset moves the read pointer onto the synchronized write pointer and
// needs no sample clock.
module smp_fifo (
  input  logic       smp_clk,
  input  logic       smp_rst_n,
  input  logic [1:0] smp_dir_i,
  input  logic [1:0] smp_dir_q,
  input  logic [1:0] smp_ref_i,
  input  logic [1:0] smp_ref_q,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       srst,
  input  logic       scan_en,
  input  logic       pop,
  output logic       empty,
  output logic [7:0] head,
  output logic [2:0] drop_inc
);

  function automatic logic [3:0] bin_to_gray4(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray_to_bin4(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [7:0] gray_to_bin8(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [7:0] pad_pair;
  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_smp;
  logic       full;
  logic       write;
  logic       drop;
  logic [7:0] drop_gray;
  logic [7:0] drop_bin;
  logic [7:0][7:0] entry;

  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_core;
  logic [7:0] drop_gray_core;
  logic [7:0] drop_total;
  logic [7:0] drop_seen;
  logic [7:0] drop_step;

  // write pointer and drop count
  sync_2ff #(.WIDTH(4)) u_rd_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_smp)
  );

  assign full  = (wr_gray == {~rd_gray_smp[3:2], rd_gray_smp[1:0]});
  assign write = ~full;
  assign drop  = full;

  assign drop_bin = gray_to_bin8(drop_gray);

  // Pointers are kept as Gray registers alone, so that no state can hold two views of one pointer.
  assign wr_bin = gray_to_bin4(wr_gray);

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      wr_gray   <= '0;
      drop_gray <= '0;
    end else begin
      if (write) begin
        wr_gray <= bin_to_gray4(wr_bin + 4'd1);
      end
      if (drop) begin
        drop_gray <= (drop_bin + 8'd1) ^ ((drop_bin + 8'd1) >> 1);
      end
    end
  end

  // capture into the entries, one clock gate each
  assign pad_pair = {smp_dir_i, smp_dir_q, smp_ref_i, smp_ref_q};

  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic       entry_clk;
    logic [7:0] value;

    clock_gate u_gate (
      .clk     (smp_clk),
      .en      (write && (wr_bin[2:0] == 3'(k))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge smp_rst_n) begin
      if (!smp_rst_n) begin
        value <= '0;
      end else begin
        value <= pad_pair;
      end
    end

    assign entry[k] = value;
  end

  // read side
  sync_2ff #(.WIDTH(4)) u_wr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray),
    .q     (wr_gray_core)
  );

  assign empty = (rd_gray == wr_gray_core);
  assign head  = entry[rd_bin[2:0]];

  assign rd_bin = gray_to_bin4(rd_gray);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_gray <= '0;
    end else if (srst) begin
      rd_gray <= wr_gray_core;
    end else if (pop && !empty) begin
      rd_gray <= bin_to_gray4(rd_bin + 4'd1);
    end
  end

  // drops seen in the core
  sync_2ff #(.WIDTH(8)) u_drop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drop_gray),
    .q     (drop_gray_core)
  );

  assign drop_total = gray_to_bin8(drop_gray_core);
  assign drop_step  = drop_total - drop_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen <= '0;
      drop_inc  <= '0;
    end else begin
      drop_seen <= drop_total;
      drop_inc  <= (drop_step > 8'd7) ? 3'd7 : drop_step[2:0];
    end
  end

endmodule
