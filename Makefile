# Evaporite-GRC build: synthesis through global placement, placed timing and the checks that CI runs, then the
# clock tree, routing and the GDS. Each stage is redone only when the content of its inputs changes (scripts/stamp.py).

include tools/tools.mk
include flow/config.mk

# The design's outline settings: evaporite's unless a derivative's file is named (mk/e64.mk). Each must set all of
# them, so that no design takes another's outline.
DESIGN_SETTINGS ?= flow/evaporite.mk
include $(DESIGN_SETTINGS)
OUTLINE_SETTINGS = DESIGN_NAME ROUTED_CELL_AREA SPARE_PITCH STRAP_PITCH STRAP_OFFSET
$(foreach setting,$(OUTLINE_SETTINGS),$(if $(value $(setting)),,$(error $(DESIGN_SETTINGS) does not set $(setting))))

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_THREADS ?= 8
BUILD_DIR ?= build/flow
PYTHON ?= python3
PYTHON_KLAYOUT ?= $(PYTHON_EXE)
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
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PLATFORM)/lef/bondpad_70x70.lef
LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
RC_SETTINGS = $(PLATFORM)/setRC.tcl
RCX_RULES = $(PLATFORM)/rcx_patterns.rules

# kit views, fast corner, for the stages from the clock tree on
FAST_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
GDS_FILES = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $(PLATFORM)/gds/bondpad_70x70.gds

export FLOW_THREADS BUILD_DIR LEF_FILES LIB_FILES RC_SETTINGS
export CORE_UTILIZATION ROUTED_CELL_AREA CORE_MARGIN PAD_RING_OFFSET KEEPOUT_SHARE MACRO_HALO PIN_CHANNEL SOUTH_CHANNEL PAIR_CHANNEL
export PADS_WEST PADS_EAST PADS_NORTH PADS_SOUTH SIGNAL_LAYERS PLACE_DENSITY PLACE_SEED DONT_USE_CELLS
export SCAN_CHAINS SCAN_CELL LOCKUP_CELL
export FAST_LIB_FILES SHIFT_SDC CTS_CLUSTER_SIZE CTS_MAX_SLEW CTS_MAX_SKEW SETUP_MARGIN HOLD_MARGIN HOLD_CELLS
export STRAP_PITCH STRAP_OFFSET SPARE_PITCH SPARE_CELLS SPARE_REACH GRT_ADJUSTMENTS ANTENNA_MARGIN DIODE_CELL DECAP_CELLS DIODE_ROOM FILL_CELLS
export BONDPAD_CELL BONDPAD_OFFSET RCX_RULES
export FLOW_SDC = $(SYNTH_SDC)

STAMP = $(PYTHON) scripts/stamp.py
SETTINGS = Makefile tools/tools.mk flow/config.mk $(DESIGN_SETTINGS) "text:$(TOOL_VERSIONS)"
S = $(BUILD_DIR)

# run a layout stage script, with the environment given, and stop on the messages that tools/tools.mk lists
layout_stage = mkdir -p $(S)/$(1); status=0; $(2) $(PNR_RUN) -log $(S)/$(1)/$(1).log flow/$(1).tcl > /dev/null || status=$$?; \
  if grep -E "$(PNR_FATAL)" $(S)/$(1)/$(1).log; then echo "$(1): stopped on the lines above"; exit 1; fi; \
  if [ $$status != 0 ]; then tail -20 $(S)/$(1)/$(1).log; exit $$status; fi

# the routed layout that the GDS and the checks after it take: the flow's own here, an ECO's from mk/eco.mk
ROUTED_DB ?= $(S)/route/route.odb
ROUTED_DEF ?= $(S)/route/route.def
ROUTED_NETLIST ?= $(S)/route/route.v
LAYOUT_BASE ?= $(S)
CHAIN_REPORT ?= $(S)/scan/chains.txt
export ROUTED_DB

.PHONY: all flow synth floorplan place scan timing cts grt route final equiv early check-floorplan check-floorplan-fault \
  picture picture-final clean FORCE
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

