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

# CLOCK TREE
# Release 1.0's tree puts its latest pins at 355.9 ps at SS (R17), over the
# grade's bar of 348 ps (40% of 870). Gate clones of at most 32 registers
# get one subtree level instead of two, and trunk taps of at most eight
# loads in BUFx16f instead of twelve in BUFx12f. On R17's placement the
# latest pin moved from 381.2 to 350.6 ps and the mean from 346.3 to 328.7
# ps on placement parasitics (R30).
export BGU_CLONE_SINKS = 32
export BGU_TRUNK_TAP_FANOUT = 8
export BGU_TRUNK_TAP_CELL = BUFx16f

# REPAIR AFTER GLOBAL ROUTING
# Setup repair inside the incremental global route removes no buffer. In run
# R32 the route's usage of one edge wrapped to 65535 (GRT-0229) some forty
# moves after a buffer was removed, and the worst slack had jumped from -29
# to -115 ps at that removal, which points at the route of the merged net.
export BGU_GRT_SETUP_ARGS = -skip_buffer_removal
