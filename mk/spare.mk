# Spare cell clusters of both routed levels, and the test of the check on bad
# copies of the partition made in memory
# Neither target builds the layout. Each router session runs on one thread.

SPARE_DIR := $(BUILD_ROOT)/spare
SPARE_TEST_DIR := $(SPARE_DIR)/test
SPARE_LEVELS := edc_channel edc_monitor

# A layout setting as the level's flow sees it, in the build's own settings
# (flow/LEVEL/l8.mk for the derivative): $(call spare_setting,LEVEL,NAME)
spare_setting = $$($(MAKE) -s --no-print-directory -f flow/$(1)/$(FLOW_CONFIG) \
  --eval 'spare-setting: ; @echo "$$($(2))"' spare-setting)
spare_inputs = LEVEL=$(1) SPARE_CELLS="$(call spare_setting,$(1),SPARE_CELLS)" \
  SPARE_REACH="$(call spare_setting,$(1),SPARE_REACH)"

# One level: $(call spare_check,LEVEL)
# The top's database carries the partition's abstract as a master of its
# own, so no LEF is read.
# The top is the release's, and on an ECO top the spares it used are taken
# from the ECO's own record of them.
SPARE_TOP_USED := $(if $(filter $(BUILD)/edc_monitor,$(TOP_LAYOUT)),,$(TOP_LAYOUT)/work/eco_spares.rpt)
spare_check = $(call spare_inputs,$(1)) OUT=$(SPARE_DIR)/$(1).rpt \
  $(if $(filter edc_monitor,$(1)),ODB=$(TOP_RESULTS)/6_final.odb SPARE_USED=$(SPARE_TOP_USED),ODB=$($(1)_RESULTS)/6_final.odb) \
  $(call pnr_script,scripts/spare_check.tcl) > $(SPARE_DIR)/$(1).log 2>&1

.PHONY: spare-check spare-check-test
spare-check: override THREADS = 1
spare-check:
	mkdir -p $(SPARE_DIR)
	rm -f $(foreach level,$(SPARE_LEVELS),$(SPARE_DIR)/$(level).rpt)
	@status=0; \
	$(call spare_check,edc_channel) || status=1; \
	$(call spare_check,edc_monitor) || status=1; \
	for level in $(SPARE_LEVELS); do \
	  echo "spare-check: $$level"; \
	  if [ -s $(SPARE_DIR)/$$level.rpt ]; then \
	    sed -n '/^Totals/,/^Faults/{/^Faults/!p}' $(SPARE_DIR)/$$level.rpt | grep -v '^left out'; \
	    tail -1 $(SPARE_DIR)/$$level.rpt; \
	  else \
	    tail -5 $(SPARE_DIR)/$$level.log; \
	  fi; \
	done; \
	exit $$status

# The good database is the routed partition, and each bad copy is an edit
# of it in memory that is undone before the next.
spare-check-test: override THREADS = 1
spare-check-test:
	rm -rf $(SPARE_TEST_DIR)
	mkdir -p $(SPARE_TEST_DIR)
	@$(call spare_inputs,edc_channel) ODB=$(edc_channel_RESULTS)/6_final.odb OUT_DIR=$(SPARE_TEST_DIR) \
	  $(call pnr_script,tests/cases/spare_bad_inputs.tcl) > $(SPARE_TEST_DIR)/test.log 2>&1; \
	status=$$?; \
	grep -E '^(spare-check-test|FAIL|PASS)' $(SPARE_TEST_DIR)/test.log || tail -5 $(SPARE_TEST_DIR)/test.log; \
	test $$status = 0 && tail -1 $(SPARE_TEST_DIR)/test.log | grep -qx PASS

# Cost of the spares, outside the sign-off list: Liberty leakage of each
# level's spares, and the spare flops' clock power on the power check's
# workload activity, at most 0.2 mW a level, with no spare flop a sink of any
# clock. A spare flop that an ECO put to use is logic now and is left out.
# From release 3.0 the spare flops' clock pins are tied low, so the 2.x
# layouts, whose spare flops hang on the clock trees, fail both.
SPARE_COST_TEST := $(SPARE_DIR)/cost_test
spare_layout = $(if $(filter edc_monitor,$(1)),$(TOP_LAYOUT),$(BUILD)/$(1))
# $(call spare_cost,LEVEL,OUT_DIR,SETTINGS)
spare_cost = LEVEL=$(1) LAYOUT=$(call spare_layout,$(1)) FLOW_BUILD=$(BUILD) OUT=$(2) \
  $(call power_activity,$(1),func) PLATFORM_DIR=$(PLATFORM_DIR) $(3) $(call pnr_script,scripts/spare_cost.tcl) > $(2).log 2>&1

