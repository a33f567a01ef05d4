# Hand-off views: trunk table, manifest, and checks of the views against the
# layout that they were written from. They read the layout in $(BUILD) and rebuild nothing there.

VIEW_CHECK_VIEWS := $(BUILD_ROOT)/views
VIEW_CHECK_LAYOUT := $(BUILD)
VIEW_CHECK_RESULTS_edc_channel := $(edc_channel_RESULTS)
VIEW_CHECK_RESULTS_edc_monitor := $(TOP_RESULTS)
VIEW_CHECK_DIR := $(BUILD_ROOT)/viewcheck
HANDOFF_MANIFEST := $(VIEW_CHECK_VIEWS)/MANIFEST.tsv

# Folder and file stem of each level's views: the level's name, with the
# derivative's suffix (edc_channel_l8/edc_channel_l8.lef). The cells in
# them keep the module names.
VIEW_CHANNEL := edc_channel$(LANE_SUFFIX)
VIEW_TOP := edc_monitor$(LANE_SUFFIX)
HANDOFF_TRUNK := $(VIEW_CHECK_VIEWS)/$(VIEW_TOP)/$(VIEW_TOP)_trunk.rpt

.PHONY: handoff-trunk handoff-manifest handoff-check handoff-check-test

# Trunk table
# The trunk sessions of the clock checks run again on the current layout,
# into a folder of their own, and the table is taken from their report.
# File dates can't show whether make clock-report's copy is current, since
# the layout's parasitics are rewritten with each timing report. Its two
# sessions keep one thread each, as in make clock-report.
TRUNK_TABLE_REPORT := $(VIEW_CHECK_DIR)/trunk/trunk_slow_func.rpt
handoff-trunk: override THREADS = 1
handoff-trunk:
	mkdir -p $(VIEW_CHECK_DIR)
	$(call clock_checks,) --only trunk_report --jobs 2 --out $(VIEW_CHECK_DIR)/trunk \
	  > $(VIEW_CHECK_DIR)/trunk.log 2>&1 || { tail -5 $(VIEW_CHECK_DIR)/trunk.log; exit 1; }
	python3 scripts/handoff_trunk $(TRUNK_TABLE_REPORT) constraints/edc_monitor_func.sdc \
	  $(HANDOFF_TRUNK)

# Manifest of every file in the views, with the release and commit
# The views that are plain copies of a layout file must match it, when the
# manifest is written and again when it is checked, so that views of the
# other release or of an older layout are refused.
HANDOFF_ORIGINS := \
  $(VIEW_CHANNEL)/$(VIEW_CHANNEL).gds=$(VIEW_CHECK_LAYOUT)/edc_channel/final.gds \
  $(VIEW_CHANNEL)/$(VIEW_CHANNEL).v=$(edc_channel_RESULTS)/6_final.v \
  $(VIEW_CHANNEL)/$(VIEW_CHANNEL).lef=$(CHANNEL_ABSTRACT)/edc_channel.lef \
  $(foreach corner,slow fast,$(VIEW_CHANNEL)/$(VIEW_CHANNEL)_$(corner).spef=$(VIEW_CHECK_LAYOUT)/edc_channel/spef/edc_channel_$(corner).spef) \
  $(foreach corner,slow typical fast,$(VIEW_CHANNEL)/$(VIEW_CHANNEL)_$(corner).lib=$(CHANNEL_ABSTRACT)/edc_channel_$(corner).lib) \
  $(VIEW_TOP)/$(VIEW_TOP).gds=$(TOP_LAYOUT)/final.gds \
  $(VIEW_TOP)/$(VIEW_TOP).v=$(TOP_RESULTS)/6_final.v \
  $(VIEW_TOP)/$(VIEW_TOP).lef=$(TOP_ABSTRACT)/edc_monitor.lef \
  $(foreach corner,slow fast,$(VIEW_TOP)/$(VIEW_TOP)_$(corner).spef=$(TOP_LAYOUT)/spef/edc_monitor_$(corner).spef) \
  $(foreach corner,slow typical fast,$(VIEW_TOP)/$(VIEW_TOP)_$(corner).lib=$(TOP_ABSTRACT)/edc_monitor_$(corner).lib)
handoff_manifest = python3 scripts/handoff_manifest $(1) $(2) --release $(3)$(if $(LANE_SUFFIX), --suffix $(LANE_SUFFIX)) \
  $(addprefix --origin ,$(4))

