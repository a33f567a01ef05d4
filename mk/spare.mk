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

# Cost of the spares, a report outside the sign-off list: Liberty leakage
# of each level's spares, and power of the top's remote spare clock branch
# on the default activity (the branch sits ahead of every gate, so it
# toggles every cycle whatever the workload).
.PHONY: spare-cost
spare-cost: override THREADS = 1
spare-cost:
	for level in $(SPARE_LEVELS); do \
	  layout=$$(test $$level = edc_monitor && echo $(TOP_LAYOUT) || echo $(BUILD)/$$level); \
	  LEVEL=$$level LAYOUT=$$layout FLOW_BUILD=$(BUILD) OUT=$(SPARE_DIR)/cost_$$level ACTIVITY=default \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(call pnr_script,scripts/spare_cost.tcl) \
	    > $(SPARE_DIR)/cost_$$level.log 2>&1 || exit 1; \
	done
	python3 scripts/spare_leakage edc_channel=$(BUILD)/edc_channel/final.def edc_monitor=$(TOP_LAYOUT)/final.def \
	  > $(SPARE_DIR)/leakage.txt
