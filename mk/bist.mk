# Memory BIST against a bridge between two data outputs of one macro, included by the Makefile

# Bits 4 and 5 of map bank 1's A_DOUT are joined as a wired-AND. Solid data never tells the two bits apart, so the
# solid run must pass, and the checkerboard run must fail with map bank 1 alone in BIST_FAIL_MAP. Both targets print
# both runs' results and fail on any other outcome, the quiet-cycle monitor included.
BRIDGE_MAP = 0b0010000

.PHONY: bist-bridge-rtl bist-bridge-netlist
bist-bridge-rtl:
	$(PYTHON) scripts/bist_netlist.py --rtl --fault tb/gate/bist_bridge_rtl.sv \
	  --expect-map checkerboard=$(BRIDGE_MAP) --out $(GATE_DIR)/bist_bridge_rtl

bist-bridge-netlist:
	mkdir -p $(GATE_DIR)/bist_bridge_netlist
	$(PYTHON) tests/faults/bridge_sram_output.py $(GATE_DIR)/bist_bridge_netlist/bridged.v $(GATE_NETLIST)
	$(PYTHON) scripts/bist_netlist.py $(GATE_DIR)/bist_bridge_netlist/bridged.v \
	  --expect-map checkerboard=$(BRIDGE_MAP) --out $(GATE_DIR)/bist_bridge_netlist
