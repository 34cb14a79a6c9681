# Hand-off views, pad map and spare-cell list, included by the Makefile

# hand-off views of the routed layout: GDS, abstract, timing models, netlists, parasitics and constraints, the spare
# cells, the scan chain order and a manifest, in VIEWS_DIR; and the pad map in the integration notes

VIEWS_DIR ?= build/views
SIGNOFF_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
V = $(VIEWS_DIR)
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TYP_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
VIEW_LIBS_slow_1p08V_125C = $(LIB_FILES)
VIEW_LIBS_typ_1p20V_25C = $(TYP_LIB_FILES)
VIEW_LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)
VIEW_FILES = $(V)/gds/evaporite.gds $(V)/lef/evaporite.lef $(foreach corner,$(VIEW_CORNERS),$(V)/lib/evaporite_$(corner).lib) \
  $(V)/verilog/evaporite.v $(V)/verilog/evaporite_physical.v $(foreach corner,$(VIEW_CORNERS),$(V)/spef/$(corner).spef) \
  $(V)/sdc/func.sdc $(V)/sdc/mbist.sdc $(V)/sdc/shift.sdc $(V)/spares.csv $(V)/scan_chains.txt $(V)/pad_map.csv
export VIEWS_DIR

# The small views are committed in COMMITTED_VIEWS, and the sign-off run holds them to the ones built here
# ([[rebuilt]] in the sign-off configuration). 'make update-views' copies them after a change of the layout.
COMMITTED_VIEWS ?= views
SMALL_VIEWS = lef/evaporite.lef $(foreach corner,$(VIEW_CORNERS),lib/evaporite_$(corner).lib) \
  sdc/func.sdc sdc/mbist.sdc sdc/shift.sdc spares.csv scan_chains.txt pad_map.csv

# one layout session of flow/views.tcl, with the environment given, logged in VIEWS_DIR/logs
view_session = mkdir -p $(V)/logs; status=0; $(2) $(PNR_RUN) -log $(V)/logs/$(1).log flow/views.tcl > /dev/null || status=$$?; \
  if grep -E "$(PNR_FATAL)" $(V)/logs/$(1).log; then echo "views $(1): stopped on the lines above"; exit 1; fi; \
  if [ $$status != 0 ]; then tail -20 $(V)/logs/$(1).log; exit $$status; fi

.PHONY: views update-views spares spares-fault spares-used-fault scan-order-fault scan-pair-fault pad-map check-pad-map \
  check-pad-map-fault
views: $(V)/MANIFEST.txt
update-views: views
	for view in $(SMALL_VIEWS); do mkdir -p $(COMMITTED_VIEWS)/$$(dirname $$view); \
	  cp $(V)/$$view $(COMMITTED_VIEWS)/$$view; done

# The views take the layout as build/flow holds it and never run the flow: a content stamp of the routed
# layout stands for it as their input.
$(V)/layout.sha: FORCE
	@$(STAMP) $@ $(ROUTED_DB) $(S)/final/evaporite.def $(S)/final/evaporite.gds $(CHAIN_REPORT)

$(V)/MANIFEST.txt: $(VIEW_FILES) scripts/views.py
	$(PYTHON) scripts/views.py manifest $(VIEW_FILES) $(V)/spares.txt $(V)/verilog/physical_cells.txt \
	  $(V)/lib/timing_model.sdc --views $(V) --layout $(S) --def $(S)/final/evaporite.def --report $(SIGNOFF_REPORT) \
	  --out $@

# the final GDS, with seal ring and fill
$(V)/gds/evaporite.gds: $(V)/layout.sha
	mkdir -p $(@D)
	cp $(S)/final/evaporite.gds $@

# abstract, and the netlists with and without the physical cells
$(V)/lef/evaporite.lef $(V)/verilog/evaporite.v $(V)/verilog/evaporite_physical.v $(V)/verilog/physical_cells.txt &: \
  $(V)/layout.sha flow/views.tcl flow/common.tcl
	$(call view_session,abstract,VIEW_STEP=abstract VIEW_LIB_FILES="$(LIB_FILES)")
	cat $(V)/verilog/physical_cells.txt

