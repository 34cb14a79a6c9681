# Tools of the flow: gatesyn (synthesis), laypnr (place and route), Poppy (simulation), eqcheck (equivalence).
# Every other file names only the step, through the variables below.

SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | head -1; $(EQUIV_TOOL) --version 2>&1 | head -1)

# synthesis: OUT_DIR SDC SOURCES..
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_SCRIPT = tools/synth.tcl

# a layout stage script, in OpenROAD's Tcl
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(FLOW_THREADS)

# reference of the RTL for the equivalence check: OUT SOURCES..
EQUIV_LIBS = $(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(LIB_FILES))
EQUIV_PADS = tools/equiv_pads.v
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --top evaporite --threads $(FLOW_THREADS) --all-boxes --remove-port scan_out \
  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o
EQUIV_JOB = tools/equiv.yaml
EQUIV_RUN = $(EQUIV_TOOL) --config

# messages in a layout log that stop the flow
PNR_FATAL = \[ERROR|FLOW ERROR|not found\.|does nothing

# report-only synthesis with the hierarchy kept: OUT_DIR SDC SOURCES.., REGISTER_POLICY keep or free
SYNTHESIZE_UNITS = $(SYNTH_TOOL) tools/synth_units.tcl
