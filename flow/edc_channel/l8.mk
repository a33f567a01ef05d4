# Layout of the eight-lane derivative's partition: the settings of the
# 16-lane partition (config.mk) with the derivative's build folder and
# outline.
L8_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_BUILD ?= $(L8_PROJECT_DIR)/build/l8/flow/edc_channel
include $(L8_PROJECT_DIR)/flow/edc_channel/config.mk

# Floorplan
# Width, slices and pin order are those of 2.0, since the south edge is set
# by the pins. The core height gives 54% starting utilization to the 8-lane
# netlist: 3,630.5 um2 / 0.54 / 150.282 um = 44.74 um, the nearest whole
# number of rows is 166 (44.82 um, 53.9%). The die is 1.021 um taller than
# the core, so that its height differs from 2.0's by a multiple of 0.192 um
# (27 of them), the common pitch of the top's M4 and M6 tracks: the north
# pins then meet those tracks as 2.0's do. With M6 alone matched (46.985 um,
# run K9) the top's router left 15 shorts on M6 and 4 spacing faults on M5
# at those pins.
export DIE_AREA = 0 0 152.331 46.921
export CORE_AREA = 1.026 1.08 151.308 45.9

# Placement
# LANE_FENCES=1 fences each lane's registers and the logic that feeds only
# them over the slices of its own four pins during global placement. In
# runs K2 to K7 that cost 5 to 20 ps at global route and left 12 to 62
# overflowing edges, against none without fences, so the layout goes
# without them.
ifeq ($(LANE_FENCES),1)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/edc_channel/lane_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/edc_channel/lane_fences_off.tcl
export LANE_FENCE_DENSITY = 0.35
# The placer's lower bound of density counts the fences as taken
# (FLW-0024), so the density is given as the 2.0 rule yields it without
# them: 0.64 + 0.1 x (1 - 0.64) + 0.01.
export PLACE_DENSITY_LB_ADDON =
export PLACE_DENSITY = 0.686
endif
