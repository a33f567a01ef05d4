# Build of edc_monitor and its hardened partition edc_channel
# Layout stages run in the flow of $(FLOW_HOME). Each stage reruns when the
# content of its inputs changes, which flow/content_stamp.sh tracks.

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS

# Lane count of the build
# 16 is the released design, under build/. LANES=8 builds the eight-lane
# derivative under build/l8/, whose design descriptions (designs/*_l8.json)
# give the simulator and sign-off the same count; both levels of a build
# take this one value.
LANES ?= 16
ifeq ($(LANES),16)
BUILD_ROOT := $(CURDIR)/build
LANE_SUFFIX :=
LANE_DEFINES :=
else ifeq ($(LANES),8)
BUILD_ROOT := $(CURDIR)/build/l8
LANE_SUFFIX := _l8
LANE_DEFINES := EDC_TRACKING_LANES=8
else
$(error LANES is 16 (the released design) or 8 (the derivative), not $(LANES))
endif
ifneq ($(LANE_SUFFIX),)
LANE_DESIGN_DEFINES := $(sort $(foreach level,edc_channel edc_monitor,$(shell python3 -c \
  'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d.get("defines") or []) + "|" + " ".join(d["bench"].get("defines") or []))' \
  designs/$(level)$(LANE_SUFFIX).json)))