handoff-manifest:
	$(call handoff_manifest,$(VIEW_CHECK_VIEWS),$(HANDOFF_MANIFEST),$(TOP_RELEASE),$(HANDOFF_ORIGINS))

# LEF of a level against its routed database: $(call lef_check,LEVEL,LEF,DATABASE,NAME)
# Both are written at 1,000 database units a micron, so the tolerance only
# absorbs rounding.
VIEW_CHECK_PIN_TOLERANCE := 0.002
lef_check = LEVEL=$(1) LEF=$(2) ODB=$(3) TOLERANCE=$(VIEW_CHECK_PIN_TOLERANCE) OUT=$(4).rpt \
  $(call pnr_script,scripts/view_check_lef.tcl) > $(4).log 2>&1

# Slack across the partition pins, one mode, corner and view:
# $(call view_session,MODE,CORNER,VIEW,FOLDER,SETTINGS)
# The Liberty view reads the hand-off files, the flat one the layout. The
# flat session takes the port budgets' reference registers from the Liberty
# session of its mode and corner, which must run first.
view_session = MODE=$(1) CORNER_NAME=$(2) VIEW=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(if $(filter liberty,$(3)), \
    TOP_NETLIST=$(VIEW_CHECK_VIEWS)/$(VIEW_TOP)/$(VIEW_TOP).v \
    TOP_SPEF=$(VIEW_CHECK_VIEWS)/$(VIEW_TOP)/$(VIEW_TOP)_$(2).spef \
    PARTITION_LIB=$(VIEW_CHECK_VIEWS)/$(VIEW_CHANNEL)/$(VIEW_CHANNEL)_$(2).lib, \
    TOP_NETLIST=$(TOP_RESULTS)/6_final.v \
    TOP_SPEF=$(TOP_LAYOUT)/spef/edc_monitor_$(2).spef \
    PARTITION_NETLIST=$(edc_channel_RESULTS)/6_final.v \
    PARTITION_SPEF=$(VIEW_CHECK_LAYOUT)/edc_channel/spef/edc_channel_$(2).spef \
    PARTITION_SDC=constraints/edc_monitor_flat_partitions.sdc) \
  SDC=$(VIEW_CHECK_VIEWS)/$(VIEW_TOP)/$(VIEW_TOP)_$(1).sdc \
  REFERENCES=$(4)/references_$(1)_$(2).txt \
  OUT=$(4)/$(3)_$(1)_$(2).rpt TABLE=$(4)/$(3)_$(1)_$(2).tsv $(5) \
  $(call pnr_script,scripts/view_check_timing.tcl) > $(4)/$(3)_$(1)_$(2).log 2>&1

# The Liberty view may read at most 5 ps more slack than flat timing, since
# an optimistic view hides misses at the top. It may read up to 10 ps less,
# which costs margin only: its lumped pin capacitances slow the top's drivers
# of long partition input wires.
VIEW_CHECK_OPTIMISTIC := 5
VIEW_CHECK_PESSIMISTIC := 10
VIEW_CHECK_SESSIONS := func_slow func_fast shift_slow shift_fast
slack_check = tclsh scripts/view_check_slack.tcl $(1)/slack.rpt $(VIEW_CHECK_OPTIMISTIC) \
  $(VIEW_CHECK_PESSIMISTIC) "$(2)" $(foreach session,$(2),$(1)/timing/liberty_$(session).tsv \
  $(1)/timing/flat_$(session).tsv) > $(1)/slack.log 2>&1

