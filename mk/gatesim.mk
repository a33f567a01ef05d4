# Gate-level simulation of the top, four-state, on its synthesized and routed
# netlists, and the bad input that it must reject

GLS_DIR := $(BUILD_ROOT)/gls
GLS_BENCH := --source $(TOP_SOURCE) --tests "$(TOP_TESTS)"

.PHONY: gate-sim gate-sim-test gate-sim-vcd
gate-sim:
	scripts/gate_sim synth $(TOP_LAYOUT)/synth.v $(GLS_BENCH) --jobs 4 --out $(GLS_DIR)/synth
	scripts/gate_sim final $(TOP_RESULTS)/6_final.v $(GLS_BENCH) --jobs 4 --out $(GLS_DIR)/final

# A routed netlist whose read-valid flop never sets must fail the AXI run,
# and for that reason: the first read never returns, so the bench's watchdog
# ends the run. Any other first error (a write response, say) is not this
# case. The watchdog is set to 20 us: the 3.0 netlist simulates about 15 s
# of wall time a microsecond (302 s for 20 us), so the bench's own 200 us
# did not end the run within the limit, while a passing AXI run on this
# netlist ends in about 130 s.
gate-sim-test:
	tests/cases/gate_sim_broken_netlist.sh $(TOP_RESULTS)/6_final.v $(GLS_DIR)/broken.v
	! scripts/gate_sim final $(GLS_DIR)/broken.v --source $(TOP_SOURCE) --tests axi --timeout 600 --watchdog 20 \
	  --out $(GLS_DIR)/broken
	grep -q "^axi  *fail " $(GLS_DIR)/broken/summary.txt
	grep -m1 -E "ERROR|Error" $(GLS_DIR)/broken/axi.log | grep -q "watchdog: run axi did not finish" \
	  || { echo "gate-sim-test: the broken netlist failed, but not by a stalled read:"; \
	       grep -m3 -E "ERROR|Error" $(GLS_DIR)/broken/axi.log; exit 1; }
	@echo "gate-sim-test: axi fails on the broken netlist: $$(grep -m1 -E "ERROR|Error" $(GLS_DIR)/broken/axi.log)"

# Activity of the workload run on the routed netlist, for the power analysis
# The window holds training with all four devices sending at full rate. The
# dump of every cell's pins slows the run past an hour, so make signoff
# leaves this target out, and the own power check takes the nets' activity
# of the same window from the simulator instead (mk/power.mk).
gate-sim-vcd:
	scripts/gate_sim final $(TOP_RESULTS)/6_final.v --source $(TOP_SOURCE) --tests workload \
	  --vcd workload --vcd-window 540:840 --out $(GLS_DIR)/vcd
	mv $(GLS_DIR)/vcd/workload.vcd $(GLS_DIR)/workload.vcd
	echo $(TOP_RELEASE) > $(GLS_DIR)/workload.release

# Workload activity of the partition's routed netlist, for the power check
# and the spare cost
# The partition is tested where it stands in the top's bench, as in its
# sign-off, so the top runs as RTL around four
# copies of the netlist and the file holds the nets of u_channel0 over the
# window of the top's dump. The whole run must pass first. At eight lanes the training windows are half
# as long, and training ends at 698 ns, so the window ends at 690 ns there.
WORKLOAD_WINDOW := $(if $(LANE_SUFFIX),540:690,540:840)
CHANNEL_WORKLOAD_ACTIVITY := $(GLS_DIR)/activity/edc_channel.saif
$(CHANNEL_WORKLOAD_ACTIVITY): $(edc_channel_RESULTS)/6_final.v $(TOP_SOURCE)/rtl/edc_pkg.sv \
  scripts/workload_activity tools/simulate_netlist.sh mk/gatesim.mk
	scripts/workload_activity edc_channel --partition $(edc_channel_RESULTS)/6_final.v \
	  --source $(TOP_SOURCE) --window $(WORKLOAD_WINDOW) --out $@

.PHONY: gate-sim-activity
gate-sim-activity: $(CHANNEL_WORKLOAD_ACTIVITY)
