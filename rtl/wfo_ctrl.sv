// Frame builder. A frame starts at a byte slot when the readout half holds a
// frame and wf_enable is set, and then runs to its end. Each slot of four core
// cycles loads the next byte for the launch registers in its last cycle, two
// core cycles away from the launch edge on either side. A bin word is read in
// the slot before its high byte and serves both of its bytes.
module wfo_ctrl #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst,
  input  logic  [1:0] phase,
  input  logic        wf_enable,
  input  logic        frame_ready,
  input  logic  [7:0] frame_epoch,
  input  logic  [7:0] frame_m,
  input  logic  [3:0] frame_flags,
  input  logic [15:0] frame_drops,
  input  logic  [4:0] frame_out_shift,
  output logic        out_men,
  output logic        out_odd,
  output logic  [8:0] out_addr,
  input  logic [31:0] out_dout,
  output logic        frame_next,
  output logic  [7:0] data_next,
  output logic        frame_done,
  output logic [31:0] frame_count
);

  localparam logic [11:0] LAST_BYTE = 12'(8 + 64 * LANES - 1);
  localparam logic  [7:0] LAGS      = 8'(2 * LANES);

  logic        sending;
  logic        closing;
  logic [11:0] index;
  logic  [9:0] word;
  logic        slot_end;
  logic        last_byte;
  logic [31:0] shifted;
  logic [15:0] bin;
  logic  [7:0] byte_next;

  assign slot_end  = (phase == 2'd0);
  assign last_byte = (index == LAST_BYTE);

  // bin word read, lag = word[9:4], bin = word[3:0]
  assign out_men  = sending & (phase == 2'd1) & index[0] & (index >= 12'd7) & ~last_byte;
  assign out_odd  = word[4];
  assign out_addr = {word[9:5], word[3:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (srst) begin
      word <= '0;
    end else if (slot_end && !sending) begin
      word <= '0;
    end else if (out_men) begin
      word <= word + 10'd1;
    end
  end

  // bin after the output shift, clipped to 16 bits
  assign shifted = out_dout >> frame_out_shift;
  assign bin     = (shifted[31:16] != 16'd0) ? 16'hffff : shifted[15:0];

  // byte after the one on the port
  always_comb begin
    case (index)
      12'd0:   byte_next = LAGS;
      12'd1:   byte_next = frame_count[7:0];
      12'd2:   byte_next = frame_epoch;
      12'd3:   byte_next = {4'd0, frame_flags};
      12'd4:   byte_next = frame_m;
      12'd5:   byte_next = frame_drops[15:8];
      12'd6:   byte_next = frame_drops[7:0];
      default: byte_next = index[0] ? bin[15:8] : bin[7:0];
    endcase
  end

  // byte slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending    <= 1'b0;
      index      <= '0;
      frame_next <= 1'b0;
      data_next  <= '0;
    end else if (srst) begin
      sending    <= 1'b0;
      index      <= '0;
      frame_next <= 1'b0;
      data_next  <= '0;
    end else if (slot_end) begin
      if (sending) begin
        if (last_byte) begin
          sending    <= 1'b0;
          frame_next <= 1'b0;
          data_next  <= '0;
        end else begin
          index     <= index + 12'd1;
          data_next <= byte_next;
        end
      end else if (frame_ready && wf_enable) begin
        sending    <= 1'b1;
        index      <= '0;
        frame_next <= 1'b1;
        data_next  <= 8'he7;
      end
    end
  end

  // frame end, reported on the launch edge that takes wf_frame low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing    <= 1'b0;
      frame_done <= 1'b0;
    end else if (srst) begin
      closing    <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= closing & (phase == 2'd2);
      if (slot_end && sending && last_byte) begin
        closing <= 1'b1;
      end else if (phase == 2'd2) begin
        closing <= 1'b0;
      end
    end
  end

  // frames sent since soft reset, also the sequence number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (srst) begin
      frame_count <= '0;
    end else if (frame_done) begin
      frame_count <= frame_count + 32'd1;
    end
  end

endmodule
