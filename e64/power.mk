# Outline and flow settings of evaporite64 release 1.4, the power recovery
# mk/power.mk names this file as DESIGN_SETTINGS; no stage of releases 1.1 to 1.3 reads it.
DESIGN_NAME = evaporite64

# The outline is release 1.3's: the same routed cell area sets the same core side (1,890.0 um), die and pad ring.
ROUTED_CELL_AREA = 1154348
SPARE_PITCH = 157.5
STRAP_PITCH = 75.6
STRAP_OFFSET = 13.6
