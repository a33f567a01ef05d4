# An ECO on the routed top, run with make final-eco ECO=NAME. The folder
# eco/NAME holds the patches (*.patch, applied to a copy of rtl/, tb/ and
# model/) and either eco.tcl, for a cone of new cells copied in from the
# patched netlist (flow/eco/cone.tcl), or mapping.tcl, for a metal-only
# change on the spare cells (flow/eco/spares.tcl). A folder with patches
# alone only gives the patched copy (make eco-source ECO=NAME). ECO 2's
# RTL change and bench patches are part of rtl/ and tb/, and eco/eco2 only
# applies to the release 3.0 commit. Each stage reruns when the content of
# its inputs changes.

ECO ?=
ifneq ($(ECO),)
ECO_MAPPING := $(wildcard eco/$(ECO)/mapping.tcl)
ECO_SRC := $(CURDIR)/build/$(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ifeq ($(wildcard eco/$(ECO)/eco.tcl)$(ECO_MAPPING),)
ifeq ($(ECO_PATCHES),)
$(error eco/$(ECO) has no patch, eco.tcl or mapping.tcl)
endif
ECO_LAYOUT := $(BUILD_ROOT)/$(ECO)
ECO_SOURCE_ONLY := 1
endif
endif

ifneq ($(ECO),)
ifeq ($(ECO_SOURCE_ONLY),)
ECO_LAYOUT := $(BUILD)/edc_monitor_$(ECO)
endif

# Patched copy of the RTL, the model and the bench
$(ECO_LAYOUT)/stamps/source: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv)) $(ECO_PATCHES)
$(ECO_SRC)/rtl/edc_pkg.sv: $(ECO_LAYOUT)/stamps/source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done

.PHONY: eco-source
eco-source: $(ECO_SRC)/rtl/edc_pkg.sv
endif

ifneq ($(ECO),)
ifeq ($(ECO_SOURCE_ONLY),)
ECO_RESULTS := $(BUILD)/edc_monitor/results/asap7/edc_monitor/$(ECO)
ECO_WORK := $(ECO_LAYOUT)/work
ECO_RTL := $(ECO_SRC)/rtl/edc_pkg.sv $(filter-out $(ECO_SRC)/rtl/edc_pkg.sv,$(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.sv))))
ECO_METAL_ONLY := $(if $(ECO_MAPPING),1,0)
# A metal-only change routes on the layers that the mapping's nets need.
ECO_SIGNAL_LAYERS ?= M2-M7
ECO_CLOCK_LAYERS ?= M4-M7
ECO_ENV = ECO_SETTINGS=$(CURDIR)/eco/$(ECO)/eco.tcl ECO_MAPPING=$(CURDIR)/$(ECO_MAPPING) \
  ECO_DIR=$(ECO_WORK) PLATFORM_DIR=$(PLATFORM_DIR) ECO_METAL_ONLY=$(ECO_METAL_ONLY) \
  ECO_SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) ECO_CLOCK_LAYERS=$(ECO_CLOCK_LAYERS) ECO_SPARE_REACH=$(call spare_setting,edc_monitor,SPARE_REACH)
ECO_BASE_ODB := $(edc_monitor_RESULTS)/6_final.odb
# The routed top's database comes with its GDS, which the level's rules build.
$(ECO_BASE_ODB): $(edc_monitor_RESULTS)/6_final.gds
# $(call eco_timed,STEP,COMMAND): runs COMMAND and appends its wall time
eco_timed = start=$$(date +%s); $(2); status=$$?; \
  echo "$(1)	$$(( $$(date +%s) - start ))" >> $(ECO_WORK)/times.tsv; test $$status = 0
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/edc_monitor/config.mk NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(PNR_EXE) SDC_FILE=$(CURDIR)/$(edc_monitor_SDC) FLOW_VARIANT=$(ECO)

# Synthesis of the patched RTL, as for the base
$(ECO_LAYOUT)/stamps/synth: $(ECO_SRC)/rtl/edc_pkg.sv $(CHANNEL_VIEWS) FORCE
	@$(STAMP) $@ $(ECO_RTL) $(edc_monitor_SDC) tools/synth.tcl $(CHANNEL_VIEWS)
