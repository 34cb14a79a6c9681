// Environment of the correlator array's proof with the clock gates read as enables (one step a cycle
// of clk): cor_valid is never high in two cycles in a row (the feed's proof shows it of the chip from
// reset). The array then gives each lane the controls that the lane proof assumes, which is asserted
// here on the later release's side.
reg env_valid_q = 1'b0;
always @($global_clock) env_valid_q <= cor_valid;
always @* assume (!(cor_valid && env_valid_q));
foreach cor_lane: always @* assert (!({b:add_even} && {b:add_odd}));
