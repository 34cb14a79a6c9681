// The product register agrees while the ring takes it, a group that is not a bin's first finds the whole
// ring agreeing, and in a bin's first group the entries written so far agree (ring[0] is the newest, bits
// 111:84). Proved by job transform_front with the transform's outputs.
always @* if (!init && rst_n && \a_u_dft.ring_valid ) assert (\a_u_dft.dot_q  == \b_u_dft.dot_q );
always @* if (!init && rst_n && \a_u_dft.ring_valid  && !\a_u_dft.ring_first ) assert (\a_u_dft.ring  == \b_u_dft.ring );
always @* if (!init && rst_n && \a_u_dft.ring_valid  && \a_u_dft.ring_first  && \a_u_dft.ring_slot  >= 2'd1)
  assert (\a_u_dft.ring [111:84] == \b_u_dft.ring [111:84]);
always @* if (!init && rst_n && \a_u_dft.ring_valid  && \a_u_dft.ring_first  && \a_u_dft.ring_slot  >= 2'd2)
  assert (\a_u_dft.ring [83:56] == \b_u_dft.ring [83:56]);
always @* if (!init && rst_n && \a_u_dft.ring_valid  && \a_u_dft.ring_first  && \a_u_dft.ring_slot  == 2'd3)
  assert (\a_u_dft.ring [55:28] == \b_u_dft.ring [55:28]);
