# Release 1.3: evaporite64, the 64-lag derivative (LANES = 32), included by the Makefile
#
# The derivative is release 1.2's design at 32 lanes with a full layout of its own. Its sources are a copy of the
# tree with release 1.2's patches in eco/ and then e64/lanes32.patch applied, made afresh in build/e64/src. Its
# outline settings are e64/flow.mk, which no stage of the 48-lag chip reads, and everything it builds is in
# build/e64. Each target below runs the Makefile's own targets there.
E64_BUILD = build/e64
E64_SRC = $(E64_BUILD)/src
E64_FLOW = $(E64_BUILD)/flow
E64_PATCHES = $(ECO_PATCHES) e64/lanes32.patch
E64_RTL = $(E64_SRC)/rtl/evaporite_pkg.sv $(addprefix $(E64_SRC)/,$(filter-out rtl/evaporite_pkg.sv,$(sort $(wildcard rtl/*.sv))))
E64_SIGNOFF_OUT = build/signoff/evaporite64
E64_VARS = BUILD_DIR=$(E64_FLOW) RTL="$(E64_RTL)" DESIGN_SETTINGS=e64/flow.mk ROUTED_DB=$(E64_FLOW)/route/route.odb \
  VIEWS_DIR=$(E64_BUILD)/views \
  COMMITTED_VIEWS=e64/views SIGNOFF_OUT=$(E64_SIGNOFF_OUT) GATE_DIR=$(E64_BUILD)/gate GATE_ROOT=$(E64_SRC) \
  UNITS_DIR=$(E64_BUILD)/units SCAN_CHAIN_REPORT=$(E64_FLOW)/scan/chains.txt
E64_MAKE = $(MAKE) --no-print-directory $(E64_VARS)
E64_THREADS = 8

# A stage of one design never reads the other's outline settings: the derivative's build folder takes e64/flow.mk
# alone, and every other build folder the 48-lag chip's.
ifneq ($(filter $(E64_BUILD)/%,$(BUILD_DIR)),)
  ifneq ($(DESIGN_NAME),evaporite64)
    $(error $(BUILD_DIR) is the derivative's, but $(DESIGN_SETTINGS) holds the outline of $(DESIGN_NAME))
  endif
else ifeq ($(DESIGN_NAME),evaporite64)
  $(error $(BUILD_DIR) is not the derivative's, but $(DESIGN_SETTINGS) holds the derivative's outline)
endif

# the guard above on both wrong pairings, which must stop make before it runs anything
.PHONY: outline-guard-fault
outline-guard-fault:
	for wrong in "base DESIGN_SETTINGS=e64/flow.mk" "route BUILD_DIR=$(E64_FLOW)"; do \
	  if $(MAKE) --no-print-directory -n $$wrong > $(E64_BUILD)-guard.log 2>&1; then \
	    echo "make $$wrong passed the outline guard"; exit 1; fi; \
	  grep -E "holds the (outline of evaporite\.|derivative's outline)" $(E64_BUILD)-guard.log \
	    || { cat $(E64_BUILD)-guard.log; echo "make $$wrong failed, but not at the outline guard"; exit 1; }; \
	done; rm -f $(E64_BUILD)-guard.log; echo "the outline guard stopped both wrong pairings, as it should"

.PHONY: e64-ir-125 e64-power-record
.PHONY: e64-src e64-synth e64-units e64 e64-timing e64-final e64-views e64-update-views e64-picture e64-check-final \
  e64-port-timing e64-path-classes e64-unit-picture e64-gate signoff-e64 e64-signoff-run

# The copy is made afresh each time, in a folder of its own beside the old one, and then takes its place file by
# file, so that a run that reads the copy meanwhile never finds a file missing. A patch that needs an offset or fuzz,
# or is already in, stops the build.
e64-src:
	mkdir -p $(E64_SRC)
	new=$$(mktemp -d $(E64_BUILD)/src.XXXXXX); \
	cp -r $(ECO_TREE) $$new/; \
	for patch in $(E64_PATCHES); do \
	  patch -d $$new -p1 --forward --fuzz=0 --no-backup-if-mismatch -i "$$(realpath $$patch)" > $$new.log 2>&1 \
	    || { cat $$new.log; rm -rf $$new $$new.log; echo "e64: $$patch does not apply"; exit 1; }; \
	  if grep -E -i "offset|fuzz|reversed|ignored|hunk .*failed" $$new.log; then \
	    rm -rf $$new $$new.log; echo "e64: $$patch does not apply exactly"; exit 1; fi; \
	  sed "s|^|$$patch: |" $$new.log; \
	done; \
	grep -n "localparam int LANES = 32;" $$new/rtl/evaporite_core.sv || { rm -rf $$new $$new.log; exit 1; }; \
	rsync -a --delete --checksum $$new/ $(E64_SRC)/; \
	rm -rf $$new $$new.log

# synthesis of the copy, and its cells by unit
e64-synth: e64-src
	$(E64_MAKE) synth FLOW_THREADS=$(E64_THREADS)
e64-units: e64-synth
	$(E64_MAKE) unit-count FLOW_THREADS=$(E64_THREADS)

# the derivative's layout, from synthesis to the routed database, at the thread count of its sign-off run, and its
# placed timing
e64: e64-src
	$(E64_MAKE) route FLOW_THREADS=$(E64_THREADS)
e64-timing: e64-src
	$(E64_MAKE) timing FLOW_THREADS=$(E64_THREADS)

# GDS, hand-off views, pictures and the floorplan check of the routed layout; e64-update-views copies the small
# views to e64/views
e64-final: e64
	$(E64_MAKE) final FLOW_THREADS=$(E64_THREADS)
e64-views: e64-final
	$(E64_MAKE) views FLOW_THREADS=$(E64_THREADS)
e64-update-views: e64-final
	$(E64_MAKE) update-views FLOW_THREADS=$(E64_THREADS)
e64-picture: e64-final
	$(E64_MAKE) picture-final
e64-check-final: e64-final
	$(E64_MAKE) check-final
e64-port-timing: e64
	$(E64_MAKE) port-timing
e64-ir-125: e64-final
	$(E64_MAKE) ir-125
	$(E64_MAKE) ir-125-fault
e64-power-record:
	$(E64_MAKE) power-record
	$(E64_MAKE) power-record-fault
e64-unit-picture: e64
	$(E64_MAKE) unit-picture
e64-path-classes: e64
	$(E64_MAKE) path-classes CLASS_STAGE=scan
	$(E64_MAKE) path-classes CLASS_STAGE=route

# The derivative's pad map stands in the integration notes beside the 48-lag chip's, between its own markers, and
# comes from the routed layout in build/e64/flow. e64-pad-map needs RUN, the run that made that layout.
.PHONY: e64-pad-map e64-check-pad-map e64-check-pad-map-fault e64-pad-map-run e64-check-pad-map-run \
  e64-check-pad-map-fault-run
e64-pad-map:
	@if [ -z "$(RUN)" ]; then echo "make e64-pad-map RUN=NAME: name the run whose layout build/e64/flow holds"; exit 1; fi
	$(E64_MAKE) e64-pad-map-run RUN=$(RUN)
e64-check-pad-map:
	$(E64_MAKE) e64-check-pad-map-run
e64-check-pad-map-fault:
	$(E64_MAKE) e64-check-pad-map-fault-run

# these run in the derivative's make, where S and V are its layout and views
E64_PAD_MAP = $(PAD_MAP) --map evaporite64 --make-target e64-pad-map
e64-pad-map-run:
	$(E64_PAD_MAP) --run $(RUN) --doc doc/integration.rst
e64-check-pad-map-run:
	$(E64_PAD_MAP) --doc doc/integration.rst --check

# A crash of the check is no answer here: the fault passes only on the check's own report of a difference.
e64-check-pad-map-fault-run:
	mkdir -p $(V)/fault
	$(PYTHON) tests/faults/swap_pad_rows.py doc/integration.rst $(V)/fault/integration.rst evaporite64
	if $(E64_PAD_MAP) --doc $(V)/fault/integration.rst --check > $(V)/fault/pad_map.txt; then \
	  cat $(V)/fault/pad_map.txt; echo "pad_map passed a damaged table"; exit 1; fi
	cat $(V)/fault/pad_map.txt
	grep -q "^PAD MAP FAIL: the map in .* differs" $(V)/fault/pad_map.txt
	echo "pad_map failed the damaged table, as it should"

# gate-level checks on the routed netlist: scan flush, four-state reset, memory BIST with both backgrounds and the
# quiet-cycle monitor, each on its damaged copies, and the bridge that only the checkerboard finds
E64_NETLIST = $(E64_FLOW)/route/route.v
e64-gate: e64
	$(E64_MAKE) gate GATE_NETLIST=$(E64_NETLIST)
	$(E64_MAKE) eco-gate-faults GATE_NETLIST=$(E64_NETLIST)
	$(E64_MAKE) bist-bridge-rtl ECO_SRC=$(E64_SRC) ECO_BUILD=$(E64_BUILD)
	$(E64_MAKE) bist-bridge-netlist ECO_SRC=$(E64_SRC) ECO_BUILD=$(E64_BUILD) GATE_NETLIST=$(E64_NETLIST)

# Sign-off of release 1.3: the copy, its layout and GDS, then the sign-off command on the derivative's
# configuration and the project's own checks on its layout. Every part runs, and the target fails if any part
# failed.
signoff-e64: e64-src
	$(E64_MAKE) e64-signoff-run FLOW_THREADS=$(E64_THREADS)

e64-signoff-run: $(S)/final/evaporite.gds $(S)/synth/synth.v
	failed=""; \
	$(MAKE) views || failed="$$failed views"; \
	( $(MAKE) antenna-gds > $(ANTENNA_LOG) 2>&1 ) & antenna=$$!; \
	signoff run signoff/evaporite64.toml --out $(SIGNOFF_OUT) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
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
	$(MAKE) spares-used-fault || failed="$$failed spares-used-fault"; \
	$(MAKE) e64-check-pad-map-run || failed="$$failed e64-check-pad-map"; \
	$(MAKE) gate GATE_NETLIST=$(ROUTED_NETLIST) || failed="$$failed gate"; \
	$(MAKE) eco-gate-faults GATE_NETLIST=$(ROUTED_NETLIST) || failed="$$failed gate-faults"; \
	$(MAKE) bist-bridge-rtl ECO_SRC=$(E64_SRC) ECO_BUILD=$(E64_BUILD) || failed="$$failed bist-bridge-rtl"; \
	$(MAKE) bist-bridge-netlist ECO_SRC=$(E64_SRC) ECO_BUILD=$(E64_BUILD) GATE_NETLIST=$(ROUTED_NETLIST) \
	  || failed="$$failed bist-bridge-netlist"; \
	if [ -n "$$failed" ]; then echo "make signoff-e64: failed:$$failed"; exit 1; fi; echo "make signoff-e64: all passed"
include mk/power.mk
