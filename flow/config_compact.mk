# RELEASE 1.1, COMPACT DERIVATIVE
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PROJECT_DIR
include $(PROJECT_DIR)/flow/common.mk

# FLOORPLAN
# Release 1.0's netlist, macro plan, pin edges and grid on a die of at most
# 53,305 um2 at 1.4:1. A die of 1.4:1 with whole rows, M4 tracks and M5
# tracks steps by 2.16 um in core height and 3.024 um in core width. The
# outline and its starting utilization, by release 1.0's formula, are
# derived in the floorplan record of run R18:
#   core  267.84 x 190.08 um (88 x 2.16, 620 x 0.432) = 50,910.7 um2
#   start (14,718.0 + 950.1 + 18,587.8) / 50,910.7   = 67.3%
#   die   272.16 x 194.4 um = 52,907.9 um2, 79.4% of release 1.0
export DIE_AREA = 0 0 272.16 194.4
export CORE_AREA = 2.16 2.16 270.0 192.24

# Bands held by the project's checks, set as for release 1.0: the starting
# figure within half a point, and the placed figure from 3 points under it
# to 7 over.
export BGU_START_UTILIZATION = 66.8 67.8
export BGU_PLACED_UTILIZATION = 64 74

# PLACEMENT
export PLACE_DENSITY = 0.72
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
