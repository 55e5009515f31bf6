include $(WPE_ROOT)/flow/config.mk

# FLOORPLAN
# The compact derivative wpe_compact: 3000.0 x 2000.0 um, 3:2, about 55% starting utilization of
# revision 3's cells. The core keeps the released block's margins of 22 sites and four rows, snapped to
# whole sites and rows.
export DIE_AREA = 0 0 3000.0 2000.0
export CORE_AREA = 10.12 10.88 2989.54 1988.32
export FLOOR_UTILIZATION = 0.55

# PLACEMENT
# At 0.60 the east units packed into the north-east two thirds of the east band and left its south
# quarter empty. At 0.40 they fill the band, the way the read buses leave the east column's banks.
export PLACE_DENSITY = 0.40

# CLOCK TREES
# At the lower density a leaf group's ten registers lie farther apart, and with release 1.5.1's span of
# 100 um the tree made 3,744 gate copies against 3,122 and drew 38.8 mW against 35.3 mW (trial d10).
# A span of 140 um keeps the groups near release 1.5.1's size.
export CLOCK_TREE_LEAF_GROUP = 10 140