# scan chain order, traced in the routed database and held to the scan stage's chain report
$(V)/scan_chains.txt: $(V)/layout.sha flow/views.tcl flow/common.tcl
	$(call view_session,chains,VIEW_STEP=chains VIEW_LIB_FILES="$(LIB_FILES)" VIEW_CHAIN_REPORT=$(CHAIN_REPORT))
	grep "^scan chain" $(V)/logs/chains.log

# each mode's constraints as used for sign-off, and the functional ones without the driving cell for the models
$(V)/sdc/func.sdc $(V)/sdc/mbist.sdc $(V)/sdc/shift.sdc $(V)/lib/timing_model.sdc &: $(SDC_FILES) scripts/views.py
	$(PYTHON) scripts/views.py sdc $(SDC_FILES) --out $(V)/sdc --timing-sdc $(V)/lib/timing_model.sdc

# the router's extraction of the routed layout, the bond pads left to the constraints
$(V)/extracted/evaporite.spef: $(V)/layout.sha flow/views.tcl flow/common.tcl
	mkdir -p $(@D)
	$(call view_session,extract,VIEW_STEP=extract VIEW_LIB_FILES="$(LIB_FILES)" VIEW_SPEF=$@)

# parasitics: the sign-off extraction where its report names this layout, else the router's
$(foreach corner,$(VIEW_CORNERS),$(V)/spef/$(corner).spef) &: $(V)/layout.sha $(V)/extracted/evaporite.spef \
  scripts/views.py $(wildcard $(SIGNOFF_REPORT))
	mkdir -p $(V)/spef
	status=0; $(PYTHON) scripts/views.py parasitics $(VIEW_CORNERS) --def $(S)/final/evaporite.def \
	  --report $(SIGNOFF_REPORT) --parasitics $(SIGNOFF_PARASITICS) --out $(V)/spef || status=$$?; \
	if [ $$status = 2 ]; then \
	  $(PYTHON) scripts/views.py parasitics $(VIEW_CORNERS) --def $(S)/final/evaporite.def --report $(SIGNOFF_REPORT) \
	    --parasitics $(SIGNOFF_PARASITICS) --extracted $(V)/extracted/evaporite.spef --rules $(RCX_RULES) --out $(V)/spef; \
	elif [ $$status != 0 ]; then exit $$status; fi

# timing model of each corner, one session a corner
# The models take the router's extraction, so that the committed ones can be held to a build before sign-off.
$(V)/lib/evaporite_%.lib: $(V)/extracted/evaporite.spef $(V)/lib/timing_model.sdc $(V)/layout.sha flow/views.tcl \
  flow/common.tcl
	$(call view_session,timing_$*,VIEW_STEP=timing VIEW_CORNER=$* VIEW_LIB_FILES="$(VIEW_LIBS_$*)" \
	  VIEW_SPEF=$(V)/extracted/evaporite.spef VIEW_SDC=$(V)/lib/timing_model.sdc)
	grep "^timing model" $(V)/logs/timing_$*.log

# pad map as a CSV view
$(V)/pad_map.csv: $(V)/layout.sha scripts/pad_map.py
	$(PAD_MAP) --csv $@

# spare cells and their rule
SPARE_LIST = $(PYTHON) scripts/spare_list.py $(foreach lef,$(LEF_FILES),--lef $(lef)) --reach $(SPARE_REACH)
$(V)/spares.csv: $(V)/layout.sha scripts/spare_list.py
	$(SPARE_LIST) $(S)/final/evaporite.def --out $@ | tee $(V)/spares.txt
spares: $(V)/spares.csv
spares-fault:
	mkdir -p $(V)/fault
	$(PYTHON) tests/faults/drop_spare_group.py $(S)/final/evaporite.def $(V)/fault/spares.def
	if $(SPARE_LIST) $(V)/fault/spares.def --out $(V)/fault/spares.csv; then \
	  echo "spare_list passed a layout without a spare group"; exit 1; else echo "spare_list failed it, as it should"; fi

