# Continuous integration: sign-off of the sources, the partition through
# global placement with its checks and equivalence, early sign-off of both
# levels, the floorplan check and the crossing and status counter
# testbenches.

CI_DIR := $(CURDIR)/build/ci

.PHONY: ci ci-bench ci-early ci-floorplan ci-crossings ci-counters
ci: ci-bench ci-flow ci-early ci-floorplan ci-crossings ci-counters

# Bench, design and lock at both levels, mutants with them, and coverage
# since RTL freeze.
# Lock, design and bench of the eight-lane derivative's levels at 8 lanes.
ci-bench:
	signoff run signoff/edc_channel.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/edc_channel_bench
	signoff run signoff/edc_monitor.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/edc_monitor_bench
	signoff run signoff/edc_channel_l8.toml --only lock,design,bench --out $(CI_DIR)/edc_channel_l8_bench
	signoff run signoff/edc_monitor_l8.toml --only lock,design,bench --out $(CI_DIR)/edc_monitor_l8_bench

# The top is synthesized with the partition as a black box, since its views
# come from the routed partition, which CI does not build.
# Nor does CI route the levels that the PHY clocks' latency is measured on,
# so the top's SDCs take their stated estimates here, and only here.
CI_PHY_LATENCY := PHY_LATENCY_ESTIMATE=1
$(CI_DIR)/edc_monitor_synth/net.v: $(RTL) constraints/edc_monitor_flow.sdc tools/synth.tcl
	mkdir -p $(CI_DIR)/edc_monitor_synth
	$(CI_PHY_LATENCY) $(call synthesize,edc_monitor,$(CURDIR)/constraints/edc_monitor_flow.sdc,$(CI_DIR)/edc_monitor_synth,$(addprefix $(CURDIR)/,$(RTL)),edc_channel)

ci-early: check-edc_channel $(CI_DIR)/edc_monitor_synth/net.v
	signoff run signoff/edc_channel.toml --early $(edc_channel_DIR)/check/3_3_place_gp.def --out $(CI_DIR)/edc_channel_early
	$(CI_PHY_LATENCY) signoff run signoff/edc_monitor.toml --early $(CI_DIR)/edc_monitor_synth/net.v \
	  --out $(CI_DIR)/edc_monitor_early

ci-floorplan: check-edc_channel
	scripts/check_floorplan edc_channel $(edc_channel_DIR)/check/3_3_place_gp.def flow/edc_channel/config.mk

ci-crossings:
	tests/run_crossings.sh

# Status counters, then each bad input of tests/cases, which must fail with
# its own message: $(call counters_bad_input,NAME,MESSAGE)
COUNTERS_DIR := $(CI_DIR)/counters
counters_comma := ,
counters_bad_input = if BUILD_DIR=$(COUNTERS_DIR) tests/run_counters.sh --bad $(1) > /dev/null; then \
    echo "ci-counters: $(1) passed"; exit 1; \
  elif grep -Eq '$(2)' $(COUNTERS_DIR)/$(1)/run.log; then \
    echo "ci-counters: $(1) fails: $$(grep -Em1 '$(2)' $(COUNTERS_DIR)/$(1)/run.log)"; \
  else \
    echo "ci-counters: $(1) failed$(counters_comma) but not as expected:"; \
    grep -m3 ERROR $(COUNTERS_DIR)/$(1)/run.log; exit 1; \
  fi

ci-counters:
	BUILD_DIR=$(COUNTERS_DIR) tests/run_counters.sh
	@$(call counters_bad_input,misses_bit23,boundary 2\^23: stat_misses read)
	@$(call counters_bad_input,words_carry31,boundary 2\^31: stat_words read)
	@$(call counters_bad_input,words_binary,natural count: stat_words read)
	@$(call counters_bad_input,clear_misses_gray,clear at rest: stat_misses settled at 0x[0-9a-f]{8}$(counters_comma) count 0x00000000)
	@$(call counters_bad_input,flags_unmasked,stat_flags\[[01]\] read 1 with rck_reset_seen 1)

# Protocol models, outside CI (needs rumur)
.PHONY: model
model:
	MODEL_THREADS=$(THREADS) sh model/murphi/run.sh
