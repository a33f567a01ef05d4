# Power and static IR drop of the partition and of the top, from
# their routed layouts
# These targets read the layouts as they stand in $(BUILD) and build none
# (run make final-edc_channel and $(TOP_FINAL) first). The activity files
# are simulated here when they are missing or older than their inputs.

POWER_BUILD := $(BUILD_ROOT)/pwr
POWER_TEST := $(POWER_BUILD)/test
POWER_CASES := tests/cases/power_bad_inputs.py

# Activity
# Each level runs in func on the testbench's workload and in shift on a scan
# shift through every chain, both simulated on its routed netlist at zero
# delay, and the files hold the activity of the level's nets. The
# partition's workload file comes from make gate-sim-activity (mk/gatesim.mk).
# The top's workload is the same run and window with the top's netlist
# around the partitions' netlists.
POWER_ACTIVITY_DIR := $(POWER_BUILD)/activity
WORKLOAD_ACTIVITY_edc_channel := $(CHANNEL_WORKLOAD_ACTIVITY)
WORKLOAD_ACTIVITY_edc_monitor := $(POWER_ACTIVITY_DIR)/workload_edc_monitor_$(TOP_RELEASE).saif
WORKLOAD_SCOPE_edc_channel := edc_monitor_tb/dut/u_channel0
WORKLOAD_SCOPE_edc_monitor := edc_monitor_tb/dut
SHIFT_ACTIVITY_edc_channel := $(POWER_ACTIVITY_DIR)/shift_edc_channel.saif
SHIFT_ACTIVITY_edc_monitor := $(POWER_ACTIVITY_DIR)/shift_edc_monitor_$(TOP_RELEASE).saif
POWER_ACTIVITY_FILES := $(foreach level,edc_channel edc_monitor,$(WORKLOAD_ACTIVITY_$(level)) $(SHIFT_ACTIVITY_$(level)))

$(WORKLOAD_ACTIVITY_edc_monitor): $(TOP_RESULTS)/6_final.v $(edc_channel_RESULTS)/6_final.v \
  $(TOP_SOURCE)/rtl/edc_pkg.sv scripts/workload_activity tools/simulate_netlist.sh mk/gatesim.mk
	scripts/workload_activity edc_monitor --top $(TOP_RESULTS)/6_final.v \
	  --partition $(edc_channel_RESULTS)/6_final.v --source $(TOP_SOURCE) --window $(WORKLOAD_WINDOW) --out $@

shift_activity = $(if $(LANE_SUFFIX),FLOW_SETTINGS=$(FLOW_CONFIG)) scripts/shift_activity
$(SHIFT_ACTIVITY_edc_channel): $(edc_channel_RESULTS)/6_final.v constraints/edc_channel_shift.sdc \
  scripts/shift_activity scripts/scan_shift tests/scan_shift_tb.sv tools/simulate.sh
	$(shift_activity) edc_channel --channel-netlist $(edc_channel_RESULTS)/6_final.v \
	  --sdc constraints/edc_channel_shift.sdc --out $@
$(SHIFT_ACTIVITY_edc_monitor): $(TOP_RESULTS)/6_final.v $(edc_channel_RESULTS)/6_final.v \
  $(TOP_SOURCE)/rtl/edc_pkg.sv constraints/edc_monitor_shift.sdc scripts/shift_activity \
  scripts/scan_shift tests/scan_shift_tb.sv tools/simulate.sh
	$(shift_activity) edc_monitor --channel-netlist $(edc_channel_RESULTS)/6_final.v \
	  --top-netlist $(TOP_RESULTS)/6_final.v --source $(TOP_SOURCE) \
	  --sdc constraints/edc_monitor_shift.sdc --out $@

.PHONY: power-activity
power-activity: $(POWER_ACTIVITY_FILES)

# $(call power_activity,LEVEL,MODE)
power_activity = POWER_MODE=$(2) $(if $(filter shift,$(2)),\
  ACTIVITY=$(SHIFT_ACTIVITY_$(1)) ACTIVITY_SCOPE=scan_shift_tb/u_dut,\
  ACTIVITY=$(WORKLOAD_ACTIVITY_$(1)) ACTIVITY_SCOPE=$(WORKLOAD_SCOPE_$(1)))

