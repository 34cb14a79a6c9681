// Shared types of the Evaporite-GRC core
package evaporite_pkg;

  // settings that travel with a map from the correlator to the frame port
  typedef struct packed {
    logic [15:0] drops;
    logic [7:0]  epoch;
    logic [7:0]  avg_m;
    logic        restart;
    logic [3:0]  pwr_shift;
    logic [4:0]  out_shift;
    logic [2:0]  sub_shift;
  } map_tag_t;

  localparam int unsigned MIN_SUB_LEN = 500;

endpackage