$(ECO_LAYOUT)/synth/net.v: $(ECO_LAYOUT)/stamps/synth
	mkdir -p $(ECO_LAYOUT)/synth $(ECO_WORK)
	rm -f $(ECO_WORK)/times.tsv
	date +%s > $(ECO_WORK)/synthesis.start
	SYNTH_EXTRA_LIBS="$(CHANNEL_ABSTRACT)/edc_channel_slow.lib" SYNTH_SDC_DIRS="$(BUILD)/edc_channel" \
	  $(call synthesize,edc_monitor,$(CURDIR)/$(edc_monitor_SDC),$(ECO_LAYOUT)/synth,$(ECO_RTL),edc_channel)
	echo "synthesis	$$(( $$(date +%s) - $$(cat $(ECO_WORK)/synthesis.start) ))" >> $(ECO_WORK)/times.tsv
$(ECO_LAYOUT)/synth.v: $(ECO_LAYOUT)/synth/net.v
	cp $< $@

ifeq ($(ECO_METAL_ONLY),1)
# Spares rewired and the touched nets routed again by the global router
$(ECO_LAYOUT)/stamps/spares: $(ECO_BASE_ODB) FORCE
	@$(STAMP) $@ $(ECO_BASE_ODB) flow/eco/spares.tcl $(ECO_MAPPING)
$(ECO_WORK)/7_3_eco_grt.odb: $(ECO_LAYOUT)/stamps/spares
	mkdir -p $(ECO_WORK)
	$(call eco_timed,spares global_route,$(ECO_ENV) START_ODB=$(ECO_BASE_ODB) \
	  $(call pnr_script,flow/eco/spares.tcl) > $(ECO_WORK)/spares.log 2>&1) || (tail -5 $(ECO_WORK)/spares.log; exit 1)
	grep "^ECO" $(ECO_WORK)/spares.log
else
# The changed registers' cone in the new netlist
$(ECO_LAYOUT)/stamps/cone: $(ECO_LAYOUT)/synth/net.v FORCE
	@$(STAMP) $@ $(ECO_LAYOUT)/synth/net.v flow/eco/cone.tcl eco/$(ECO)/eco.tcl $(CHANNEL_VIEWS)
$(ECO_WORK)/cone.tcl: $(ECO_LAYOUT)/stamps/cone
	mkdir -p $(ECO_WORK)
	$(call eco_timed,cone,$(ECO_ENV) NETLIST=$(ECO_LAYOUT)/synth/net.v DESIGN=edc_monitor CONE=$@ \
	  EXTRA_LEFS=$(CHANNEL_ABSTRACT)/edc_channel.lef EXTRA_LIBS=$(CHANNEL_ABSTRACT)/edc_channel_slow.lib \
	  $(call pnr_script,flow/eco/cone.tcl) > $(ECO_WORK)/cone.log 2>&1) || (tail -5 $(ECO_WORK)/cone.log; exit 1)
	grep -A40 "^ECO cone" $(ECO_WORK)/cone.log

# Netlist, placement and incremental global route on the routed top
$(ECO_LAYOUT)/stamps/apply: $(ECO_WORK)/cone.tcl $(ECO_BASE_ODB) FORCE
	@$(STAMP) $@ $(ECO_WORK)/cone.tcl $(ECO_BASE_ODB) flow/eco/apply.tcl eco/$(ECO)/eco.tcl
$(ECO_WORK)/7_3_eco_grt.odb: $(ECO_LAYOUT)/stamps/apply
	$(call eco_timed,netlist placement global_route,$(ECO_ENV) CONE=$(ECO_WORK)/cone.tcl START_ODB=$(ECO_BASE_ODB) \
	  $(call pnr_script,flow/eco/apply.tcl) > $(ECO_WORK)/apply.log 2>&1) || (tail -5 $(ECO_WORK)/apply.log; exit 1)
	grep "^ECO" $(ECO_WORK)/apply.log

endif

# Detailed route
$(ECO_LAYOUT)/stamps/route: $(ECO_WORK)/7_3_eco_grt.odb FORCE
	@$(STAMP) $@ $(ECO_WORK)/7_3_eco_grt.odb flow/eco/route.tcl
