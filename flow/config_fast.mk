# RELEASE 1.3, 1.15 GHZ GRADE
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PROJECT_DIR
include $(PROJECT_DIR)/flow/common.mk

# CLOCK
# The core period in ps, read by the constraints. Port budgets and the
# crossing and reset bounds are shares of it, so they follow.
export BGU_CLK_PERIOD = 870

# FLOORPLAN
# Release 1.0's outline, macro places, pins and grid, so that the grade is a
# drop-in for it. The outline and its starting utilization are derived in
# flow/config.mk.
export DIE_AREA = 0 0 305.424 218.16
export CORE_AREA = 2.16 2.16 303.264 216.0
export BGU_START_UTILIZATION = 52.5 53.5
export BGU_PLACED_UTILIZATION = 50 60

# PLACEMENT
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
