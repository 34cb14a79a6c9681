# Reports and proofs outside the flow, included by the Makefile: cells by unit, placement by unit, clock tree by
# sink group, and the memory BIST soft-reset proof

# Cell count by unit. A separate synthesis keeps the hierarchy for the report alone, and nothing of the flow
# reads it. The run that keeps every register gives the counts, and a run free to drop registers lists those
# that serve no output. The flat synthesis is the reference for the total.
UNITS_DIR ?= $(dir $(BUILD_DIR))units

.PHONY: unit-count
unit-count: $(S)/synth/synth.v
	rm -rf $(UNITS_DIR) && mkdir -p $(UNITS_DIR)
	for policy in keep free; do \
	  REGISTER_POLICY=$$policy $(SYNTHESIZE_UNITS) $(UNITS_DIR)/$$policy $(SYNTH_SDC) $(SOURCES) \
	    > $(UNITS_DIR)/$$policy.log 2>&1 || { tail -20 $(UNITS_DIR)/$$policy.log; exit 1; }; \
	done
	$(PYTHON) scripts/unit_count.py $(UNITS_DIR)/keep/units.v --flat $(S)/synth/cells.txt \
	  --registers $(UNITS_DIR)/free/registers.txt --std-lib $(word 1,$(LIB_FILES)) \
	  $(foreach lib,$(wordlist 2,$(words $(LIB_FILES)),$(LIB_FILES)),--lib $(lib)) --out $(UNITS_DIR)/units.txt

# placed cells coloured by unit, with each unit's spread: the placed DEF, or the one that DEF names
.PHONY: unit-picture clock-report
UNIT_DEF = $(if $(DEF),$(DEF),$(S)/scan/scan.def)
unit-picture: $(if $(DEF),,$(S)/scan/scan.odb)
	mkdir -p $(S)/scan
	$(PYTHON) scripts/unit_picture.py $(UNIT_DEF) $(foreach lef,$(LEF_FILES),--lef $(lef)) \
	  --png $(S)/scan/units.png --report $(S)/scan/units.txt

# clock latency and skew by sink group on the routed layout, at the slow and the fast corner in a session each,
# with sign-off's parasitics of the corner where they exist
CLOCK_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
clock-report: $(S)/route/route.odb
	$(call layout_stage,clock_report,CLOCK_CORNER=slow CORNER_LIB_FILES="$(LIB_FILES)" \
	  CLOCK_SPEF=$(CLOCK_PARASITICS)/slow_1p08V_125C.spef)
	mv $(S)/clock_report/clock_report.log $(S)/clock_report/slow.log
	$(call layout_stage,clock_report,CLOCK_CORNER=fast CORNER_LIB_FILES="$(FAST_LIB_FILES)" \
	  CLOCK_SPEF=$(CLOCK_PARASITICS)/fast_1p32V_m40C.spef)
	mv $(S)/clock_report/clock_report.log $(S)/clock_report/fast.log
	cat $(S)/clock_report/slow.txt $(S)/clock_report/fast.txt

# Proof that the soft reset is on whenever bist_en is high (test_mode low), so that no map or sub-sum bank has a
# functional access during memory BIST, and the same job with test_mode free, which must fail.
FORMAL_DIR ?= build/formal

.PHONY: bist-proof
bist-proof:
	rm -rf $(FORMAL_DIR)/bist_soft_reset_*
	cd tests/formal && sby -f bist_soft_reset.sby -d $(abspath $(FORMAL_DIR))/bist_soft_reset_proof proof
	cd tests/formal && sby -f bist_soft_reset.sby -d $(abspath $(FORMAL_DIR))/bist_soft_reset_fault test_mode_fault