$(ECO_WORK)/7_4_eco_route.odb: $(ECO_LAYOUT)/stamps/route
	$(call eco_timed,detailed_route,$(ECO_ENV) $(call pnr_script,flow/eco/route.tcl) > $(ECO_WORK)/route.log 2>&1) \
	  || (tail -5 $(ECO_WORK)/route.log; exit 1)
	grep "^ECO\|Number of violations" $(ECO_WORK)/route.log | tail -2

# Fillers and supplies, then the flow's final report and GDS merge. A
# metal-only change moves no cell, so its routed database is the fill
# stage's as it stands.
$(ECO_LAYOUT)/stamps/finish: $(ECO_WORK)/7_4_eco_route.odb FORCE
	@$(STAMP) $@ $(ECO_WORK)/7_4_eco_route.odb flow/eco/finish.tcl $(edc_monitor_ROUTE_INPUTS)
$(ECO_RESULTS)/6_final.gds: $(ECO_LAYOUT)/stamps/finish
	mkdir -p $(ECO_RESULTS)
ifeq ($(ECO_METAL_ONLY),1)
	cp $(ECO_WORK)/7_4_eco_route.odb $(ECO_RESULTS)/6_1_fill.odb
else
	$(call eco_timed,fill supplies,$(ECO_ENV) RESULTS=$(ECO_RESULTS) $(call pnr_script,flow/eco/finish.tcl) > $(ECO_WORK)/finish.log 2>&1) \
	  || (tail -5 $(ECO_WORK)/finish.log; exit 1)
	grep "^ECO" $(ECO_WORK)/finish.log
endif
	cp $(edc_monitor_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(edc_monitor_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call eco_timed,final report and GDS,$(ECO_FLOW) do-6_final.sdc do-6_report do-gds > $(ECO_WORK)/final.log 2>&1) \
	  || (tail -20 $(ECO_WORK)/final.log; exit 1)
$(ECO_LAYOUT)/final.gds: $(ECO_RESULTS)/6_final.gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_LAYOUT)/final.def
	cp $< $@
$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/final.gds

# Timing and SPEF at both corners, and the picture
$(ECO_LAYOUT)/timing_final.rpt: $(ECO_RESULTS)/6_final.gds flow/stage_report.tcl $(edc_monitor_SDC)
	rm -f $@
	mkdir -p $(ECO_LAYOUT)/spef
	for corner in slow fast; do \
	  STAGE=final ODB=6_final.odb PARASITICS=extracted CORNER_NAME=$$corner OUT=$@ \
	    SPEF=$(ECO_LAYOUT)/spef/edc_monitor_$$corner.spef RESULTS=$(ECO_RESULTS) \
	    SDC=$(CURDIR)/$(edc_monitor_SDC) EXTRA_LIBS="$(CHANNEL_ABSTRACT)/edc_channel_{corner}.lib" \
	    $(call pnr_script,flow/stage_report.tcl) > $(ECO_LAYOUT)/timing_final_$$corner.log 2>&1 || exit 1; \
	done
$(ECO_LAYOUT)/edc_monitor_routed.png: $(ECO_LAYOUT)/final.gds flow/view.tcl
	DEF=$(ECO_LAYOUT)/final.def OUT=$@ EXTRA_LEFS="$(CHANNEL_ABSTRACT)/edc_channel.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(THREADS) -gui -exit flow/view.tcl

# A metal-only ECO's area with its nets and spares highlighted, in the
# area that eco/NAME/view.tcl gives (make eco-view, outside make signoff)
$(ECO_LAYOUT)/eco_area.png: $(ECO_LAYOUT)/final.gds flow/eco/view.tcl eco/$(ECO)/view.tcl
	DEF=$(ECO_LAYOUT)/final.def OUT=$@ EXTRA_LEFS="$(CHANNEL_ABSTRACT)/edc_channel.lef" \
	  SPARES=$(ECO_WORK)/eco_spares.rpt ECO_VIEW=$(CURDIR)/eco/$(ECO)/view.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -gui -exit flow/eco/view.tcl

.PHONY: final-eco eco-view
final-eco: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/synth.v \
  $(ECO_LAYOUT)/timing_final.rpt $(ECO_LAYOUT)/edc_monitor_routed.png
eco-view: $(ECO_LAYOUT)/eco_area.png
endif
endif
