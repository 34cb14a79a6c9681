// Map averaging and the hand-over of completed averages to the frame port.
// Each bin power is added into the averaging half by a read-modify-write, even
// and odd lag in turn, under the settings of the map's own tag. When the map
// that completes an average has been written, the averaging half becomes the
// readout half if the frame port is free; otherwise the average is dropped.
module dop_avg #(
  parameter int LANES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    srst,
  input  logic                    map_start,
  input  logic                    map_restart,
  input  logic              [7:0] map_avg_m,
  input  logic             [15:0] map_drops,
  input  logic              [7:0] map_epoch,
  input  logic              [4:0] map_out_shift,
  input  logic                    read_request,
  input  logic                    read_odd,
  input  logic                    power_valid,
  input  logic                    power_odd,
  input  logic             [31:0] power,
  input  logic                    power_sat,
  output logic                    map_written,
  output logic                    avg_half,
  output logic                    avg_men,
  output logic                    avg_wen,
  output logic                    avg_odd,
  output logic              [8:0] avg_addr,
  output logic             [31:0] avg_din,
  input  logic             [31:0] avg_dout,
  input  logic                    frame_done,
  output logic                    frame_ready,
  output logic              [7:0] frame_epoch,
  output logic              [7:0] frame_m,
  output logic              [3:0] frame_flags,
  output logic             [15:0] frame_drops,
  output logic              [4:0] frame_out_shift,
  output logic                    avg_sat,
  output logic                    avg_drop,
  output logic             [31:0] map_count,
  output logic             [31:0] avg_drop_count
);

  localparam logic [8:0] LAST_ADDRESS = 9'(LANES * 16 - 1);

  logic  [7:0] maps_in_average;
  logic  [7:0] average_m;
  logic        new_average;
  logic  [7:0] count_now;
  logic        map_overwrites;
  logic        map_completes;
  logic [16:0] drops_total;
  logic [15:0] drops_sum;
  logic        average_saturated;
  logic        clipped;
  logic        dropped;
  logic [32:0] total;
  logic        add_sat;
  logic        saturation;
  logic [31:0] average;
  logic        write_valid;
  logic        write_odd;
  logic  [8:0] address;
  logic        last_write;
  logic        readout_free;
  logic        hand_over;
  logic        drop_now;
  logic [15:0] clip_mask;

  // average position of a new map
  assign average_m   = (map_avg_m == 8'd0) ? 8'd1 : map_avg_m;
  assign new_average = map_restart | (maps_in_average == 8'd0);
  assign count_now   = new_average ? 8'd1 : maps_in_average + 8'd1;
  assign drops_total = {1'b0, drops_sum} + {1'b0, map_drops};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maps_in_average <= '0;
      map_overwrites  <= 1'b0;
      map_completes   <= 1'b0;
      drops_sum       <= '0;
    end else if (srst) begin
      maps_in_average <= '0;
      map_overwrites  <= 1'b0;
      map_completes   <= 1'b0;
      drops_sum       <= '0;
    end else if (map_start) begin
      maps_in_average <= (count_now >= average_m) ? 8'd0 : count_now;
      map_overwrites  <= new_average;
      map_completes   <= (count_now >= average_m);
      if (new_average) begin
        drops_sum <= map_drops;
      end else if (drops_total[16]) begin
        drops_sum <= 16'hffff;
      end else begin
        drops_sum <= drops_total[15:0];
      end
    end
  end

  // read-modify-write
  // The old value was read two cycles before the power arrives. The first map
  // of an average overwrites it, so a restart discards a partial average.
  assign total      = {1'b0, avg_dout} + {1'b0, power};
  assign add_sat    = ~map_overwrites & total[32];
  assign saturation = power_valid & (power_sat | add_sat);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average <= '0;
    end else if (map_overwrites) begin
      average <= power;
    end else if (total[32]) begin
      average <= 32'hffff_ffff;
    end else begin
      average <= total[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_odd   <= 1'b0;
      avg_sat     <= 1'b0;
    end else if (srst) begin
      write_valid <= 1'b0;
      write_odd   <= 1'b0;
      avg_sat     <= 1'b0;
    end else begin
      write_valid <= power_valid;
      write_odd   <= power_odd;
      avg_sat     <= saturation;
      assert (!(read_request && write_valid))
        else $error("dop_avg: read and write of the averaging half in one cycle");
    end
  end

  // bin address, lane * 16 + bin, after the odd lag's write
  assign last_write = write_valid & write_odd & (address == LAST_ADDRESS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address     <= '0;
      map_written <= 1'b0;
    end else if (srst) begin
      address     <= '0;
      map_written <= 1'b0;
    end else begin
      map_written <= last_write;
      if (map_start) begin
        address <= '0;
      end else if (write_valid && write_odd) begin
        address <= address + 9'd1;
      end
    end
  end

  assign avg_men  = read_request | write_valid;
  assign avg_wen  = write_valid;
  assign avg_odd  = write_valid ? write_odd : read_odd;
  assign avg_addr = address;
  assign avg_din  = average;

  // flags of the average under way
  // A bin is clipped at output when A >> OUT_SHIFT exceeds 65,535, that is when
  // A has a bit set at 16 + OUT_SHIFT or above.
  assign clip_mask = 16'hffff << map_out_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_saturated <= 1'b0;
      clipped           <= 1'b0;
    end else if (srst) begin
      average_saturated <= 1'b0;
      clipped           <= 1'b0;
    end else if (map_start) begin
      average_saturated <= average_saturated & ~new_average;
      clipped           <= 1'b0;
    end else begin
      if (saturation) begin
        average_saturated <= 1'b1;
      end
      if (write_valid && map_completes && (average[31:16] & clip_mask) != 16'd0) begin
        clipped <= 1'b1;
      end
    end
  end

  // hand-over or drop of a completed average
  assign readout_free = ~frame_ready | frame_done;
  assign hand_over    = map_written & map_completes & readout_free;
  assign drop_now     = map_written & map_completes & ~readout_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_half    <= 1'b0;
      frame_ready <= 1'b0;
      dropped     <= 1'b0;
      avg_drop    <= 1'b0;
    end else if (srst) begin
      avg_half    <= 1'b0;
      frame_ready <= 1'b0;
      dropped     <= 1'b0;
      avg_drop    <= 1'b0;
    end else begin
      avg_drop <= drop_now;
      if (hand_over) begin
        avg_half    <= ~avg_half;
        frame_ready <= 1'b1;
        dropped     <= 1'b0;
      end else begin
        if (frame_done) begin
          frame_ready <= 1'b0;
        end
        if (drop_now) begin
          dropped <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_epoch     <= '0;
      frame_m         <= '0;
      frame_flags     <= '0;
      frame_drops     <= '0;
      frame_out_shift <= '0;
    end else if (hand_over && !srst) begin
      frame_epoch     <= map_epoch;
      frame_m         <= average_m;
      frame_flags     <= {dropped, (drops_sum != 16'd0), clipped, average_saturated};
      frame_drops     <= drops_sum;
      frame_out_shift <= map_out_shift;
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_count      <= '0;
      avg_drop_count <= '0;
    end else if (srst) begin
      map_count      <= '0;
      avg_drop_count <= '0;
    end else begin
      if (map_written) begin
        map_count <= map_count + 32'd1;
      end
      if (drop_now && avg_drop_count != 32'hffff_ffff) begin
        avg_drop_count <= avg_drop_count + 32'd1;
      end
    end
  end

endmodule
