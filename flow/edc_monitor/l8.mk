# Layout of the eight-lane derivative's top: the settings of the 16-lane top
# (config.mk) with the derivative's build folder, partition views and
# outline.
L8_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_BUILD ?= $(L8_PROJECT_DIR)/build/l8/flow/edc_monitor
CHANNEL_VIEWS ?= $(L8_PROJECT_DIR)/build/l8/flow/edc_channel/abstract
include $(L8_PROJECT_DIR)/flow/edc_monitor/config.mk
export ADDITIONAL_GDS = $(L8_PROJECT_DIR)/build/l8/flow/edc_channel/final.gds

# Floorplan
# The width of 2.0, set by the row of partitions and its channels. The
# height gives 52% with the partitions and SRAMs counted as placed area, by
# the rule that gave 2.0 its 416 rows: (4 x 7,147.5 + 7,244.8) um2 / 0.52 /
# 669.114 um = 102.99 um, or 381 rows (102.87 um, 52.1%). The die edge
# stands 1.017 um above the core, as in 2.0.
export DIE_AREA = 0 0 671.15 104.967
export CORE_AREA = 1.026 1.08 670.14 103.95

# Supply grid
# The partitions' north edge (y = 50.161 um) fell inside a VSS pair of M6
# straps, and the router left 19 shorts between the north pins' M6 access
# and that strap (run K11). Moved up by 0.216 um, the pair starts 0.104 um
# above the edge, as in 2.0.
export PDN_M6_OFFSET = 0.729

# Clock tree
# The derivative's partition has 15 ps less insertion than 2.0's (156.0
# against 170.9 ps mean at clk_core, slow corner), so release 2.2's top
# arrived about 22 ps after the partitions' registers with 2.0's chain.
# One BUFx2 less in the chain (about 19 ps) evened that.
export CLOCK_DELAY_CELLS = 5

# Floorplan, partition band
# The band keeps no rows west and east of the partitions. The tree builder
# put two buffers of the remote spare flops' branch in the west stretch,
# 34 to 36 um from the nearest spare (the reach is 22 um), in run K13.
export PARTITION_BAND_SIDE_ROWS = 0

# Floorplan, SRAM band
# At the 2.0 gap of 8.5 um the band between the partitions and the SRAMs
# overflowed on 38 edges in global routing (M2, M4 and M6, at the arbiter),
# so the SRAMs stand higher and the north band keeps about 2 um.
export SRAM_BAND_GAP = 10.0
