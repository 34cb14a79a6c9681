// Doppler transform, power detection and map averaging
module dop_top #(
  parameter int LANES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    srst,
  input  logic                    map_done,
  input  logic                    map_done_bank,
  input  evaporite_pkg::map_tag_t map_done_tag,
  output logic                    sub_rd_en,
  output logic                    sub_rd_bank,
  output logic              [8:0] sub_rd_addr,
  input  logic             [63:0] sub_rd_data,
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

  evaporite_pkg::map_tag_t map_tag;
  logic                    map_start;
  logic                    map_written;
  logic                    word_valid;
  logic                    word_load;
  logic                    word_end;
  logic              [1:0] word_turn;
  logic              [3:0] group_twiddle;
  logic                    group_first;
  logic                    group_last;
  logic                    mag_valid;
  logic              [1:0] mag_slot;
  logic             [19:0] mag;
  logic                    read_request;
  logic                    read_odd;
  logic                    power_valid;
  logic                    power_odd;
  logic             [31:0] power;
  logic                    power_sat;
  logic              [2:0] unused_sub_shift;

  // the sub-sum shift was applied by the drain
  assign unused_sub_shift = map_tag.sub_shift;

  dop_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .srst          (srst),
    .map_done      (map_done),
    .map_done_bank (map_done_bank),
    .map_done_tag  (map_done_tag),
    .map_written   (map_written),
    .sub_rd_en     (sub_rd_en),
    .sub_rd_bank   (sub_rd_bank),
    .sub_rd_addr   (sub_rd_addr),
    .map_start     (map_start),
    .map_tag       (map_tag),
    .word_valid    (word_valid),
    .word_load     (word_load),
    .word_end      (word_end),
    .word_turn     (word_turn),
    .group_twiddle (group_twiddle),
    .group_first   (group_first),
    .group_last    (group_last)
  );

  dop_dft u_dft (
    .clk           (clk),
    .rst_n         (rst_n),
    .srst          (srst),
    .word          (sub_rd_data),
    .word_valid    (word_valid),
    .word_load     (word_load),
    .word_end      (word_end),
    .word_turn     (word_turn),
    .group_twiddle (group_twiddle),
    .group_first   (group_first),
    .group_last    (group_last),
    .mag_valid     (mag_valid),
    .mag_slot      (mag_slot),
    .mag           (mag)
  );

  dop_power u_power (
    .clk          (clk),
    .rst_n        (rst_n),
    .srst         (srst),
    .mag_valid    (mag_valid),
    .mag_slot     (mag_slot),
    .mag          (mag),
    .pwr_shift    (map_tag.pwr_shift),
    .read_request (read_request),
    .read_odd     (read_odd),
    .power_valid  (power_valid),
    .power_odd    (power_odd),
    .power        (power),
    .power_sat    (power_sat)
  );

  dop_avg #(
    .LANES (LANES)
  ) u_avg (
    .clk             (clk),
    .rst_n           (rst_n),
    .srst            (srst),
    .map_start       (map_start),
    .map_restart     (map_tag.restart),
    .map_avg_m       (map_tag.avg_m),
    .map_drops       (map_tag.drops),
    .map_epoch       (map_tag.epoch),
    .map_out_shift   (map_tag.out_shift),
    .read_request    (read_request),
    .read_odd        (read_odd),
    .power_valid     (power_valid),
    .power_odd       (power_odd),
    .power           (power),
    .power_sat       (power_sat),
    .map_written     (map_written),
    .avg_half        (avg_half),
    .avg_men         (avg_men),
    .avg_wen         (avg_wen),
    .avg_odd         (avg_odd),
    .avg_addr        (avg_addr),
    .avg_din         (avg_din),
    .avg_dout        (avg_dout),
    .frame_done      (frame_done),
    .frame_ready     (frame_ready),
    .frame_epoch     (frame_epoch),
    .frame_m         (frame_m),
    .frame_flags     (frame_flags),
    .frame_drops     (frame_drops),
    .frame_out_shift (frame_out_shift),
    .avg_sat         (avg_sat),
    .avg_drop        (avg_drop),
    .map_count       (map_count),
    .avg_drop_count  (avg_drop_count)
  );

endmodule
