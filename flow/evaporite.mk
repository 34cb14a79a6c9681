# Outline settings of evaporite, the 48-lag chip (LANES = 24): releases 1.1 and 1.2
# The Makefile includes this file after flow/config.mk unless DESIGN_SETTINGS names another design's.
DESIGN_NAME = evaporite

# The cell area is the routed one of run route-1 (959,498 um2, with the clock trees, repair, spares and diodes),
# about 1.10 x the synthesized area; the SRAMs add 698,804 um2. The side S comes to 1,787.9 um.
ROUTED_CELL_AREA = 959498

# A spare group every 160 um in both directions leaves no point of the core more than 113 um from one.
SPARE_PITCH = 160

# TopMetal1 and TopMetal2 straps over the core: pitch and offset from the core's edge
STRAP_PITCH = 75.6
STRAP_OFFSET = 13.6
