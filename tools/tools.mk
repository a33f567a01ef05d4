# Synthesis, place and route, simulation and equivalence tools

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
THREADS ?= 6

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# The layout flow runs the router in place of openroad.
PNR_EXE := $(shell command -v $(PNR_TOOL))

# Synthesis of one level: $(call synthesize,TOP,SDC,OUT_DIR,SOURCES,BLACKBOXES)
# Its log is synth.log in OUT_DIR, and the summary lines are printed.
synthesize = NUM_CORES=$(THREADS) $(SYNTH_TOOL) --run-record $(3)/run.json \
  $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) "$(4)" "$(5)" > $(3)/synth.log 2>&1 \
  || (tail -20 $(3)/synth.log; exit 1); grep -E "FLOW-040|PROOF-001" $(3)/synth.log

# A Tcl script in the router: $(call pnr_script,SCRIPT)
pnr_script = $(PNR_EXE) -no_init -threads $(THREADS) -exit $(1)

# Equivalence of a layout netlist with the RTL:
# $(call equivalence,TOP,WORK_DIR,NETLIST,STAGES,CLOCKS,SOURCES,BLACKBOXES)
equivalence = $(TOOLS_DIR)/equivalence.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)"

# Simulation of a testbench: $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) --build-threads $(THREADS)
