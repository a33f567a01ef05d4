# The design at other TRACKING_LANES values, outside sign-off and CI: a scratch
# copy of the RTL for each lane count, both levels synthesized and the bench's
# training, workload and storm runs

# RTL, flow constraints, bench and model are all taken from LANES_COMMIT, so
# edits in the work tree never mix in. The top's constraints still read the
# PHY clock latency of the routed partition in build/flow, which was built at
# the committed lane count.
LANES_DIR := $(CURDIR)/build/lanes
LANES_COUNTS ?= 8 16 32
LANES_COMMIT ?= HEAD
LANES_TESTS ?= training workload storm
LANES_FAILURES := $(LANES_DIR)/failures

# $(call lanes_synth,LANES,TOP,SDC,BLACKBOXES)
define lanes_synth
	rm -rf $(LANES_DIR)/$(1)/$(2)_synth
	mkdir -p $(LANES_DIR)/$(1)/$(2)_synth
	$(call synthesize,$(2),$(LANES_DIR)/$(1)/constraints/$(3),$(LANES_DIR)/$(1)/$(2)_synth,$$$$(cat $(LANES_DIR)/$(1)/rtl.f),$(4))
endef

define lanes_count
.PHONY: lanes-rtl-$(1) lanes-synth-edc_channel-$(1) lanes-synth-edc_monitor-$(1) lanes-bench-$(1)
lanes-rtl-$(1):
	scripts/lanes/prepare $(1) $(LANES_DIR)/$(1) --commit $(LANES_COMMIT) --tests "$(LANES_TESTS)"

lanes-synth-edc_channel-$(1):
	$(call lanes_synth,$(1),edc_channel,edc_channel_flow.sdc,)

# The top takes the partition as a black box, as in CI.
lanes-synth-edc_monitor-$(1):
	$(call lanes_synth,$(1),edc_monitor,edc_monitor_flow.sdc,edc_channel)

lanes-bench-$(1):
	scripts/lanes/bench $(LANES_DIR)/$(1)
endef

$(foreach count,$(LANES_COUNTS),$(eval $(call lanes_count,$(count))))

# The commit is resolved once, so that every lane count runs on the same one.
# Every step runs, and the failed ones are listed. Without a scratch copy the
# other steps of that lane count cannot run, so they are skipped and listed.
.PHONY: lanes lanes-test
lanes:
	@mkdir -p $(LANES_DIR) && rm -f $(LANES_FAILURES) && touch $(LANES_FAILURES)
	commit=$$(git rev-parse --verify "$(LANES_COMMIT)^{commit}") || exit 1; \
	for count in $(LANES_COUNTS); do \
	  if $(MAKE) --no-print-directory lanes-rtl-$$count LANES_COMMIT=$$commit; then \
	    for step in synth-edc_channel synth-edc_monitor bench; do \
	      $(MAKE) --no-print-directory lanes-$$step-$$count || echo lanes-$$step-$$count >> $(LANES_FAILURES); \
	    done; \
	  else \
	    echo "lanes-rtl-$$count (synthesis and bench skipped)" >> $(LANES_FAILURES); \
	  fi; \
	done
	scripts/lanes/summary $(LANES_DIR) $(LANES_COUNTS) --out $(LANES_DIR)/summary.txt \
	  || echo lanes-summary >> $(LANES_FAILURES)
	@if [ -s $(LANES_FAILURES) ]; then echo "Failed steps:"; cat $(LANES_FAILURES); exit 1; fi
	@echo "Every step passed"

# The scratch copy must refuse a package whose lane line is missing or doubled
# and a patch that does not apply, and the table must refuse a lane count
# whose bench log is missing.
LANES_TEST_DIR := $(LANES_DIR)/test
lanes-test:
	rm -rf $(LANES_TEST_DIR) && mkdir -p $(LANES_TEST_DIR)
	git show $(LANES_COMMIT):rtl/edc_pkg.sv > $(LANES_TEST_DIR)/committed.sv
	grep -v "TRACKING_LANES = " $(LANES_TEST_DIR)/committed.sv > $(LANES_TEST_DIR)/missing.sv
	sed '/TRACKING_LANES = /p' $(LANES_TEST_DIR)/committed.sv > $(LANES_TEST_DIR)/doubled.sv
	for case in missing doubled; do \
	  ! scripts/lanes/prepare 8 $(LANES_TEST_DIR)/$$case --package $(LANES_TEST_DIR)/$$case.sv \
	    > $(LANES_TEST_DIR)/$$case.log 2>&1 || exit 1; \
	  grep -q "found [02] times, expected once" $(LANES_TEST_DIR)/$$case.log || exit 1; \
	done
	scripts/lanes/prepare 8 $(LANES_TEST_DIR)/8 --package $(LANES_TEST_DIR)/committed.sv \
	  > $(LANES_TEST_DIR)/good.log 2>&1
	test "$$(diff $(LANES_TEST_DIR)/committed.sv $(LANES_TEST_DIR)/8/rtl/edc_pkg.sv | grep -c '^[<>]')" = 2
	printf '%s\n' '--- a/rtl/edc_pkg.sv' '+++ b/rtl/edc_pkg.sv' '@@ -1,1 +1,1 @@' '-no such line' '+none' \
	  > $(LANES_TEST_DIR)/stale.patch
	! scripts/lanes/prepare 8 $(LANES_TEST_DIR)/stale --patch-file $(LANES_TEST_DIR)/stale.patch \
	  > $(LANES_TEST_DIR)/stale.log 2>&1
	grep -q "stale.patch does not apply" $(LANES_TEST_DIR)/stale.log
	! scripts/lanes/summary $(LANES_TEST_DIR) 8 > $(LANES_TEST_DIR)/summary.log 2>&1
	grep -q "no result or log of training" $(LANES_TEST_DIR)/summary.log
	@echo "lanes-test: the bad inputs were refused"