ifneq ($(LANE_DESIGN_DEFINES),$(LANE_DEFINES)|$(LANE_DEFINES))
$(error designs/*$(LANE_SUFFIX).json define '$(LANE_DESIGN_DEFINES)', and the build $(LANE_DEFINES))
endif
endif
# The constraints read a build's figures under its folder, and the
# simulator runs of the own checks take the build's macros.
export EDC_BUILD := $(patsubst $(CURDIR)/%,%,$(BUILD_ROOT))
export EDC_DEFINES := $(LANE_DEFINES)
BUILD := $(BUILD_ROOT)/flow
FLOW_CONFIG := $(if $(LANE_SUFFIX),l8.mk,config.mk)

# Sources of the levels
LEVEL_SOURCE := $(CURDIR)
STAMP := flow/content_stamp.sh
RTL := rtl/edc_pkg.sv $(filter-out rtl/edc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LEVEL_RTL := $(addprefix $(LEVEL_SOURCE)/,$(RTL))

.PHONY: FORCE
FORCE:

# One level of the layout:
# $(call level,NAME,BLACKBOXES,VIEWS_OF_BLOCKS,SLOW_LIBS_OF_BLOCKS,LEFS_OF_BLOCKS,
#   LIBS_OF_BLOCKS_BY_CORNER,GDS_OF_BLOCKS)
# In LIBS_OF_BLOCKS_BY_CORNER, {corner} stands for slow or fast.
define level
$(1)_DIR := $(BUILD)/$(1)
$(1)_RESULTS := $(BUILD)/$(1)/results/asap7/$(1)/base
$(1)_SDC := constraints/$(1)_flow.sdc
$(1)_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/$(FLOW_CONFIG) NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(PNR_EXE) SDC_FILE=$(CURDIR)/$$($(1)_SDC) \
  -o $(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v \
  -o $(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc
$(1)_FLOORPLAN_INPUTS := flow/$(1)/config.mk $(if $(LANE_SUFFIX),flow/$(1)/$(FLOW_CONFIG)) $(wildcard flow/$(1)/*.tcl) flow/scan_insert.tcl \
  flow/pin_util.tcl tools/pdn_rail_ends.tcl
$(1)_PLACE_INPUTS := flow/$(1)/config.mk $(if $(LANE_SUFFIX),flow/$(1)/$(FLOW_CONFIG)) $(wildcard flow/$(1)/*.tcl) flow/scan_stitch.tcl \
  flow/scan_enable_check.tcl flow/spare_cells.tcl flow/port_buffers.tcl flow/sync_pairs.tcl flow/sync_stages.tcl \
  flow/sync_place.tcl
$(1)_CTS_INPUTS := flow/$(1)/config.mk $(if $(LANE_SUFFIX),flow/$(1)/$(FLOW_CONFIG)) $(wildcard flow/$(1)/*.tcl) flow/cts_pre.tcl flow/cts_post.tcl
$(1)_ROUTE_INPUTS := flow/$(1)/config.mk $(if $(LANE_SUFFIX),flow/$(1)/$(FLOW_CONFIG)) $(wildcard flow/$(1)/*.tcl)
$(1)_REPORT = RESULTS=$$($(1)_RESULTS) SDC=$(CURDIR)/$$($(1)_SDC) EXTRA_LIBS="$(6)" \
  $$(call pnr_script,flow/stage_report.tcl)

# Synthesis
$$($(1)_DIR)/stamps/synth: $(3) $(if $(LANE_SUFFIX),$(LEVEL_SOURCE)/rtl/edc_pkg.sv) FORCE
	@$(STAMP) $$@ $(if $(LANE_SUFFIX),$(LEVEL_RTL),$(RTL)) $$($(1)_SDC) tools/synth.tcl $(3) $(if $(LANE_SUFFIX),designs/$(1)$(LANE_SUFFIX).json)
$$($(1)_DIR)/synth/net.v: $$($(1)_DIR)/stamps/synth
	mkdir -p $$($(1)_DIR)/synth
	SYNTH_DEFINES="$(LANE_DEFINES)" SYNTH_EXTRA_LIBS="$(4)" SYNTH_SDC_DIRS="$(if $(2),$(BUILD)/$(2))" $$(call synthesize,$(1),$(CURDIR)/$$($(1)_SDC),$$($(1)_DIR)/synth,$(LEVEL_RTL),$(2))

# Floorplan, with the scan swap
$$($(1)_DIR)/stamps/floorplan: $$($(1)_DIR)/synth/net.v $(3) FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/synth/net.v $$($(1)_SDC) $$($(1)_FLOORPLAN_INPUTS) $(3)
$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_DIR)/synth/net.v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_FLOW) do-1_synth do-floorplan

# Global placement, with scan stitching
$$($(1)_DIR)/stamps/global_place: $$($(1)_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $$@ $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_SDC) $$($(1)_PLACE_INPUTS)
$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_DIR)/stamps/global_place
	$$($(1)_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
$$($(1)_DIR)/stamps/place: $$($(1)_RESULTS)/3_3_place_gp.odb FORCE
	@$(STAMP) $$@ $$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_PLACE_INPUTS)
$$($(1)_RESULTS)/3_place.odb: $$($(1)_DIR)/stamps/place
	$$($(1)_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, with timing repair on the built tree
$$($(1)_DIR)/stamps/cts: $$($(1)_RESULTS)/3_place.odb FORCE
	@$(STAMP) $$@ $$($(1)_RESULTS)/3_place.odb $$($(1)_SDC) $$($(1)_CTS_INPUTS)
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_DIR)/stamps/cts
	$$($(1)_FLOW) do-4_1_cts do-4_cts

# Global route, with timing repair on its parasitics
$$($(1)_DIR)/stamps/global_route: $$($(1)_RESULTS)/4_cts.odb FORCE
	@$(STAMP) $$@ $$($(1)_RESULTS)/4_cts.odb $$($(1)_ROUTE_INPUTS)
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_DIR)/stamps/global_route
	$$($(1)_FLOW) do-5_1_grt

# Detailed route and filler cells
$$($(1)_DIR)/stamps/route: $$($(1)_RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $$@ $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_ROUTE_INPUTS)
$$($(1)_RESULTS)/5_route.odb: $$($(1)_DIR)/stamps/route
	$$($(1)_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF and GDS, which merges the GDS of the blocks
$$($(1)_DIR)/stamps/finish: $$($(1)_RESULTS)/5_route.odb $(7) FORCE
	@$(STAMP) $$@ $$($(1)_RESULTS)/5_route.odb $$($(1)_ROUTE_INPUTS) $(7)
$$($(1)_RESULTS)/6_final.gds: $$($(1)_DIR)/stamps/finish
	$$($(1)_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Files for sign-off
$$($(1)_DIR)/final.gds: $$($(1)_RESULTS)/6_final.gds
	cp $$($(1)_RESULTS)/6_final.def $$($(1)_DIR)/final.def
	cp $$< $$@
$$($(1)_DIR)/final.def: $$($(1)_DIR)/final.gds
$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth/net.v
	cp $$< $$@

# Timing, clocks and size after each stage, one session a corner
$$($(1)_DIR)/timing_cts.rpt: $$($(1)_RESULTS)/4_cts.odb flow/stage_report.tcl $$($(1)_SDC)
	rm -f $$@
	for corner in slow fast; do \
	  STAGE=cts ODB=4_cts.odb PARASITICS=placement CORNER_NAME=$$$$corner OUT=$$@ \
	    $$($(1)_REPORT) > $$($(1)_DIR)/timing_cts_$$$$corner.log 2>&1 || exit 1; \
	done
$$($(1)_DIR)/timing_grt.rpt: $$($(1)_RESULTS)/5_1_grt.odb flow/stage_report.tcl $$($(1)_SDC)
	rm -f $$@
	for corner in slow fast; do \
	  STAGE=grt ODB=5_1_grt.odb PARASITICS=global_routing CORNER_NAME=$$$$corner OUT=$$@ \
	    $$($(1)_REPORT) > $$($(1)_DIR)/timing_grt_$$$$corner.log 2>&1 || exit 1; \
	done
$$($(1)_DIR)/timing_final.rpt: $$($(1)_RESULTS)/6_final.gds flow/stage_report.tcl $$($(1)_SDC)
	rm -f $$@
	mkdir -p $$($(1)_DIR)/spef
	for corner in slow fast; do \
	  STAGE=final ODB=6_final.odb PARASITICS=extracted CORNER_NAME=$$$$corner OUT=$$@ \
	    SPEF=$$($(1)_DIR)/spef/$(1)_$$$$corner.spef \
	    $$($(1)_REPORT) > $$($(1)_DIR)/timing_final_$$$$corner.log 2>&1 || exit 1; \
	done

# Picture of the routed level
$$($(1)_DIR)/$(1)_routed.png: $$($(1)_DIR)/final.gds flow/view.tcl
	DEF=$$($(1)_DIR)/final.def OUT=$$@ EXTRA_LEFS="$(5)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(THREADS) -gui -exit flow/view.tcl

# Timing and pictures of the placed level
$$($(1)_DIR)/timing_place.rpt: $$($(1)_RESULTS)/3_place.odb flow/timing_report.tcl $$($(1)_SDC)
	RESULTS=$$($(1)_RESULTS) SDC=$(CURDIR)/$$($(1)_SDC) OUT=$$@ EXTRA_LIBS="$(4)" \
	  $$(call pnr_script,flow/timing_report.tcl) > $$($(1)_DIR)/timing_place.log 2>&1
$$($(1)_DIR)/$(1)_placed.png: $$($(1)_RESULTS)/3_place.odb flow/view.tcl
	ODB=$$($(1)_RESULTS)/3_place.odb DEF=$$($(1)_DIR)/3_place.def \
	  $$(call pnr_script,flow/write_def.tcl)
	DEF=$$($(1)_DIR)/3_place.def OUT=$$@ EXTRA_LEFS="$(5)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(THREADS) -gui -exit flow/view.tcl

# Checks after global placement, and the netlist for the equivalence check
$$($(1)_DIR)/check/checks.rpt: $$($(1)_RESULTS)/3_3_place_gp.odb flow/check_placed.tcl $$($(1)_SDC)
	mkdir -p $$($(1)_DIR)/check
	RESULTS=$$($(1)_RESULTS) SDC=$(CURDIR)/$$($(1)_SDC) OUT=$$($(1)_DIR)/check EXTRA_LIBS="$(4)" \
	  $$(call pnr_script,flow/check_placed.tcl) > $$($(1)_DIR)/check/check.log 2>&1 \
	  || (grep FAIL $$($(1)_DIR)/check/check.log; exit 1)

.PHONY: synth-$(1) floorplan-$(1) global-place-$(1) place-$(1) views-$(1) timing-$(1) \
  check-$(1) clean-$(1) cts-$(1) global-route-$(1) route-$(1) final-$(1)
check-$(1): $$($(1)_DIR)/check/checks.rpt
synth-$(1): $$($(1)_DIR)/synth/net.v
floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb
global-place-$(1): $$($(1)_RESULTS)/3_3_place_gp.odb
place-$(1): $$($(1)_RESULTS)/3_place.odb $$($(1)_DIR)/timing_place.rpt
views-$(1): $$($(1)_DIR)/$(1)_placed.png
timing-$(1): $$($(1)_DIR)/timing_place.rpt
cts-$(1): $$($(1)_RESULTS)/4_cts.odb $$($(1)_DIR)/timing_cts.rpt
global-route-$(1): $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_DIR)/timing_grt.rpt
route-$(1): $$($(1)_RESULTS)/5_route.odb
final-$(1): $$($(1)_DIR)/final.gds $$($(1)_DIR)/final.def $$($(1)_DIR)/synth.v \
  $$($(1)_DIR)/timing_final.rpt $$($(1)_DIR)/$(1)_routed.png
clean-$(1):
	rm -rf $$($(1)_DIR)
endef

# The partition's abstract, written from its routed database
CHANNEL_ABSTRACT := $(BUILD)/edc_channel/abstract
CHANNEL_VIEWS := $(CHANNEL_ABSTRACT)/edc_channel.lef $(CHANNEL_ABSTRACT)/edc_channel_slow.lib \
  $(CHANNEL_ABSTRACT)/edc_channel_typical.lib $(CHANNEL_ABSTRACT)/edc_channel_fast.lib \
  $(BUILD)/edc_channel/rck_port_latency_slow.tcl $(BUILD)/edc_channel/rck_port_latency_fast.tcl

$(eval $(call level,edc_channel,,))
$(eval $(call level,edc_monitor,edc_channel,$(CHANNEL_VIEWS),\
  $(CHANNEL_ABSTRACT)/edc_channel_slow.lib,$(CHANNEL_ABSTRACT)/edc_channel.lef,\
  $(CHANNEL_ABSTRACT)/edc_channel_{corner}.lib,$(BUILD)/edc_channel/final.gds))

$(BUILD)/edc_channel/stamps/abstract: $(BUILD)/edc_channel/timing_final.rpt FORCE
	@$(STAMP) $@ $(edc_channel_RESULTS)/6_final.odb $(BUILD)/edc_channel/spef/edc_channel_slow.spef \
	  $(BUILD)/edc_channel/spef/edc_channel_fast.spef constraints/edc_channel_flow.sdc flow/abstract.tcl
# ASAP7 has one set of extraction rules, so the typical view reads the slow
# corner's SPEF. The views are also copied beside the partition's layout,
# where the top's sign-off configuration names them.
$(CHANNEL_VIEWS) &: $(BUILD)/edc_channel/stamps/abstract
	mkdir -p $(CHANNEL_ABSTRACT)
	grep -v set_driving_cell constraints/edc_channel_flow.sdc > $(CHANNEL_ABSTRACT)/views.sdc
	for corner in slow typical fast; do \
	  spef=$(BUILD)/edc_channel/spef/edc_channel_$$(test $$corner = fast && echo fast || echo slow).spef; \
	  LEVEL=edc_channel CORNER_NAME=$$corner RESULTS=$(edc_channel_RESULTS) OUT=$(CHANNEL_ABSTRACT) EXTRA_LIBS= \
	    SDC=$(CHANNEL_ABSTRACT)/views.sdc SPEF=$$spef $(call pnr_script,flow/abstract.tcl) \
	    > $(CHANNEL_ABSTRACT)/abstract_$$corner.log 2>&1 || exit 1; \
	done
	for corner in slow typical fast; do \
	  cp $(CHANNEL_ABSTRACT)/rck_port_latency_$$corner.tcl $(BUILD)/edc_channel/; \
	  cp $(CHANNEL_ABSTRACT)/edc_channel_$$corner.lib $(BUILD)/edc_channel/; \
	done
	cp $(CHANNEL_ABSTRACT)/rck_port_latency_slow.tcl $(BUILD)/edc_channel/rck_port_latency_SS.tcl
	cp $(CHANNEL_ABSTRACT)/rck_port_latency_typical.tcl $(BUILD)/edc_channel/rck_port_latency_TT.tcl
	cp $(CHANNEL_ABSTRACT)/rck_port_latency_fast.tcl $(BUILD)/edc_channel/rck_port_latency_FF.tcl
	cp $(CHANNEL_ABSTRACT)/edc_channel.lef $(BUILD)/edc_channel/
	for view in $(CHANNEL_VIEWS); do \
	  test -s $$view || { echo "$$view was not written"; exit 1; }; \
	done

.PHONY: abstract-edc_channel
abstract-edc_channel: $(CHANNEL_VIEWS)

# The top that the own checks and the hand-off take, and the release that
# the hand-off manifest names. Release 3.1 is a new base of both levels
# with the repairs of release 3.0, ECO 2 in rtl/ and its bench patches in
# tb/. Releases 2.0, 2.1 and 3.0 build from their own commits (README). The eight-lane derivative (LANES=8) is release 2.2,
# whose commit is also its own; this one builds it unsigned.
ifeq ($(LANES),8)
TOP_RELEASE := 2.2
endif
TOP_RELEASE ?= 3.1
CHANNEL_CONFIG := signoff/edc_channel$(LANE_SUFFIX).toml
TOP_LAYOUT := $(BUILD)/edc_monitor
TOP_RESULTS := $(edc_monitor_RESULTS)
TOP_SOURCE := $(CURDIR)
TOP_TESTS := workload retries storm axi resets reset_sweep rck_late training saturation \
  read_only_writes record_hold retry_stall reset_pairs retry_cancel cfg_crossing \
  core_reset_training hist_read_stress training_bounds
TOP_FINAL := final-edc_monitor
ifeq ($(TOP_RELEASE),2.2)
TOP_CONFIG := signoff/edc_monitor_l8.toml
else ifeq ($(LANES),8)
$(error the eight-lane derivative is release 2.2)
else ifeq ($(TOP_RELEASE),3.1)
TOP_CONFIG := signoff/edc_monitor.toml
else
$(error TOP_RELEASE is 3.1 (2.2 with LANES=8), not $(TOP_RELEASE); 2.0, 2.1 and 3.0 build from their commits)
endif
export TOP_RELEASE

# Hand-off views of each level: GDS, LEF, Liberty for each corner, netlist,
# SPEF for each corner and the SDC of each mode. The manifest names the
# release.
VIEWS := $(BUILD_ROOT)/views
TOP_VIEWS := $(VIEWS)/edc_monitor$(LANE_SUFFIX)

$(TOP_LAYOUT)/stamps/views: $(TOP_LAYOUT)/timing_final.rpt $(CHANNEL_VIEWS) FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/6_final.odb $(TOP_LAYOUT)/spef/edc_monitor_slow.spef \
	  $(TOP_LAYOUT)/spef/edc_monitor_fast.spef constraints/edc_monitor_flow.sdc flow/abstract.tcl \
	  $(CHANNEL_VIEWS)
# The top's views are written beside its layout, with their logs and the
# constraints they were written from, and only the views go into the
# hand-off folder.
TOP_ABSTRACT := $(TOP_LAYOUT)/abstract
$(TOP_ABSTRACT)/edc_monitor.lef: $(TOP_LAYOUT)/stamps/views
	mkdir -p $(TOP_ABSTRACT)
	grep -v set_driving_cell constraints/edc_monitor_flow.sdc > $(TOP_ABSTRACT)/views.sdc
	for corner in slow typical fast; do \
	  spef=$(TOP_LAYOUT)/spef/edc_monitor_$$(test $$corner = fast && echo fast || echo slow).spef; \
	  LEVEL=edc_monitor CORNER_NAME=$$corner RESULTS=$(TOP_RESULTS) OUT=$(TOP_ABSTRACT) \
	    EXTRA_LIBS="$(CHANNEL_ABSTRACT)/edc_channel_{corner}.lib" \
	    SDC=$(TOP_ABSTRACT)/views.sdc SPEF=$$spef $(call pnr_script,flow/abstract.tcl) \
	    > $(TOP_ABSTRACT)/abstract_$$corner.log 2>&1 || exit 1; \
	done
	for view in edc_monitor.lef edc_monitor_slow.lib edc_monitor_typical.lib edc_monitor_fast.lib; do \
	  test -s $(TOP_ABSTRACT)/$$view || { echo "$$view was not written"; exit 1; }; \
	done

# $(call handoff,LEVEL,FOLDER,LAYOUT,RESULTS,ABSTRACT)
# Files and folders carry the derivative's suffix (edc_channel_l8.lef), and
# the cells in them keep the module names.
define handoff
	mkdir -p $(2)
	cp $(3)/final.gds $(2)/$(1)$(LANE_SUFFIX).gds
	cp $(4)/6_final.v $(2)/$(1)$(LANE_SUFFIX).v
	for corner in slow fast; do cp $(3)/spef/$(1)_$$corner.spef $(2)/$(1)$(LANE_SUFFIX)_$$corner.spef; done
	cp $(5)/$(1).lef $(2)/$(1)$(LANE_SUFFIX).lef
	for corner in slow typical fast; do cp $(5)/$(1)_$$corner.lib $(2)/$(1)$(LANE_SUFFIX)_$$corner.lib; done
endef

# The SDC of each mode is written with its figures resolved (make
# handoff-sdc), after the PHY clock latency has been measured on the layout;
# the manifest comes last and lists every file. The top's folder is emptied
# first, and the manifest removed, so that no view of an earlier build
# stays behind.
CHANNEL_VIEW_DIR := $(VIEWS)/edc_channel$(LANE_SUFFIX)
.PHONY: handoff handoff-edc_channel handoff-edc_monitor
handoff:
	$(MAKE) --no-print-directory handoff-edc_channel handoff-edc_monitor
	$(MAKE) --no-print-directory phy-latency
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory handoff-trunk
	$(MAKE) --no-print-directory handoff-manifest
handoff-edc_channel: final-edc_channel $(CHANNEL_VIEWS)
	$(call handoff,edc_channel,$(CHANNEL_VIEW_DIR),$(BUILD)/edc_channel,$(edc_channel_RESULTS),$(CHANNEL_ABSTRACT))
handoff-edc_monitor: $(TOP_FINAL) $(TOP_ABSTRACT)/edc_monitor.lef
	rm -rf $(TOP_VIEWS) $(VIEWS)/MANIFEST.tsv
	$(call handoff,edc_monitor,$(TOP_VIEWS),$(TOP_LAYOUT),$(TOP_RESULTS),$(TOP_ABSTRACT))

# Continuous integration: the partition through global placement, its
# checks, and the equivalence of that netlist with the RTL
.PHONY: ci-flow
ci-flow: check-edc_channel
	$(call equivalence,edc_channel,$(edc_channel_DIR)/equivalence,$(edc_channel_DIR)/check/3_3_place_gp.v,$(edc_channel_DIR)/synth/stages,rck clk_core,$(addprefix $(CURDIR)/,$(RTL)),)

# Whole sign-off: both levels rebuilt to GDS, the hand-off views of the
# release written, the sign-off command on the partition and the top, then
# our own checks. The views come first, because each --record run rewrites
# runs/signoff.csv and the manifest names the commit as it stands. Every
# step runs, and the failed ones are listed.
OWN_CHECKS ?= scan-shift scan-shift-test reset-x reset-x-test clock-report clock-report-test \
  flat-timing flat-timing-test power-ir power-ir-test gate-sim gate-sim-test \
  handoff-sdc-check handoff-sdc-check-test handoff-check handoff-check-test \
  handoff-check-top handoff-check-top-test \
  spare-check spare-check-test spare-cost spare-cost-test sync-pairs sync-pairs-test
SIGNOFF_FAILURES := $(CURDIR)/build/signoff_failures

.PHONY: signoff signoff-edc_channel signoff-edc_monitor own-checks
signoff:
	@mkdir -p build && rm -f $(SIGNOFF_FAILURES) && touch $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory handoff || echo handoff >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory signoff-edc_channel || echo signoff-edc_channel >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory signoff-edc_monitor || echo signoff-edc_monitor >> $(SIGNOFF_FAILURES)
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || echo $$check >> $(SIGNOFF_FAILURES); \
	done
	@if [ -s $(SIGNOFF_FAILURES) ]; then echo "Failed steps:"; cat $(SIGNOFF_FAILURES); exit 1; fi
	@echo "Every step passed or is open on signoff/pending"

# The eight-lane derivative, release 2.2: both levels rebuilt under
# build/l8, its hand-off views, the sign-off command on both levels and the
# own checks on its top. make signoff leaves it out.
SIGNOFF_L8_FAILURES := $(CURDIR)/build/signoff_l8_failures
.PHONY: signoff-l8 signoff-edc_monitor-l8
signoff-l8:
	@mkdir -p build && rm -f $(SIGNOFF_L8_FAILURES) && touch $(SIGNOFF_L8_FAILURES)
	$(MAKE) --no-print-directory handoff LANES=8 || echo handoff >> $(SIGNOFF_L8_FAILURES)
	$(MAKE) --no-print-directory signoff-edc_channel LANES=8 || echo signoff-edc_channel_l8 >> $(SIGNOFF_L8_FAILURES)
	$(MAKE) --no-print-directory signoff-edc_monitor-l8 LANES=8 || echo signoff-edc_monitor_l8 >> $(SIGNOFF_L8_FAILURES)
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check LANES=8 || echo $$check >> $(SIGNOFF_L8_FAILURES); \
	done
	@if [ -s $(SIGNOFF_L8_FAILURES) ]; then echo "Failed steps:"; cat $(SIGNOFF_L8_FAILURES); exit 1; fi
	@echo "Every step passed or is open on signoff/pending"
signoff-edc_monitor-l8: final-edc_monitor
	signoff run signoff/edc_monitor_l8.toml --record

signoff-edc_channel: handoff-edc_channel
	signoff run $(CHANNEL_CONFIG) --record
signoff-edc_monitor: final-edc_monitor
	signoff run signoff/edc_monitor.toml --record
own-checks:
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || exit 1; done

include ci.mk
-include $(sort $(wildcard mk/*.mk))
