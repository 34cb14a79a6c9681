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
clock-report: $(ROUTED_DB)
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

# Setup and hold slack of every port path at each corner and mode, and the output pads' slew into the board's
# load, on the router's extraction with the bond pads counted as the constraints give them. A session for each
# corner and mode, the corners side by side; fails on a negative slack.
PORTS_DIR = $(S)/ports
PORT_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PORT_MODES = func mbist shift
PORT_THREADS ?= 4
PORT_TABLE = $(PYTHON) scripts/port_timing.py --corners $(PORT_CORNERS) --modes $(PORT_MODES) \
  --slew-corner slow_1p08V_125C

.PHONY: port-timing port-timing-fault
port-timing: $(ROUTED_DB)
	rm -rf $(PORTS_DIR) && mkdir -p $(PORTS_DIR)
	$(MAKE) --no-print-directory -j 3 $(foreach corner,$(PORT_CORNERS),port-corner-$(corner)) FLOW_THREADS=$(PORT_THREADS)
	$(PORT_TABLE) $(PORTS_DIR) --out $(PORTS_DIR)/ports.txt

port-corner-%:
	for mode in $(PORT_MODES); do \
	  PORT_CORNER=$* PORT_MODE=$$mode PORT_SDC=constraints/$$mode.sdc CORNER_LIB_FILES="$(VIEW_LIBS_$*)" \
	    PORT_REPORT=$(PORTS_DIR)/$*_$$mode.txt $(PNR_RUN) -log $(PORTS_DIR)/$*_$$mode.log flow/port_timing.tcl \
	    > /dev/null || { tail -5 $(PORTS_DIR)/$*_$$mode.log; exit 1; }; \
	  if grep -E "$(PNR_FATAL)" $(PORTS_DIR)/$*_$$mode.log; then echo "port timing $* $$mode: stopped"; exit 1; fi; \
	done

# the same table on reports with one slack made negative
port-timing-fault:
	rm -rf $(PORTS_DIR)/fault && mkdir -p $(PORTS_DIR)/fault
	cp $(PORTS_DIR)/*_*.txt $(PORTS_DIR)/fault/
	sed -i -E 's/^(port spi_miso +output +setup +)[0-9.]+/\1-0.010/' $(PORTS_DIR)/fault/slow_1p08V_125C_func.txt
	if $(PORT_TABLE) $(PORTS_DIR)/fault --out $(PORTS_DIR)/fault/ports.txt > $(PORTS_DIR)/fault/ports.log; then \
	  echo "port_timing passed a negative slack"; exit 1; fi
	grep "^PORT TIMING FAIL: spi_miso setup -0.010" $(PORTS_DIR)/fault/ports.log
	echo "port_timing failed it, as it should"

# bond pad capacitance from the technology's area and fringe figures, held to the constraints, and the same
# check on a copy of the constraints with a wrong figure
BOND_PAD_CHECK = $(PYTHON) scripts/bond_pad_cap.py --tech-lef $(TECH_LEF) --bond-pad-lef $(PLATFORM)/lef/$(BONDPAD_CELL).lef \
  --macro $(BONDPAD_CELL)
.PHONY: check-bond-pad check-bond-pad-fault
check-bond-pad:
	$(BOND_PAD_CHECK) --sdc constraints/common.sdc
check-bond-pad-fault:
	mkdir -p build/fault
	sed -E 's/^set bond_pad_max .*/set bond_pad_max 0.300/' constraints/common.sdc > build/fault/common.sdc
	if $(BOND_PAD_CHECK) --sdc build/fault/common.sdc > build/fault/bond_pad.log; then \
	  echo "bond_pad_cap passed a wrong figure"; exit 1; fi
	grep "^BOND PAD FAIL: bond_pad_max 0.3 " build/fault/bond_pad.log
	echo "bond_pad_cap failed it, as it should"

# Proof that the map banks' read register holds the same word whether or not its strobe also takes functional
# reads while bist_en is high (the surviving mutant 17), from the first read after reset on, on the kit's SRAM
# model at a reduced size; and two wrong claims, which must fail.
.PHONY: map-read-proof
map-read-proof:
	rm -rf $(FORMAL_DIR)/map_read_register_*
	cd tests/formal && for task in proof from_reset no_bist_reads; do \
	  sby -f map_read_register.sby -d $(abspath $(FORMAL_DIR))/map_read_register_$$task $$task || exit 1; done

