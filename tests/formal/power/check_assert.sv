// The invariants of the next file are proved here.
`define CHECK assert
