// The DFT's held group agrees on both sides in every cycle, and its group sums agree after a valid word
// (release 1.3's group sums follow their inputs in every cycle, release 1.4's hold them outside valid words).
// Proved by job transform_hold under the control invariants; job transform_front then reads side a's held
// group on both sides.
always @* if (!init && rst_n) assert (\a_u_dft.hold  == \b_u_dft.hold );
always @* if (!init && rst_n && c_word_q) assert (\a_u_dft.group_sum  == \b_u_dft.group_sum );
