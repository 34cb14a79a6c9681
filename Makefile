# Evaporite-GRC build: synthesis through global placement, placed timing and the checks that CI runs.
# Each stage is redone only when the content of its inputs changes (scripts/stamp.py).

include tools/tools.mk
include flow/config.mk

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_THREADS ?= 8
BUILD_DIR ?= build/flow
PYTHON ?= python3
RTL = rtl/evaporite_pkg.sv $(filter-out rtl/evaporite_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_EXTRA ?=
SOURCES = $(RTL) $(RTL_EXTRA)
SDC_FILES = $(wildcard constraints/*.sdc)

# kit views, slow corner
# The LEF views are the ones that the sign-off command reads: the kit's flow platform where it has them (its
# via rules name the vias of the DEF), the kit's library for the 512x32 SRAM.
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF = $(PLATFORM)/lef/sg13g2_tech.lef
LEF_FILES = $(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
RC_SETTINGS = $(PLATFORM)/setRC.tcl

export FLOW_THREADS BUILD_DIR LEF_FILES LIB_FILES RC_SETTINGS
export CORE_UTILIZATION CORE_MARGIN PAD_RING_OFFSET KEEPOUT_SHARE MACRO_HALO PIN_CHANNEL SOUTH_CHANNEL PAIR_CHANNEL
export PADS_WEST PADS_EAST PADS_NORTH PADS_SOUTH SIGNAL_LAYERS PLACE_DENSITY PLACE_SEED DONT_USE_CELLS
export SCAN_CHAINS SCAN_CELL LOCKUP_CELL
export FLOW_SDC = $(SYNTH_SDC)

STAMP = $(PYTHON) scripts/stamp.py
SETTINGS = Makefile tools/tools.mk flow/config.mk "text:$(TOOL_VERSIONS)"
S = $(BUILD_DIR)

# run a layout stage script, with the environment given, and stop on the messages that tools/tools.mk lists
layout_stage = mkdir -p $(S)/$(1); status=0; $(2) $(PNR_RUN) -log $(S)/$(1)/$(1).log flow/$(1).tcl > /dev/null || status=$$?; \
  if grep -E "$(PNR_FATAL)" $(S)/$(1)/$(1).log; then echo "$(1): stopped on the lines above"; exit 1; fi; \
  if [ $$status != 0 ]; then tail -20 $(S)/$(1)/$(1).log; exit $$status; fi

.PHONY: all flow synth floorplan place scan timing equiv early check-floorplan check-floorplan-fault picture clean FORCE
all: flow
flow: timing

# synthesis
$(S)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(SOURCES) $(SDC_FILES) $(SYNTH_SCRIPT) $(SETTINGS)
$(S)/synth/synth.v: $(S)/synth/inputs.sha
	rm -rf $(S)/synth/stages
	$(SYNTHESIZE) $(S)/synth $(SYNTH_SDC) $(SOURCES) > $(S)/synth/synth.log 2>&1 || (tail -20 $(S)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^area|worst slack" $(S)/synth/synth.log
synth: $(S)/synth/synth.v

# floorplan
$(S)/floorplan/inputs.sha: $(S)/synth/synth.v FORCE
	@$(STAMP) $@ $< scripts/floorplan.py flow/floorplan.tcl flow/common.tcl flow/scan_swap.tcl flow/pdn.tcl $(SDC_FILES) $(SETTINGS)
$(S)/floorplan/floorplan.odb: $(S)/floorplan/inputs.sha
	$(PYTHON) scripts/floorplan.py $(S)/synth/synth.v $(foreach lef,$(LEF_FILES),--lef $(lef)) \
	  --out $(S)/floorplan/geometry.tcl --report $(S)/floorplan/floorplan.txt
	cat $(S)/floorplan/floorplan.txt
	$(call layout_stage,floorplan,NETLIST=$(S)/synth/synth.v GEOMETRY=$(S)/floorplan/geometry.tcl)
floorplan: $(S)/floorplan/floorplan.odb

# global placement
$(S)/place/inputs.sha: $(S)/floorplan/floorplan.odb FORCE
	@$(STAMP) $@ $(S)/floorplan/floorplan.def flow/place.tcl flow/common.tcl $(SDC_FILES) $(SETTINGS)
$(S)/place/place.odb: $(S)/place/inputs.sha
	$(call layout_stage,place,GEOMETRY=$(S)/floorplan/geometry.tcl)
place: $(S)/place/place.odb

# scan chains by location, scan_en tree, legal placement
$(S)/scan/inputs.sha: $(S)/place/place.odb FORCE
	@$(STAMP) $@ $(S)/place/place.def flow/scan.tcl flow/common.tcl $(SDC_FILES) $(SETTINGS)
$(S)/scan/scan.odb: $(S)/scan/inputs.sha
	$(call layout_stage,scan,GEOMETRY=$(S)/floorplan/geometry.tcl)
scan: $(S)/scan/scan.odb

# placed timing at the slow corner
$(S)/timing/inputs.sha: $(S)/scan/scan.odb FORCE
	@$(STAMP) $@ $(S)/scan/scan.def flow/timing.tcl flow/common.tcl $(SDC_FILES) $(SETTINGS)
$(S)/timing/summary.txt: $(S)/timing/inputs.sha
	$(call layout_stage,timing,GEOMETRY=$(S)/floorplan/geometry.tcl)
	cat $@
timing: $(S)/timing/summary.txt

# equivalence of the placed netlist with the RTL, in functional mode
$(S)/equiv/inputs.sha: $(S)/scan/scan.odb FORCE
	@$(STAMP) $@ $(S)/scan/scan.v $(S)/synth/synth.v $(SOURCES) $(EQUIV_JOB) $(EQUIV_PADS) scripts/strip_ports.py $(SETTINGS)
$(S)/equiv/passed: $(S)/equiv/inputs.sha
	rm -rf $(S)/equiv/work && mkdir -p $(S)/equiv/work/in
	$(EQUIV_REFERENCE) $(S)/equiv/work/in/reference.v $(SOURCES) $(EQUIV_PADS) > $(S)/equiv/reference.log 2>&1 \
	  || (tail $(S)/equiv/reference.log; exit 1)
	$(PYTHON) scripts/strip_ports.py $(S)/scan/scan.v $(S)/equiv/work/in/placed.v scan_out
	cp $(EQUIV_PADS) $(S)/equiv/work/in/pads.v
	cp -r $(S)/synth/stages $(S)/equiv/work/in/stages
	libs=$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//'); \
	  sed -e "s|@THREADS@|$(FLOW_THREADS)|" -e "s|@LIBS@|$$libs|" $(EQUIV_JOB) > $(S)/equiv/work/job.yaml
	cd $$(realpath $(S)/equiv/work) && $(EQUIV_RUN) job.yaml > ../equiv.log 2>&1 || (tail -20 ../equiv.log; exit 1)
	tail -1 $(S)/equiv/equiv.log
	touch $@
equiv: $(S)/equiv/passed

# the sign-off command's constraint checks on the placed layout
early: $(S)/scan/scan.odb
	signoff run signoff/evaporite.toml --early $(S)/scan/scan.def --out build/signoff/early -j $(FLOW_THREADS)

# floorplan and scan targets on the placed layout, and the same check on a damaged copy
check-floorplan: $(S)/scan/scan.odb
	$(PYTHON) scripts/check_floorplan.py $(S)/scan/scan.def --geometry $(S)/floorplan/geometry.tcl $(foreach lef,$(LEF_FILES),--lef $(lef))
check-floorplan-fault: $(S)/scan/scan.odb
	$(PYTHON) tests/faults/damage_def.py $(S)/scan/scan.def $(S)/fault/damaged.def
	if $(PYTHON) scripts/check_floorplan.py $(S)/fault/damaged.def --geometry $(S)/floorplan/geometry.tcl $(foreach lef,$(LEF_FILES),--lef $(lef)); then \
	  echo "check_floorplan passed a damaged layout"; exit 1; else echo "check_floorplan failed the damaged layout, as it should"; fi

# picture of the placed layout
picture: $(S)/scan/scan.odb
	PICTURE_DEF=$(S)/scan/scan.def PICTURE_PNG=$(S)/scan/scan.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(S)/scan/picture.log 2>&1

clean:
	rm -rf $(S)

FORCE:

# gate-level checks on a layout netlist: GATE_NETLIST, else the newest build/flow/STAGE/*.v past synthesis
GATE_DIR ?= build/gate
GATE_NETLIST ?=

.PHONY: gate gate-faults scan-flush reset-x bist-netlist
gate: scan-flush reset-x bist-netlist

scan-flush:
	$(PYTHON) scripts/scan_flush.py $(GATE_NETLIST) --out $(GATE_DIR)/scan_flush
reset-x:
	$(PYTHON) scripts/reset_x.py $(GATE_NETLIST) --out $(GATE_DIR)/reset_x
bist-netlist:
	$(PYTHON) scripts/bist_netlist.py $(GATE_NETLIST) --out $(GATE_DIR)/bist_netlist

# each check on a damaged copy of the netlist: it must fail, and its report must hold the lines given
gate_fault = mkdir -p $(GATE_DIR)/faults; \
  $(PYTHON) tests/faults/$(1).py $(GATE_DIR)/faults/$(1).v $(GATE_NETLIST); \
  if $(PYTHON) scripts/$(2).py $(GATE_DIR)/faults/$(1).v --out $(GATE_DIR)/faults/$(1) > $(GATE_DIR)/faults/$(1).log; then \
    cat $(GATE_DIR)/faults/$(1).log; echo "$(2) passed the damaged netlist $(1)"; exit 1; fi; \
  for line in $(3); do \
    if ! grep -E "$$line" $(GATE_DIR)/faults/$(1).log; then \
      cat $(GATE_DIR)/faults/$(1).log; echo "$(2) failed $(1) without the line $$line"; exit 1; fi; \
  done; \
  echo "$(2) failed the damaged netlist $(1), as it should"

gate-faults:
	$(call gate_fault,cut_scan_chain,scan_flush,'^CHAIN 1 spi_cs_n=1 .*seen never' '^CHAIN 1 spi_cs_n=0 .*seen never')
	$(call gate_fault,cs_resets_spi_flop,scan_flush,'^CHAIN 0 spi_cs_n=1 .*seen never' '^CHAIN 0 spi_cs_n=0 .* wrong 0 unknown 0')
	$(call gate_fault,drop_frame_reset,reset_x,'^X at .* \(in reset\):.* wf_frame')
	$(call gate_fault,stuck_sram_output,bist_netlist,'^BIST FAIL: BIST_FAIL_MAP 0b0100000')
