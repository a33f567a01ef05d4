# Gate-level simulation of the top, four-state, on its synthesized and routed
# netlists, and the bad input that it must reject

GLS_DIR := $(CURDIR)/build/gls

.PHONY: gate-sim gate-sim-test gate-sim-vcd
gate-sim:
	scripts/gate_sim synth $(edc_monitor_DIR)/synth.v --jobs 4 --out $(GLS_DIR)/synth
	scripts/gate_sim final $(edc_monitor_RESULTS)/6_final.v --jobs 4 --out $(GLS_DIR)/final

# A routed netlist whose read-valid flop never sets must fail the AXI run.
gate-sim-test:
	tests/cases/gate_sim_broken_netlist.sh $(edc_monitor_RESULTS)/6_final.v $(GLS_DIR)/broken.v
	! scripts/gate_sim final $(GLS_DIR)/broken.v --tests axi --timeout 600 --out $(GLS_DIR)/broken
	grep -q "^axi  *fail" $(GLS_DIR)/broken/summary.txt

# Activity of the workload run on the routed netlist, for the power analysis
# The window holds training with all four devices sending at full rate. The
# dump of every cell's pins slows the run to about 30 minutes, so make
# signoff leaves this target out and the own power check then runs on its
# default activity.
gate-sim-vcd:
	scripts/gate_sim final $(edc_monitor_RESULTS)/6_final.v --tests workload --vcd workload \
	  --vcd-window 540:840 --out $(GLS_DIR)/vcd
	mv $(GLS_DIR)/vcd/workload.vcd $(GLS_DIR)/workload.vcd
