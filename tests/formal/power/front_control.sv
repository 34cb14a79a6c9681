// Control invariants of the transform front (dop_ctrl and dop_dft of both releases). Job transform_control
// proves them with the data registers cut (free values in every cycle on each side), since no control
// register of the front depends on data; job transform_front assumes them.
// C1: the control's registers, and the DFT's control registers, agree on both sides in every cycle.
always @* if (!init && rst_n) `CHECK (\a_u_ctrl.valid_d1  == \b_u_ctrl.valid_d1  && \a_u_ctrl.valid_d2  == \b_u_ctrl.valid_d2 );
always @* if (!init && rst_n) `CHECK (\a_u_ctrl.sub_rd_en  == \b_u_ctrl.sub_rd_en  && \a_u_ctrl.busy  == \b_u_ctrl.busy );
always @* if (!init && rst_n) `CHECK (\a_u_ctrl.step  == \b_u_ctrl.step  && \a_u_ctrl.bin  == \b_u_ctrl.bin  && \a_u_ctrl.lane  == \b_u_ctrl.lane );
always @* if (!init && rst_n) `CHECK (\a_u_ctrl.step_d1  == \b_u_ctrl.step_d1  && \a_u_ctrl.step_d2  == \b_u_ctrl.step_d2 );
always @* if (!init && rst_n) `CHECK (\a_u_ctrl.bin_d1  == \b_u_ctrl.bin_d1  && \a_u_ctrl.bin_d2  == \b_u_ctrl.bin_d2 );
always @* if (!init && rst_n) `CHECK (\a_u_ctrl.map_start  == \b_u_ctrl.map_start );
always @* if (!init && rst_n) `CHECK (\a_u_ctrl.sub_rd_bank  == \b_u_ctrl.sub_rd_bank );
always @* if (!init && rst_n) `CHECK (\a_u_dft.hold_twiddle  == \b_u_dft.hold_twiddle  && \a_u_dft.hold_first  == \b_u_dft.hold_first );
always @* if (!init && rst_n) `CHECK (\a_u_dft.hold_last  == \b_u_dft.hold_last  && \a_u_dft.dot_run  == \b_u_dft.dot_run );
always @* if (!init && rst_n) `CHECK (\a_u_dft.dot_phase  == \b_u_dft.dot_phase  && \a_u_dft.ring_valid  == \b_u_dft.ring_valid );
always @* if (!init && rst_n) `CHECK (\a_u_dft.ring_first  == \b_u_dft.ring_first  && \a_u_dft.ring_last  == \b_u_dft.ring_last );
always @* if (!init && rst_n) `CHECK (\a_u_dft.ring_slot  == \b_u_dft.ring_slot );
// C2: a word that does not load the group sums follows a valid word.
reg c_word_q = 1'b0;
always @($global_clock) c_word_q <= \b_u_dft.word_valid ;
always @* if (!init && rst_n && \b_u_dft.word_valid  && !\b_u_dft.word_load ) `CHECK (c_word_q);
// C3, C4: the ring's valid cycles run through slots 0 to 3 without a gap inside a group, with first and last
// held; a group that is not a bin's first starts in the cycle after the previous group's slot 3.
reg c_ring_q = 1'b0;
reg [1:0] c_slot_q = 2'd0;
reg c_first_q = 1'b0;
reg c_last_q = 1'b0;
always @($global_clock) begin
  c_ring_q <= \b_u_dft.ring_valid ;
  c_slot_q <= \b_u_dft.ring_slot ;
  c_first_q <= \b_u_dft.ring_first ;
  c_last_q <= \b_u_dft.ring_last ;
end
always @* if (!init && rst_n && \b_u_dft.ring_valid  && \b_u_dft.ring_slot  != 2'd0)
  `CHECK (c_ring_q && c_slot_q == \b_u_dft.ring_slot  - 2'd1 && c_first_q == \b_u_dft.ring_first  && c_last_q == \b_u_dft.ring_last );
always @* if (!init && rst_n && \b_u_dft.ring_valid  && !\b_u_dft.ring_first  && \b_u_dft.ring_slot  == 2'd0) `CHECK (c_ring_q && c_slot_q == 2'd3);
// C5: a bin's last group is not its first.
always @* if (!init && rst_n && \b_u_dft.ring_valid  && \b_u_dft.ring_last ) `CHECK (!\b_u_dft.ring_first );
