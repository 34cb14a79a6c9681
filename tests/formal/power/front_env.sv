// Guarantee of the DFT that the power stage's proof assumes, on the transform's pins to the power stage:
// a valid Q part (mag_slot[0] high) follows a valid I part in the cycle before. Asserted on the later
// release's side by job transform_control (CHECK is assert there) and assumed by job transform_front.
reg dft_valid_q = 1'b0;
reg dft_slot_q = 1'b0;
always @($global_clock) begin
  dft_valid_q <= \b_u_power.mag_valid ;
  dft_slot_q <= \b_u_power.mag_slot [0];
end
always @* if (!init && rst_n && \b_u_power.mag_valid  && \b_u_power.mag_slot [0]) `CHECK (dft_valid_q && !dft_slot_q);
