# Power and static IR drop of both levels, from their routed layouts
# These targets read the layouts as they stand in build/flow and build none:
# run make final-edc_channel and final-edc_monitor first.

POWER_BUILD := $(CURDIR)/build/pwr
POWER_TEST := $(POWER_BUILD)/test
POWER_CASES := tests/cases/power_bad_inputs.py

# Activity
# The top takes the workload's VCD from its final netlist once it exists.
# The partition has no workload dump of its own, so it always runs on the
# script's default activity.
POWER_VCD ?= build/gls/workload.vcd
POWER_VCD_SCOPE ?= edc_monitor_tb/dut
power_activity = $(if $(and $(filter edc_monitor,$(1)),$(wildcard $(POWER_VCD))),\
  ACTIVITY=$(POWER_VCD) ACTIVITY_SCOPE=$(POWER_VCD_SCOPE),ACTIVITY=default)

# One analysis: $(call power_ir,LEVEL,OUT_DIR,SETTINGS)
# The top takes each partition's power from the partition's own run under
# BLOCK_FIGURES_DIR, so the partition runs first.
# POWER_CORNER (TT, SS or FF) replaces the configuration's corner, as in
# make power-ir POWER_CORNER=SS POWER_BUILD=$PWD/build/pwr/ss.
power_ir = mkdir -p $(2) && python3 scripts/power_config.py signoff/$(1).toml $(2)/config.tcl && \
  LEVEL=$(1) OUT=$(2) FLOW_BUILD=$(BUILD) POWER_CONFIG=$(2)/config.tcl \
  $(if $(POWER_CORNER),POWER_CORNER=$(POWER_CORNER)) \
  BLOCK_FIGURES_DIR=$(POWER_BUILD) $(3) $(call pnr_script,scripts/power_ir.tcl) > $(2)/power_ir.log 2>&1

.PHONY: power-ir power-ir-test
power-ir:
	@for level in edc_channel edc_monitor; do \
	  rm -rf $(POWER_BUILD)/$$level; \
	done
	$(call power_ir,edc_channel,$(POWER_BUILD)/edc_channel,$(call power_activity,edc_channel)) \
	  || (tail -40 $(POWER_BUILD)/edc_channel/power_ir.log; exit 1)
	@cat $(POWER_BUILD)/edc_channel/power_ir.rpt
	$(call power_ir,edc_monitor,$(POWER_BUILD)/edc_monitor,$(call power_activity,edc_monitor)) \
	  || (tail -40 $(POWER_BUILD)/edc_monitor/power_ir.log; exit 1)
	@cat $(POWER_BUILD)/edc_monitor/power_ir.rpt

# Failure cases
# Each bad input must end in a failure with the message given, and the SRAM
# floor must lift an SRAM whose view has no power to 1.5 mW and pass.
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
	@echo "power-ir-test: every bad input failed, and the floor lifted all 8 SRAMs to 1.5 mW"