# clock trees, and setup and hold repair at the slow and fast corners
$(S)/cts/inputs.sha: $(S)/scan/scan.odb FORCE
	@$(STAMP) $@ $(S)/scan/scan.def flow/cts.tcl flow/common.tcl flow/corners.tcl $(SDC_FILES) $(SETTINGS)
$(S)/cts/cts.odb: $(S)/cts/inputs.sha
	$(call layout_stage,cts,)
	cat $(S)/cts/summary.txt
cts: $(S)/cts/cts.odb

# spare-cell groups, global route, antenna repair, timing at global route and decap
$(S)/grt/inputs.sha: $(S)/cts/cts.odb FORCE
	@$(STAMP) $@ $(S)/cts/cts.def flow/grt.tcl flow/common.tcl flow/corners.tcl $(SDC_FILES) $(SETTINGS)
$(S)/grt/grt.odb: $(S)/grt/inputs.sha
	$(call layout_stage,grt,GEOMETRY=$(S)/floorplan/geometry.tcl)
	cat $(S)/grt/summary.txt
grt: $(S)/grt/grt.odb

# detailed route and filler
$(S)/route/inputs.sha: $(S)/grt/grt.odb FORCE
	@$(STAMP) $@ $(S)/grt/grt.def flow/route.tcl flow/common.tcl flow/corners.tcl $(SDC_FILES) $(SETTINGS)
$(S)/route/route.odb: $(S)/route/inputs.sha
	$(call layout_stage,route,GEOMETRY=$(S)/floorplan/geometry.tcl)
	cat $(S)/route/summary.txt
route: $(S)/route/route.odb

# GDS with the kit's cells, seal ring and metal fill, and the DEF beside it
$(S)/final/inputs.sha: $(ROUTED_DB) FORCE
	@$(STAMP) $@ $(ROUTED_DEF) $(LAYOUT_BASE)/floorplan/geometry.tcl scripts/merge_gds.py $(SETTINGS)
$(S)/final/evaporite.gds: $(S)/final/inputs.sha
	mkdir -p $(S)/final
	cp $(ROUTED_DEF) $(S)/final/evaporite.def
	$(PYTHON_KLAYOUT) scripts/merge_gds.py $(S)/final/evaporite.def $(foreach lef,$(LEF_FILES),--lef $(lef)) \
	  $(foreach gds,$(GDS_FILES),--gds $(gds)) --map $(PLATFORM)/sg13g2.map --geometry $(LAYOUT_BASE)/floorplan/geometry.tcl \
	  --out $@ > $(S)/final/merge.log 2>&1 || (tail -20 $(S)/final/merge.log; exit 1)
	tail -5 $(S)/final/merge.log
final: $(S)/final/evaporite.gds

# routed layout against its own targets, and the same check on a damaged copy
FINAL_CHECK = $(PYTHON_KLAYOUT) scripts/check_floorplan.py --final --geometry $(LAYOUT_BASE)/floorplan/geometry.tcl \
  --spares $(LAYOUT_BASE)/grt/spares.txt $(foreach lef,$(LEF_FILES),--lef $(lef))
.PHONY: check-final check-final-fault signoff-base
check-final: $(S)/final/evaporite.gds
	$(FINAL_CHECK) $(S)/final/evaporite.def --gds $(S)/final/evaporite.gds
check-final-fault: $(S)/final/evaporite.gds
	mkdir -p $(S)/fault
	$(PYTHON_KLAYOUT) tests/faults/damage_final_def.py $(S)/final/evaporite.def $(S)/fault/final.def \
	  --gds $(S)/final/evaporite.gds $(S)/fault/final.gds
	$(FINAL_CHECK) $(S)/fault/final.def --gds $(S)/fault/final.gds > $(S)/fault/final.txt || true
	$(PYTHON) tests/faults/expect_failures.py $(S)/fault/final.txt $(S)/fault/final.def.expected

