// One correlator lane: lags 2j and 2j+1 on one shared complex multiply-accumulate.
// In the first cycle of a pair's slot the product uses the even chain position
// c(n-2j), in the second the odd one c(n-2j-1). A product is registered and added
// into its own accumulator a cycle later, and both accumulators are copied into
// the shadow word, which then shifts lane to lane towards the drain.
module cor_lane (
  input  logic             rst_n,
  input  logic             chain_clk,
  input  logic             mac_clk,
  input  logic             acc_even_clk,
  input  logic             acc_odd_clk,
  input  logic             shadow_clk,
  input  logic             clear,
  input  logic       [3:0] dir_in,
  output logic       [3:0] dir_out,
  input  logic [3:0] [6:0] ref_i_times,
  input  logic [3:0] [6:0] ref_q_times,
  input  logic             odd,
  input  logic             add_even,
  input  logic             add_odd,
  input  logic             shadow_load,
  input  logic      [83:0] shadow_in,
  output logic      [83:0] shadow_out
);

  logic        [3:0] dir_even;
  logic        [3:0] dir_odd;
  logic        [3:0] dir;
  logic        [1:0] dir_i;
  logic        [1:0] dir_q;
  logic        [1:0] dir_q_negated;
  logic        [6:0] term_ii;
  logic        [6:0] term_qq;
  logic        [6:0] term_qi;
  logic        [6:0] term_iq;
  logic signed [7:0] product_i_next;
  logic signed [7:0] product_q_next;
  logic signed [7:0] product_i;
  logic signed [7:0] product_q;
  logic signed [20:0] base_i;
  logic signed [20:0] base_q;
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic signed [20:0] acc_even_i;
  logic signed [20:0] acc_even_q;
  logic signed [20:0] acc_odd_i;
  logic signed [20:0] acc_odd_q;

  // direct chain, two positions a lane
  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_even <= '0;
      dir_odd  <= '0;
    end else if (clear) begin
      dir_even <= '0;
      dir_odd  <= '0;
    end else begin
      dir_even <= dir_in;
      dir_odd  <= dir_even;
    end
  end

  assign dir_out = dir_odd;

  // product y * conj(c)
  // The group hands over y times +1, +3, -1 and -3 in code order, so each term
  // is a pick by the direct code. Flipping the sign bit of the code negates a term.
  assign dir           = odd ? dir_odd : dir_even;
  assign dir_i         = dir[3:2];
  assign dir_q         = dir[1:0];
  assign dir_q_negated = {~dir_q[1], dir_q[0]};

  assign term_ii = ref_i_times[dir_i];
  assign term_qq = ref_q_times[dir_q];
  assign term_qi = ref_q_times[dir_i];
  assign term_iq = ref_i_times[dir_q_negated];

  assign product_i_next = signed'({term_ii[6], term_ii}) + signed'({term_qq[6], term_qq});
  assign product_q_next = signed'({term_qi[6], term_qi}) + signed'({term_iq[6], term_iq});

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= product_i_next;
      product_q <= product_q_next;
    end
  end

  // accumulate
  // add_even and add_odd are both low on the first pair of a sub-sum, so the
  // sum restarts from the product alone.
  assign base_i = ({21{add_even}} & acc_even_i) | ({21{add_odd}} & acc_odd_i);
  assign base_q = ({21{add_even}} & acc_even_q) | ({21{add_odd}} & acc_odd_q);
  assign sum_i  = base_i + 21'(product_i);
  assign sum_q  = base_q + 21'(product_q);

  always_ff @(posedge acc_even_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_even_i <= '0;
      acc_even_q <= '0;
    end else begin
      acc_even_i <= sum_i;
      acc_even_q <= sum_q;
    end
  end

  always_ff @(posedge acc_odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_odd_i <= '0;
      acc_odd_q <= '0;
    end else begin
      acc_odd_i <= sum_i;
      acc_odd_q <= sum_q;
    end
  end

  // shadow word, load or shift
  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_out <= '0;
    end else if (shadow_load) begin
      shadow_out <= {acc_odd_q, acc_odd_i, acc_even_q, acc_even_i};
    end else begin
      shadow_out <= shadow_in;
    end
  end

endmodule
