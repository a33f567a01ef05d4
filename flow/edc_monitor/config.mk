# Layout of the top edc_monitor
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
LEVEL_BUILD ?= $(PROJECT_DIR)/build/flow/edc_monitor
CHANNEL_VIEWS ?= $(PROJECT_DIR)/build/flow/edc_channel/abstract

export DESIGN_NAME = edc_monitor
export DESIGN_NICKNAME = edc_monitor
export PLATFORM = asap7
export WORK_HOME = $(LEVEL_BUILD)

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/net.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/edc_monitor_flow.sdc
export LEVEL_SDC := $(SDC_FILE)

# Libraries, with the SRAM and the partition's abstract
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(CHANNEL_VIEWS)/edc_channel.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(CHANNEL_VIEWS)/edc_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(CHANNEL_VIEWS)/edc_channel_fast.lib
# The kit has no layout of the SRAM, so the GDS keeps it as an empty cell.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/edc_channel/final.gds
export GDS_ALLOW_EMPTY = fakeram_256x64

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* \
  DFFHQx4_* DFFLQx4_* DHLx* DLLx*

# Floorplan
# The width of 2.0, set by the row of partitions and its channels. The
# height gives 52% with the partitions and SRAMs counted as placed area:
# (4 x 7,410.9 + 7,350) um2 / 0.52 / 669.114 um = 106.32 um, or 394 rows
# (106.38 um, 52.0%), with the top's cells and SRAMs as in 2.1 (7,357 um2).
# The die edge stands 1.017 um above the core, as in 2.0. Macros, their
# keep-outs and the pins are placed by script.
export DIE_AREA = 0 0 671.15 108.477
export CORE_AREA = 1.026 1.08 670.14 107.46
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/edc_monitor/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/edc_monitor/pins.tcl
export PDN_TCL = $(FLOW_DIR)/edc_monitor/pdn.tcl
# The M6 pairs start 0.104 um above the partitions' north edge, as in 2.0,
# so that they clear the north pins' M6 access: the edge moved down by
# 2.304 um, and the pairs by 2.304 um less one 5.4 um pitch (0.513 + 3.096).
export PDN_M6_OFFSET = 3.609
# The grid is built again with the rail ends beside the SRAMs fed, since
# the worst drop sat on clock buffers in those one-sided rails (tools/).
export POST_PDN_TCL = $(PROJECT_DIR)/tools/pdn_rail_ends.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 0.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Scan
# The top's own clk_core and clk_cfg flops form chains 32 to 35. clk_cfg is
# gated from clk_core, so they trace to the same root.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_EXCLUDE = *_reset*.* *_sync.* *_meta*
export SCAN_CHAINS = clk_core {32 33 34 35}

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The strip under the partitions holds a buffer for each of 7,044 PHY ports
# at about 75% density, so the target density must allow that much.
export PLACE_DENSITY = 0.75
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/edc_monitor/clock_gates.tcl
export TNS_END_PERCENT = 100
# Inputs that the port buffering passes by get a buffer before repair
# (flow/port_buffers.tcl); in the partition, rck_rst_n was one.
export PRE_RESIZE_TCL = $(FLOW_DIR)/port_buffers.tcl
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export POST_RESIZE_TCL = $(FLOW_DIR)/scan_enable_check.tcl

# Synchronizer pairs, as in the partition
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/sync_stages.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/sync_place.tcl
export SYNC_REGISTERS = sync_meta q release_meta reset_hold
export SYNC_PAIR_LIMIT = 2.0

# Spare cells
# As in the partition (flow/spare_cells.tcl, "Spare cells" in the physical
# plan), flops with their clock pins tied like every other input. The top's
# logic leans on AO32 for its register enables and read selects, so its
# clusters add two of them.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spare_cells.tcl
export SPARE_CELLS = NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 AOI21x1_ASAP7_75t_R 2 \
  OAI21x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 2 OAI22x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 4 \
  AO22x1_ASAP7_75t_R 2 AO32x1_ASAP7_75t_R 2 SDFHx1_ASAP7_75t_L 2
export SPARE_PITCH = 17
export SPARE_REACH = 22
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_TIE_LOAD = 12

# Clock tree
# The trunk, the gates at the hub and the delay chain are built by script,
# and the tree builder adds only the trees behind the gates and the tap.
# The chain's length sets the top's own insertion to that of the registers
# inside the partitions, and the branch cells even out the trees behind it.
export PRE_CTS_TCL = $(FLOW_DIR)/edc_monitor/clock_trunk.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
# In 2.0 the top's registers arrived about 18 ps after the partitions'.
# The 3.0 partition is 3.5 um lower, so its clk_core registers arrive about
# 10 ps earlier, and without the spare branch on the chain's last cell the
# top's arrive about 11 ps earlier. One BUFx2 less (about 19 ps) leaves the
# top a few ps ahead, as in the derivative (run C8).
export CLOCK_DELAY_CELLS = 5
export CLOCK_BRANCH_DELAY_CELLS = tap 2 u_clock_control.u_cfg_gate.u_icg 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/edc_monitor/cts_post.tcl
export HOLD_SLACK_MARGIN = 20
# Repair aims 20 ps past zero at setup too: with the spare clusters the
# first 2.0 run left the scan_en path into u_channel3 at +3.4 ps and the
# scheduler port paths at +20.5 ps in the flow's own report, against
# +67.7 ps signed off in 1.1.
export SETUP_SLACK_MARGIN = 20
