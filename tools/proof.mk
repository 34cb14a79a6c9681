# The team's equivalence tool in the proofs of release 1.4's clock gates (make power-proof): a module of the
# earlier release against the later one, from reset, registers free. See tools/seq_equiv.sh.
SEQ_EQUIV = tools/seq_equiv.sh
