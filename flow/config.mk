# RELEASE 1.0
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PROJECT_DIR
include $(PROJECT_DIR)/flow/common.mk

# FLOORPLAN
# The core is sized for 53% utilization (standard cells and macros over the
# core area), from the first synthesis of the whole block (115,645 cells,
# 13,041 flip-flops). The scan swap is counted with the cells, since the
# placed netlist carries it.
#   standard cells    14,718.0 um2 as synthesized
#   scan swap         13,033 x (0.3645 - 0.2916)          = 950.1 um2
#   macros            3 x 20.33 x 166.6 + 6 x 16.72 x 84.0 = 18,587.8 um2
#   core at 53%       (14,718.0 + 950.1 + 18,587.8) / 0.53 = 64,633.8 um2
# With a margin of 2.16 um on every side and a die of 1.4:1, the core width
# is 1.4 x (H + 4.32) - 4.32 for a core height H, so H = 214.2 um. H is
# rounded to 213.84 um (99 x 2.16 um, a whole number of rows and M4 tracks,
# so that both macro rows have their pins on track), and the width follows
# as 301.104 um (697 x 0.432 um, whole sites and M5 tracks):
#   core  301.104 x 213.84 um = 64,388.1 um2, utilization 53.2%
#   die   305.424 x 218.16 um
# The margin keeps the edge rails inside the die.
export DIE_AREA = 0 0 305.424 218.16
export CORE_AREA = 2.16 2.16 303.264 216.0

# The project's checks hold the starting utilization above, computed from the
# first synthesis as here, and the utilization of the placed database, which
# scan flops, port buffers and repair raise by 2 to 5 points.
export BGU_START_UTILIZATION = 52.5 53.5
export BGU_PLACED_UTILIZATION = 50 60

# PLACEMENT
# The free area is only about 40% filled, so the target density keeps each
# unit compact instead of spreading it over the whole core.
export PLACE_DENSITY = 0.60
# One site of padding on each side of every cell leaves room for pin access
# on M1 and M2. Without it, R07's detailed routing began with 25,629
# violations, mostly end-of-line, spacing and shorts on M2 and M3 among
# abutting cells, and needed 3 h 12 min.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