# worst setup path of each datapath class, placed and routed: make path-classes (CLASS_STAGE=scan or route)
CLASS_STAGE ?= scan
.PHONY: path-classes
path-classes: $(S)/$(CLASS_STAGE)/$(CLASS_STAGE).odb
	$(call layout_stage,path_classes,CLASS_STAGE=$(CLASS_STAGE) CLASS_REPORT=$(S)/path_classes/$(CLASS_STAGE).txt)
	cat $(S)/path_classes/$(CLASS_STAGE).txt

# Static drop of both core rails at 1.25 x the workload's power, fed at the six supply pads of each rail, with the
# current of each pad. Each instance's power is the sign-off command's workload figure for this layout, raised by
# IR_SCALE before the analysis takes it in. The analysis runs in OpenROAD, whose solver reads the same drop at 1 x
# as the sign-off command's.
IR_SCALE ?= 1.25
IR_BAR ?= 2.0
IR_VOLTS ?= 1.2
IR_DIR ?= $(S)/ir125
IR_DEF ?= $(S)/final/evaporite.def
IR_POWER ?= $(SIGNOFF_OUT)/power/instances.tsv
ir_run = mkdir -p $(1) && for net in VDD VSS; do \
    ( cd $(1) && IR_LEFS="$(LEF_FILES)" IR_DEF=$(abspath $(IR_DEF)) IR_POWER=$(abspath $(2)) IR_NET=$$net \
      IR_SCALE=$(IR_SCALE) IR_VOLTS=$(IR_VOLTS) IR_BONDPAD=$(BONDPAD_CELL) IR_OUT=. \
      openroad -exit -no_splash -threads 1 -log $$net.log $(CURDIR)/scripts/ir_scaled.tcl > $$net.out 2>&1 ) & \
  done; wait

.PHONY: ir-125 ir-125-fault
ir-125: $(IR_DEF)
	@test -f $(IR_POWER) || { echo "IR125 FAIL: no workload power table $(IR_POWER)"; exit 1; }
	rm -rf $(IR_DIR)
	$(call ir_run,$(IR_DIR),$(IR_POWER))
	$(PYTHON) scripts/ir_report.py $(IR_DIR) --scale $(IR_SCALE) --volts $(IR_VOLTS) --bar $(IR_BAR) \
	  --out $(IR_DIR)/ir125.txt

# the same report with the bar below the drop, and with a drop line cut from one rail's log: both must fail
ir-125-fault:
	rm -rf $(IR_DIR)/fault && mkdir -p $(IR_DIR)/fault/cut
	if $(PYTHON) scripts/ir_report.py $(IR_DIR) --scale $(IR_SCALE) --volts $(IR_VOLTS) --bar 0.1 \
	  --out $(IR_DIR)/fault/bar.txt > $(IR_DIR)/fault/bar.log; then echo "ir_report passed a bar of 0.1%"; exit 1; fi
	grep "^IR125 FAIL: VDD drop .* over the bar 0.1%" $(IR_DIR)/fault/bar.log
	cp $(IR_DIR)/VDD.current.csv $(IR_DIR)/VSS.current.csv $(IR_DIR)/VSS.log $(IR_DIR)/fault/cut/
	grep -v "^Worstcase IR drop" $(IR_DIR)/VDD.log > $(IR_DIR)/fault/cut/VDD.log
	if $(PYTHON) scripts/ir_report.py $(IR_DIR)/fault/cut --scale $(IR_SCALE) --volts $(IR_VOLTS) --bar $(IR_BAR) \
	  --out $(IR_DIR)/fault/cut.txt > $(IR_DIR)/fault/cut.log; then echo "ir_report passed a cut log"; exit 1; fi
	grep "^IR125 FAIL: the analysis cannot be read: .*VDD.log: 0 lines for drop_v" $(IR_DIR)/fault/cut.log
	echo "ir_report failed both damaged inputs, as it should"

