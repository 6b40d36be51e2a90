# ============================================================================
# netsim.mk : simulator rules for netlist benches
# ============================================================================

NETSIM_TOOL     = poppy
NETSIM_THREADS ?= 3
NETSIM_WALL    ?= 3600
NETSIM_CPUS    ?= 0-2

# Specify blocks are off, so a netlist runs from X as zero-delay logic with
# the output delay of the generated flop models alone.
NETSIM_FLAGS    = --timescale 1ns/1ps --threads 1 --build-threads $(NETSIM_THREADS) -nospecify

# $(call netsim_run,bench top,files,options and plusargs,log,cache folder)
# A run passes when its last line is BENCH PASS, no line says BENCH FAIL
# and the simulator ends within the wall time.
define netsim_run
	@mkdir -p $(dir $(strip $(4))) $(strip $(5))
	@rm -f $(strip $(4))
	timeout $(NETSIM_WALL) taskset -c $(NETSIM_CPUS) $(NETSIM_TOOL) sim $(NETSIM_FLAGS) --cache $(strip $(5)) \
	  $(2) --top $(1) $(3) > $(strip $(4)) 2>&1 || echo "simulator exit $$?" >> $(strip $(4))
	@grep -v '^BENCH' $(strip $(4)) | grep -E '^(chain|[0-9]+ chains|FIGURE|ERROR)' | head -n 40 || true
	@if tail -n 1 $(strip $(4)) | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(strip $(4)); then \
	  echo "PASS $(1) (log $(strip $(4)))"; \
	else grep -m 5 -E 'BENCH FAIL|simulator exit|rror' $(strip $(4)); echo "FAIL $(1) (log $(strip $(4)))"; exit 1; fi
endef

# Bench options: a parameter of the bench top and a define
netsim_param  = -G $(1)=$(2)
netsim_define = -D $(1)
