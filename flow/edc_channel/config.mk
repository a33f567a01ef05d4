# Layout of the hardened partition edc_channel
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
LEVEL_BUILD ?= $(PROJECT_DIR)/build/flow/edc_channel

export DESIGN_NAME = edc_channel
export DESIGN_NICKNAME = edc_channel
export PLATFORM = asap7
export WORK_HOME = $(LEVEL_BUILD)

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/net.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/edc_channel_flow.sdc
export LEVEL_SDC := $(SDC_FILE)

# Libraries
# LVT comes first, so taps, fill, ties and clock buffers are LVT. SLVT is
# allowed, but the level must keep it under a quarter of its cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Cells without a scan twin stay out. Scan flops may be sized once placed.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* \
  DFFHQx4_* DFFLQx4_* DHLx* DLLx*

# Floorplan
# The width of 2.0 is set by the south pins: 33 equal slices, one per PHY
# pin and one in the middle for rck, EDC and retry pins, with the M5 straps
# on the slice boundaries. The height gives the 3.1 netlist 53.4% starting
# utilization (3,810.5 um2 at its floorplan, run S34): 176 rows, 47.52 um.
# Scan flops, taps, port buffers and repair add about 11.5 points by the
# end of global placement (54.6% became 66.4% in 3.0's 172 rows, run C16),
# so the placed figure stands near 65%, inside the plan's 54% +12.
# The die is 1.201 um taller than the core, so that its height differs
# from 2.0's 52.105 um by 12 times 0.192 um, the common pitch of the top's
# M4 and M6 tracks: the north pins then meet those tracks as 2.0's do (a
# height sized afresh moved them off, run K9).
export DIE_AREA = 0 0 152.331 49.801
export CORE_AREA = 1.026 1.08 151.308 48.6
export IO_CONSTRAINTS = $(FLOW_DIR)/edc_channel/pins.tcl
export PDN_TCL = $(FLOW_DIR)/edc_channel/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Scan
# Flops of reset synchronizers and of two-flop synchronizers stay plain.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_insert.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_EXCLUDE = *_reset*.* *_sync.* *_meta*
export SCAN_CHAINS = rck {0 1 2 3} clk_core {4 5 6 7}

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.10
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/edc_channel/clock_gate.tcl
export TNS_END_PERCENT = 100
# Inputs that the port buffering passes by get a buffer before repair
# (flow/port_buffers.tcl); in the partition, rck_rst_n was one.
export PRE_RESIZE_TCL = $(FLOW_DIR)/port_buffers.tcl
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
# and input buffers farther than 20 um from their pins move beside them, so
# that the hand-off view's lumped pin capacitance holds no long wire (in 2.0,
# scan inputs' buffers stood up to 97 um off, and the view read their hold
# 7.4 ps optimistic; the phy bus's stand within 17 um and read 0.2 ps).
export PORT_BUFFER_REACH = 20
export POST_RESIZE_TCL = $(FLOW_DIR)/scan_enable_check.tcl

# Synchronizer pairs
# Each pair's stages are joined by one net, which repair may not touch, and
# stand side by side (flow/sync_stages.tcl before placement, and
# flow/sync_place.tcl after detailed placement). SYNC_REGISTERS lists each
# first-stage register with its second, for sync_2ff and reset_sync.
# The limit is centre to centre, Manhattan, in um. The widest pair is a
# reset synchronizer, two DFFASRHQNx1 whose centres abut at 1.404 um; a tap
# cell (0.108 um) and six sites (0.324 um) that later legalization may shift
# them give 1.84 um, rounded up to 2.0 um.
# A pair stacked in the next row stands 0.27 um plus its offset apart.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/sync_stages.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/sync_place.tcl
export SYNC_REGISTERS = sync_meta q release_meta reset_hold
export SYNC_PAIR_LIMIT = 2.0

# Spare cells
# Clusters after global placement (flow/spare_cells.tcl), within 22 um of
# every cell (the reach that a metal-only change affords; "Spare cells" in
# the physical plan). A centre's own cells spread about 2 um round it, so
# the grid covers 17 um. The partition's logic leans on XOR2 for its CRC
# trees and Gray counters, so its clusters add two of them.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spare_cells.tcl
export SPARE_CELLS = NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 AOI21x1_ASAP7_75t_R 2 \
  OAI21x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 2 OAI22x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 4 \
  AO22x1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 2 SDFHx1_ASAP7_75t_L 2
export SPARE_PITCH = 17
export SPARE_REACH = 22
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_TIE_LOAD = 12

# Clock tree
# Timing is repaired after the SDC is read again on the built tree, at both
# corners. The hold margin covers the 4 to 6 ps that flat timing across the
# levels loses inside the partition.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 20
# Repair aims 20 ps past zero at setup too: with the spare clusters the
# first 2.0 run left the retry_issued port path at +4.6 ps in the flow's
# own report, against +19.5 ps signed off in 1.1.
export SETUP_SLACK_MARGIN = 20
# Repair may not remove buffers: at that margin it took a repair buffer off
# rck_rst_n after the tree, which left the port bare.
export SKIP_BUFFER_REMOVAL = 1
