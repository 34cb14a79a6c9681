# Checks of the GDS with the kit's KLayout decks, included by the Makefile: antennas with the kit's deck and a strict
# copy of it, and the kit's main and maximal DRC decks on the pad ring

# The check takes the GDS as it stands and never runs the flow. The pad cells' inputs are judged here, since no
# LEF of theirs carries a gate area.
ANTENNA_GDS ?= $(S)/final/evaporite.gds
ANTENNA_DEF ?= $(S)/final/evaporite.def
ANTENNA_DIR ?= $(S)/antenna
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 7200
ANTENNA_FAULT_PAD ?= u_pad_host_irq
KLAYOUT ?= klayout
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
KIT_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
ANTENNA_DECK = $(KIT_DRC)/rule_decks/antenna.drc
ANTENNA_STRICT = $(abspath $(ANTENNA_DIR))/antenna_strict.drc

# one deck in the background, with its run time and exit status
# Paths are absolute: the deck writes a relative report path beside the GDS, and it looks for its rule values
# beside itself, where the strict copy has none.
antenna_deck = ( SECONDS=0; status=0; timeout $(ANTENNA_TIMEOUT) $(KLAYOUT) -b -r $(2) \
  -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=evaporite -rd report=$(abspath $(ANTENNA_DIR))/$(1).lyrdb \
  -rd log=$(abspath $(ANTENNA_DIR))/$(1).log -rd threads=$(ANTENNA_THREADS) -rd run_mode=deep \
  -rd drc_json=$(KIT_RULES) -rd drc_json_default=$(KIT_DRC)/rule_decks/sg13g2_tech_default.json \
  > $(ANTENNA_DIR)/$(1).out 2>&1 || status=$$?; echo "seconds $$SECONDS exit $$status" > $(ANTENNA_DIR)/$(1).run ) &

.PHONY: antenna-gds antenna-gds-fault
antenna-gds:
	@for file in $(ANTENNA_GDS) $(ANTENNA_DEF) $(ANTENNA_DECK) $(KIT_RULES); do \
	  if [ ! -f $$file ]; then echo "antenna-gds: no file $$file"; exit 1; fi; done
	mkdir -p $(ANTENNA_DIR)
	rm -f $(ANTENNA_DIR)/kit.* $(ANTENNA_DIR)/strict.* $(ANTENNA_DIR)/antenna.txt

# The kit's deck lets any diffusion on a net, its driver's drain included, protect every gate of the net, even
# where that diffusion is joined only on a higher metal. The strict copy counts diffusion at each layer only where
# the layers so far join it, and drops the whole-net diode flag.
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)/rule_decks'|" \
	  $(ANTENNA_DECK) > $(ANTENNA_STRICT)
	@if [ "$$(diff $(ANTENNA_DECK) $(ANTENNA_STRICT) | grep -c '^>')" != 4 ] \
	  || ! grep -q "area(d) > 0.16 ? 0 : area(#{var})" $(ANTENNA_STRICT) \
	  || ! grep -q "put('has_diode', 0)" $(ANTENNA_STRICT); then \
	  echo "antenna-gds: the strict copy of $(ANTENNA_DECK) did not take"; exit 1; fi

	$(call antenna_deck,kit,$(ANTENNA_DECK)) $(call antenna_deck,strict,$(ANTENNA_STRICT)) wait
	$(PYTHON_KLAYOUT) scripts/antenna_report.py --gds $(ANTENNA_GDS) --def $(ANTENNA_DEF) \
	  $(foreach lef,$(LEF_FILES),--lef $(lef)) --deck kit $(ANTENNA_DECK) --deck strict $(ANTENNA_STRICT) \
	  --dir $(ANTENNA_DIR) --out $(ANTENNA_DIR)/antenna.txt

# the same target on a copy with a long Metal2 antenna on one output pad's input, which must fail it there
antenna-gds-fault:
	mkdir -p $(ANTENNA_DIR)/fault
	$(PYTHON_KLAYOUT) tests/faults/long_pad_antenna.py $(ANTENNA_GDS) $(ANTENNA_DEF) $(ANTENNA_DIR)/fault/evaporite.gds \
	  --geometry $(LAYOUT_BASE)/floorplan/geometry.tcl --pad $(ANTENNA_FAULT_PAD)
	if $(MAKE) --no-print-directory antenna-gds ANTENNA_GDS=$(ANTENNA_DIR)/fault/evaporite.gds \
	  ANTENNA_DIR=$(ANTENNA_DIR)/fault > $(ANTENNA_DIR)/fault/antenna.log 2>&1; then \
	  echo "antenna-gds passed a long antenna on $(ANTENNA_FAULT_PAD)"; exit 1; fi
	if ! grep -E "^c2p $(ANTENNA_FAULT_PAD) .*: .*\b[1-9][0-9]* markers" $(ANTENNA_DIR)/fault/antenna.txt; then \
	  tail -20 $(ANTENNA_DIR)/fault/antenna.log; echo "antenna-gds failed, but not on $(ANTENNA_FAULT_PAD)"; exit 1; fi
	grep -E "^  run time|^antenna-gds:" $(ANTENNA_DIR)/fault/antenna.txt
	echo "antenna-gds failed the long antenna on $(ANTENNA_FAULT_PAD), as it should"

