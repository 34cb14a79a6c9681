# Releases 1.4 and 1.6: evaporite64 with its power recovered, included by mk/e64.mk
#
# The sources are release 1.3's copy with e64/power.patch applied on top, made afresh in build/e64/power/src. The
# outline and flow settings are e64/power.mk, and everything it builds is in build/e64/power, so that release 1.3's
# stages and digest stay as they were.
POWER_BUILD = $(E64_BUILD)/power
POWER_SRC = $(POWER_BUILD)/src
POWER_FLOW = $(POWER_BUILD)/flow
POWER_PATCHES = $(E64_PATCHES) e64/power.patch
POWER_RTL = $(POWER_SRC)/rtl/evaporite_pkg.sv $(addprefix $(POWER_SRC)/,$(filter-out rtl/evaporite_pkg.sv,$(sort $(wildcard rtl/*.sv))))
POWER_SIGNOFF_OUT = build/signoff/evaporite64-power
POWER_VARS = BUILD_DIR=$(POWER_FLOW) RTL="$(POWER_RTL)" DESIGN_SETTINGS=e64/power.mk ROUTED_DB=$(POWER_FLOW)/route/route.odb \
  VIEWS_DIR=$(POWER_BUILD)/views COMMITTED_VIEWS=e64/power/views SIGNOFF_OUT=$(POWER_SIGNOFF_OUT) \
  GATE_DIR=$(POWER_BUILD)/gate GATE_ROOT=$(POWER_SRC) UNITS_DIR=$(POWER_BUILD)/units \
  SCAN_CHAIN_REPORT=$(POWER_FLOW)/scan/chains.txt
POWER_MAKE = $(MAKE) --no-print-directory $(POWER_VARS)
POWER_THREADS = 8

# Release 1.6 is release 1.4 with the supply feeds of flow/pdn.tcl as they are now: a strap on a VDD pad draws no
# TopVia2 cuts onto the pad's bus, where the pad has its own. Pinned below are release 1.3's routed DEF as this tree
# builds it, with the same feeds, and release 1.6's own; each differs from release 1.3's and 1.4's only by those cuts.
E64_DEF_SHA256 = 65f779c219978df30586ad09ff0ddfa0e21e836e7d23dd030ad70d9f943a02b1
POWER_DEF_SHA256 = 0d4f89c551e0c19cf3d5aeb99d6b077b369e9dedb373fcbf71f7068f7937c581

.PHONY: power-src power-synth power power-timing power-cts power-final power-views power-update-views power-picture \
  power-power-record power-mutants earlier-releases check-power \
  power-gate power-gate-faults signoff-power power-signoff-run check-e64

# the copy, made as e64-src makes release 1.3's, with one more patch
power-src:
	$(MAKE) --no-print-directory e64-src E64_SRC=$(POWER_SRC) E64_PATCHES="$(POWER_PATCHES)"

power-synth: power-src
	$(POWER_MAKE) synth FLOW_THREADS=$(POWER_THREADS)
power: power-src
	$(POWER_MAKE) route FLOW_THREADS=$(POWER_THREADS)
power-timing: power-src
	$(POWER_MAKE) timing FLOW_THREADS=$(POWER_THREADS)
power-cts: power-src
	$(POWER_MAKE) cts FLOW_THREADS=$(POWER_THREADS)
power-final: power
	$(POWER_MAKE) final FLOW_THREADS=$(POWER_THREADS)
power-views: power-final
	$(POWER_MAKE) views FLOW_THREADS=$(POWER_THREADS)
power-update-views: power-final
	$(POWER_MAKE) update-views FLOW_THREADS=$(POWER_THREADS)
power-picture: power-final
	$(POWER_MAKE) picture-final
power-gate: power
	$(POWER_MAKE) gate GATE_NETLIST=$(POWER_FLOW)/route/route.v
	$(POWER_MAKE) power-gate-faults GATE_NETLIST=$(POWER_FLOW)/route/route.v

# Release 1.4's damaged netlists, those of release 1.3 with one expectation changed. The cut chain's middle flop
# takes its scan input from its own data input, which in release 1.3 held the flop's value through an enable
# multiplexer, so the pattern never arrived. Behind a clock gate that input is the register's new value, which
# toggles in shift, so chain 1 shows wrong bits instead. Either way chain 1 must fail and chains 0 and 2 pass.
power-gate-faults:
	$(call gate_fault,cut_scan_chain,scan_flush,'^CHAIN 1 spi_cs_n=1 .*(seen never|wrong [1-9])' \
	  '^CHAIN 1 spi_cs_n=0 .*(seen never|wrong [1-9])' '^CHAIN 0 spi_cs_n=1 .* wrong 0 unknown 0' \
	  '^CHAIN 2 spi_cs_n=0 .* wrong 0 unknown 0')
	$(call gate_fault,cs_resets_spi_flop,scan_flush,'^CHAIN 0 spi_cs_n=1 .*seen never' '^CHAIN 0 spi_cs_n=0 .* wrong 0 unknown 0')
	$(call gate_fault,drop_frame_reset,reset_x,'^X at .* \(in reset\):.* wf_frame')
	$(call gate_fault,stuck_sram_output,bist_netlist,'^BIST FAIL: BIST_FAIL_MAP 0b0100000')
	$(call gate_fault,bist_men_on_edge,bist_netlist,'^BIST QUIET FAIL: .*u_map_ram1.* 0 cycles after A_BIST_EN went 1' '^BIST QUIET FAIL: .*u_map_ram1.* before A_BIST_EN went 0' '^BIST FAIL: quiet cycles around A_BIST_EN')
	$(call gate_fault,bridge_sram_output,bist_netlist,'^BIST BACKGROUND solid: PASS' '^BIST BACKGROUND checkerboard: FAIL \(BIST_FAIL_MAP 0b0010000\)' '^BIST FAIL: BIST_FAIL_MAP 0b0010000 with the checkerboard background')
power-power-record:
	$(POWER_MAKE) power-record
	$(POWER_MAKE) power-record-fault

# Proofs that release 1.4's clock gates keep release 1.3's function: every module that e64/power.patch changes,
# against release 1.3's, from reset, in function mode, with the jobs of tests/formal/power/proofs.toml, each also
# on its bad input, which must give a counterexample. Fails on any failed, undecided or timed-out job.
include tools/proof.mk
POWER_PROOF_DIR = $(POWER_BUILD)/proof
POWER_PROOF_PARALLEL ?= 4
POWER_PROOF_ONLY ?=
POWER_PROOF_SKIP ?=
.PHONY: power-proof
power-proof: e64-src power-src
	$(PYTHON) scripts/power_proof.py --jobs tests/formal/power/proofs.toml --earlier $(E64_SRC) --later $(POWER_SRC) \
	  --out $(POWER_PROOF_DIR) --seq-equiv "$(SEQ_EQUIV)" --jobs-parallel $(POWER_PROOF_PARALLEL) \
	  $(if $(POWER_PROOF_ONLY),--only $(POWER_PROOF_ONLY)) $(if $(POWER_PROOF_SKIP),--skip $(POWER_PROOF_SKIP))

# Mutants 21, 26 and 98 of release 1.4's mutation check, which survive the locked bench: each on a copy of the
# patched sources, with output traces compared with the design's in the twelve bench runs and in seven runs with
# memory BIST started under test_mode, and a control (mutant 21 in every group) that must differ.
power-mutants: power-src
	tests/mutants/run.sh

# The routed DEFs of the earlier layouts, which their builds from this tree must give again
check-e64:
	@if echo "$(E64_DEF_SHA256)  $(E64_FLOW)/route/route.def" | sha256sum --check --status; then \
	  echo "e64: routed DEF equals release 1.3's with release 1.6's feeds ($(E64_DEF_SHA256))"; \
	else echo "e64: $(E64_FLOW)/route/route.def differs from release 1.3's routed DEF with release 1.6's feeds"; \
	  sha256sum $(E64_FLOW)/route/route.def; exit 1; fi
earlier-releases: e64 eco
	$(MAKE) --no-print-directory check-e64
check-power:
	@if echo "$(POWER_DEF_SHA256)  $(POWER_FLOW)/route/route.def" | sha256sum --check --status; then \
	  echo "power: routed DEF equals release 1.6's ($(POWER_DEF_SHA256))"; \
	else echo "power: $(POWER_FLOW)/route/route.def differs from release 1.6's routed DEF"; \
	  sha256sum $(POWER_FLOW)/route/route.def; exit 1; fi

# Sign-off of release 1.6: the copy, its layout and GDS, the sign-off command on its configuration, the project's
# own checks on its layout and the power record. Every part runs, and the target fails if any part failed. Then
# release 1.5 and releases 1.1 and 1.3 with the same feeds are rebuilt from the tree and held to their digests.
signoff-power: power-src
	$(POWER_MAKE) power-signoff-run FLOW_THREADS=$(POWER_THREADS)
	$(MAKE) --no-print-directory earlier-releases

power-signoff-run: $(S)/final/evaporite.gds $(S)/synth/synth.v
	failed=""; \
	$(MAKE) views || failed="$$failed views"; \
	( $(MAKE) antenna-gds > $(ANTENNA_LOG) 2>&1 ) & antenna=$$!; \
	signoff run signoff/evaporite64_power.toml --out $(SIGNOFF_OUT) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	wait $$antenna || failed="$$failed antenna-gds"; tail -40 $(ANTENNA_LOG); \
	$(MAKE) pad-ring-drc || failed="$$failed pad-ring-drc"; \
	$(MAKE) pad-ring-drc-fault || failed="$$failed pad-ring-drc-fault"; \
	$(MAKE) views || failed="$$failed views"; \
	$(MAKE) port-timing || failed="$$failed port-timing"; \
	$(MAKE) ir-125 || failed="$$failed ir-125"; \
	$(MAKE) ir-125-fault || failed="$$failed ir-125-fault"; \
	$(MAKE) power-record || failed="$$failed power-record"; \
	$(MAKE) power-record-fault || failed="$$failed power-record-fault"; \
	tests/mutants/run.sh > $(POWER_BUILD)/mutants.log 2>&1 || failed="$$failed power-mutants"; tail -30 $(POWER_BUILD)/mutants.log; \
	$(MAKE) power-proof || failed="$$failed power-proof"; \
	$(MAKE) check-bond-pad || failed="$$failed check-bond-pad"; \
	$(MAKE) check-final || failed="$$failed check-final"; \
	$(MAKE) check-final-fault || failed="$$failed check-final-fault"; \
	$(MAKE) spares-used-fault || failed="$$failed spares-used-fault"; \
	$(MAKE) e64-check-pad-map-run || failed="$$failed e64-check-pad-map"; \
	$(MAKE) gate GATE_NETLIST=$(ROUTED_NETLIST) || failed="$$failed gate"; \
	$(MAKE) power-gate-faults GATE_NETLIST=$(ROUTED_NETLIST) || failed="$$failed gate-faults"; \
	$(MAKE) bist-bridge-rtl ECO_SRC=$(POWER_SRC) ECO_BUILD=$(POWER_BUILD) || failed="$$failed bist-bridge-rtl"; \
	$(MAKE) bist-bridge-netlist ECO_SRC=$(POWER_SRC) ECO_BUILD=$(POWER_BUILD) GATE_NETLIST=$(ROUTED_NETLIST) \
	  || failed="$$failed bist-bridge-netlist"; \
	if [ -n "$$failed" ]; then echo "make signoff-power: failed:$$failed"; exit 1; fi; echo "make signoff-power: all passed"
