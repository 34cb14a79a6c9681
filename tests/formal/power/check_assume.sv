// The invariants of the next file were proved by another job (transform_control) and are assumed here.
`define CHECK assume
