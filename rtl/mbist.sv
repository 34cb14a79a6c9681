// March C- memory test of all seven SRAMs at once through their BIST ports
//
// On start we wait 16 cycles for the datapath, already in soft reset, to let go of the memories,
// then raise bist_en and run up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0) with
// solid backgrounds, one operation a cycle. bist_men stays low in the cycle before and the cycle
// after each change of bist_en. Every read is compared two cycles later, when the read register
// beside the macro holds it, and a mismatch sets that memory's bit in fail_map.
module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [6:0]  fail_map,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [63:0] bist_din,
  input  logic [31:0] dly_dout,
  input  logic [63:0] sub0_dout,
  input  logic [63:0] sub1_dout,
  input  logic [31:0] map0_dout,
  input  logic [31:0] map1_dout,
  input  logic [31:0] map2_dout,
  input  logic [31:0] map3_dout
);

  localparam logic [3:0] WAIT_LAST    = 4'd15;
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    RUN,
    LEAVE,
    CLOSE,
    DRAIN
  } state_t;

  state_t      state;
  logic [3:0]  wait_count;
  logic [2:0]  element;
  logic [8:0]  step;
  logic        second_op;
  logic        two_ops;
  logic        descending;
  logic        op_read;
  logic        op_data;
  logic        last_op;
  logic        write_bit;
  logic        expect_bit;
  logic [1:0]  check_valid;
  logic [1:0]  check_bit;
  logic [6:0]  mismatch;

  // March C- elements: 0 and 5 have one operation, the others a read and then a write.
  // Elements 3 and 4 run down the addresses. Reads expect 1 in elements 2 and 4, writes store 1
  // in elements 1 and 3.
  assign two_ops    = (element != 3'd0) & (element != ELEMENT_LAST);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_read    = (element != 3'd0) & ~second_op;
  assign op_data    = op_read ? ((element == 3'd2) | (element == 3'd4)) : ((element == 3'd1) | (element == 3'd3));
  assign last_op    = (element == ELEMENT_LAST) & (step == 9'd511);

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      busy       <= 1'b0;
      done       <= 1'b0;
      bist_en    <= 1'b0;
      wait_count <= '0;
      element    <= '0;
      step       <= '0;
      second_op  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state      <= WAIT;
            busy       <= 1'b1;
            wait_count <= '0;
            element    <= '0;
            step       <= '0;
            second_op  <= 1'b0;
          end
        end
        WAIT: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == WAIT_LAST) begin
            state   <= RUN;
            bist_en <= 1'b1;
          end
        end
        RUN: begin
          if (last_op) begin
            state <= LEAVE;
          end else if (two_ops & ~second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            step      <= step + 9'd1;
            if (step == 9'd511) begin
              element <= element + 3'd1;
            end
          end
        end
        LEAVE: begin
          state <= CLOSE;
        end
        CLOSE: begin
          state   <= DRAIN;
          bist_en <= 1'b0;
        end
        DRAIN: begin
          state <= IDLE;
          busy  <= 1'b0;
          done  <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Registered memory pins. The first access follows the cycle in which bist_en rises, and the
  // last one precedes the idle cycle before bist_en falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_addr  <= '0;
      write_bit  <= 1'b0;
      expect_bit <= 1'b0;
    end else if (state == RUN) begin
      bist_men   <= 1'b1;
      bist_wen   <= ~op_read;
      bist_ren   <= op_read;
      bist_addr  <= descending ? ~step : step;
      write_bit  <= ~op_read & op_data;
      expect_bit <= op_data;
    end else begin
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      write_bit  <= 1'b0;
    end
  end

  assign bist_din = {64{write_bit}};

  // read check, aligned with the read register two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_bit   <= '0;
    end else begin
      check_valid <= {check_valid[0], bist_men & bist_ren};
      check_bit   <= {check_bit[0], expect_bit};
    end
  end

  assign mismatch[0] = dly_dout  != {32{check_bit[1]}};
  assign mismatch[1] = sub0_dout != {64{check_bit[1]}};
  assign mismatch[2] = sub1_dout != {64{check_bit[1]}};
  assign mismatch[3] = map0_dout != {32{check_bit[1]}};
  assign mismatch[4] = map1_dout != {32{check_bit[1]}};
  assign mismatch[5] = map2_dout != {32{check_bit[1]}};
  assign mismatch[6] = map3_dout != {32{check_bit[1]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_map <= '0;
    end else if ((state == IDLE) & start) begin
      fail_map <= '0;
    end else if (check_valid[1]) begin
      fail_map <= fail_map | mismatch;
    end
  end

  assign fail = |fail_map;

endmodule