# Mutant 17 at 32 lanes: memory BIST started with test_mode high at points A to D of the workload, and a run without
# BIST, each on three patched copies of the derivative's sources (the design, the mutant, and a control whose map bank
# 2 misses functional reads). Design and mutant must give the same port trace at every point, and the control must
# differ from the design at point A. The copy in build/e64/src is taken as it stands, so nothing of the layout is
# rebuilt. Point D from register start values 0 and 1 is left out, because only an option of the simulator itself
# sets them, and the simulator wrapper has no setting for it.
MUTANT17_DIR = $(E64_BUILD)/mutant17
MUTANT17_POINTS = A B C D none
MUTANT17_RUNS = $(foreach point,$(MUTANT17_POINTS),design-$(point) mutant-$(point)) control-A
MUTANT17_JOBS = 4
MUTANT17_THREADS = 2
MUTANT17_TIMEOUT = 600
MUTANT17_MODELS = $(addprefix $(KIT)/,sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_io/verilog/sg13g2_io.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v)
MUTANT17_COMPARE = $(PYTHON) tests/mutant17/compare_runs.py

.PHONY: e64-mutant17 e64-mutant17-fault
e64-mutant17:
	@test -f $(E64_SRC)/tb/evaporite_tb.sv || { echo "MUTANT17 E64 FAIL: $(E64_SRC) is missing: run make e64-src first"; exit 1; }
	rm -rf $(MUTANT17_DIR) && mkdir -p $(MUTANT17_DIR)/runs
	for variant in design mutant control; do \
	  cp -r $(E64_SRC) $(MUTANT17_DIR)/$$variant; \
	  patches=bench; [ $$variant = design ] || patches="bench $$variant"; \
	  for patch in $$patches; do \
	    log=$(MUTANT17_DIR)/$$variant-$$patch.log; \
	    patch -d $(MUTANT17_DIR)/$$variant -p1 --forward --fuzz=0 --no-backup-if-mismatch \
	      -i $(CURDIR)/tests/mutant17/$$patch.patch > $$log 2>&1 \
	      || { cat $$log; echo "MUTANT17 E64 FAIL: $$patch.patch does not apply to the $$variant copy"; exit 1; }; \
	    if grep -E -i "offset|fuzz|reversed|ignored|hunk .*failed" $$log; then \
	      echo "MUTANT17 E64 FAIL: $$patch.patch does not apply exactly to the $$variant copy"; exit 1; fi; \
	  done; \
	done
	$(MAKE) --no-print-directory -j $(MUTANT17_JOBS) $(addprefix mutant17-run-,$(MUTANT17_RUNS))
	@echo "MUTANT17 NOT RUN: point D from register start values 0 and 1 (the simulator wrapper cannot set them)"
	$(MUTANT17_COMPARE) \
	  $(foreach point,$(MUTANT17_POINTS),--pair $(point) $(MUTANT17_DIR)/runs/design-$(point) $(MUTANT17_DIR)/runs/mutant-$(point)) \
	  --control A $(MUTANT17_DIR)/runs/design-A $(MUTANT17_DIR)/runs/control-A

