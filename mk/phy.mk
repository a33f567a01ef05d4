# PHY virtual clock latency and the hand-off SDC, after both levels are routed
# Neither target builds the layout: each reads the routed databases, netlists
# and SPEF as they stand, and its sessions stop at any input that is missing.

PHY_DIR := $(BUILD_ROOT)/phy
PHY_CORNERS := SS TT FF

# One flat session a corner: $(call phy_latency_session,PROCESS,RC_CORNER)
# ASAP7 has one set of extraction rules, so TT reads the slow SPEF.
# The figures are measured on the release's top, but the locked constraints
# read them beside the 1.0 layout, whichever the release. ECO 1 leaves the
# clock tree as it was, so both releases give the same figures.
PHY_LATENCY_DIR := $(BUILD)/edc_monitor
phy_latency_session = MODE=flow PROCESS=$(1) CORNER_NAME=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
  TOP_NETLIST=$(TOP_RESULTS)/6_final.v \
  TOP_SPEF=$(TOP_LAYOUT)/spef/edc_monitor_$(2).spef \
  PARTITION_NETLIST=$(edc_channel_RESULTS)/6_final.v \
  PARTITION_SPEF=$(BUILD)/edc_channel/spef/edc_channel_$(2).spef \
  PARTITION_LATENCY=$(BUILD)/edc_channel/rck_port_latency_$(1).tcl \
  SDC=constraints/edc_monitor_flow.sdc LATENCY=$(PHY_LATENCY_DIR)/rck_phy_latency_$(1).tcl \
  OUT=$(PHY_DIR)/latency_$(1).rpt TABLE=$(PHY_DIR)/latency_$(1).tsv \
  $(call pnr_script,scripts/phy_latency.tcl) > $(PHY_DIR)/latency_$(1).log 2>&1

.PHONY: phy-latency
phy-latency:
	mkdir -p $(PHY_DIR)
	for process in $(PHY_CORNERS); do \
	  rm -f $(PHY_LATENCY_DIR)/rck_phy_latency_$$process.tcl; \
	  rc=$$(test $$process = FF && echo fast || echo slow); \
	  $(call phy_latency_session,$$process,$$rc) \
	    || { grep -h "^FAIL\|rror" $(PHY_DIR)/latency_$$process.log; exit 1; }; \
	  sed -n '/^partition/,/^Written/p' $(PHY_DIR)/latency_$$process.rpt; \
	done

# Hand-off SDC of each level and mode, with the figures of the routed layout
# written in, so that it reads no file. Folder and file carry the
# derivative's suffix (edc_monitor_l8/edc_monitor_l8_func.sdc).
HANDOFF_DIR := $(BUILD_ROOT)/handoff_sdc
HANDOFF_VIEWS := $(BUILD_ROOT)/views
HANDOFF_LEVELS := edc_channel edc_monitor
HANDOFF_MODES := func shift
HANDOFF_CHECK_CORNERS := SS FF

# One session: $(call handoff_session,LEVEL,PROCESS,SDC,SETTINGS,LOG), with
# LEVEL and PROCESS as shell words. The partition's view at the top is that of the same corner.
handoff_session = LEVEL=$(1) PROCESS=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
  ODB=$$(test $(1) = edc_monitor && echo $(TOP_RESULTS) || echo $(edc_channel_RESULTS))/6_final.odb \
  SPEF=$$(test $(1) = edc_monitor && echo $(TOP_LAYOUT) || echo $(BUILD)/edc_channel)/spef/$(1)_$$(test $(2) = FF && echo fast || echo slow).spef \
  EXTRA_LIBS="$$(test $(1) = edc_monitor && echo $(BUILD)/edc_channel/edc_channel_$$(case $(2) in \
    SS) echo slow;; TT) echo typical;; FF) echo fast;; esac).lib)" \
  SDC=$(3) $(4) $(call pnr_script,$(CURDIR)/scripts/handoff_sdc.tcl) > $(5) 2>&1 \
  || { grep -h "^FAIL\|rror" $(5); exit 1; }

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-test
handoff-sdc:
	mkdir -p $(HANDOFF_DIR)/resolved
	for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF_VIEWS)/$${level}$(LANE_SUFFIX); \
	  for mode in $(HANDOFF_MODES); do \
	    for process in SS TT FF; do \
	      stem=$(HANDOFF_DIR)/resolved/$${level}_$${mode}_$$process; \
	      $(call handoff_session,$${level},$${process},constraints/$${level}_$$mode.sdc,\
	        RESOLVED=$$stem.tsv,$$stem.log); \
	    done; \
	    stem=$(HANDOFF_DIR)/resolved/$${level}_$$mode; \
	    python3 scripts/handoff_sdc.py compose constraints/$${level}_$$mode.sdc \
	      $(HANDOFF_VIEWS)/$${level}$(LANE_SUFFIX)/$${level}$(LANE_SUFFIX)_$$mode.sdc $${stem}_SS.tsv $${stem}_TT.tsv $${stem}_FF.tsv \
	      || exit 1; \
	    echo "Written $(HANDOFF_VIEWS)/$${level}$(LANE_SUFFIX)/$${level}$(LANE_SUFFIX)_$$mode.sdc"; \
	  done; \
	done

