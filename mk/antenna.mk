# Antenna check of the final GDS with the kit's KLayout deck and a strict copy of it, included by the Makefile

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