# One analysis: $(call power_ir,LEVEL,OUT_DIR,SETTINGS)
# The top takes each partition's power from the partition's own run under
# BLOCK_FIGURES_DIR, so the partition runs first.
# POWER_CORNER (TT, SS or FF) replaces the configuration's corner, as in
# make power-ir POWER_CORNER=SS POWER_BUILD=$PWD/build/pwr/ss.
# CHIP_GRID_PITCH is cleared unless SETTINGS give it, because make exports a
# value given on its command line to every run.
power_level_config = $(if $(filter edc_monitor,$(1)),$(TOP_CONFIG),$(CHANNEL_CONFIG))
power_ir = mkdir -p $(2) && python3 scripts/power_config.py $(call power_level_config,$(1)) $(2)/config.tcl && \
  LEVEL=$(1) OUT=$(2) FLOW_BUILD=$(BUILD) POWER_CONFIG=$(2)/config.tcl \
  $(if $(filter edc_monitor,$(1)),LAYOUT=$(TOP_LAYOUT)) \
  $(if $(POWER_CORNER),POWER_CORNER=$(POWER_CORNER)) \
  BLOCK_FIGURES_DIR=$(POWER_BUILD) CHIP_GRID_PITCH= $(3) \
  $(call pnr_script,scripts/power_ir.tcl) > $(2)/power_ir.log 2>&1

# Every run goes ahead whatever the one before gave, and the target fails at
# the end on any failure. In shift, the top takes the partition's shift run.
# $(call power_run,LEVEL,MODE,OUT_DIR)
power_run = { $(call power_ir,$(1),$(3),$(call power_activity,$(1),$(2)) \
    $(if $(filter shift,$(2)),BLOCK_FIGURES_DIR=$(POWER_BUILD)/shift)) \
    && cat $(3)/power_ir.rpt; } || { status=1; tail -40 $(3)/power_ir.log; }

.PHONY: power-ir power-ir-test
power-ir: $(POWER_ACTIVITY_FILES)
	rm -rf $(POWER_BUILD)/edc_channel $(POWER_BUILD)/edc_monitor $(POWER_BUILD)/shift
	@status=0; \
	$(call power_run,edc_channel,func,$(POWER_BUILD)/edc_channel); \
	$(call power_run,edc_monitor,func,$(POWER_BUILD)/edc_monitor); \
	$(call power_run,edc_channel,shift,$(POWER_BUILD)/shift/edc_channel); \
	$(call power_run,edc_monitor,shift,$(POWER_BUILD)/shift/edc_monitor); \
	tclsh scripts/power_summary.tcl $(POWER_BUILD) > $(POWER_BUILD)/summary.rpt || status=1; \
	cat $(POWER_BUILD)/summary.rpt; \
	exit $$status

# Failure cases
# Each bad input must end in a failure with the message given, and the SRAM
# floor must lift an SRAM whose view has no power to 1.5 mW and pass. The
# grid cases run on the default activity. Shift draws a tenth of the
# functional power, so its drop case cuts the straps over 130 um, where the
# functional case cuts 70 (that cut leaves 1.06% in shift).
# $(call power_must_fail,NAME,LEVEL,SETTINGS,MESSAGE)
power_must_fail = if $(call power_ir,$(2),$(POWER_TEST)/$(1),$(3)); then \
    echo "power-ir-test: $(1) passed, but must fail"; exit 1; \
  elif grep -q "^FAIL $(4)" $(POWER_TEST)/$(1)/power_ir.rpt; then \
    echo "power-ir-test: $(1) fails as it must:"; grep "^FAIL" $(POWER_TEST)/$(1)/power_ir.rpt | head -3; \
  else \
    echo "power-ir-test: $(1) failed without '$(4)'"; tail -20 $(POWER_TEST)/$(1)/power_ir.log; exit 1; \
  fi

CHANNEL_DEF := $(BUILD)/edc_channel/final.def
CHANNEL_SPEF := $(BUILD)/edc_channel/spef/edc_channel_slow.spef
SRAM_VIEW := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