# The kit's DRC decks, main and maximal, on the pad ring (scripts/pad_ring_drc.py), since the sign-off command's DRC
# takes the kit's pads as black boxes and checks nothing inside them. PAD_RING_LAYOUT is the final GDS, or a DEF,
# which the check streams with the kit's cells: pad-ring-drc-early checks the floorplan's supply pads and their feeds
# that way. On a final GDS every ring cell (pads, corners, I/O fillers and bond pads) has shapes of the layout's own
# near it, and the check takes the whole ring in one cut. Each fault target adds one TopVia2 cut on a VDD pad's own
# cuts under its TopMetal2 pin, as the feeds drew them before release 1.5, which must fail the check on TV2 rules
# there; on a final GDS a second fault puts a cut too wide in a cell of its own in a VDD pad, which the decks report
# inside that cell, and which must fail the check on TV2.a.
PAD_RING_LAYOUT ?= $(S)/final/evaporite.gds
PAD_RING_DIR ?= $(S)/padring
# One thread a deck run: with two, the maximal deck crashed once on release 1.6's ring (signal 11 in a worker thread
# of its hierarchical processing), where the same cut had passed before.
PAD_RING_THREADS ?= 1
PAD_RING_TIMEOUT ?= 7200
# Ring cells to check, by the start of their names (a Python regular expression). At the floorplan the layout's
# feeds lie over the core supply pads, sg13g2_IOPadVdd and sg13g2_IOPadVss, and the early check takes those.
PAD_RING_CELLS ?= .*
PAD_RING_EARLY_CELLS = sg13g2_IOPadV
# --by-side cuts and checks each side of the ring on its own
PAD_RING_FLAGS ?=
PAD_RING_CHECK = timeout $(PAD_RING_TIMEOUT) $(PYTHON_KLAYOUT) scripts/pad_ring_drc.py --threads $(PAD_RING_THREADS) \
  --cells '$(PAD_RING_CELLS)' $(PAD_RING_FLAGS) \
  $(foreach lef,$(LEF_FILES),--lef $(lef)) $(foreach gds,$(GDS_FILES),--gds $(gds)) --map $(PLATFORM)/sg13g2.map

.PHONY: pad-ring-drc pad-ring-drc-fault pad-ring-drc-early pad-ring-drc-early-fault
pad-ring-drc:
	@test -f $(PAD_RING_LAYOUT) || { echo "PAD RING DRC FAIL: no layout $(PAD_RING_LAYOUT)"; exit 1; }
	rm -rf $(PAD_RING_DIR) && mkdir -p $(PAD_RING_DIR)
	status=0; $(PAD_RING_CHECK) $(PAD_RING_LAYOUT) --out $(PAD_RING_DIR) > $(PAD_RING_DIR)/report.txt 2>&1 \
	  || status=$$?; grep -v "^Warning: No mapping" $(PAD_RING_DIR)/report.txt; exit $$status

pad-ring-drc-early: $(S)/floorplan/floorplan.odb
	$(MAKE) --no-print-directory pad-ring-drc PAD_RING_LAYOUT=$(S)/floorplan/floorplan.def PAD_RING_DIR=$(S)/padring-early \
	  PAD_RING_CELLS='$(PAD_RING_EARLY_CELLS)' PAD_RING_FLAGS=

# $(1) layout, $(2) folder, $(3) the check's make variables, $(4) the fault's options, $(5) the rules it must break
pad_ring_fault = mkdir -p $(2) && $(PYTHON_KLAYOUT) tests/faults/feed_cut_on_pad.py $(1) $(2)/$(notdir $(1)) $(4) && \
  if $(MAKE) --no-print-directory pad-ring-drc PAD_RING_LAYOUT=$(2)/$(notdir $(1)) PAD_RING_DIR=$(2)/check $(3) \
    > $(2)/check.log 2>&1; then cat $(2)/check.log; echo "pad-ring-drc passed a TopVia2 cut on a pad's own"; exit 1; fi; \
  cat $(2)/check.log; \
  grep -E "^  COUNTED +$(5) " $(2)/check.log > /dev/null \
    || { echo "pad-ring-drc failed, but not on $(5)"; exit 1; }; \
  grep -E "^PAD RING DRC FAIL: [0-9]+ markers" $(2)/check.log > /dev/null \
    || { echo "pad-ring-drc failed, but not on markers"; exit 1; }; \
  echo "pad-ring-drc failed the TopVia2 cut on a VDD pad ($(5)), as it should"

# The faults lie in a VDD pad, and the check of the VDD pads alone shows them.
pad-ring-drc-fault:
	@test -f $(PAD_RING_LAYOUT) || { echo "PAD RING DRC FAIL: no layout $(PAD_RING_LAYOUT)"; exit 1; }
	rm -rf $(PAD_RING_DIR)-fault $(PAD_RING_DIR)-fault-cell
	$(call pad_ring_fault,$(PAD_RING_LAYOUT),$(PAD_RING_DIR)-fault,PAD_RING_CELLS=sg13g2_IOPadVdd PAD_RING_FLAGS=,,TV2\.[ab])
	$(call pad_ring_fault,$(PAD_RING_LAYOUT),$(PAD_RING_DIR)-fault-cell,PAD_RING_CELLS=sg13g2_IOPadVdd PAD_RING_FLAGS=,--own-cell,TV2\.a)

pad-ring-drc-early-fault: $(S)/floorplan/floorplan.odb
	rm -rf $(S)/padring-early-fault
	$(call pad_ring_fault,$(S)/floorplan/floorplan.def,$(S)/padring-early-fault,PAD_RING_CELLS='$(PAD_RING_EARLY_CELLS)' PAD_RING_FLAGS=,,TV2\.[ab])
