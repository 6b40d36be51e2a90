# ============================================================================
# model.mk : Murphi models of the block lifecycle
# ============================================================================

MODEL_SRC     := model/murphi
MODEL_OUT     := $(BUILD)/model
MODEL_LIMIT   ?= 300
MODEL_THREADS ?= 2
MODEL_RUNS    := lifecycle_join1 lifecycle_join2 scoreboard

.PHONY: model model-tool
.PRECIOUS: $(MODEL_OUT)/lifecycle_join%.m $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin

model: $(foreach run,$(MODEL_RUNS),$(MODEL_OUT)/$(run).pass)
	@echo "MODEL PASS"

model-tool:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@command -v rumur > /dev/null

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The source holds the two-port join, so the one-port join is derived from it.
$(MODEL_OUT)/lifecycle_join%.m: $(MODEL_SRC)/lifecycle.m
	mkdir -p $(@D)
	sed 's/^\(  JOIN *: *\)[0-9]*;/\1$*;/' $< > $@
	grep -q '^  JOIN *: *$*;' $@

$(MODEL_OUT)/scoreboard.m: $(MODEL_SRC)/scoreboard.m
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m | model-tool
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error or a deadlock, and timeout gives 124.
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin
	rm -f $@
	status=0; timeout $(MODEL_LIMIT) $< > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "MODEL TIME-OUT $* after $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -n 60 $(MODEL_OUT)/$*.log; echo "MODEL FAIL $*"; exit 1; fi
	grep -q 'No error found' $(MODEL_OUT)/$*.log
	grep -A2 '^State Space' $(MODEL_OUT)/$*.log | tail -n 1 | sed 's/^[[:space:]]*/$* /' | tee $@