# the spare rule on a layout in which one cell of the central group is used: spare_list must list it as used and fail
# the reach, and the final check must fail the spare distance
spares-used-fault:
	mkdir -p $(V)/fault
	$(PYTHON) tests/faults/use_spare_cell.py $(S)/final/evaporite.def $(V)/fault/spares_used.def
	if $(SPARE_LIST) $(V)/fault/spares_used.def --out $(V)/fault/spares_used.csv > $(V)/fault/spares_used.txt; then \
	  cat $(V)/fault/spares_used.txt; echo "spare_list passed a layout with a used cell in the central group"; exit 1; fi
	grep "^FAIL  farthest logic cell" $(V)/fault/spares_used.txt
	for cell in $$(cat $(V)/fault/spares_used.def.used); do \
	  grep -E "^[0-9]+,$$cell,.*,used" $(V)/fault/spares_used.csv; done
	$(FINAL_CHECK) $(V)/fault/spares_used.def > $(V)/fault/spares_used_final.txt || true
	$(PYTHON) tests/faults/expect_failures.py $(V)/fault/spares_used_final.txt $(V)/fault/spares_used.def.expected

# the scan order check on a chain report with a wrong count
scan-order-fault:
	mkdir -p $(V)/fault
	sed -E '2s/^( *[0-9]+ +)([0-9]+)/\1999/' $(CHAIN_REPORT) > $(V)/fault/chains.txt
	if ( $(call view_session,chains_fault,VIEW_STEP=chains VIEW_LIB_FILES="$(LIB_FILES)" \
	  VIEW_CHAIN_REPORT=$(V)/fault/chains.txt VIEWS_DIR=$(V)/fault) ); then \
	  echo "the scan order check passed a wrong chain report"; exit 1; \
	else echo "the scan order check failed it, as it should"; fi

# the scan order check on a spare pair whose mux select is on a tie net: the layout's own pair, or one spliced into
# chain 1 where it has none
PAIR_FAULT = $(V)/fault/pair
scan-pair-fault:
	mkdir -p $(PAIR_FAULT)/route
	$(PYTHON) tests/faults/break_scan_pair.py $(PAIR_FAULT)/route/route.v $(ROUTED_NETLIST) \
	  --def $(S)/final/evaporite.def $(PAIR_FAULT)/route/route.def
	LAYOUT_DEF=$(PAIR_FAULT)/route/route.def LAYOUT_DB=$(PAIR_FAULT)/route/route.odb \
	  $(PNR_RUN) -log $(PAIR_FAULT)/layout_db.log tests/faults/layout_db.tcl > /dev/null
	if ( $(call view_session,chains_pair_fault,VIEW_STEP=chains VIEW_LIB_FILES="$(LIB_FILES)" \
	  VIEW_CHAIN_REPORT=$(CHAIN_REPORT) VIEWS_DIR=$(PAIR_FAULT) ROUTED_DB=$(PAIR_FAULT)/route/route.odb) ); then \
	  echo "the scan order check passed a broken spare pair"; exit 1; fi
	grep -E "FLOW ERROR: scan chain [0-9]+: spare pair at .* not on scan_en" $(V)/logs/chains_pair_fault.log
	echo "the scan order check failed the broken spare pair, as it should"

# pad map in the integration notes: written from the routed layout of the run named by RUN, or held to it
PAD_MAP = $(PYTHON_KLAYOUT) scripts/pad_map.py $(S)/final/evaporite.def $(foreach lef,$(LEF_FILES),--lef $(lef)) \
  --geometry $(LAYOUT_BASE)/floorplan/geometry.tcl --gds $(S)/final/evaporite.gds
pad-map:
	@if [ -z "$(RUN)" ]; then echo "make pad-map RUN=NAME: name the run whose layout build/flow holds"; exit 1; fi
	$(PAD_MAP) --run $(RUN) --doc doc/integration.rst
check-pad-map:
	$(PAD_MAP) --doc doc/integration.rst --check
check-pad-map-fault:
	mkdir -p $(V)/fault
	$(PYTHON) tests/faults/swap_pad_rows.py doc/integration.rst $(V)/fault/integration.rst
	if $(PAD_MAP) --doc $(V)/fault/integration.rst --check; then \
	  echo "pad_map passed a damaged table"; exit 1; else echo "pad_map failed the damaged table, as it should"; fi