# Slack of the source SDC against its hand-off copy on the same layout, at
# every endpoint. The copy runs from an empty folder, where a file that it
# tried to read would be missing.
handoff-sdc-check:
	mkdir -p $(HANDOFF_DIR)/check/empty
	pairs=; \
	for level in $(HANDOFF_LEVELS); do \
	  for mode in $(HANDOFF_MODES); do \
	    for process in $(HANDOFF_CHECK_CORNERS); do \
	      stem=$(HANDOFF_DIR)/check/$${level}_$${mode}_$$process; \
	      $(call handoff_session,$${level},$${process},constraints/$${level}_$$mode.sdc,\
	        SLACK=$$stem.source.tsv,$$stem.source.log); \
	      (cd $(HANDOFF_DIR)/check/empty && \
	        $(call handoff_session,$${level},$${process},$(HANDOFF_VIEWS)/$${level}$(LANE_SUFFIX)/$${level}$(LANE_SUFFIX)_$$mode.sdc,\
	          SLACK=$$stem.handoff.tsv,$$stem.handoff.log)) || exit 1; \
	      pairs="$$pairs $${level}_$${mode}_$$process $$stem.source.tsv $$stem.handoff.tsv"; \
	    done; \
	  done; \
	done; \
	python3 scripts/handoff_sdc.py compare $$pairs > $(HANDOFF_DIR)/check/compare.rpt; \
	status=$$?; cat $(HANDOFF_DIR)/check/compare.rpt; exit $$status

# Bad input: the top's hand-off SDC with one device's latency changed must
# fail the check for that reason.
HANDOFF_TEST := $(HANDOFF_DIR)/test
HANDOFF_TEST_SDC := edc_monitor$(LANE_SUFFIX)/edc_monitor$(LANE_SUFFIX)_func.sdc
handoff-sdc-check-test:
	mkdir -p $(HANDOFF_TEST)/edc_monitor$(LANE_SUFFIX)
	awk -f tests/cases/handoff_sdc_latency.awk $(HANDOFF_VIEWS)/$(HANDOFF_TEST_SDC) \
	  > $(HANDOFF_TEST)/$(HANDOFF_TEST_SDC)
	! cmp -s $(HANDOFF_TEST)/$(HANDOFF_TEST_SDC) \
	  $(HANDOFF_VIEWS)/$(HANDOFF_TEST_SDC) || { echo "latency: no change made"; exit 1; }
	if $(MAKE) --no-print-directory handoff-sdc-check HANDOFF_VIEWS=$(HANDOFF_TEST) \
	    HANDOFF_DIR=$(HANDOFF_TEST) HANDOFF_LEVELS=edc_monitor HANDOFF_MODES=func \
	    HANDOFF_CHECK_CORNERS=SS > $(HANDOFF_TEST)/check.log 2>&1; then \
	  echo "latency: not caught"; exit 1; \
	elif grep -q "^FAIL: edc_monitor_func_SS: setup slack differs" $(HANDOFF_TEST)/check.log; then \
	  echo "latency: caught, $$(grep -m1 '^FAIL' $(HANDOFF_TEST)/check.log)"; \
	else \
	  echo "latency: failed for another reason"; tail -5 $(HANDOFF_TEST)/check.log; exit 1; \
	fi
