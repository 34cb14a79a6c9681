// Assumption of the lane proof: a lane never adds both accumulators at once. The correlator array's
// proof shows that its lanes get no other controls (cor_valid never high in two cycles in a row).
always @* assume (!(add_even && add_odd));
