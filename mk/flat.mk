# Flat timing of the top with its four partitions, after routing
# It reads the routed netlists and SPEF of the partition and of the
# top (make final-edc_channel and $(TOP_FINAL)) and builds none of
# them.

FLAT_DIR := $(BUILD_ROOT)/flat
FLAT_LAYOUT := $(BUILD)
FLAT_TOP_NETLIST := $(TOP_RESULTS)/6_final.v
FLAT_PARTITION_NETLIST := $(FLAT_LAYOUT)/edc_channel/results/asap7/edc_channel/base/6_final.v
FLAT_LEVEL_REPORTS := $(FLAT_LAYOUT)/edc_channel/timing_final.rpt $(TOP_LAYOUT)/timing_final.rpt

# ASAP7 has one set of extraction rules, so the typical corner reads the slow
# corner's SPEF, as the typical views do.
# The corner may be a shell variable of the recipe, so the choice is the shell's.
flat_spef = $$(test "$(1)" = typical && echo slow || echo "$(1)")

# One session, one mode and corner: $(call flat_session,MODE,CORNER,NAME,SETTINGS)
# SETTINGS may replace any input, as the bad-input tests do.
flat_session = MODE=$(1) CORNER_NAME=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  TOP_SPEF=$(TOP_LAYOUT)/spef/edc_monitor_$(call flat_spef,$(2)).spef \
  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  PARTITION_SPEF=$(FLAT_LAYOUT)/edc_channel/spef/edc_channel_$(call flat_spef,$(2)).spef \
  SDC=constraints/edc_monitor_$(1).sdc PARTITION_SDC=constraints/edc_monitor_flat_partitions.sdc \
  OUT=$(FLAT_DIR)/$(3).rpt TABLE=$(FLAT_DIR)/$(3).tsv $(4) \
  $(call pnr_script,scripts/flat_timing.tcl) > $(FLAT_DIR)/$(3).log 2>&1

# The partition alone, for the paths inside it: $(call flat_alone_session,MODE,CORNER)
flat_alone_session = MODE=$(1) CORNER_NAME=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  PARTITION_SPEF=$(FLAT_LAYOUT)/edc_channel/spef/edc_channel_$(call flat_spef,$(2)).spef \
  SDC=constraints/edc_channel_$(1).sdc \
  OUT=$(FLAT_DIR)/alone_$(1)_$(2).rpt TABLE=$(FLAT_DIR)/alone_$(1)_$(2).tsv \
  $(call pnr_script,scripts/flat_alone.tcl) > $(FLAT_DIR)/alone_$(1)_$(2).log 2>&1

.PHONY: flat-timing flat-timing-test
flat-timing flat-timing-test: THREADS = 4

# Every session runs, so that the summary is whole, and any failure fails
# the target at the end. Each report gives its session's time and memory.
# The partition's own sessions time the paths inside it alone, the baseline
# for its copies in the flat run. The typical sessions have no bar: their
# slack and latency are recorded, and only their inputs and constraints can
# fail them.
FLAT_SESSIONS := func_slow func_typical func_fast shift_slow shift_typical shift_fast
flat-timing:
	mkdir -p $(FLAT_DIR)
	status=0; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  $(call flat_session,$${mode},$${corner},$${session}) \
	    || { status=1; grep "^FAIL" $(FLAT_DIR)/$$session.log; }; \
	  $(call flat_alone_session,$${mode},$${corner}) \
	    || { status=1; grep "^FAIL" $(FLAT_DIR)/alone_$$session.log; }; \
	done; \
	tclsh scripts/flat_summary.tcl $(FLAT_DIR) $(FLAT_LEVEL_REPORTS) > $(FLAT_DIR)/summary.rpt \
	  || status=1; \
	cat $(FLAT_DIR)/summary.rpt; \
	exit $$status

# Bad inputs, from tests/cases, at func and the slow corner
# Each must fail its session for its own reason: $(call flat_bad_input,NAME,REASON,SETTINGS)
FLAT_TEST := $(FLAT_DIR)/test
flat_bad_input = if $(call flat_session,func,slow,test/$(1),$(3)); then \
    echo "$(1): not caught"; failed=$$((failed + 1)); \
  elif grep -q "^FAIL: $(2)" $(FLAT_TEST)/$(1).log; then \
    echo "$(1): caught, $$(grep -m1 "^FAIL: $(2)" $(FLAT_TEST)/$(1).log)"; passed=$$((passed + 1)); \
  else \
    echo "$(1): failed for another reason"; tail -3 $(FLAT_TEST)/$(1).log; \
    failed=$$((failed + 1)); \
  fi

