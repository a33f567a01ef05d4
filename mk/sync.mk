# Synchronizer pairs of both routed levels against the pairs that the RTL
# implies, and the test of the check on broken copies of the partition
# Neither target builds the layout. The partition is checked as its own
# level, and the top without the partitions inside it.

SYNC_DIR := $(BUILD_ROOT)/sync
SYNC_TEST_DIR := $(SYNC_DIR)/test
SYNC_LEVELS := edc_channel edc_monitor

# Module, first-stage register and second-stage register of each kind of pair
SYNC_PAIR_KINDS := sync_2ff:sync_meta:q reset_sync:release_meta:reset_hold

SYNC_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
sync_lefs = $(SYNC_CELL_LEFS) $(if $(filter edc_monitor,$(1)),\
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(CHANNEL_ABSTRACT)/edc_channel.lef)
sync_def = $(if $(filter edc_monitor,$(1)),$(TOP_LAYOUT)/final.def,$(BUILD)/$(1)/final.def)
sync_netlist = $(if $(filter edc_monitor,$(1)),$(TOP_RESULTS)/6_final.v,$($(1)_RESULTS)/6_final.v)
sync_limit = $$($(MAKE) -s --no-print-directory -f flow/$(1)/$(FLOW_CONFIG) \
  --eval 'sync-setting: ; @echo "$$(SYNC_PAIR_LIMIT)"' sync-setting)

# The RTL of a level, elaborated flat with the partition and the kit's cells
# as black boxes: $(call sync_rtl,LEVEL)
SYNC_BOX_LIBS := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib*) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
sync_rtl = yosys -q -l $(SYNC_DIR)/$(1)_rtl.log -p "read_liberty -lib $(SYNC_BOX_LIBS); \
  read_slang $(addprefix -D ,$(EDC_DEFINES)) $(if $(filter edc_monitor,$(1)),--blackboxed-module edc_channel) \
  $(RTL) --top $(1); write_json $(SYNC_DIR)/$(1)_rtl.json" > /dev/null

# One level: $(call sync_check,LEVEL,DEF,NETLIST,REPORT[,RTL_JSON])
sync_check = scripts/sync_pairs --level $(1) --rtl-json $(or $(5),$(SYNC_DIR)/$(1)_rtl.json) --rtl $(RTL) \
  --pairs $(SYNC_PAIR_KINDS) --def $(2) --netlist $(3) --lef $(call sync_lefs,$(1)) \
  --limit "$(call sync_limit,$(1))" --out $(4)

.PHONY: sync-pairs sync-pairs-test
sync-pairs:
	mkdir -p $(SYNC_DIR)
	rm -f $(foreach level,$(SYNC_LEVELS),$(SYNC_DIR)/$(level).rpt $(SYNC_DIR)/$(level)_rtl.json)
	@status=0; \
	for level in $(SYNC_LEVELS); do \
	  case $$level in \
	    edc_channel) $(call sync_rtl,edc_channel) && $(call sync_check,edc_channel,$(call sync_def,edc_channel),\
	      $(call sync_netlist,edc_channel),$(SYNC_DIR)/edc_channel.rpt) || status=1 ;; \
	    edc_monitor) $(call sync_rtl,edc_monitor) && $(call sync_check,edc_monitor,$(call sync_def,edc_monitor),\
	      $(call sync_netlist,edc_monitor),$(SYNC_DIR)/edc_monitor.rpt) || status=1 ;; \
	  esac; \
	  echo "sync-pairs: $$level"; \
	  if [ -s $(SYNC_DIR)/$$level.rpt ]; then \
	    sed -n '/^Totals/,/^Faults/{/^Faults/!p}' $(SYNC_DIR)/$$level.rpt; \
	    sed -n '/^Faults/,/^Run time/{/^Run time/!p}' $(SYNC_DIR)/$$level.rpt | head -12; \
	    tail -2 $(SYNC_DIR)/$$level.rpt; \
	  else \
	    tail -5 $(SYNC_DIR)/$${level}_rtl.log; status=1; \
	  fi; \
	done; \
	exit $$status

# Each broken copy of the routed partition must fail with its own fault,
# which the generator writes beside it.
SYNC_TEST_CASES := buffer_between moved_apart extra_load renamed lost rtl_renamed missing_def unparsed_def \
  unparsed_netlist
sync-pairs-test:
	rm -rf $(SYNC_TEST_DIR)
	mkdir -p $(SYNC_TEST_DIR)
	$(call sync_rtl,edc_channel)
	python3 tests/cases/sync_pairs_bad.py $(call sync_def,edc_channel) $(call sync_netlist,edc_channel) \
	  $(SYNC_DIR)/edc_channel_rtl.json $(SYNC_TEST_DIR) > $(SYNC_TEST_DIR)/cases.log
	@failed=0; \
	for case in $(SYNC_TEST_CASES); do \
	  folder=$(SYNC_TEST_DIR)/$$case; \
	  if [ ! -f $$folder/expect ]; then \
	    echo "sync-pairs-test: $$case was not written"; failed=$$((failed + 1)); continue; \
	  fi; \
	  rtl=$(SYNC_DIR)/edc_channel_rtl.json; \
	  if [ -f $$folder/rtl.json ]; then rtl=$$folder/rtl.json; fi; \
	  $(call sync_check,edc_channel,$$folder/final.def,$$folder/6_final.v,$$folder/check.rpt,$$rtl) \
	    > $$folder/check.log 2>&1; \
	  status=$$?; \
	  if [ $$status != 0 ] && grep -qE "$$(cat $$folder/expect)" $$folder/check.rpt; then \
	    echo "sync-pairs-test: $$case fails as it must: $$(grep -m1 -E "$$(cat $$folder/expect)" $$folder/check.rpt)"; \
	  else \
	    echo "sync-pairs-test: $$case gives exit $$status, not the fault '$$(cat $$folder/expect)'"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "sync-pairs-test: $$(( $(words $(SYNC_TEST_CASES)) - failed )) of $(words $(SYNC_TEST_CASES)) cases as they must be"; \
	test $$failed = 0
