# Scan shift of every chain in the routed netlists, four-state reset runs of
# the top, and the bad inputs that each check must reject.

SCANSIM_DIR := $(BUILD_ROOT)/scansim
SCANSIM_THREADS ?= 2
SCANSIM_CHANNEL_NETLIST := $(EDC_BUILD)/flow/edc_channel/results/asap7/edc_channel/base/6_final.v
SCANSIM_TOP_NETLIST := $(TOP_RESULTS)/6_final.v
SCANSIM_RUN := THREADS=$(SCANSIM_THREADS)$(if $(LANE_SUFFIX), FLOW_SETTINGS=$(FLOW_CONFIG))
SCANSIM_SOURCE := --source $(TOP_SOURCE)

.PHONY: scan-shift scan-shift-test reset-x reset-x-test

scan-shift:
	$(SCANSIM_RUN) scripts/scan_shift $(SCANSIM_SOURCE) --top-netlist $(SCANSIM_TOP_NETLIST) \
	  --out $(SCANSIM_DIR)/scan_shift

# The RTL and the routed netlists each get every sequence, whatever the other's result.
reset-x:
	$(SCANSIM_RUN) scripts/reset_x $(SCANSIM_SOURCE) --out $(SCANSIM_DIR)/reset_x; rtl=$$?; \
	  $(SCANSIM_RUN) scripts/reset_x $(SCANSIM_SOURCE) --netlist --top-netlist $(SCANSIM_TOP_NETLIST) \
	    --out $(SCANSIM_DIR)/reset_x_netlist; netlist=$$?; \
	  test $$rtl = 0 && test $$netlist = 0

# Bad inputs
# Each line records its case and the driver's status, which is 0 only when
# the bad input was rejected with the expected message.
scansim_record = echo "$(1) $$?" >> $(2)/results
scansim_summary = awk '{ if ($$2 == 0) passed++; else { failed++; print "not rejected: " $$1 } } \
  END { printf "%d passed, %d failed\n", passed, failed; exit failed > 0 }' $(1)/results

# $(call scan_case,FAULT,LEVEL,NETLIST_OPTION,NETLIST,REGEX)
scan_case = tests/cases/scan_bad_netlist.py $(1) $(4) $(SCANSIM_DIR)/scan_test/$(2)_$(1).v && \
  $(SCANSIM_RUN) scripts/scan_shift $(SCANSIM_SOURCE) --level $(2) $(3) $(SCANSIM_DIR)/scan_test/$(2)_$(1).v \
  --out $(SCANSIM_DIR)/scan_test/$(2)_$(1) --expect-fail '$(5)' \
  > $(SCANSIM_DIR)/scan_test/$(2)_$(1).log 2>&1; \
  $(call scansim_record,$(2)_$(1),$(SCANSIM_DIR)/scan_test); tail -1 $(SCANSIM_DIR)/scan_test/$(2)_$(1).log

scan-shift-test:
	rm -rf $(SCANSIM_DIR)/scan_test
	mkdir -p $(SCANSIM_DIR)/scan_test
	@$(call scan_case,si_swap,edc_channel,--channel-netlist,$(SCANSIM_CHANNEL_NETLIST),chain [0-9]+: ends at scan_out)
	@$(call scan_case,si_tied,edc_channel,--channel-netlist,$(SCANSIM_CHANNEL_NETLIST),reaches nothing)
	@$(call scan_case,se_tied,edc_channel,--channel-netlist,$(SCANSIM_CHANNEL_NETLIST),FAIL .[0-9]+ bits compared)
	@$(call scan_case,out_sync,edc_channel,--channel-netlist,$(SCANSIM_CHANNEL_NETLIST),driven by synchronizer first stage)
	@$(call scan_case,si_tied,edc_monitor,--top-netlist,$(SCANSIM_TOP_NETLIST),edc_monitor chain [0-9]+: net .* reaches nothing)
	@$(call scan_case,spare_si,edc_channel,--channel-netlist,$(SCANSIM_CHANNEL_NETLIST),spare flop spare[0-9]+_SDFH_[0-9]+ has SI not tied low)
	@$(SCANSIM_RUN) scripts/scan_shift --level edc_channel --trace-only --scan-exclude '*_reset*.*' \
	  --out $(SCANSIM_DIR)/scan_test/exclude --expect-fail 'matches no SCAN_EXCLUDE pattern' \
	  > $(SCANSIM_DIR)/scan_test/exclude.log 2>&1; \
	  $(call scansim_record,scan_exclude,$(SCANSIM_DIR)/scan_test); tail -1 $(SCANSIM_DIR)/scan_test/exclude.log
	@$(call scansim_summary,$(SCANSIM_DIR)/scan_test)

# $(call reset_case,FAULT,SEQUENCES,REGEX)
reset_case = tests/cases/reset_x_bad_rtl.sh $(1) $(SCANSIM_DIR)/reset_test/rtl_$(1) $(TOP_SOURCE)/rtl && \
  $(SCANSIM_RUN) scripts/reset_x $(SCANSIM_SOURCE) --rtl $(SCANSIM_DIR)/reset_test/rtl_$(1) --sequences '$(2)' \
  --out $(SCANSIM_DIR)/reset_test/$(1) --expect-fail '$(3)' > $(SCANSIM_DIR)/reset_test/$(1).log 2>&1; \
  $(call scansim_record,$(1),$(SCANSIM_DIR)/reset_test); tail -1 $(SCANSIM_DIR)/reset_test/$(1).log

reset-x-test:
	rm -rf $(SCANSIM_DIR)/reset_test
	mkdir -p $(SCANSIM_DIR)/reset_test
	@$(call reset_case,scan_bin,a b c,phy[0-3]_scan_bin unknown)
	@$(call reset_case,retry_valid,a,sched_retry_valid not 0 in reset)
	@$(call reset_case,arready,a,AXI ready not 0 in reset)
	@$(call scansim_summary,$(SCANSIM_DIR)/reset_test)
