// The control invariants C2 to C5 and the DFT's I-then-Q order, which job transform_control proves on the
// later release's side, here assumed on the earlier release's side: C1 there shows both sides' control
// registers equal, and in job transform_front side b reads side a's.
// C1 for the control registers that side b keeps
always @* if (!init && rst_n) assume (\a_u_ctrl.valid_d1  == \b_u_ctrl.valid_d1  && \a_u_ctrl.sub_rd_en  == \b_u_ctrl.sub_rd_en );
always @* if (!init && rst_n) assume (\a_u_ctrl.busy  == \b_u_ctrl.busy  && \a_u_ctrl.step  == \b_u_ctrl.step );
always @* if (!init && rst_n) assume (\a_u_ctrl.bin  == \b_u_ctrl.bin  && \a_u_ctrl.lane  == \b_u_ctrl.lane );
always @* if (!init && rst_n) assume (\a_u_ctrl.step_d1  == \b_u_ctrl.step_d1  && \a_u_ctrl.bin_d1  == \b_u_ctrl.bin_d1 );
always @* if (!init && rst_n) assume (\a_u_ctrl.map_start  == \b_u_ctrl.map_start );
always @* if (!init && rst_n) assume (\a_u_ctrl.sub_rd_bank  == \b_u_ctrl.sub_rd_bank );
// C2: a word that does not load the group sums follows a valid word.
reg c_word_q = 1'b0;
always @($global_clock) c_word_q <= \a_u_dft.word_valid ;
always @* if (!init && rst_n && \a_u_dft.word_valid  && !\a_u_dft.word_load ) assume (c_word_q);
// C3, C4: the ring's valid cycles run through slots 0 to 3 without a gap inside a group, with first and last
// held; a group that is not a bin's first starts in the cycle after the previous group's slot 3.
reg c_ring_q = 1'b0;
reg [1:0] c_slot_q = 2'd0;
reg c_first_q = 1'b0;
reg c_last_q = 1'b0;
always @($global_clock) begin
  c_ring_q <= \a_u_dft.ring_valid ;
  c_slot_q <= \a_u_dft.ring_slot ;
  c_first_q <= \a_u_dft.ring_first ;
  c_last_q <= \a_u_dft.ring_last ;
end
always @* if (!init && rst_n && \a_u_dft.ring_valid  && \a_u_dft.ring_slot  != 2'd0)
  assume (c_ring_q && c_slot_q == \a_u_dft.ring_slot  - 2'd1 && c_first_q == \a_u_dft.ring_first  && c_last_q == \a_u_dft.ring_last );
always @* if (!init && rst_n && \a_u_dft.ring_valid  && !\a_u_dft.ring_first  && \a_u_dft.ring_slot  == 2'd0) assume (c_ring_q && c_slot_q == 2'd3);
// C5: a bin's last group is not its first.
always @* if (!init && rst_n && \a_u_dft.ring_valid  && \a_u_dft.ring_last ) assume (!\a_u_dft.ring_first );
reg dft_valid_q = 1'b0;
reg dft_slot_q = 1'b0;
always @($global_clock) begin
  dft_valid_q <= \b_u_power.mag_valid ;
  dft_slot_q <= \b_u_power.mag_slot [0];
end
always @* if (!init && rst_n && \b_u_power.mag_valid  && \b_u_power.mag_slot [0]) assume (dft_valid_q && !dft_slot_q);