# sign-off of this tree's layout (release 1.1): the hand-off views, which the sign-off command holds to the
# committed ones, then the whole sign-off command on the routed layout with the antenna decks on the GDS beside it,
# then the project's own checks. Every part runs, and the target fails if any part failed. 'make signoff' signs off
# the release built by the ECO (mk/eco.mk).
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff/evaporite
SIGNOFF_FLAGS ?=
ANTENNA_LOG = $(S)/antenna.log
signoff-base: $(S)/final/evaporite.gds
	failed=""; \
	$(MAKE) views || failed="$$failed views"; \
	( $(MAKE) antenna-gds > $(ANTENNA_LOG) 2>&1 ) & antenna=$$!; \
	signoff run signoff/evaporite.toml --out $(SIGNOFF_OUT) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	wait $$antenna || failed="$$failed antenna-gds"; tail -40 $(ANTENNA_LOG); \
	$(MAKE) views || failed="$$failed views"; \
	$(MAKE) port-timing || failed="$$failed port-timing"; \
	$(MAKE) check-bond-pad || failed="$$failed check-bond-pad"; \
	$(MAKE) check-final || failed="$$failed check-final"; \
	$(MAKE) check-final-fault || failed="$$failed check-final-fault"; \
	$(MAKE) gate GATE_NETLIST=$(ROUTED_NETLIST) || failed="$$failed gate"; \
	$(MAKE) gate-faults GATE_NETLIST=$(ROUTED_NETLIST) || failed="$$failed gate-faults"; \
	if [ -n "$$failed" ]; then echo "make signoff-base: failed:$$failed"; exit 1; fi; echo "make signoff-base: all passed"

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

# picture of the routed layout
picture-final: $(S)/final/evaporite.gds
	PICTURE_DEF=$(S)/final/evaporite.def PICTURE_PNG=$(S)/final/evaporite.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(S)/final/picture.log 2>&1

clean:
	rm -rf $(S)

FORCE:

# gate-level checks on a layout netlist: GATE_NETLIST, else the newest build/flow/STAGE/*.v past synthesis, with the
# scan stage's chain report or SCAN_CHAIN_REPORT. GATE_ROOT holds the benches and scripts that run them.
GATE_DIR ?= build/gate
GATE_ROOT ?= .
GATE_NETLIST ?=
SCAN_CHAIN_REPORT ?=
export SCAN_CHAIN_REPORT

.PHONY: gate gate-faults gate-pair-fault scan-flush reset-x bist-netlist
gate: scan-flush reset-x bist-netlist

scan-flush:
	$(PYTHON) $(GATE_ROOT)/scripts/scan_flush.py $(GATE_NETLIST) --out $(GATE_DIR)/scan_flush
reset-x:
	$(PYTHON) $(GATE_ROOT)/scripts/reset_x.py $(GATE_NETLIST) --out $(GATE_DIR)/reset_x
bist-netlist:
	$(PYTHON) $(GATE_ROOT)/scripts/bist_netlist.py $(GATE_NETLIST) --out $(GATE_DIR)/bist_netlist

# each check on a damaged copy of the netlist: it must fail, and its report must hold the lines given
gate_fault = mkdir -p $(GATE_DIR)/faults; \
  $(PYTHON) $(GATE_ROOT)/tests/faults/$(1).py $(GATE_DIR)/faults/$(1).v $(GATE_NETLIST); \
  if $(PYTHON) $(GATE_ROOT)/scripts/$(2).py $(GATE_DIR)/faults/$(1).v --out $(GATE_DIR)/faults/$(1) > $(GATE_DIR)/faults/$(1).log; then \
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
	$(call gate_fault,bist_men_on_edge,bist_netlist,'^BIST QUIET FAIL: .*u_map_ram1.* 0 cycles after A_BIST_EN went 1' '^BIST QUIET FAIL: .*u_map_ram1.* before A_BIST_EN went 0' '^BIST FAIL: quiet cycles around A_BIST_EN')

# the scan flush on a routed netlist whose spare scan pair has its multiplexer select moved to a tie net
gate-pair-fault:
	$(call gate_fault,break_scan_pair,scan_flush,'^  spare pair at .* not on scan_en' '^CHAIN [0-9] spi_cs_n=1 .*seen never')

# Targets outside the flow. They are kept out of the Makefile so that editing them redoes no layout stage.
include mk/handoff.mk mk/reports.mk mk/antenna.mk

# release 1.2: the ECO on this tree's routed layout, its own targets and its sign-off
include mk/eco.mk

# release 1.3: evaporite64, the 64-lag derivative, with a layout of its own in build/e64
include mk/e64.mk