power-ir-test: power-ir
	rm -rf $(POWER_TEST)
	mkdir -p $(POWER_TEST)
	python3 $(POWER_CASES) cut-straps $(CHANNEL_DEF) $(POWER_TEST)/cut_straps.def --from-um 40 --to-um 110
	python3 $(POWER_CASES) cut-straps $(CHANNEL_DEF) $(POWER_TEST)/cut_straps_wide.def --from-um 10 --to-um 140
	python3 $(POWER_CASES) cut-rails $(CHANNEL_DEF) $(POWER_TEST)/cut_rails.def --from-um 20 --to-um 22
	python3 $(POWER_CASES) drop-pin $(CHANNEL_DEF) $(POWER_TEST)/drop_pin.def
	python3 $(POWER_CASES) strip-power $(SRAM_VIEW) $(POWER_TEST)/sram_without_power.lib
	python3 $(POWER_CASES) thin-spef $(CHANNEL_SPEF) $(POWER_TEST)/thin.spef
	@$(call power_must_fail,cut_straps,edc_channel,ACTIVITY=default DEF=$(POWER_TEST)/cut_straps.def,VDD drop)
	@$(call power_must_fail,cut_rails,edc_channel,ACTIVITY=default DEF=$(POWER_TEST)/cut_rails.def,VDD grid is not connected)
	@$(call power_must_fail,drop_pin,edc_channel,ACTIVITY=default DEF=$(POWER_TEST)/drop_pin.def,VDD has no sources)
	@$(call power_must_fail,thin_spef,edc_channel,ACTIVITY=default SPEF=$(POWER_TEST)/thin.spef,SPEF leaves)
	@$(call power_must_fail,no_activity,edc_channel,,no activity given)
	@$(call power_must_fail,missing_activity,edc_channel,ACTIVITY=$(POWER_TEST)/missing.vcd,activity file .* cannot be read)
	@$(call power_must_fail,partial_activity,edc_channel,ACTIVITY=tests/cases/power_wrong_scope.vcd ACTIVITY_SCOPE=other_bench/dut,activity file annotates)
	@$(call power_must_fail,sram_floor_zero,edc_monitor,ACTIVITY=default SRAM_LIB=$(POWER_TEST)/sram_without_power.lib SRAM_FLOOR_MW=0,SRAM)
	$(call power_ir,edc_monitor,$(POWER_TEST)/sram_floor,ACTIVITY=default SRAM_LIB=$(POWER_TEST)/sram_without_power.lib) \
	  || (tail -40 $(POWER_TEST)/sram_floor/power_ir.log; exit 1)
	@grep -c "u_macro .* 1.500$$" $(POWER_TEST)/sram_floor/power_ir.rpt | grep -qx 8 \
	  || (echo "power-ir-test: the floor did not count each SRAM at 1.5 mW"; exit 1)
	@$(call power_must_fail,shift_cut_straps,edc_channel,$(call power_activity,edc_channel,shift) \
	  DEF=$(POWER_TEST)/cut_straps_wide.def,VDD drop)
	@$(call power_must_fail,shift_missing_activity,edc_channel,POWER_MODE=shift \
	  ACTIVITY=$(POWER_TEST)/missing_shift.saif ACTIVITY_SCOPE=scan_shift_tb/u_dut,activity file .* cannot be read)
	@$(call power_must_fail,shift_other_netlist,edc_monitor,$(call power_activity,edc_monitor,shift) \
	  ACTIVITY=$(SHIFT_ACTIVITY_edc_channel) BLOCK_FIGURES_DIR=$(POWER_BUILD)/shift,activity file .* nets that the layout lacks)
	@$(call power_must_fail,shift_block_in_func,edc_monitor,$(call power_activity,edc_monitor,shift),edc_channel's own run is not in mode shift)
	@echo "power-ir-test: every bad input failed, and the floor lifted all 8 SRAMs to 1.5 mW"

# Top drop from the chip grid's straps (estimate)
# The chip grid is assumed: M8 straps across the top's M7 pins in VDD and VSS
# pairs, 1 um wide and 1 um apart, with a source at each crossing of a strap
# and a pin of its own net. The offset of 24 um is the worst phase at 30 um
# pitch (run G1).
CHIP_GRID_PITCH ?= 30
CHIP_GRID_OFFSET ?= 24
CHIP_GRID_WIDTH ?= 1.0
CHIP_GRID_SPACING ?= 1.0
CHIP_GRID_DEF ?= $(TOP_LAYOUT)/final.def
CHIP_GRID_OUT ?= $(POWER_BUILD)/chip_grid
CHIP_GRID_TEST := $(POWER_BUILD)/chip_grid_test
chip_grid_settings = CHIP_GRID_PITCH=$(CHIP_GRID_PITCH) CHIP_GRID_OFFSET=$(CHIP_GRID_OFFSET) \
  CHIP_GRID_WIDTH=$(CHIP_GRID_WIDTH) CHIP_GRID_SPACING=$(CHIP_GRID_SPACING)

.PHONY: power-ir-grid power-ir-grid-test
power-ir-grid: power-ir
	@test -n "$(CHIP_GRID_PITCH)" || (echo "power-ir-grid: no CHIP_GRID_PITCH given"; exit 1)
	@test -r "$(CHIP_GRID_DEF)" || (echo "power-ir-grid: layout $(CHIP_GRID_DEF) cannot be read"; exit 1)
	rm -rf $(CHIP_GRID_OUT)
	$(call power_ir,edc_monitor,$(CHIP_GRID_OUT),$(call power_activity,edc_monitor,func) \
	  DEF=$(CHIP_GRID_DEF) $(chip_grid_settings)) || (tail -40 $(CHIP_GRID_OUT)/power_ir.log; exit 1)
	@cat $(CHIP_GRID_OUT)/power_ir.rpt
	@test $$(grep -c "^V[DS][DS] .*; chip grid at" $(CHIP_GRID_OUT)/power_ir.rpt) = 2 \
	  || (echo "power-ir-grid: the report does not show both nets fed by the chip grid"; exit 1)
	@echo "Top drop, all M7 pins fed (make power-ir) against the chip grid's crossings:"
	@grep -h "^VDD \|^VSS " $(POWER_BUILD)/edc_monitor/power_ir.rpt $(CHIP_GRID_OUT)/power_ir.rpt

# Each bad input must stop the estimate with the message given.
# $(call chip_grid_must_fail,NAME,SETTINGS,MESSAGE)
chip_grid_must_fail = if $(MAKE) --no-print-directory power-ir-grid POWER_BUILD=$(POWER_BUILD) \
    CHIP_GRID_OUT=$(CHIP_GRID_TEST)/$(1) $(2) > $(CHIP_GRID_TEST)/$(1).log 2>&1; then \
    echo "power-ir-grid-test: $(1) passed, but must fail"; exit 1; \
  elif grep -q "$(3)" $(CHIP_GRID_TEST)/$(1).log; then \
    echo "power-ir-grid-test: $(1) fails as it must:"; grep -m 2 "$(3)" $(CHIP_GRID_TEST)/$(1).log; \
  else \
    echo "power-ir-grid-test: $(1) failed without '$(3)'"; tail -20 $(CHIP_GRID_TEST)/$(1).log; exit 1; \
  fi

power-ir-grid-test:
	rm -rf $(CHIP_GRID_TEST)
	mkdir -p $(CHIP_GRID_TEST)
	@$(call chip_grid_must_fail,missing_layout,CHIP_GRID_DEF=$(CHIP_GRID_TEST)/missing.def,layout .* cannot be read)
	@$(call chip_grid_must_fail,no_pitch,CHIP_GRID_PITCH=,no CHIP_GRID_PITCH given)
	@$(call chip_grid_must_fail,zero_pitch,CHIP_GRID_PITCH=0,^FAIL chip grid pitch must be above 0)
	@$(call chip_grid_must_fail,off_block,CHIP_GRID_PITCH=200 CHIP_GRID_OFFSET=150,^FAIL VDD has no sources)
	@echo "power-ir-grid-test: every bad input stopped the estimate"