# Every check runs, so that the summary is whole, and any failure fails the
# target at the end. The manifest must be that of TOP_RELEASE and list the
# views as they stand.
handoff-check: THREADS = 2
handoff-check:
	rm -rf $(VIEW_CHECK_DIR)/timing
	mkdir -p $(VIEW_CHECK_DIR)/timing
	status=0; rm -f $(VIEW_CHECK_DIR)/summary.rpt; \
	if $(call handoff_manifest,$(VIEW_CHECK_VIEWS),$(HANDOFF_MANIFEST),$(TOP_RELEASE),$(HANDOFF_ORIGINS)) \
	    --check > $(VIEW_CHECK_DIR)/manifest.log 2>&1; then \
	  echo "PASS  manifest: $$(sed 's/^[^:]*: //' $(VIEW_CHECK_DIR)/manifest.log)" >> $(VIEW_CHECK_DIR)/summary.rpt; \
	else \
	  status=1; echo "FAIL  manifest of release $(TOP_RELEASE)" >> $(VIEW_CHECK_DIR)/summary.rpt; \
	  cat $(VIEW_CHECK_DIR)/manifest.log >> $(VIEW_CHECK_DIR)/summary.rpt; \
	fi; \
	for level in edc_channel edc_monitor; do \
	  database=$$(test $$level = edc_monitor && echo $(TOP_RESULTS) || echo $(edc_channel_RESULTS))/6_final.odb; \
	  if $(call lef_check,$$level,$(VIEW_CHECK_VIEWS)/$${level}$(LANE_SUFFIX)/$${level}$(LANE_SUFFIX).lef,$$database,$(VIEW_CHECK_DIR)/lef_$$level); then \
	    echo "PASS  LEF of $$level against its routed database" >> $(VIEW_CHECK_DIR)/summary.rpt; \
	  else \
	    status=1; echo "FAIL  LEF of $$level against its routed database" >> $(VIEW_CHECK_DIR)/summary.rpt; \
	    grep "^FAIL" $(VIEW_CHECK_DIR)/lef_$$level.log | head -5 >> $(VIEW_CHECK_DIR)/summary.rpt; \
	  fi; \
	done; \
	for session in $(VIEW_CHECK_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  $(call view_session,$${mode},$${corner},liberty,$(VIEW_CHECK_DIR)/timing) || { status=1; \
	    echo "FAIL  Liberty session $$session" >> $(VIEW_CHECK_DIR)/summary.rpt; \
	    grep "^FAIL" $(VIEW_CHECK_DIR)/timing/liberty_$$session.log | head -5 >> $(VIEW_CHECK_DIR)/summary.rpt; }; \
	  $(call view_session,$${mode},$${corner},flat,$(VIEW_CHECK_DIR)/timing) || { status=1; \
	    echo "FAIL  flat session $$session" >> $(VIEW_CHECK_DIR)/summary.rpt; \
	    grep "^FAIL" $(VIEW_CHECK_DIR)/timing/flat_$$session.log | head -5 >> $(VIEW_CHECK_DIR)/summary.rpt; }; \
	done; \
	if $(call slack_check,$(VIEW_CHECK_DIR),$(VIEW_CHECK_SESSIONS)); then \
	  echo "PASS  slack across the partition pins, Liberty view against flat" >> $(VIEW_CHECK_DIR)/summary.rpt; \
	else \
	  status=1; echo "FAIL  slack across the partition pins, Liberty view against flat" >> $(VIEW_CHECK_DIR)/summary.rpt; \
	  grep "^FAIL" $(VIEW_CHECK_DIR)/slack.log >> $(VIEW_CHECK_DIR)/summary.rpt; \
	fi; \
	sed -n '/^Differences by class/,/^$$/p' $(VIEW_CHECK_DIR)/slack.rpt >> $(VIEW_CHECK_DIR)/summary.rpt; \
	cat $(VIEW_CHECK_DIR)/summary.rpt; \
	exit $$status

# Bad inputs, from tests/cases/views, and the trunk report of make handoff-trunk
# Each must fail its check for its own reason:
# $(call view_bad_input,NAME,LOG,REASON,COMMAND)
VIEW_CHECK_TEST := $(VIEW_CHECK_DIR)/test
view_check_comma := ,
VIEW_CHECK_CASES := tests/cases/views
view_bad_input = if $(4); then \
    echo "$(1): not caught"; failed=$$((failed + 1)); \
  elif grep -Eq "^FAIL: $(3)" $(2); then \
    echo "$(1): caught, $$(grep -Em1 "^FAIL: $(3)" $(2))"; passed=$$((passed + 1)); \
  else \
    echo "$(1): failed for another reason"; grep "^FAIL" $(2) | head -3; \
    failed=$$((failed + 1)); \
  fi

# A bad LEF against the routed database of its level: $(call lef_bad_input,NAME,LEVEL,REASON)
lef_bad_input = $(call view_bad_input,$(1),$(VIEW_CHECK_TEST)/$(1).log,$(3),\
  $(call lef_check,$(2),$(VIEW_CHECK_TEST)/$(1).lef,$(VIEW_CHECK_RESULTS_$(2))/6_final.odb,$(VIEW_CHECK_TEST)/$(1)))

# A bad timing input at func and the slow corner: the Liberty session, the
# flat one and the comparison, $(call timing_bad_input,NAME,REASON,SETTINGS)
# The log of the case holds the FAIL lines of all three.
timing_bad_input = mkdir -p $(VIEW_CHECK_TEST)/$(1)/timing; \
  $(call view_bad_input,$(1),$(VIEW_CHECK_TEST)/$(1).log,$(2),\
    { $(call view_session,func,slow,liberty,$(VIEW_CHECK_TEST)/$(1)/timing,$(3)) \
      && $(call view_session,func,slow,flat,$(VIEW_CHECK_TEST)/$(1)/timing,$(3)) \
      && $(call slack_check,$(VIEW_CHECK_TEST)/$(1),func_slow); \
      status=$$?; cat $(VIEW_CHECK_TEST)/$(1)/timing/*.log $(VIEW_CHECK_TEST)/$(1)/slack.log \
        2>/dev/null | grep "^FAIL" > $(VIEW_CHECK_TEST)/$(1).log; test $$status -eq 0; })

# Manifest cases: the manifest checked as that of the other release, a view
# edited after the manifest was written, and the top's LEF against a
# changed copy standing in for its layout
VIEW_CHECK_OTHER_RELEASE := 1.1
VIEW_CHECK_CHANGED_ORIGINS := $(filter-out $(VIEW_TOP)/$(VIEW_TOP).lef=%,$(HANDOFF_ORIGINS)) \
  $(VIEW_TOP)/$(VIEW_TOP).lef=$(VIEW_CHECK_TEST)/top_pin_moved.lef

CHANNEL_VIEW_LEF := $(VIEW_CHECK_VIEWS)/$(VIEW_CHANNEL)/$(VIEW_CHANNEL).lef
TOP_VIEW_LEF := $(VIEW_CHECK_VIEWS)/$(VIEW_TOP)/$(VIEW_TOP).lef
CHANNEL_VIEW_LIB := $(VIEW_CHECK_VIEWS)/$(VIEW_CHANNEL)/$(VIEW_CHANNEL)_slow.lib
TOP_VIEW_SDC := $(VIEW_CHECK_VIEWS)/$(VIEW_TOP)/$(VIEW_TOP)_func.sdc

# The wide LEF's message gives its size beside the die's, which is the
# partition's outline in its flow settings (the last DIE_AREA). Without an
# outline the expected message is one that the check never writes, so that
# the case fails rather than match any FAIL line.
view_check_channel_die = $(shell awk '/^ *export +DIE_AREA *=/ { sub(/^[^=]*= */, ""); die = $$0 } END { print die }' \
  flow/edc_channel/config.mk $(if $(LANE_SUFFIX),flow/edc_channel/$(FLOW_CONFIG)))
VIEW_CHECK_WIDE_MACRO = $(or $(shell echo '$(view_check_channel_die)' | awk 'NF == 4 { \
  printf "LEF size %.3f by %.3f, the die is %.3f by %.3f", $$3 - $$1 + 0.216, $$4 - $$2, $$3 - $$1, $$4 - $$2 }'),\
  no partition outline in the flow settings)

handoff-check-test: THREADS = 2
handoff-check-test:
	rm -rf $(VIEW_CHECK_TEST)
	mkdir -p $(VIEW_CHECK_TEST)
	awk -v pin=rec_valid -v layer=M4 -f $(VIEW_CHECK_CASES)/lef_pin_layer.awk $(CHANNEL_VIEW_LEF) \
	  > $(VIEW_CHECK_TEST)/pin_layer.lef
	awk -v pin='rec_data[0]' -v step=0.5 -f $(VIEW_CHECK_CASES)/lef_pin_moved.awk $(CHANNEL_VIEW_LEF) \
	  > $(VIEW_CHECK_TEST)/pin_moved.lef
	awk -v pin=retry_issued -f $(VIEW_CHECK_CASES)/lef_pin_dropped.awk $(CHANNEL_VIEW_LEF) \
	  > $(VIEW_CHECK_TEST)/pin_dropped.lef
	awk -v pin=rec_ready -f $(VIEW_CHECK_CASES)/lef_pin_direction.awk $(CHANNEL_VIEW_LEF) \
	  > $(VIEW_CHECK_TEST)/pin_direction.lef
	awk -v pin=track_enable -f $(VIEW_CHECK_CASES)/lef_pin_side.awk $(CHANNEL_VIEW_LEF) \
	  > $(VIEW_CHECK_TEST)/pin_side.lef
	awk -f $(VIEW_CHECK_CASES)/lef_wide_macro.awk $(CHANNEL_VIEW_LEF) > $(VIEW_CHECK_TEST)/wide_macro.lef
	sed -f $(VIEW_CHECK_CASES)/lef_cut_rect.sed $(CHANNEL_VIEW_LEF) > $(VIEW_CHECK_TEST)/cut_rect.lef
	awk -v pin=cfg_phase -v step=-1.0 -f $(VIEW_CHECK_CASES)/lef_pin_moved.awk $(TOP_VIEW_LEF) \
	  > $(VIEW_CHECK_TEST)/top_pin_moved.lef
	awk -v pin=track_enable -f $(VIEW_CHECK_CASES)/liberty_early_setup.awk $(CHANNEL_VIEW_LIB) \
	  > $(VIEW_CHECK_TEST)/early_setup.lib
	sed -f $(VIEW_CHECK_CASES)/trunk_garbled_row.sed $(TRUNK_TABLE_REPORT) > $(VIEW_CHECK_TEST)/garbled_trunk.rpt
	for copy in pin_layer.lef pin_moved.lef pin_dropped.lef pin_direction.lef pin_side.lef \
	  wide_macro.lef cut_rect.lef; do \
	  ! cmp -s $(VIEW_CHECK_TEST)/$$copy $(CHANNEL_VIEW_LEF) || { echo "$$copy: no change made"; exit 1; }; \
	done
	! cmp -s $(VIEW_CHECK_TEST)/top_pin_moved.lef $(TOP_VIEW_LEF) || { echo "top_pin_moved.lef: no change made"; exit 1; }
	! cmp -s $(VIEW_CHECK_TEST)/early_setup.lib $(CHANNEL_VIEW_LIB) || { echo "early_setup.lib: no change made"; exit 1; }
	! cmp -s $(VIEW_CHECK_TEST)/garbled_trunk.rpt $(TRUNK_TABLE_REPORT) || { echo "garbled_trunk.rpt: no change made"; exit 1; }
	mkdir -p $(VIEW_CHECK_TEST)/views/$(VIEW_CHANNEL) $(VIEW_CHECK_TEST)/views/$(VIEW_TOP)
	cp $(CHANNEL_VIEW_LEF) $(VIEW_CHECK_TEST)/views/$(VIEW_CHANNEL)/
	echo "notes" > $(VIEW_CHECK_TEST)/views/$(VIEW_CHANNEL)/notes.txt
	cp $(TOP_VIEW_LEF) $(VIEW_CHECK_TEST)/views/$(VIEW_TOP)/
	mkdir -p $(VIEW_CHECK_TEST)/stale_views
	cp -rs $(VIEW_CHECK_VIEWS)/$(VIEW_CHANNEL) $(VIEW_CHECK_VIEWS)/$(VIEW_TOP) $(VIEW_CHECK_TEST)/stale_views/
	rm $(VIEW_CHECK_TEST)/stale_views/$(VIEW_TOP)/$(VIEW_TOP)_func.sdc
	sed '$$a # edited after the manifest' $(TOP_VIEW_SDC) \
	  > $(VIEW_CHECK_TEST)/stale_views/$(VIEW_TOP)/$(VIEW_TOP)_func.sdc
	passed=0; failed=0; \
	$(call lef_bad_input,pin_layer,edc_channel,pin rec_valid: layer M4 in the LEF$(view_check_comma) M5 in the layout); \
	$(call lef_bad_input,pin_moved,edc_channel,pin rec_data\[0\]: shape .* 0.500 um apart); \
	$(call lef_bad_input,pin_dropped,edc_channel,pin set: 0 only in the LEF$(view_check_comma) 1 only in the layout \(retry_issued\)); \
	$(call lef_bad_input,pin_direction,edc_channel,pin rec_ready: direction OUTPUT in the LEF$(view_check_comma) INPUT in the layout); \
	$(call lef_bad_input,pin_side,edc_channel,pin track_enable: side S in the LEF$(view_check_comma) N in the layout); \
	$(call lef_bad_input,wide_macro,edc_channel,$(VIEW_CHECK_WIDE_MACRO)); \
	$(call lef_bad_input,cut_rect,edc_channel,LEF line [0-9]+ not understood: RECT); \
	$(call lef_bad_input,top_pin_moved,edc_monitor,pin cfg_phase: shape .* 1.000 um apart); \
	$(call lef_bad_input,missing_lef,edc_channel,input LEF cannot be read); \
	$(call timing_bad_input,early_setup,track_enable$(view_check_comma) top to partition$(view_check_comma) u_channel[0-3]$(view_check_comma) setup$(view_check_comma) func slow: .*optimistic by (19|2[0-9])\.,\
	  PARTITION_LIB=$(VIEW_CHECK_TEST)/early_setup.lib); \
	$(call timing_bad_input,wrong_corner,the partition Liberty is edc_channel_fast$(view_check_comma) not the view of the slow corner,\
	  PARTITION_LIB=$(VIEW_CHECK_VIEWS)/$(VIEW_CHANNEL)/$(VIEW_CHANNEL)_fast.lib); \
	$(call timing_bad_input,missing_spef,input PARTITION_SPEF cannot be read,\
	  PARTITION_SPEF=$(VIEW_CHECK_TEST)/absent.spef); \
	$(call view_bad_input,cut_table,$(VIEW_CHECK_TEST)/cut_table.log,the liberty table for func_slow is not whole,\
	  { mkdir -p $(VIEW_CHECK_TEST)/cut_table/timing; \
	    head -n -1 $(VIEW_CHECK_TEST)/early_setup/timing/liberty_func_slow.tsv > $(VIEW_CHECK_TEST)/cut_table/timing/liberty_func_slow.tsv; \
	    cp $(VIEW_CHECK_TEST)/early_setup/timing/flat_func_slow.tsv $(VIEW_CHECK_TEST)/cut_table/timing/; \
	    $(call slack_check,$(VIEW_CHECK_TEST)/cut_table,func_slow); status=$$?; \
	    cp $(VIEW_CHECK_TEST)/cut_table/slack.log $(VIEW_CHECK_TEST)/cut_table.log; test $$status -eq 0; }); \
	$(call view_bad_input,garbled_trunk,$(VIEW_CHECK_TEST)/garbled_trunk.log,.*gate row not understood,\
	  python3 scripts/handoff_trunk $(VIEW_CHECK_TEST)/garbled_trunk.rpt constraints/edc_monitor_func.sdc \
	    $(VIEW_CHECK_TEST)/garbled_trunk.table > $(VIEW_CHECK_TEST)/garbled_trunk.log 2>&1); \
	$(call view_bad_input,unknown_view,$(VIEW_CHECK_TEST)/unknown_view.log,no kind known for 1 files: $(VIEW_CHANNEL)/notes.txt,\
	  $(call handoff_manifest,$(VIEW_CHECK_TEST)/views,$(VIEW_CHECK_TEST)/MANIFEST.tsv,$(TOP_RELEASE),) \
	    > $(VIEW_CHECK_TEST)/unknown_view.log 2>&1); \
	$(call view_bad_input,other_release,$(VIEW_CHECK_TEST)/other_release.log,the manifest is of release $(TOP_RELEASE)$(view_check_comma) not $(VIEW_CHECK_OTHER_RELEASE),\
	  $(call handoff_manifest,$(VIEW_CHECK_VIEWS),$(HANDOFF_MANIFEST),$(VIEW_CHECK_OTHER_RELEASE),$(HANDOFF_ORIGINS)) \
	    --check > $(VIEW_CHECK_TEST)/other_release.log 2>&1); \
	$(call view_bad_input,stale_view,$(VIEW_CHECK_TEST)/stale_view.log,$(VIEW_TOP)/$(VIEW_TOP)_func.sdc differs from the manifest,\
	  $(call handoff_manifest,$(VIEW_CHECK_TEST)/stale_views,$(HANDOFF_MANIFEST),$(TOP_RELEASE),) \
	    --check > $(VIEW_CHECK_TEST)/stale_view.log 2>&1); \
	$(call view_bad_input,changed_layout,$(VIEW_CHECK_TEST)/changed_layout.log,$(VIEW_TOP)/$(VIEW_TOP).lef is not a copy of $(VIEW_CHECK_TEST)/top_pin_moved.lef,\
	  $(call handoff_manifest,$(VIEW_CHECK_VIEWS),$(HANDOFF_MANIFEST),$(TOP_RELEASE),$(VIEW_CHECK_CHANGED_ORIGINS)) \
	    --check > $(VIEW_CHECK_TEST)/changed_layout.log 2>&1); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The top's own Liberty view against flat timing at the top's ports
# The flat session times the routed top with its partitions under the
# hand-off SDC and writes the clock arrival at the budgets' reference
# registers, which the Liberty session, a shell around the view, takes as
# offsets. It must run first. Both use the bar of make handoff-check.
TOP_VIEW_CHECK_DIR := $(BUILD_ROOT)/viewcheck_top
TOP_VIEW_CHECK_SESSIONS := func_slow func_fast shift_slow shift_fast

# One session: $(call top_view_session,MODE,CORNER,VIEW,FOLDER,SETTINGS)
top_view_session = MODE=$(1) CORNER_NAME=$(2) VIEW=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(if $(filter liberty,$(3)), \
    TOP_NETLIST=$(VIEW_CHECK_VIEWS)/$(VIEW_TOP)/$(VIEW_TOP).v \
    TOP_LIB=$(VIEW_CHECK_VIEWS)/$(VIEW_TOP)/$(VIEW_TOP)_$(2).lib, \
    TOP_NETLIST=$(TOP_RESULTS)/6_final.v \
    TOP_SPEF=$(TOP_LAYOUT)/spef/edc_monitor_$(2).spef \
    PARTITION_NETLIST=$(edc_channel_RESULTS)/6_final.v \
    PARTITION_SPEF=$(VIEW_CHECK_LAYOUT)/edc_channel/spef/edc_channel_$(2).spef \
    PARTITION_SDC=constraints/edc_monitor_flat_partitions.sdc) \
  SDC=$(VIEW_CHECK_VIEWS)/$(VIEW_TOP)/$(VIEW_TOP)_$(1).sdc \
  REFERENCES=$(4)/references_$(1)_$(2).txt \
  OUT=$(4)/$(3)_$(1)_$(2).rpt TABLE=$(4)/$(3)_$(1)_$(2).tsv $(5) \
  $(call pnr_script,scripts/view_check_top.tcl) > $(4)/$(3)_$(1)_$(2).log 2>&1

top_slack_check = tclsh scripts/view_check_top_slack.tcl $(1)/slack.rpt $(VIEW_CHECK_OPTIMISTIC) \
  $(VIEW_CHECK_PESSIMISTIC) "$(2)" $(foreach session,$(2),$(1)/timing/liberty_$(session).tsv \
  $(1)/timing/flat_$(session).tsv) > $(1)/slack.log 2>&1

.PHONY: handoff-check-top handoff-check-top-test
handoff-check-top: THREADS = 2
handoff-check-top:
	rm -rf $(TOP_VIEW_CHECK_DIR)/timing
	mkdir -p $(TOP_VIEW_CHECK_DIR)/timing
	status=0; rm -f $(TOP_VIEW_CHECK_DIR)/summary.rpt; \
	for session in $(TOP_VIEW_CHECK_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  $(call top_view_session,$${mode},$${corner},flat,$(TOP_VIEW_CHECK_DIR)/timing) || { status=1; \
	    echo "FAIL  flat session $$session" >> $(TOP_VIEW_CHECK_DIR)/summary.rpt; \
	    grep "^FAIL" $(TOP_VIEW_CHECK_DIR)/timing/flat_$$session.log | head -5 >> $(TOP_VIEW_CHECK_DIR)/summary.rpt; }; \
	  $(call top_view_session,$${mode},$${corner},liberty,$(TOP_VIEW_CHECK_DIR)/timing) || { status=1; \
	    echo "FAIL  Liberty session $$session" >> $(TOP_VIEW_CHECK_DIR)/summary.rpt; \
	    grep "^FAIL" $(TOP_VIEW_CHECK_DIR)/timing/liberty_$$session.log | head -5 >> $(TOP_VIEW_CHECK_DIR)/summary.rpt; }; \
	done; \
	if $(call top_slack_check,$(TOP_VIEW_CHECK_DIR),$(TOP_VIEW_CHECK_SESSIONS)); then \
	  echo "PASS  slack at the top's ports, the top's Liberty view against flat" >> $(TOP_VIEW_CHECK_DIR)/summary.rpt; \
	else \
	  status=1; echo "FAIL  slack at the top's ports, the top's Liberty view against flat" >> $(TOP_VIEW_CHECK_DIR)/summary.rpt; \
	  grep "^FAIL" $(TOP_VIEW_CHECK_DIR)/slack.log | head -20 >> $(TOP_VIEW_CHECK_DIR)/summary.rpt; \
	fi; \
	sed -n '/^Differences by group/,/^$$/p' $(TOP_VIEW_CHECK_DIR)/slack.rpt >> $(TOP_VIEW_CHECK_DIR)/summary.rpt; \
	cat $(TOP_VIEW_CHECK_DIR)/summary.rpt; \
	exit $$status

# Bad inputs at func and the slow corner, each against one flat session:
# $(call top_bad_input,NAME,REASON,SETTINGS)
# The log of the case holds the FAIL lines of the Liberty session and the
# comparison.
TOP_VIEW_CHECK_TEST := $(TOP_VIEW_CHECK_DIR)/test
TOP_VIEW_LIB := $(VIEW_CHECK_VIEWS)/$(VIEW_TOP)/$(VIEW_TOP)_slow.lib
top_bad_input = mkdir -p $(TOP_VIEW_CHECK_TEST)/$(1)/timing; \
  cp $(TOP_VIEW_CHECK_TEST)/flat/timing/flat_func_slow.tsv \
    $(TOP_VIEW_CHECK_TEST)/flat/timing/references_func_slow.txt $(TOP_VIEW_CHECK_TEST)/$(1)/timing/; \
  $(call view_bad_input,$(1),$(TOP_VIEW_CHECK_TEST)/$(1).log,$(2),\
    { $(call top_view_session,func,slow,liberty,$(TOP_VIEW_CHECK_TEST)/$(1)/timing,$(3)) \
      && $(call top_slack_check,$(TOP_VIEW_CHECK_TEST)/$(1),func_slow); \
      status=$$?; cat $(TOP_VIEW_CHECK_TEST)/$(1)/timing/liberty_func_slow.log \
        $(TOP_VIEW_CHECK_TEST)/$(1)/slack.log 2>/dev/null | grep "^FAIL" > $(TOP_VIEW_CHECK_TEST)/$(1).log; \
      test $$status -eq 0; })

handoff-check-top-test: THREADS = 2
handoff-check-top-test:
	rm -rf $(TOP_VIEW_CHECK_TEST)
	mkdir -p $(TOP_VIEW_CHECK_TEST)/flat/timing
	awk -v pin=sched_retry_ready -f $(VIEW_CHECK_CASES)/liberty_early_setup.awk $(TOP_VIEW_LIB) \
	  > $(TOP_VIEW_CHECK_TEST)/early_setup.lib
	! cmp -s $(TOP_VIEW_CHECK_TEST)/early_setup.lib $(TOP_VIEW_LIB) || { echo "early_setup.lib: no change made"; exit 1; }
	$(call top_view_session,func,slow,flat,$(TOP_VIEW_CHECK_TEST)/flat/timing) \
	  || { echo "the flat session of the bad inputs failed"; grep "^FAIL" $(TOP_VIEW_CHECK_TEST)/flat/timing/flat_func_slow.log; exit 1; }
	passed=0; failed=0; \
	$(call top_bad_input,early_setup,sched_retry_ready$(view_check_comma) setup$(view_check_comma) func slow: .*optimistic by 2[0-9]\.,\
	  TOP_LIB=$(TOP_VIEW_CHECK_TEST)/early_setup.lib); \
	$(call top_bad_input,wrong_corner,the top's Liberty is edc_monitor_fast$(view_check_comma) not the view of the slow corner,\
	  TOP_LIB=$(VIEW_CHECK_VIEWS)/$(VIEW_TOP)/$(VIEW_TOP)_fast.lib); \
	$(call top_bad_input,missing_references,input REFERENCES cannot be read,\
	  REFERENCES=$(TOP_VIEW_CHECK_TEST)/absent.txt); \
	$(call view_bad_input,cut_table,$(TOP_VIEW_CHECK_TEST)/cut_table.log,the liberty table for func_slow is not whole,\
	  { mkdir -p $(TOP_VIEW_CHECK_TEST)/cut_table/timing; \
	    head -n -1 $(TOP_VIEW_CHECK_TEST)/early_setup/timing/liberty_func_slow.tsv \
	      > $(TOP_VIEW_CHECK_TEST)/cut_table/timing/liberty_func_slow.tsv; \
	    cp $(TOP_VIEW_CHECK_TEST)/flat/timing/flat_func_slow.tsv $(TOP_VIEW_CHECK_TEST)/cut_table/timing/; \
	    $(call top_slack_check,$(TOP_VIEW_CHECK_TEST)/cut_table,func_slow); status=$$?; \
	    cp $(TOP_VIEW_CHECK_TEST)/cut_table/slack.log $(TOP_VIEW_CHECK_TEST)/cut_table.log; test $$status -eq 0; }); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
