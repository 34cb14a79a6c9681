# Releases 1.2 and 1.5: the memory BIST's checkerboard background as an ECO on release 1.1's routed layout, included
# by the Makefile

# Release 1.5 is release 1.2 with the supply feeds of flow/pdn.tcl as they are now: a strap on a VDD pad draws no
# TopVia2 cuts onto the pad's bus, where the pad has its own. This tree's flow builds release 1.1 with those feeds,
# which is the ECO's base, and its routed DEF must equal the one pinned below; it differs from release 1.1's only by
# those cuts. The design change is the patches in eco/, applied to a copy of the tree, and the layout change is
# scripts/eco_background.py on the base's routed DEF. The copy, the ECO's layout and every check of it live in
# build/eco, and each ECO target below runs the Makefile's own targets there.
BASE_FLOW = build/flow
BASE_DEF_SHA256 = 4177f9b29fa4698a24966f90ade17f9c1e752e0310c1346fab7e5053617388a9
BASE_THREADS = 8
# release 1.5's routed ECO DEF, which differs from release 1.2's (signoff-7) only by the feed cuts
ECO_DEF_SHA256 = a470d252386a8e77a63458345b02ec2415c0e454231f96df49bc7e1ac5147cb9
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
E = $(ECO_BUILD)/flow
ECO_DIR = $(E)/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TREE = Makefile mk tools flow constraints scripts tests tb rtl model design.json
ECO_RTL = $(ECO_SRC)/rtl/evaporite_pkg.sv $(addprefix $(ECO_SRC)/,$(filter-out rtl/evaporite_pkg.sv,$(sort $(wildcard rtl/*.sv))))
ECO_SIGNOFF_OUT = build/signoff/evaporite_eco
ECO_VARS = BUILD_DIR=$(E) RTL="$(ECO_RTL)" ROUTED_DB=$(ECO_DIR)/eco.odb ROUTED_DEF=$(ECO_DIR)/repair/eco.def \
  ROUTED_NETLIST=$(ECO_DIR)/eco.v LAYOUT_BASE=$(BASE_FLOW) CHAIN_REPORT=$(ECO_DIR)/chains.txt \
  SCAN_CHAIN_REPORT=$(ECO_DIR)/chains.txt VIEWS_DIR=$(ECO_BUILD)/views COMMITTED_VIEWS=eco/views \
  SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) GATE_DIR=$(ECO_BUILD)/gate GATE_ROOT=$(ECO_SRC)
ECO_MAKE = $(MAKE) --no-print-directory $(ECO_VARS)

.PHONY: eco-ir-125
.PHONY: base check-base check-eco eco-src eco-synth eco eco-final eco-views eco-update-views eco-picture eco-timing signoff \
  eco-signoff-run eco-gate-faults bist-bridge-rtl bist-bridge-netlist eco-connections

# release 1.1 with release 1.5's feeds, rebuilt by this tree's flow at the thread count of release 1.1's sign-off run
base:
	$(MAKE) --no-print-directory route BUILD_DIR=$(BASE_FLOW) FLOW_THREADS=$(BASE_THREADS)
	$(MAKE) --no-print-directory check-base

check-base:
	@if echo "$(BASE_DEF_SHA256)  $(BASE_FLOW)/route/route.def" | sha256sum --check --status; then \
	  echo "base: routed DEF equals release 1.1's with release 1.5's feeds ($(BASE_DEF_SHA256))"; \
	else echo "base: $(BASE_FLOW)/route/route.def differs from release 1.1's routed DEF with release 1.5's feeds"; \
	  sha256sum $(BASE_FLOW)/route/route.def; exit 1; fi

# release 1.5's routed ECO DEF, which 'make eco' must give again
check-eco:
	@if echo "$(ECO_DEF_SHA256)  $(ECO_DIR)/repair/eco.def" | sha256sum --check --status; then \
	  echo "eco: routed ECO DEF equals release 1.5's ($(ECO_DEF_SHA256))"; \
	else echo "eco: $(ECO_DIR)/repair/eco.def differs from release 1.5's routed ECO DEF"; \
	  sha256sum $(ECO_DIR)/repair/eco.def; exit 1; fi

# The copy is made afresh each time. A patch that needs an offset or fuzz, or is already in, stops the build.
eco-src:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i "$$(realpath $$patch)" \
	    > $(ECO_BUILD)/patch.log 2>&1 || { cat $(ECO_BUILD)/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
	  if grep -E -i "offset|fuzz|reversed|ignored|hunk .*failed" $(ECO_BUILD)/patch.log; then \
	    echo "eco: $$patch does not apply exactly"; exit 1; fi; \
	  sed "s|^|$$patch: |" $(ECO_BUILD)/patch.log; \
	done

# synthesis of the patched RTL, which equivalence holds the ECO's netlist to
eco-synth: eco-src
	$(ECO_MAKE) synth

# the ECO's layout: cells and connections, the changed nets routed with every other wire held, antenna repair
eco: base
	$(ECO_MAKE) $(ECO_DIR)/eco.odb
	$(MAKE) --no-print-directory check-eco

# The steps run in the ECO's own make, where S is $(E).
ECO_RUN = PYTHONHASHSEED=0 openroad -python -exit -no_splash scripts/eco_background.py
ECO_LEFS = $(foreach lef,$(LEF_FILES),--lef $(lef))
# The router repeats its result exactly only at a fixed thread count.
ECO_THREADS = 8
$(ECO_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(BASE_FLOW)/route/route.def $(BASE_FLOW)/scan/chains.txt scripts/eco_background.py mk/eco.mk $(SETTINGS)
$(ECO_DIR)/patched.def: $(ECO_DIR)/inputs.sha
	$(ECO_RUN) edit --base $(BASE_FLOW)/route/route.def --chains $(BASE_FLOW)/scan/chains.txt $(ECO_LEFS) \
	  --reach $(SPARE_REACH) --out $@ --report $(ECO_DIR)/edit.json > $(ECO_DIR)/edit.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/edit.log; exit 1)
	grep "^eco edit" $(ECO_DIR)/edit.log
$(ECO_DIR)/eco.def: $(ECO_DIR)/patched.def
	$(ECO_RUN) route --patched $< --report $(ECO_DIR)/edit.json $(ECO_LEFS) --out $@ --threads $(ECO_THREADS) \
	  --layers $(SIGNAL_LAYERS) --adjustments "$(GRT_ADJUSTMENTS)" --iterations 4 --rounds 5 > $(ECO_DIR)/route.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/route.log; exit 1)
	grep "^eco route" $(ECO_DIR)/route.log
# antenna repair on the routed ECO: a diode beside each gate that the router's antenna check names, and on each
# long new net, routed in a round of their own
$(ECO_DIR)/repair/eco.def: $(ECO_DIR)/eco.def
	mkdir -p $(@D)
	$(ECO_RUN) repair --patched $< --report $(ECO_DIR)/edit.json --antennas $(ECO_DIR)/antennas.txt $(ECO_LEFS) \
	  --out $(@D)/patched.def --repair-report $(@D)/edit.json > $(@D)/repair.log 2>&1 || (tail -20 $(@D)/repair.log; exit 1)
	grep "^eco repair" $(@D)/repair.log
	$(ECO_RUN) route --patched $(@D)/patched.def --report $(@D)/edit.json $(ECO_LEFS) --out $@ --threads $(ECO_THREADS) \
	  --layers $(SIGNAL_LAYERS) --adjustments "$(GRT_ADJUSTMENTS)" --iterations 4 --rounds 5 > $(@D)/route.log 2>&1 \
	  || (tail -20 $(@D)/route.log; exit 1)
	grep "^eco route" $(@D)/route.log
$(ECO_DIR)/eco.odb $(ECO_DIR)/eco.v &: $(ECO_DIR)/repair/eco.def flow/eco.tcl
	$(call layout_stage,eco,ECO_DEF=$(ECO_DIR)/repair/eco.def ECO_OUT=$(ECO_DIR))

# GDS, hand-off views and picture of the ECO's layout; eco-update-views copies the small views to eco/views
eco-final: eco
	$(ECO_MAKE) final
eco-ir-125: eco-final
	$(ECO_MAKE) ir-125
	$(ECO_MAKE) ir-125-fault
eco-views: eco-final
	$(ECO_MAKE) views
eco-update-views: eco-final
	$(ECO_MAKE) update-views
eco-picture: eco-final
	$(ECO_MAKE) picture-final

# setup and hold through the ECO's nets: the placed patch at the fast corner in shift mode before routing, and the
# routed ECO at each corner in each mode, one session each
ECO_TIMING = $(ECO_RUN) timing $(ECO_LEFS) --report $(ECO_DIR)/edit.json --rc $(RC_SETTINGS) --rcx $(RCX_RULES) \
  --threads 2
ECO_TIMING_RUNS = placed_fast_shift $(foreach corner,slow typ fast,$(foreach mode,func mbist shift,routed_$(corner)_$(mode)))
CORNER_NAME_slow = slow_1p08V_125C
CORNER_NAME_typ = typ_1p20V_25C
CORNER_NAME_fast = fast_1p32V_m40C
eco_corner = $(word 2,$(subst _, ,$(1)))
eco_mode = $(word 3,$(subst _, ,$(1)))

$(ECO_DIR)/timing/placed_%.json: $(ECO_DIR)/patched.def
	mkdir -p $(@D)
	$(ECO_TIMING) --patched $< $(foreach lib,$(VIEW_LIBS_$(CORNER_NAME_$(call eco_corner,placed_$*))),--lib $(lib)) \
	  --corner $(call eco_corner,placed_$*) --sdc constraints/$(call eco_mode,placed_$*).sdc --out $@ > $(@:.json=.log) 2>&1 \
	  || (tail -5 $(@:.json=.log); exit 1)
$(ECO_DIR)/timing/routed_%.json: $(ECO_DIR)/repair/eco.def
	mkdir -p $(@D)
	$(ECO_TIMING) --patched $< --routed $(foreach lib,$(VIEW_LIBS_$(CORNER_NAME_$(call eco_corner,routed_$*))),--lib $(lib)) \
	  --corner $(call eco_corner,routed_$*) --sdc constraints/$(call eco_mode,routed_$*).sdc --out $@ > $(@:.json=.log) 2>&1 \
	  || (tail -5 $(@:.json=.log); exit 1)

eco-timing: $(ECO_DIR)/repair/eco.def
	rm -rf $(ECO_DIR)/timing
	$(MAKE) --no-print-directory -j 4 $(foreach run,$(ECO_TIMING_RUNS),$(ECO_DIR)/timing/$(run).json)
	$(ECO_RUN) timing-summary $(foreach run,$(ECO_TIMING_RUNS),--result $(ECO_DIR)/timing/$(run).json) \
	  --out $(ECO_DIR)/timing/summary.txt

# Memory BIST against a bridge between two data outputs of one macro, with the patched benches. Bits 4 and 5 of map
# bank 1's A_DOUT are joined as a wired-AND. Solid data never tells the two bits apart, so the solid run must pass,
# and the checkerboard run must fail with map bank 1 alone in BIST_FAIL_MAP. Both targets print both runs' results
# and fail on any other outcome, the quiet-cycle monitor included. Make the copy first (make eco-src).
BRIDGE_MAP = 0b0010000
bist-bridge-rtl:
	$(PYTHON) $(ECO_SRC)/scripts/bist_netlist.py --rtl --fault $(ECO_SRC)/tb/gate/bist_bridge_rtl.sv \
	  --expect-map checkerboard=$(BRIDGE_MAP) --out $(ECO_BUILD)/gate/bist_bridge_rtl

bist-bridge-netlist:
	mkdir -p $(ECO_BUILD)/gate/bist_bridge_netlist
	$(PYTHON) $(ECO_SRC)/tests/faults/bridge_sram_output.py $(ECO_BUILD)/gate/bist_bridge_netlist/bridged.v $(GATE_NETLIST)
	$(PYTHON) $(ECO_SRC)/scripts/bist_netlist.py $(ECO_BUILD)/gate/bist_bridge_netlist/bridged.v \
	  --expect-map checkerboard=$(BRIDGE_MAP) --out $(ECO_BUILD)/gate/bist_bridge_netlist

# the gate-level checks' damaged netlists, and the bridge, which the BIST must find only with the checkerboard
eco-gate-faults: gate-faults
	$(call gate_fault,bridge_sram_output,bist_netlist,'^BIST BACKGROUND solid: PASS' '^BIST BACKGROUND checkerboard: FAIL \(BIST_FAIL_MAP 0b0010000\)' '^BIST FAIL: BIST_FAIL_MAP 0b0010000 with the checkerboard background')

# Sign-off of release 1.5: the base, the patched copy and its synthesis, the ECO's layout, then the sign-off command
# on the ECO's configuration and the project's own checks on the ECO's layout, and the base's digest again. Every
# part runs, and the target fails if any part failed.
signoff: base eco-src
	$(ECO_MAKE) eco-signoff-run
	$(MAKE) --no-print-directory check-base
	$(MAKE) --no-print-directory check-eco

eco-signoff-run: $(S)/final/evaporite.gds $(S)/synth/synth.v
	failed=""; \
	$(MAKE) views || failed="$$failed views"; \
	( $(MAKE) antenna-gds > $(ANTENNA_LOG) 2>&1 ) & antenna=$$!; \
	signoff run signoff/evaporite_eco.toml --out $(SIGNOFF_OUT) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	wait $$antenna || failed="$$failed antenna-gds"; tail -40 $(ANTENNA_LOG); \
	$(MAKE) pad-ring-drc || failed="$$failed pad-ring-drc"; \
	$(MAKE) pad-ring-drc-fault || failed="$$failed pad-ring-drc-fault"; \
	$(MAKE) views || failed="$$failed views"; \
	$(MAKE) port-timing || failed="$$failed port-timing"; \
	$(MAKE) ir-125 || failed="$$failed ir-125"; \
	$(MAKE) ir-125-fault || failed="$$failed ir-125-fault"; \
	$(MAKE) check-bond-pad || failed="$$failed check-bond-pad"; \
	$(MAKE) check-final || failed="$$failed check-final"; \
	$(MAKE) check-final-fault || failed="$$failed check-final-fault"; \
	$(MAKE) eco-timing || failed="$$failed eco-timing"; \
	$(MAKE) spares-used-fault || failed="$$failed spares-used-fault"; \
	$(MAKE) scan-pair-fault || failed="$$failed scan-pair-fault"; \
	$(MAKE) gate GATE_NETLIST=$(ROUTED_NETLIST) || failed="$$failed gate"; \
	$(MAKE) eco-gate-faults GATE_NETLIST=$(ROUTED_NETLIST) || failed="$$failed eco-gate-faults"; \
	$(MAKE) gate-pair-fault GATE_NETLIST=$(ROUTED_NETLIST) || failed="$$failed gate-pair-fault"; \
	$(MAKE) bist-bridge-rtl || failed="$$failed bist-bridge-rtl"; \
	$(MAKE) bist-bridge-netlist GATE_NETLIST=$(ROUTED_NETLIST) || failed="$$failed bist-bridge-netlist"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: all passed"

# the ECO's changed connections as a list for its run record: make eco-connections RUN=NAME
eco-connections: $(ECO_DIR)/edit.json
	@if [ -z "$(RUN)" ]; then echo "make eco-connections RUN=NAME: name the ECO's run"; exit 1; fi
	$(PYTHON) scripts/eco_connections.py $< --run $(RUN) --out runs/$(RUN)-connections.txt
