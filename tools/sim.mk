# ============================================================================
# sim.mk : simulator rules for the top-level testbench
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
SIM_RTL        = $(sort $(wildcard rtl/common/*.v)) rtl/models/fakeram7_64x256.v \
                 $(sort $(wildcard rtl/slice/*.v)) $(sort $(wildcard rtl/top/*.v))
SIM_INCLUDES   = -Irtl/common -Irtl/slice -Irtl/top -Itb
SIM_BENCH      = model/age_ref_model.sv tb/age_tb.sv
SIM_BENCH_DEPS = $(SIM_BENCH) tb/age_tb_tests.svh tb/age_icg_model.v

# The clock gate wrapper instantiates a kit cell. The kit's own model of it
# gates through a table latch and its timing-check nets, and registers behind
# it then took their next data in both simulators, so the bench's functional
# model of the cell is used instead.
SIM_CELLS      = tb/age_icg_model.v

SIM_OUT        = build/tb
SIM_THREADS    = 3
LINK_PERIOD_NS = 0.9412

# ----------------------------------------------------------------------------
# Runs of the bench, one plusargs list each with commas between plusargs
# ----------------------------------------------------------------------------
BENCH_RUNS = test=workload test=registers test=resets test=handshake \
             test=backpressure test=framing test=reserve \
             test=random,seed=1 test=random,seed=2 test=random,seed=3 \
             test=port_drop test=short_down test=op_cut test=handshake_hold \
             test=port_rate

# Reset runs start from random values in every register of age_top, the
# others from X
RANDOM_START_RUNS = test=resets test=handshake
RANDOM_START      = --two-state=random:$(RANDOM_SEED) --two-state-module age_top
RANDOM_SEED       = 11

# Directed bench of one slice
SLICE_BENCH      = tb/age_slice_tb.sv
SLICE_BENCH_RUNS = test=workload test=crossbar_write test=flush_free test=ingress_pairs test=read_pause \
                   test=flush_pulse test=flush_priority test=port_drop test=random,seed=1 test=random,seed=2 \
                   test=random,seed=3 test=random,seed=4

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL.
# A simulator that exits with an error ($error, a failed assertion) adds a
# last line of its own, so the run fails.
define bench_verdict
if tail -n 1 $(1) | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1); then \
  echo "PASS $(2)"; else echo "FAIL $(2) (see $(1))"; fi
endef

# ----------------------------------------------------------------------------
# Four-state simulator
# ----------------------------------------------------------------------------
POPPY        = poppy
# AGE_SKID_MONITOR: the top bench prints its skid buffer peaks.
# AGE_CROSSING_MONITOR: the handshake_hold run delays the register request
# fields into clk_link and checks that they and the read data hold across
# the crossing. The bench that sign-off runs keeps to the ports and is
# built without either.
POPPY_FLAGS  = --timescale 1ns/1ps $(SIM_INCLUDES) --threads 1 --build-threads $(SIM_THREADS) \
               --cache $(SIM_OUT)/poppy-cache -DAGE_SKID_MONITOR -DAGE_CROSSING_MONITOR
POPPY_FILES  = $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH)

.PHONY: bench bench-run bench-depth4 sim-xcheck bench-verilator

# every run of both benches, three at a time, then the depth-4 workload
bench: $(SIM_BENCH_DEPS) $(SLICE_BENCH)
	@mkdir -p $(SIM_OUT)/runs $(SIM_OUT)/slice
	@echo $(BENCH_RUNS) | tr ' ' '\n' | xargs -P $(SIM_THREADS) -I{} sh -c \
	  'plus=$$(echo {} | sed "s/^/+/; s/,/ +/g"); start=""; \
	   case " $(RANDOM_START_RUNS) " in *" {} "*) start="$(RANDOM_START)";; esac; \
	   $(POPPY) sim $(POPPY_FLAGS) $(POPPY_FILES) --top age_tb $$start $$plus +period_ns=$(LINK_PERIOD_NS) \
	     > $(SIM_OUT)/runs/{}.log 2>&1 || echo "simulator exit $$?" >> $(SIM_OUT)/runs/{}.log'
	@echo $(SLICE_BENCH_RUNS) | tr ' ' '\n' | xargs -P $(SIM_THREADS) -I{} sh -c \
	  'plus=$$(echo {} | sed "s/^/+/; s/,/ +/g"); \
	   $(POPPY) sim $(POPPY_FLAGS) $(SIM_RTL) $(SIM_CELLS) $(SLICE_BENCH) --top age_slice_tb $$plus \
	     +period_ns=$(LINK_PERIOD_NS) > $(SIM_OUT)/slice/{}.log 2>&1 \
	     || echo "simulator exit $$?" >> $(SIM_OUT)/slice/{}.log'
	@$(MAKE) --no-print-directory bench-depth4 > $(SIM_OUT)/depth4.txt 2>&1; true
	@passed=0; failed=0; for log in $(foreach run,$(BENCH_RUNS),$(SIM_OUT)/runs/$(run).log) \
	    $(foreach run,$(SLICE_BENCH_RUNS),$(SIM_OUT)/slice/$(run).log) $(SIM_OUT)/depth4/workload.log; do \
	  if tail -n 1 $$log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$log"; passed=$$((passed + 1)); \
	  else echo "FAIL $$log"; failed=$$((failed + 1)); fi; \
	done; grep -h '^FIGURE' $(SIM_OUT)/runs/test=workload.log $(SIM_OUT)/depth4.txt || true; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# one run, e.g. make bench-run RUN=test=random,seed=7
bench-run: $(SIM_BENCH_DEPS)
	@mkdir -p $(SIM_OUT)/runs
	@plus=$$(echo $(RUN) | sed "s/^/+/; s/,/ +/g"); start=""; \
	 case " $(RANDOM_START_RUNS) " in *" $(RUN) "*) start="$(RANDOM_START)";; esac; \
	 $(POPPY) sim $(POPPY_FLAGS) $(POPPY_FILES) --top age_tb $$start $$plus +period_ns=$(LINK_PERIOD_NS) \
	   > $(SIM_OUT)/runs/$(RUN).log 2>&1 || echo "simulator exit $$?" >> $(SIM_OUT)/runs/$(RUN).log
	@$(call bench_verdict,$(SIM_OUT)/runs/$(RUN).log,$(RUN))
	@tail -n 1 $(SIM_OUT)/runs/$(RUN).log | grep -qx 'BENCH PASS'

# The sign-off's workload run with DESC_ENTRIES = 4 in every slice, which a
# configuration that the simulator applies sets, so the bench and RTL stay
# as they are. The bench fails the run above 256 cycles a block, and its
# figure is printed again under a name of its own.
bench-depth4: $(SIM_BENCH_DEPS)
	@mkdir -p $(SIM_OUT)/depth4
	@printf '%s\n' 'config age_depth4;' '  design work.age_tb;' '  default liblist work;' \
	  '  cell age_slice use #(.DESC_ENTRIES(4));' 'endconfig' > $(SIM_OUT)/depth4/age_depth4.sv
	@$(POPPY) sim $(POPPY_FLAGS) $(POPPY_FILES) $(SIM_OUT)/depth4/age_depth4.sv --top age_depth4 \
	  +test=workload +period_ns=$(LINK_PERIOD_NS) > $(SIM_OUT)/depth4/workload.log 2>&1 \
	  || echo "simulator exit $$?" >> $(SIM_OUT)/depth4/workload.log
	@sed -n 's/^FIGURE block_cycles /FIGURE depth4_block_cycles /p; /^SKID PEAK /p' $(SIM_OUT)/depth4/workload.log
	@$(call bench_verdict,$(SIM_OUT)/depth4/workload.log,depth4 workload)
	@tail -n 1 $(SIM_OUT)/depth4/workload.log | grep -qx 'BENCH PASS'

# Four-state reset check: no control output of age_top is unknown once
# the resets have acted. SIM_XCHECK_ARGS=+noreset shows it failing.
SIM_XCHECK_ARGS =
sim-xcheck: $(SIM_BENCH_DEPS)
	@mkdir -p $(SIM_OUT)/xcheck
	@$(POPPY) sim $(POPPY_FLAGS) $(POPPY_FILES) --top age_tb +test=xcheck $(SIM_XCHECK_ARGS) \
	  +watchdog_us=60 +period_ns=$(LINK_PERIOD_NS) > $(SIM_OUT)/xcheck/xcheck.log 2>&1 \
	  || echo "simulator exit $$?" >> $(SIM_OUT)/xcheck/xcheck.log
	@grep -h 'control outputs sampled' $(SIM_OUT)/xcheck/xcheck.log || true
	@$(call bench_verdict,$(SIM_OUT)/xcheck/xcheck.log,four-state reset check)
	@tail -n 1 $(SIM_OUT)/xcheck/xcheck.log | grep -qx 'BENCH PASS'

# ----------------------------------------------------------------------------
# Two-state simulator, as the sign-off runs the bench
# ----------------------------------------------------------------------------
VERILATOR       = verilator
VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                  $(SIM_INCLUDES) --top-module age_tb -j $(SIM_THREADS)
VERILATOR_DIR   = $(SIM_OUT)/verilator

$(VERILATOR_DIR)/Vage_tb: $(SIM_BENCH_DEPS) $(SIM_RTL)
	@mkdir -p $(VERILATOR_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(VERILATOR_DIR) $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH) \
	  > $(VERILATOR_DIR)/build.log 2>&1

# Every run from a random start, with the total time against the 40 s
# budget. The simulator's own closing lines begin with a dash and are
# skipped when the last line is read.
bench-verilator: $(VERILATOR_DIR)/Vage_tb
	@mkdir -p $(SIM_OUT)/vruns
	@passed=0; failed=0; seed=1; start=$$(date +%s.%N); for run in $(BENCH_RUNS); do \
	  plus=$$(echo $$run | sed "s/^/+/; s/,/ +/g"); log=$(SIM_OUT)/vruns/$$run.log; \
	  $(VERILATOR_DIR)/Vage_tb $$plus +verilator+rand+reset+2 +verilator+seed+$$seed \
	    +period_ns=$(LINK_PERIOD_NS) > $$log 2>&1 || echo "simulator exit $$?" >> $$log; seed=$$((seed + 1)); \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$run"; passed=$$((passed + 1)); \
	  else echo "FAIL $$run (see $$log)"; failed=$$((failed + 1)); fi; \
	done; end=$$(date +%s.%N); \
	grep -h '^FIGURE' $(SIM_OUT)/vruns/test=workload.log || true; \
	echo "all runs: $$(echo "$$end - $$start" | bc) s"; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
