// SPI frames cut short or broken by rst_n, and spi_miso outside a read's data bits
//
// Evaporite-GRC interface, section SPI: spi_miso returns the register during the 32 data bits of a read frame and
// is low at every other time; a frame that ends early does nothing, and the next frame after spi_cs_n has risen is
// accepted. Section Resets: spi_miso is low while rst_n is low. This bench cuts read frames inside their data bits
// while spi_miso is high, and breaks one with rst_n, and then checks spi_miso in the command and turnaround bits of
// the frames that follow, right after spi_cs_n falls and while spi_cs_n is high.
//
// Runs (+test=NAME): cut_read (reads cut after 1, 7 and 31 data bits, each followed by a whole read and a write),
// reset_read (rst_n low inside a read's data bits, then whole frames), first_frame (the first frame after power-up
// and rst_n). The last line is BENCH PASS, or BENCH FAIL after the first error.
`timescale 1ns/1ps

module spi_frames_tb;

  localparam logic [6:0] A_ID = 7'h00;
  localparam logic [6:0] A_IRQ_ENABLE = 7'h03;
  localparam logic [6:0] A_TRK_CARR_BASE = 7'h1A;
  localparam logic [6:0] A_TRK_CODE_WAIT = 7'h19;

  // SPI at 15 MHz, mosi launched 25 ns after the falling edge, spi_cs_n high for 50 ns or more between frames
  localparam real SCK_HALF = 33.334;
  localparam real MOSI_DELAY = 25.0;
  localparam real CS_GAP = 60.0;
  localparam real CORE_HALF = 4.1665;
  localparam real SMP_HALF = 8.333;
  localparam real WATCHDOG_NS = 400000.0;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [2:0] scan_in = 3'b000;
  logic smp_clk = 1'b0;
  logic [7:0] smp_pair = 8'h00;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire [2:0] scan_out;
  wire wf_clk;
  wire wf_frame;
  wire [7:0] wf_data;
  wire spi_miso;
  wire host_irq;

  evaporite dut (
    .core_clk (core_clk),
    .rst_n (rst_n),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .smp_clk (smp_clk),
    .smp_dir_i (smp_pair[7:6]),
    .smp_dir_q (smp_pair[5:4]),
    .smp_ref_i (smp_pair[3:2]),
    .smp_ref_q (smp_pair[1:0]),
    .wf_clk (wf_clk),
    .wf_frame (wf_frame),
    .wf_data (wf_data),
    .spi_sck (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .host_irq (host_irq)
  );

  // The clocks start once rst_n has fallen.
  bit clocks_on = 1'b0;
  always #(CORE_HALF) if (clocks_on) core_clk = ~core_clk;
  always #(SMP_HALF) if (clocks_on) smp_clk = ~smp_clk;

  string test_name = "cut_read";
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s at %0.3f ns", message, $realtime);
    $error("%s", message);
    $finish;
  endtask

  task automatic expect_low(input string where);
    checks++;
    if (spi_miso !== 1'b0) fail($sformatf("spi_miso %b %s, expected low", spi_miso, where));
  endtask

  // One frame of the given length. spi_miso is read before each rising edge, and must be low before bit
  // quiet_bits; it is also checked 1 ns after spi_cs_n falls and 1 ns after it rises. The frame ends half a period
  // after its last falling edge.
  task automatic spi_frame(input int bits, input logic [63:0] tx, output logic [63:0] rx, input int quiet_bits,
                           input string what);
    rx = 64'h0;
    #(CS_GAP);
    spi_cs_n = 1'b0;
    spi_mosi = tx[bits - 1];
    #1.0;
    expect_low($sformatf("1 ns after spi_cs_n fell for %s", what));
    #(SCK_HALF - 1.0);
    for (int i = 0; i < bits; i++) begin
      rx = {rx[62:0], spi_miso};
      if (i < quiet_bits) expect_low($sformatf("at bit %0d of %s", i, what));
      spi_sck = 1'b1;
      #(SCK_HALF);
      spi_sck = 1'b0;
      if (i + 1 < bits) begin
        #(MOSI_DELAY);
        spi_mosi = tx[bits - 2 - i];
        #(SCK_HALF - MOSI_DELAY);
      end
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #1.0;
    expect_low($sformatf("1 ns after spi_cs_n rose after %s", what));
  endtask

  task automatic reg_write(input logic [6:0] addr, input logic [31:0] data);
    logic [63:0] rx;
    spi_frame(40, {24'h0, 1'b1, addr, data}, rx, 40, $sformatf("a write of 0x%02h", addr));
    // the write lands in the core a few core cycles after the frame
    #100.0;
  endtask

  task automatic reg_read(input logic [6:0] addr, output logic [31:0] data);
    logic [63:0] rx;
    spi_frame(48, {16'h0, 1'b0, addr, 8'h00, 32'h0}, rx, 16, $sformatf("a read of 0x%02h", addr));
    data = rx[31:0];
  endtask

  // a read frame that spi_cs_n ends after its first data_bits data bits
  task automatic cut_read(input logic [6:0] addr, input int data_bits);
    logic [63:0] rx;
    spi_frame(16 + data_bits, {16'h0, 1'b0, addr, 8'h00, 32'h0} >> (32 - data_bits), rx, 16,
              $sformatf("a read of 0x%02h cut after %0d data bits", addr, data_bits));
  endtask

  task automatic expect_read(input logic [6:0] addr, input logic [31:0] expected, input string why);
    logic [31:0] data;
    reg_read(addr, data);
    checks++;
    if (data !== expected) fail($sformatf("read of 0x%02h gave 0x%08h, expected 0x%08h (%s)", addr, data, expected, why));
  endtask

  task automatic expect_id();
    logic [31:0] data;
    reg_read(A_ID, data);
    checks++;
    if (data[31:8] !== 24'h455601) fail($sformatf("ID read 0x%08h, expected 0x455601 in bits 31:8", data));
  endtask

  task automatic release_reset();
    rst_n = 1'b0;
    #1.0;
    expect_low("while rst_n is low");
    #200.0;
    expect_low("while rst_n is low");
    rst_n = 1'b1;
    // spi_cs_n falls at least 50 ns after rst_n rises
    #100.0;
  endtask

  // spi_miso while spi_cs_n is high, between the frames
  always @(posedge core_clk) begin
    if (spi_cs_n === 1'b1 && spi_sck === 1'b0) begin
      checks++;
      if (spi_miso !== 1'b0) fail($sformatf("spi_miso %b while spi_cs_n is high", spi_miso));
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "cut_read";
    #5.0;
    rst_n = 1'b0;
    #5.0;
    clocks_on = 1'b1;
    release_reset();
    case (test_name)
      "first_frame": begin
        // the first frame after power-up and rst_n, then one after a second rst_n with no frame between
        expect_id();
        release_reset();
        expect_read(A_TRK_CARR_BASE, 32'h0, "reset value");
      end
      "cut_read": begin
        reg_write(A_TRK_CARR_BASE, 32'hFFFF_FFFF);
        reg_write(A_TRK_CODE_WAIT, 32'h0000_FFFF);
        expect_read(A_TRK_CARR_BASE, 32'hFFFF_FFFF, "written");
        for (int n = 0; n < 3; n++) begin
          int data_bits;
          data_bits = n == 0 ? 1 : n == 1 ? 7 : 31;
          cut_read(A_TRK_CARR_BASE, data_bits);
          expect_read(A_TRK_CODE_WAIT, 32'h0000_FFFF, "written, after a cut read");
          cut_read(A_TRK_CARR_BASE, data_bits);
          reg_write(A_IRQ_ENABLE, 32'h0000_0155 + data_bits);
          expect_read(A_IRQ_ENABLE, 32'h0000_0155 + data_bits, "written after a cut read");
        end
        cut_read(A_TRK_CARR_BASE, 16);
        expect_id();
      end
      "reset_read": begin
        logic [7:0] command;
        command = {1'b0, A_TRK_CARR_BASE};
        reg_write(A_TRK_CARR_BASE, 32'hFFFF_FFFF);
        // a read whose data bits are under way when rst_n falls, with spi_sck stopped low and spi_cs_n low
        #(CS_GAP);
        spi_cs_n = 1'b0;
        #(SCK_HALF);
        for (int i = 0; i < 20; i++) begin
          spi_mosi = (i < 8) ? command[7 - i] : 1'b0;
          #(SCK_HALF - MOSI_DELAY);
          spi_sck = 1'b1;
          #(SCK_HALF);
          spi_sck = 1'b0;
          #(MOSI_DELAY);
        end
        checks++;
        if (spi_miso !== 1'b1) fail($sformatf("spi_miso %b in the 5th data bit of a read of all ones", spi_miso));
        rst_n = 1'b0;
        #1.0;
        expect_low("1 ns after rst_n fell inside a read");
        #200.0;
        expect_low("while rst_n is low inside a read");
        spi_cs_n = 1'b1;
        #100.0;
        rst_n = 1'b1;
        #100.0;
        expect_read(A_TRK_CARR_BASE, 32'h0, "reset value after rst_n");
        reg_write(A_TRK_CARR_BASE, 32'h8000_0001);
        expect_read(A_TRK_CARR_BASE, 32'h8000_0001, "written after rst_n");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d checks of spi_miso and read data", checks);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