.PHONY: spare-cost spare-cost-test
spare-cost spare-cost-test: override THREADS = 1
spare-cost: $(WORKLOAD_ACTIVITY_edc_channel) $(WORKLOAD_ACTIVITY_edc_monitor)
	@mkdir -p $(SPARE_DIR)
	@status=0; \
	for level in $(SPARE_LEVELS); do \
	  rm -rf $(SPARE_DIR)/cost_$$level; \
	done; \
	$(call spare_cost,edc_channel,$(SPARE_DIR)/cost_edc_channel) || status=1; \
	$(call spare_cost,edc_monitor,$(SPARE_DIR)/cost_edc_monitor) || status=1; \
	for level in $(SPARE_LEVELS); do \
	  echo "spare-cost: $$level"; \
	  if [ -s $(SPARE_DIR)/cost_$$level/spare_cost.rpt ]; then \
	    sed -n '/^Spare flops:/,$$p' $(SPARE_DIR)/cost_$$level/spare_cost.rpt; \
	  else \
	    tail -5 $(SPARE_DIR)/cost_$$level.log; status=1; \
	  fi; \
	done; \
	python3 scripts/spare_leakage edc_channel=$(BUILD)/edc_channel/final.def edc_monitor=$(TOP_LAYOUT)/final.def \
	  > $(SPARE_DIR)/leakage.txt || status=1; \
	exit $$status

# Bad inputs, each an edit of the routed level in memory
# With every spare flop's clock tied low and the cells that served them alone
# removed, each level must pass; with one flop left on its clock it must
# fail for that flop, and without its activity file for that.
# $(call spare_cost_case,NAME,LEVEL,SETTINGS,MESSAGE), MESSAGE empty for a pass
spare_cost_case = $(call spare_cost,$(2),$(SPARE_COST_TEST)/$(1),$(3)); status=$$?; \
  if [ -z "$(strip $(4))" ] && [ $$status = 0 ] && grep -qx PASS $(SPARE_COST_TEST)/$(1)/spare_cost.rpt; then \
    echo "spare-cost-test: $(1) passes as it must: $$(grep '^Spare clock power' $(SPARE_COST_TEST)/$(1)/spare_cost.rpt)"; \
  elif [ -n "$(strip $(4))" ] && [ $$status != 0 ] \
      && grep -q "^FAIL: $(strip $(4))" $(SPARE_COST_TEST)/$(1)/spare_cost.rpt; then \
    echo "spare-cost-test: $(1) fails as it must: $$(grep -m1 "^FAIL: $(strip $(4))" $(SPARE_COST_TEST)/$(1)/spare_cost.rpt)"; \
  else \
    echo "spare-cost-test: $(1) gives exit $$status, not what it must$(if $(strip $(4)), ('$(strip $(4))'))"; \
    tail -5 $(SPARE_COST_TEST)/$(1).log; failed=$$((failed + 1)); \
  fi

SPARE_TIED := SPARE_EDIT=tests/cases/spare_clock_tied.tcl
spare-cost-test: $(WORKLOAD_ACTIVITY_edc_channel) $(WORKLOAD_ACTIVITY_edc_monitor)
	rm -rf $(SPARE_COST_TEST)
	mkdir -p $(SPARE_COST_TEST)
	@failed=0; \
	$(call spare_cost_case,tied_edc_channel,edc_channel,$(SPARE_TIED),); \
	$(call spare_cost_case,tied_edc_monitor,edc_monitor,$(SPARE_TIED),); \
	$(call spare_cost_case,left_edc_channel,edc_channel,$(SPARE_TIED) SPARE_LEFT_ON_CLOCK=spare000_SDFH_0,\
	  spare flops on a clock: 1 .first spare000_SDFH_0 ); \
	$(call spare_cost_case,left_edc_monitor,edc_monitor,$(SPARE_TIED) SPARE_LEFT_ON_CLOCK=spare000_SDFH_0,\
	  spare flops on a clock: 1 .first spare000_SDFH_0 ); \
	$(call spare_cost_case,no_activity,edc_channel,$(SPARE_TIED) ACTIVITY=$(SPARE_COST_TEST)/missing.saif,\
	  activity file .* cannot be read); \
	echo "spare-cost-test: $$((5 - failed)) of 5 cases as they must be"; \
	test $$failed = 0
