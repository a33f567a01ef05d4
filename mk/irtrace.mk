# Trace of the top's static IR drop from a sign-off run: the worst pin of
# each net, the current drawn around it, a map by region and the rail ends
# beside the macros
# This is a report for the release record and passes or fails nothing, so it
# is in no sign-off list. It reads the run's IR output and builds nothing.

IR_TRACE_SIGNOFF ?= build/signoff/edc_monitor$(LANE_SUFFIX)
IR_TRACE_DIR := $(BUILD_ROOT)/irtrace
IR_TRACE_TEST := $(IR_TRACE_DIR)/test

# The layout is the top's DEF in the build's flow folder ($(BUILD)), or the
# sign-off output's own copy where that DEF is missing or newer than the
# run. IR_TRACE_DEF names another, which must not be newer than the run.
IR_TRACE_DEF ?=
IR_TRACE_SRAM_LEF ?= $(PLATFORM_DIR)/lef/fakeram_256x64.lef
IR_TRACE_PARTITION_LEF ?= $(BUILD)/edc_channel/edc_channel.lef

# $(call ir_trace,SIGNOFF_OUTPUT,OPTIONS)
ir_trace = python3 scripts/ir_trace.py $(1) --lef-dir $(PLATFORM_DIR)/lef \
  --sram-lef $(IR_TRACE_SRAM_LEF) --partition-lef $(IR_TRACE_PARTITION_LEF) $(2)

.PHONY: ir-trace ir-trace-test
ir-trace:
	mkdir -p $(IR_TRACE_DIR)
	rm -f $(IR_TRACE_DIR)/ir_trace.rpt
	$(call ir_trace,$(IR_TRACE_SIGNOFF),$(if $(IR_TRACE_DEF),--def $(IR_TRACE_DEF)) \
	  --out $(IR_TRACE_DIR)/ir_trace.rpt) > /dev/null
	@sed -n '1,/^== /p' $(IR_TRACE_DIR)/ir_trace.rpt | head -n -1
	@grep -A 2 "^== " $(IR_TRACE_DIR)/ir_trace.rpt
	@sed -n '/^Rail ends/,/^$$/p' $(IR_TRACE_DIR)/ir_trace.rpt
	@echo "ir-trace: written to $(IR_TRACE_DIR)/ir_trace.rpt"

# Failure cases
# Each case is a copy of the sign-off output, made of links, with one file
# removed, cut short or edited, and the trace must stop with the message
# given. The moved cell's copy of the layout is read as the run's own, and
# then again as a newer DEF given by name.
# $(call ir_trace_case,NAME): a linked copy of the output
ir_trace_case = mkdir -p $(IR_TRACE_TEST)/$(1)/ir && \
  ln -s $(abspath $(IR_TRACE_SIGNOFF))/ir/* $(IR_TRACE_TEST)/$(1)/ir/ && \
  ln -s $(abspath $(IR_TRACE_SIGNOFF))/layout $(IR_TRACE_TEST)/$(1)/layout
# $(call ir_trace_must_fail,NAME,OPTIONS,MESSAGE)
ir_trace_must_fail = if $(call ir_trace,$(IR_TRACE_TEST)/$(1),$(2)) > $(IR_TRACE_TEST)/$(1).log 2>&1; then \
    echo "ir-trace-test: $(1) passed, but must fail"; exit 1; \
  elif grep -q "^ir_trace: .*$(3)" $(IR_TRACE_TEST)/$(1).log; then \
    echo "ir-trace-test: $(1) fails as it must:"; grep "^ir_trace:" $(IR_TRACE_TEST)/$(1).log | cut -c1-200; \
  else \
    echo "ir-trace-test: $(1) failed without '$(3)'"; tail -5 $(IR_TRACE_TEST)/$(1).log; exit 1; \
  fi

IR_TRACE_GOOD := $(abspath $(IR_TRACE_SIGNOFF))/ir

ir-trace-test:
	rm -rf $(IR_TRACE_TEST)
	mkdir -p $(IR_TRACE_TEST)
	$(call ir_trace_case,missing_voltage)
	rm $(IR_TRACE_TEST)/missing_voltage/ir/VDD.voltage.csv
	$(call ir_trace_case,garbled_line)
	rm $(IR_TRACE_TEST)/garbled_line/ir/VDD.voltage.csv
	sed '1000s/,[^,]*$$/,0.69x/' $(IR_TRACE_GOOD)/VDD.voltage.csv > $(IR_TRACE_TEST)/garbled_line/ir/VDD.voltage.csv
	$(call ir_trace_case,short_log)
	rm $(IR_TRACE_TEST)/short_log/ir/VSS.log
	grep -v "^Worstcase IR drop" $(IR_TRACE_GOOD)/VSS.log > $(IR_TRACE_TEST)/short_log/ir/VSS.log
	$(call ir_trace_case,moved_cell)
	rm $(IR_TRACE_TEST)/moved_cell/layout
	mkdir -p $(IR_TRACE_TEST)/moved_cell/layout
	awk '/^COMPONENTS/ { inside = 1 } \
	  inside && !moved && match($$0, /PLACED \( [0-9]+ /) { \
	    x = substr($$0, RSTART + 9, RLENGTH - 10); sub(/PLACED \( [0-9]+ /, "PLACED ( " x + 20000 " "); moved = 1 } \
	  { print }' $(abspath $(IR_TRACE_SIGNOFF))/layout/final.def > $(IR_TRACE_TEST)/moved_cell/layout/final.def
	$(call ir_trace_case,newer_def)
	@$(call ir_trace_must_fail,missing_voltage,,VDD.voltage.csv is missing)
	@$(call ir_trace_must_fail,garbled_line,,VDD.voltage.csv:1000: line not understood)
	@$(call ir_trace_must_fail,short_log,,VSS.log gives no Worstcase IR drop)
	@$(call ir_trace_must_fail,moved_cell,--def $(IR_TRACE_TEST)/moved_cell/layout/final.def,pins of VDD.voltage.csv that are not on their instance)
	@$(call ir_trace_must_fail,newer_def,--def $(IR_TRACE_TEST)/moved_cell/layout/final.def,is newer than the IR run)
	@echo "ir-trace-test: every bad input stopped the trace"
