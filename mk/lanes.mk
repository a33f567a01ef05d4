# The design at each TRACKING_LANES value, outside sign-off and CI: a scratch
# copy of the RTL for each lane count, both levels synthesized and the bench's
# training, workload and storm runs. The lane count is set by the macro
# EDC_TRACKING_LANES, in synthesis and in the simulator, as the derivative's
# design descriptions set it; the RTL is copied unchanged.

# RTL, flow constraints, bench and model are all taken from LANES_COMMIT, so
# edits in the work tree never mix in, or from the work tree with
# LANES_COMMIT=worktree (recorded as such in the summary). The top's
# constraints still read the PHY clock latency of the routed 16-lane
# partition in build/flow.
LANES_DIR := $(CURDIR)/build/lanes
LANES_COUNTS ?= 8 16 32
LANES_COMMIT ?= HEAD
LANES_TESTS ?= training workload storm
LANES_FAILURES := $(LANES_DIR)/failures
LANES_SOURCE = $(if $(filter worktree,$(LANES_COMMIT)),--work-tree,--commit $(LANES_COMMIT))

# $(call lanes_synth,LANES,TOP,SDC,BLACKBOXES)
define lanes_synth
	rm -rf $(LANES_DIR)/$(1)/$(2)_synth
	mkdir -p $(LANES_DIR)/$(1)/$(2)_synth
	SYNTH_DEFINES="$$$$(cat $(LANES_DIR)/$(1)/defines.txt)" \
	  $(call synthesize,$(2),$(LANES_DIR)/$(1)/constraints/$(3),$(LANES_DIR)/$(1)/$(2)_synth,$$$$(cat $(LANES_DIR)/$(1)/rtl.f),$(4))
endef

define lanes_count
.PHONY: lanes-rtl-$(1) lanes-synth-edc_channel-$(1) lanes-synth-edc_monitor-$(1) lanes-bench-$(1)
lanes-rtl-$(1):
	scripts/lanes/prepare $(1) $(LANES_DIR)/$(1) $(LANES_SOURCE) --tests "$(LANES_TESTS)"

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
	commit=$(if $(filter worktree,$(LANES_COMMIT)),worktree,$$(git rev-parse --verify "$(LANES_COMMIT)^{commit}")) || exit 1; \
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

# The scratch copy must refuse a package that ignores the macro (its lane
# line fixed, or the macro's line doubled), a lane count that the
# specification does not accept and a patch that does not apply, and must
# copy the package unchanged. The table must refuse a lane count whose bench
# log is missing or whose bench was built at another lane count.
LANES_TEST_DIR := $(LANES_DIR)/test
lanes-test:
	rm -rf $(LANES_TEST_DIR) && mkdir -p $(LANES_TEST_DIR)
	$(if $(filter worktree,$(LANES_COMMIT)),cat rtl/edc_pkg.sv,git show $(LANES_COMMIT):rtl/edc_pkg.sv) \
	  > $(LANES_TEST_DIR)/committed.sv
	grep -v "EDC_TRACKING_LANES" $(LANES_TEST_DIR)/committed.sv | grep -v '^`e' > $(LANES_TEST_DIR)/fixed.sv
	sed '/= `EDC_TRACKING_LANES/p' $(LANES_TEST_DIR)/committed.sv > $(LANES_TEST_DIR)/doubled.sv
	for case in fixed doubled; do \
	  ! scripts/lanes/prepare 8 $(LANES_TEST_DIR)/$$case --package $(LANES_TEST_DIR)/$$case.sv \
	    > $(LANES_TEST_DIR)/$$case.log 2>&1 || exit 1; \
	  grep -q "takes .EDC_TRACKING_LANES is found [02] times, expected once" $(LANES_TEST_DIR)/$$case.log || exit 1; \
	done
	! scripts/lanes/prepare 12 $(LANES_TEST_DIR)/12 > $(LANES_TEST_DIR)/twelve.log 2>&1
	grep -q "12 lanes: the specification accepts" $(LANES_TEST_DIR)/twelve.log
	scripts/lanes/prepare 8 $(LANES_TEST_DIR)/8 --package $(LANES_TEST_DIR)/committed.sv \
	  > $(LANES_TEST_DIR)/good.log 2>&1
	cmp $(LANES_TEST_DIR)/committed.sv $(LANES_TEST_DIR)/8/rtl/edc_pkg.sv
	grep -qx "EDC_TRACKING_LANES=8" $(LANES_TEST_DIR)/8/defines.txt
	printf '%s\n' '--- a/rtl/edc_pkg.sv' '+++ b/rtl/edc_pkg.sv' '@@ -1,1 +1,1 @@' '-no such line' '+none' \
	  > $(LANES_TEST_DIR)/stale.patch
	! scripts/lanes/prepare 8 $(LANES_TEST_DIR)/stale --patch-file $(LANES_TEST_DIR)/stale.patch \
	  > $(LANES_TEST_DIR)/stale.log 2>&1
	grep -q "stale.patch does not apply" $(LANES_TEST_DIR)/stale.log
	! scripts/lanes/summary $(LANES_TEST_DIR) 8 > $(LANES_TEST_DIR)/summary.log 2>&1
	grep -q "no result or log of training" $(LANES_TEST_DIR)/summary.log
	mkdir -p $(LANES_TEST_DIR)/8/bench
	for test in $(LANES_TESTS); do \
	  echo "$$test pass 1 0" > $(LANES_TEST_DIR)/8/bench/$$test.result; \
	  printf '%s\n' "load per macro at the shortest window (16 lanes built):" "BENCH PASS" \
	    > $(LANES_TEST_DIR)/8/bench/$$test.log; \
	done
	! scripts/lanes/summary $(LANES_TEST_DIR) 8 > $(LANES_TEST_DIR)/wrong_lanes.log 2>&1
	grep -q "built at 16 lanes, expected 8" $(LANES_TEST_DIR)/wrong_lanes.log
	@echo "lanes-test: the bad inputs were refused"
