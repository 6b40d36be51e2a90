# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_OUT := $(BUILD)/ci

.PHONY: ci ci-bench ci-slice-flow ci-top-synth ci-early

ci:
	$(MAKE) --no-print-directory -j3 ci-bench ci-slice-flow ci-top-synth
	$(MAKE) --no-print-directory ci-early
	@echo "CI PASS"

# testbench, lock and design on both levels, coverage and mutants on the whole RTL
ci-bench:
	signoff run signoff/age_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/age_top
	signoff run signoff/age_slice.toml --only lock,design,bench --out $(CI_OUT)/age_slice

# the slice through global placement, its equivalence and floorplan targets
ci-slice-flow:
	$(MAKE) --no-print-directory LEVEL=age_slice check-withdrawn place equiv check-floorplan

ci-top-synth:
	$(TOP_MAKE) synth

# constraints and taps of both levels before routing
ci-early:
	signoff run signoff/age_slice.toml --early $(BUILD)/age_slice/placed.def --out $(CI_OUT)/age_slice.early
	signoff run signoff/age_top.toml --early $(BUILD)/age_top/synth.v --out $(CI_OUT)/age_top.early
