// Environment of the power stage's proof: a valid Q part (mag_slot[0] high) follows a valid I part in the
// cycle before, as the DFT's proof shows.
reg env_valid_q = 1'b0;
reg env_slot_q = 1'b0;
always @($global_clock) begin
  env_valid_q <= mag_valid;
  env_slot_q <= mag_slot[0];
end
always @* if (mag_valid && mag_slot[0]) assume (env_valid_q && !env_slot_q);
