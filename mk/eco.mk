# Release 1.2: the memory BIST background select, built as an ECO on release 1.1's routed layout

# release 1.1, rebuilt by its own flow from its own commit, and held to the routed DEF of its sign-off run
BASE_COMMIT = 1fa7f9134eb81a759912a2d5c4f47ae87c2f8880
BASE_DEF_SHA256 = be116c15c72bd4cb6b237e562010421a644d656f95b7912414b4b75ae3ad8f7e
BASE_DIR = build/base
BASE_THREADS = 8
B = $(BASE_DIR)/flow
ECO_DIR = $(S)/eco
ROUTED_DB = $(ECO_DIR)/eco.odb
ROUTED_DEF = $(ECO_DIR)/repair/eco.def
LAYOUT_BASE = $(B)
export ROUTED_DB

.PHONY: base check-base eco eco-timing
$(BASE_DIR)/src/Makefile:
	rm -rf $(BASE_DIR)/src && mkdir -p $(BASE_DIR)/src
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/src

base: $(BASE_DIR)/src/Makefile
	$(MAKE) --no-print-directory -C $(BASE_DIR)/src route BUILD_DIR=$(abspath $(B)) FLOW_THREADS=$(BASE_THREADS)
	$(MAKE) --no-print-directory check-base

check-base:
	@if echo "$(BASE_DEF_SHA256)  $(B)/route/route.def" | sha256sum --check --status; then \
	  echo "base: routed DEF equals release 1.1's ($(BASE_DEF_SHA256))"; \
	else echo "base: $(B)/route/route.def differs from release 1.1's routed DEF"; sha256sum $(B)/route/route.def; exit 1; fi

# the ECO: cells and connections, then the changed nets routed with every other wire held
ECO_RUN = PYTHONHASHSEED=0 openroad -python -exit -no_splash scripts/eco_background.py
ECO_LEFS = $(foreach lef,$(LEF_FILES),--lef $(lef))
# The router repeats its result exactly only at a fixed thread count.
ECO_THREADS = 8
$(ECO_DIR)/inputs.sha: base FORCE
	@$(STAMP) $@ $(B)/route/route.def $(B)/scan/chains.txt scripts/eco_background.py mk/eco.mk $(SETTINGS)
$(ECO_DIR)/patched.def: $(ECO_DIR)/inputs.sha
	mkdir -p $(ECO_DIR)
	$(ECO_RUN) edit --base $(B)/route/route.def --chains $(B)/scan/chains.txt $(ECO_LEFS) --reach $(SPARE_REACH) --out $@ \
	  --report $(ECO_DIR)/edit.json > $(ECO_DIR)/edit.log 2>&1 || (tail -20 $(ECO_DIR)/edit.log; exit 1)
	grep "^eco edit" $(ECO_DIR)/edit.log
$(ECO_DIR)/eco.def: $(ECO_DIR)/patched.def
	$(ECO_RUN) route --patched $< --report $(ECO_DIR)/edit.json $(ECO_LEFS) --out $@ --threads $(ECO_THREADS) \
	  --layers $(SIGNAL_LAYERS) --adjustments "$(GRT_ADJUSTMENTS)" --iterations 4 --rounds 5 > $(ECO_DIR)/route.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/route.log; exit 1)
	grep "^eco route" $(ECO_DIR)/route.log
# antenna repair on the routed ECO: a diode on each long new net with room for one, routed in a round of its own
$(ECO_DIR)/repair/eco.def: $(ECO_DIR)/eco.def
	mkdir -p $(@D)
	$(ECO_RUN) repair --patched $< --report $(ECO_DIR)/edit.json $(ECO_LEFS) --out $(@D)/patched.def \
	  --repair-report $(@D)/edit.json > $(@D)/repair.log 2>&1 || (tail -20 $(@D)/repair.log; exit 1)
	grep "^eco repair" $(@D)/repair.log
	$(ECO_RUN) route --patched $(@D)/patched.def --report $(@D)/edit.json $(ECO_LEFS) --out $@ --threads $(ECO_THREADS) \
	  --layers $(SIGNAL_LAYERS) --adjustments "$(GRT_ADJUSTMENTS)" --iterations 4 --rounds 5 > $(@D)/route.log 2>&1 \
	  || (tail -20 $(@D)/route.log; exit 1)
	grep "^eco route" $(@D)/route.log

$(ROUTED_DB) $(ECO_DIR)/eco.v &: $(ROUTED_DEF) flow/eco.tcl
	$(call layout_stage,eco,ECO_DEF=$(ROUTED_DEF) ECO_OUT=$(ECO_DIR))
eco: $(ROUTED_DB)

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
$(ECO_DIR)/timing/routed_%.json: $(ROUTED_DEF)
	mkdir -p $(@D)
	$(ECO_TIMING) --patched $< --routed $(foreach lib,$(VIEW_LIBS_$(CORNER_NAME_$(call eco_corner,routed_$*))),--lib $(lib)) \
	  --corner $(call eco_corner,routed_$*) --sdc constraints/$(call eco_mode,routed_$*).sdc --out $@ > $(@:.json=.log) 2>&1 \
	  || (tail -5 $(@:.json=.log); exit 1)

eco-timing: $(ROUTED_DB)
	rm -rf $(ECO_DIR)/timing
	$(MAKE) --no-print-directory -j 4 $(foreach run,$(ECO_TIMING_RUNS),$(ECO_DIR)/timing/$(run).json)
	$(ECO_RUN) timing-summary $(foreach run,$(ECO_TIMING_RUNS),--result $(ECO_DIR)/timing/$(run).json) \
	  --out $(ECO_DIR)/timing/summary.txt