# One run, VARIANT-POINT, in a folder of its own, where the bench writes ports.trace and reads tests/cases. The
# simulator's exit status is kept for the comparison, which accepts a failed run only when the wrappers' bist_en
# assertion is its only error. The simulator's cache is not kept, since every run starts afresh.
mutant17-run-%:
	@run=$(MUTANT17_DIR)/runs/$*; copy=$(abspath $(MUTANT17_DIR)/$(firstword $(subst -, ,$*))); \
	rm -rf $$run && mkdir -p $$run && ln -s $$copy/tests $$run/tests; \
	start=$$(date +%s.%N); status=0; \
	( cd $$run && timeout $(MUTANT17_TIMEOUT) $(CURDIR)/tools/gate_sim.sh evaporite_tb cache $(MUTANT17_THREADS) \
	    $(MUTANT17_MODELS) $$copy/rtl/evaporite_pkg.sv $$(ls $$copy/rtl/*.sv | grep -v /evaporite_pkg.sv) \
	    $$copy/tb/evaporite_tb.sv +test=m17 +m17 +m17_point=$(lastword $(subst -, ,$*)) +case_set=lanes32 \
	    +m17_end=40000 > sim.log 2>&1 ) || status=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	echo "$$status $$seconds" > $$run/exit_status; \
	rm -rf $$run/cache; \
	echo "mutant 17 run $*: exit $$status, $$seconds s"

# The comparison on the runs of e64-mutant17 with two faults, each of which must fail it: the control's run given as
# the mutant's at point A, and point B's design log with its assertion line reworded.
e64-mutant17-fault:
	@test -f $(MUTANT17_DIR)/runs/control-A/exit_status || { echo "no runs in $(MUTANT17_DIR): run make e64-mutant17 first"; exit 1; }
	rm -rf $(MUTANT17_DIR)/fault && mkdir -p $(MUTANT17_DIR)/fault
	if $(MUTANT17_COMPARE) --pair A $(MUTANT17_DIR)/runs/design-A $(MUTANT17_DIR)/runs/control-A \
	  --control A $(MUTANT17_DIR)/runs/design-A $(MUTANT17_DIR)/runs/control-A > $(MUTANT17_DIR)/fault/swap.log; then \
	  cat $(MUTANT17_DIR)/fault/swap.log; echo "compare_runs passed a pair whose traces differ"; exit 1; fi
	cat $(MUTANT17_DIR)/fault/swap.log
	grep -q "^MUTANT17 E64 FAIL: design and mutant differ at point A from line" $(MUTANT17_DIR)/fault/swap.log
	cp -r $(MUTANT17_DIR)/runs/design-B $(MUTANT17_DIR)/fault/design-B
	sed -i "s/access next to a change of bist_en/read data unknown/" $(MUTANT17_DIR)/fault/design-B/sim.log
	if $(MUTANT17_COMPARE) --pair B $(MUTANT17_DIR)/fault/design-B $(MUTANT17_DIR)/runs/mutant-B \
	  --control A $(MUTANT17_DIR)/runs/design-A $(MUTANT17_DIR)/runs/control-A > $(MUTANT17_DIR)/fault/error.log; then \
	  cat $(MUTANT17_DIR)/fault/error.log; echo "compare_runs passed a run with another error"; exit 1; fi
	cat $(MUTANT17_DIR)/fault/error.log
	grep -q "^MUTANT17 POINT B: .*read data unknown" $(MUTANT17_DIR)/fault/error.log
	grep -q "^MUTANT17 E64 FAIL: point B cannot be judged" $(MUTANT17_DIR)/fault/error.log
	echo "compare_runs failed both, as it should"

# Power record of a layout on the workload: power by class, by unit (generated cells charged to the registers
# that they feed), clock trees with the clock-pin power of every register, clock gates with their enable duty,
# registers on ungated clocks, and the largest nets. It reads the power check's files of a sign-off run on the
# layout, in POWER_RECORD_OUT.
POWER_RECORD_OUT ?= $(SIGNOFF_OUT)
POWER_RECORD_DIR ?= $(S)/power_record
POWER_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_RECORD_INPUTS = report.json power/instances.tsv activity/activity.tcl layout/final.def layout/final.v \
  parasitics/typ_1p20V_25C.spef
power_record = $(PYTHON) scripts/power_record.py --report $(1)/report.json --table $(2) \
  --activity $(1)/activity/activity.tcl --netlist $(1)/layout/final.v $(foreach lib,$(POWER_LIBS),--liberty $(lib)) \
  --spef $(1)/parasitics/typ_1p20V_25C.spef --pins $(POWER_RECORD_DIR)/pins.tsv --out $(3)

.PHONY: power-record power-record-fault
power-record:
	for file in $(POWER_RECORD_INPUTS); do test -f $(POWER_RECORD_OUT)/$$file \
	  || { echo "POWER RECORD FAIL: no $(POWER_RECORD_OUT)/$$file"; exit 1; }; done
	rm -rf $(POWER_RECORD_DIR) && mkdir -p $(POWER_RECORD_DIR)
	PP_LIBS="$(POWER_LIBS)" PP_LEFS="$(LEF_FILES)" PP_DEF=$(POWER_RECORD_OUT)/layout/final.def \
	  PP_SPEF=$(POWER_RECORD_OUT)/parasitics/typ_1p20V_25C.spef PP_ACTIVITY=$(POWER_RECORD_OUT)/activity/activity.tcl \
	  PP_OUT=$(POWER_RECORD_DIR)/pins.tsv openroad -exit -no_splash -threads 4 -log $(POWER_RECORD_DIR)/pins.log \
	  scripts/power_pins.tcl > $(POWER_RECORD_DIR)/pins.out 2>&1 || { tail -20 $(POWER_RECORD_DIR)/pins.out; exit 1; }
	grep "^POWER PINS registers" $(POWER_RECORD_DIR)/pins.out
	$(call power_record,$(POWER_RECORD_OUT),$(POWER_RECORD_OUT)/power/instances.tsv,$(POWER_RECORD_DIR))

# a power table that lacks a register must stop the record
power-record-fault:
	mkdir -p $(POWER_RECORD_DIR)/fault
	awk 'NR == 1 || !(/\$$_DFF/ && !cut++)' $(POWER_RECORD_OUT)/power/instances.tsv > $(POWER_RECORD_DIR)/fault/instances.tsv
	if $(call power_record,$(POWER_RECORD_OUT),$(POWER_RECORD_DIR)/fault/instances.tsv,$(POWER_RECORD_DIR)/fault) \
	  > $(POWER_RECORD_DIR)/fault/record.log; then echo "power_record passed a table without a register"; exit 1; fi
	grep "^POWER RECORD FAIL: 1 instances differ between the power table and the netlist" $(POWER_RECORD_DIR)/fault/record.log
	echo "power_record failed the cut table, as it should"

# SPI frames cut short inside a read's data bits or broken by rst_n, and spi_miso outside the data bits (tests/spi),
# on the RTL: each run four-state from X, and with the SPI slave two-state from all zeros, where only the frames
# themselves can show a register that keeps a stale bit. spi-frames-fault runs the same on a copy whose spi_miso
# register lost its reset (tests/faults/spi_miso_reset.patch), which every run from zeros but the first frame's, and
# every run from X, must fail on spi_miso.
SPI_DIR ?= build/spi
SPI_RTL ?= rtl
SPI_RUNS = first_frame cut_read reset_read
SPI_STARTS = x 0
SPI_BENCH = tests/spi/spi_frames_tb.sv
.PHONY: spi-frames spi-frames-fault
spi-frames:
	@rm -rf $(SPI_DIR) && mkdir -p $(SPI_DIR); failed=0; \
	for run in $(SPI_RUNS); do for start in $(SPI_STARTS); do \
	  log=$(SPI_DIR)/$$run-$$start.log; status=0; \
	  timeout 600 tools/rtl_sim.sh spi_frames_tb $(SPI_DIR)/cache-$$run-$$start 2 $$start spi_slave $(MUTANT17_MODELS) \
	    $(SPI_RTL)/evaporite_pkg.sv $$(ls $(SPI_RTL)/*.sv | grep -v /evaporite_pkg.sv) $(SPI_BENCH) +test=$$run \
	    > $$log 2>&1 || status=$$?; \
	  rm -rf $(SPI_DIR)/cache-$$run-$$start; \
	  if [ $$status = 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "SPI FRAMES PASS: $$run from $$start, $$(grep -h 'checks of spi_miso' $$log)"; \
	  else failed=$$((failed + 1)); \
	    echo "SPI FRAMES FAIL: $$run from $$start, exit $$status: $$(grep -h -m1 'BENCH FAIL\|ERROR' $$log)"; fi; \
	done; done; \
	[ $$failed = 0 ]

spi-frames-fault:
	rm -rf build/spi-fault && mkdir -p build/spi-fault && cp -r rtl build/spi-fault/rtl
	patch -d build/spi-fault -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/tests/faults/spi_miso_reset.patch \
	  > build/spi-fault/patch.log 2>&1 || { cat build/spi-fault/patch.log; echo "the fault does not apply"; exit 1; }
	if grep -E -i "offset|fuzz|reversed|ignored|hunk .*failed" build/spi-fault/patch.log; then \
	  echo "the fault does not apply exactly"; exit 1; fi
	if $(MAKE) --no-print-directory spi-frames SPI_RTL=build/spi-fault/rtl SPI_DIR=build/spi-fault/runs \
	  > build/spi-fault/spi.log 2>&1; then cat build/spi-fault/spi.log; echo "spi-frames passed the fault"; exit 1; fi
	cat build/spi-fault/spi.log
	@for expected in "first_frame from x" "cut_read from x" "cut_read from 0" "reset_read from x" "reset_read from 0"; do \
	  grep -q "^SPI FRAMES FAIL: $$expected, exit 1: BENCH FAIL: spi_miso [x1] " build/spi-fault/spi.log \
	    || { echo "spi-frames did not fail $$expected on spi_miso"; exit 1; }; done
	echo "spi-frames failed the spi_miso register without its reset on spi_miso, as it should"
