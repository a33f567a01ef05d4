# Clock, trunk and cell targets of the routed design, and the test of those
# checks on broken copies of its files. Each router session runs on one
# thread, and the checks run up to four sessions side by side.

CLOCK_DIR := $(BUILD_ROOT)/clockrep
CLOCK_TEST_DIR := $(CLOCK_DIR)/test
CLOCK_TOP := $(TOP_LAYOUT)
CLOCK_TOP_NETLIST := $(TOP_RESULTS)/6_final.v
CLOCK_CHANNEL := $(BUILD)/edc_channel
CLOCK_INPUTS := \
  TOP_NETLIST=$(CLOCK_TOP_NETLIST) \
  CHANNEL_NETLIST=$(CLOCK_CHANNEL)/results/asap7/edc_channel/base/6_final.v \
  TOP_SPEF='$(CLOCK_TOP)/spef/edc_monitor_{corner}.spef' \
  CHANNEL_SPEF='$(CLOCK_CHANNEL)/spef/edc_channel_{corner}.spef' \
  TOP_DEF=$(CLOCK_TOP)/final.def \
  CHANNEL_DEF=$(CLOCK_CHANNEL)/final.def \
  TOP_SYNTH=$(CLOCK_TOP)/synth/net.v \
  CHANNEL_SYNTH=$(CLOCK_CHANNEL)/synth/net.v \
  CHANNEL_LEF=$(CLOCK_CHANNEL)/edc_channel.lef
clock_comma := ,

# The checks, with input files overridden: $(call clock_checks,INPUTS)
clock_checks = $(CLOCK_INPUTS) $(1) CLOCK_PNR="$(call pnr_script,)" scripts/clock_checks

# Sessions run side by side, so each keeps one thread even when THREADS is
# given on the command line, which would otherwise win over these settings.
.PHONY: clock-report clock-report-test
clock-report: override THREADS = 1
clock-report:
	$(call clock_checks,) --out $(CLOCK_DIR)

# Each check must fail on its broken input, and for the expected reason:
# $(call clock_expect_failure,CASE,CHECK,PATTERN IN THE SUMMARY,INPUTS)
define clock_expect_failure
	rm -rf $(CLOCK_TEST_DIR)/$(1)
	if $(call clock_checks,$(4)) --only $(2) --out $(CLOCK_TEST_DIR)/$(1) > $(CLOCK_TEST_DIR)/$(1).log 2>&1; then \
	  echo "clock-report-test: $(2) passed on $(1)"; exit 1; \
	fi
	grep -Eq '$(3)' $(CLOCK_TEST_DIR)/$(1)/summary.rpt || \
	  (echo "clock-report-test: $(2) failed on $(1), but not as expected:"; \
	   cat $(CLOCK_TEST_DIR)/$(1)/summary.rpt; exit 1)
	@echo "clock-report-test: $(2) fails on $(1): $$(grep -E '$(3)' $(CLOCK_TEST_DIR)/$(1)/summary.rpt | head -1)"
endef

clock-report-test: override THREADS = 1
clock-report-test:
	mkdir -p $(CLOCK_TEST_DIR)
	sh tests/cases/clock_bad_inputs.sh $(CLOCK_TOP) $(CLOCK_TOP_NETLIST) $(CLOCK_CHANNEL) $(CLOCK_TEST_DIR)
	$(call clock_expect_failure,slow_branch,clock_targets,^FAIL +clk_core skew$(clock_comma) overall,\
	  TOP_SPEF='$(CLOCK_TEST_DIR)/slow_branch_{corner}.spef')
	$(call clock_expect_failure,late_enable,trunk_report,^FAIL +gate enables$(clock_comma) setup$(clock_comma) slow func,\
	  TOP_SPEF='$(CLOCK_TEST_DIR)/late_enable_{corner}.spef')
	$(call clock_expect_failure,missing_spef,clock_targets,^ERROR clock_targets: exited 2: FAIL: cannot read,\
	  CHANNEL_SPEF='$(CLOCK_TEST_DIR)/missing_{corner}.spef')
	$(call clock_expect_failure,wide_channel,cell_targets,^FAIL +channels between partitions,\
	  TOP_DEF=$(CLOCK_TEST_DIR)/wide_channel.def)
	$(call clock_expect_failure,slvt_partition,cell_targets,^FAIL +SLVT share$(clock_comma) edc_channel,\
	  CHANNEL_DEF=$(CLOCK_TEST_DIR)/slvt_partition.def)
	$(call clock_expect_failure,garbled_netlist,cell_targets,^ERROR cells_edc_channel: exited 2: FAIL: line of .* not understood,\
	  CHANNEL_SYNTH=$(CLOCK_TEST_DIR)/garbled_netlist.v)
	@echo "clock-report-test: every check failed on its broken input"

# Latest and earliest sinks of the clk_core skew figure with their clock
# paths, slow corner, functional mode (a report outside the sign-off list)
.PHONY: skew-trace
skew-trace: override THREADS = 1
skew-trace:
	$(CLOCK_INPUTS) CLOCK_CORNER=slow CLOCK_MODE=func CLOCK_OUT=$(CLOCK_DIR)/skew_trace \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(call pnr_script,scripts/clock_skew_trace.tcl) \
	  > $(CLOCK_DIR)/skew_trace.log 2>&1 || (tail -5 $(CLOCK_DIR)/skew_trace.log; exit 1)
	tail -20 $(CLOCK_DIR)/skew_trace/skew_trace.rpt