FLAT_CASE_SPEF := $(FLAT_LAYOUT)/edc_channel/spef/edc_channel_slow.spef
flat-timing-test:
	mkdir -p $(FLAT_TEST)
	sed -f tests/cases/flat_tight_clock.sed constraints/edc_monitor_func.sdc \
	  > $(FLAT_TEST)/tight_clock.sdc
	sed -f tests/cases/flat_unconstrained.sed constraints/edc_monitor_func.sdc \
	  > $(FLAT_TEST)/unconstrained.sdc
	sed -f tests/cases/flat_no_latency.sed constraints/edc_monitor_func.sdc \
	  > $(FLAT_TEST)/no_latency.sdc
	sed -f tests/cases/flat_latency_off.sed constraints/edc_monitor_func.sdc \
	  > $(FLAT_TEST)/latency_off.sdc
	sed -f tests/cases/flat_unmatched_object.sed constraints/edc_monitor_func.sdc \
	  > $(FLAT_TEST)/unmatched_object.sdc
	sed -f tests/cases/flat_unknown_cell.sed $(FLAT_TOP_NETLIST) > $(FLAT_TEST)/unknown_cell.v
	sed -f tests/cases/flat_spare_untied.sed $(FLAT_TOP_NETLIST) > $(FLAT_TEST)/spare_untied.v
	awk -f tests/cases/flat_heavy_net.awk $(FLAT_CASE_SPEF) > $(FLAT_TEST)/heavy_net.spef
	awk -f tests/cases/flat_dropped_net.awk $(FLAT_CASE_SPEF) > $(FLAT_TEST)/dropped_net.spef
	awk -f tests/cases/flat_sram_net.awk $(TOP_LAYOUT)/spef/edc_monitor_slow.spef > $(FLAT_TEST)/sram_net.spef
	for copy in tight_clock.sdc unconstrained.sdc no_latency.sdc latency_off.sdc unmatched_object.sdc \
	  unknown_cell.v spare_untied.v; do \
	  ! cmp -s $(FLAT_TEST)/$$copy constraints/edc_monitor_func.sdc \
	    && ! cmp -s $(FLAT_TEST)/$$copy $(FLAT_TOP_NETLIST) \
	    && test -s $(FLAT_TEST)/$$copy || { echo "$$copy: no change made"; exit 1; }; \
	done
	passed=0; failed=0; \
	$(call flat_bad_input,tight_clock,all paths: [0-9]* setup violators,\
	  SDC=$(FLAT_TEST)/tight_clock.sdc); \
	$(call flat_bad_input,heavy_net,inside u_channel2: [0-9]* setup violators,\
	  INSTANCE_SPEFS="u_channel2 $(FLAT_TEST)/heavy_net.spef"); \
	if grep -q "^FAIL: inside u_channel[013]" $(FLAT_TEST)/heavy_net.log; then \
	  echo "heavy_net: other partitions failed too"; failed=$$((failed + 1)); fi; \
	$(call flat_bad_input,dropped_net,parasitics missing at u_channel1/,\
	  INSTANCE_SPEFS="u_channel1 $(FLAT_TEST)/dropped_net.spef"); \
	$(call flat_bad_input,unconstrained,[0-9]* constraint gaps,\
	  SDC=$(FLAT_TEST)/unconstrained.sdc); \
	$(call flat_bad_input,no_latency,the SDC stops: .*is missing,\
	  SDC=$(FLAT_TEST)/no_latency.sdc); \
	$(call flat_bad_input,latency_off,PHY clock latency of rck2_phy: .* [45].[0-9] ps apart,\
	  SDC=$(FLAT_TEST)/latency_off.sdc); \
	$(call flat_bad_input,unknown_cell,1 cells without a timing model,\
	  TOP_NETLIST=$(FLAT_TEST)/unknown_cell.v); \
	$(call flat_bad_input,spare_untied,1 constraint gaps.*unclocked register/latch pins: spare000_SDFH_0/CLK,\
	  TOP_NETLIST=$(FLAT_TEST)/spare_untied.v); \
	$(call flat_bad_input,missing_spef,SPEF of u_channel3 cannot be read,\
	  INSTANCE_SPEFS="u_channel3 $(FLAT_TEST)/absent.spef"); \
	$(call flat_bad_input,unmatched_object,warnings while the constraints were read: 1,\
	  SDC=$(FLAT_TEST)/unmatched_object.sdc); \
	$(call flat_bad_input,sram_net,parasitics missing at g_bank.*u_macro/rd_out,\
	  TOP_SPEF=$(FLAT_TEST)/sram_net.spef); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
