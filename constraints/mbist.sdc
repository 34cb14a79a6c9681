# Evaporite-GRC, memory BIST mode

# The BIST engine runs on core_clk at 120 MHz and drives the macros' own BIST ports, which the functional
# constraints already time. The mode differs only in which ports of the macros are active.
source constraints/func.sdc
