# Outline settings of evaporite64, the 64-lag derivative (LANES = 32): release 1.3
# mk/e64.mk names this file as DESIGN_SETTINGS; no stage of the 48-lag chip reads it.
DESIGN_NAME = evaporite64

# The routed cell area of run e64-route-1 (1,154,348 um2 of cells other than filler and decap, with the clock
# trees, repair, spares and diodes), about 1.12 x the synthesized area. With the SRAMs' 698,804 um2 at 52% the
# side S comes to 1,890.0 um and the die, with the pad ring, to 2,615.76 um.
ROUTED_CELL_AREA = 1154348

# Spare groups on a square grid of S/12, the fewest whole steps of at most 160 um across the core.
SPARE_PITCH = 157.5

# TopMetal1 and TopMetal2 straps: S/25, which is the 48-lag chip's pitch again
STRAP_PITCH = 75.6
STRAP_OFFSET = 13.6
