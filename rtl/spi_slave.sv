// SPI mode 0 slave and its crossing into the core clock
//
// The sck side counts the bits of a frame, takes the command byte and shifts the data. At the 40th
// bit of a write it loads a held copy of address and data and toggles a request; at the 8th bit of a
// read it holds the address and toggles a read request. Only the bit counter and framing state are
// cleared by spi_cs_n, so a write that has finished crosses safely even if spi_cs_n rises at once.
// The core side takes requests only while armed, that is after it has seen spi_cs_n high since rst_n
// was released, and returns read data in a holding register that sck loads at the 16th bit.
module spi_slave (
  input  logic        sck,
  input  logic        spi_rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        clk,
  input  logic        rst_n,
  output logic        wr_req,
  output logic [6:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        rd_req,
  output logic [6:0]  rd_addr,
  input  logic [31:0] rd_data
);

  localparam logic [5:0] COMMAND_LAST = 6'd7;
  localparam logic [5:0] DATA_FIRST   = 6'd16;
  localparam logic [5:0] WRITE_LAST   = 6'd39;
  localparam logic [5:0] READ_END     = 6'd48;
  localparam logic [5:0] COUNT_MAX    = 6'd63;

  logic        frame_rst_n;
  logic [5:0]  bit_count;
  logic [7:0]  command;
  logic [31:0] shift;
  logic        write_done;
  logic        read_issue;
  logic        read_load;
  logic        data_phase;
  logic        miso_bit;
  logic        cs_high;
  logic        armed;
  logic        write_pulse;
  logic        read_pulse;
  logic        read_capture;
  logic [31:0] read_hold;

  // Framing state is held by rst_n, and by spi_cs_n high once the core is armed. Holding it only
  // from arming on gives this net a falling edge after power-up, which a simulator needs if rst_n
  // was low from the start, and costs nothing because sck does not run while spi_cs_n is high.
  // In scan only rst_n acts, to keep the chain from sticking at reset values.
  assign frame_rst_n = spi_rst_n & (test_mode | ~spi_cs_n | ~armed);

  // bit counter, stops at its maximum so extra bits do nothing
  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
    end else if (bit_count != COUNT_MAX) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  // frame decode
  assign write_done = command[7] & (bit_count == WRITE_LAST);
  assign read_issue = ~shift[6] & (bit_count == COMMAND_LAST);
  assign read_load  = ~command[7] & (bit_count == DATA_FIRST - 6'd1);
  assign data_phase = ~command[7] & (bit_count >= DATA_FIRST) & (bit_count < READ_END);

  // command byte
  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      command <= '0;
    end else if (bit_count == COMMAND_LAST) begin
      command <= {shift[6:0], spi_mosi};
    end
  end

  // shift register, also the read data shifter in the data phase
  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift <= '0;
    end else if (read_load) begin
      shift <= read_hold;
    end else begin
      shift <= {shift[30:0], spi_mosi};
    end
  end

  // spi_miso changes on the falling edge, and is forced low outside a frame
  always_ff @(negedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_bit <= 1'b0;
    end else begin
      miso_bit <= data_phase & shift[31];
    end
  end

  assign spi_miso = miso_bit & ~spi_cs_n & spi_rst_n;

  // Held request words, cleared by rst_n only. They change only at the end of the next frame of
  // the same kind, long after the core has taken them.
  always_ff @(posedge sck or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      wr_addr <= '0;
      wr_data <= '0;
    end else if (write_done) begin
      wr_addr <= command[6:0];
      wr_data <= {shift[30:0], spi_mosi};
    end
  end

  always_ff @(posedge sck or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      rd_addr <= '0;
    end else if (read_issue) begin
      rd_addr <= {shift[5:0], spi_mosi};
    end
  end

  // requests into the core
  sync_pulse u_write_sync (
    .src_clk   (sck),
    .src_rst_n (spi_rst_n),
    .src_pulse (write_done),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .dst_pulse (write_pulse)
  );

  sync_pulse u_read_sync (
    .src_clk   (sck),
    .src_rst_n (spi_rst_n),
    .src_pulse (read_issue),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .dst_pulse (read_pulse)
  );

  // Arming. The request toggles change at least half an sck period before spi_cs_n can rise, and
  // both pass equal synchronizers, so a frame that began unarmed has its requests seen, and
  // dropped, before its own spi_cs_n high can arm the core.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_cs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_high)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (cs_high) begin
      armed <= 1'b1;
    end
  end

  assign wr_req = write_pulse & armed;
  assign rd_req = read_pulse & armed;

  // read data, taken the cycle after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= 1'b0;
    end else begin
      read_capture <= rd_req;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold <= '0;
    end else if (read_capture) begin
      read_hold <= rd_data;
    end
  end

endmodule
