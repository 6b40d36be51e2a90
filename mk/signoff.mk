# ============================================================================
# signoff.mk : full rebuild, sign-off runs and the project's own checks
# ============================================================================

CHECK_OUT    ?= $(BUILD)/checks
SIGNOFF_OUT  ?= $(BUILD)/signoff
SRAM_MODEL   := rtl/models/fakeram7_64x256.v
SIM_MODELS    = $(CHECK_OUT)/cells/cells_R.v $(CHECK_OUT)/cells/cells_L.v $(CHECK_OUT)/cells/cells_SL.v

.PHONY: release signoff signoff-build signoff-runs own-checks scan-flush scan-flush-all flat-timing \
        targets read-latency sim-cells generated-check

# ----------------------------------------------------------------------------
# Final netlists and reports of each level
# ----------------------------------------------------------------------------

FINAL_age_slice      ?= $(BUILD)/age_slice/final.v
FINAL_age_top        ?= $(BUILD)/age_top/final.v
FINAL_DEF_age_slice  ?= $(BUILD)/age_slice/final.def
FINAL_DEF_age_top    ?= $(BUILD)/age_top/final.def
REPORT_age_slice     ?= $(SIGNOFF_OUT)/age_slice/report.json
REPORT_age_top       ?= $(SIGNOFF_OUT)/age_top/report.json
SPEF_DIR_age_slice   ?= $(SIGNOFF_OUT)/age_slice/parasitics
SPEF_DIR_age_top     ?= $(SIGNOFF_OUT)/age_top/parasitics

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

CHAINS_age_slice        := 2
CHAINS_age_top          := 26
SLICE_CHAINS_age_top    := 16
SCAN_NETLISTS_age_slice  = $(FINAL_age_slice)
SCAN_NETLISTS_age_top    = $(FINAL_age_top) $(FINAL_age_slice)
SCAN_NETLISTS           ?= $(SCAN_NETLISTS_$(LEVEL))
CHAIN_TABLE             ?= $(BUILD)/$(LEVEL)/scan_chains.txt

sim-cells:
	python3 scripts/sim_cells.py --models $(PLATFORM_DIR)/verilog/stdcell --out $(CHECK_OUT)/cells

# The chains are traced in the netlist, compared with the flow's chain table
# and flushed with a random pattern.
scan-flush: sim-cells
	python3 scripts/scan_chains.py --top $(LEVEL) --netlist $(SCAN_NETLISTS) \
	  --chains $(CHAINS_$(LEVEL)) --chain-file $(CHAIN_TABLE) --out $(CHECK_OUT)/$(LEVEL)/chains.txt \
	  --order $(CHECK_OUT)/$(LEVEL)/chain_order.txt $(addprefix --slice-chains ,$(SLICE_CHAINS_$(LEVEL)))
	$(call netsim_run,scan_flush_tb,$(SIM_MODELS) $(SRAM_MODEL) $(SCAN_NETLISTS) tb/scan_flush_tb.sv,\
	  $(call netsim_param,CHAINS,$(CHAINS_$(LEVEL))) $(if $(filter age_top,$(LEVEL)),$(call netsim_define,SCAN_TOP_LEVEL)) \
	  +chains=$(CHECK_OUT)/$(LEVEL)/chains.txt,$(CHECK_OUT)/$(LEVEL)/scan_flush.log,$(CHECK_OUT)/cache/$(LEVEL)-scan)

scan-flush-all:
	$(MAKE) --no-print-directory scan-flush LEVEL=age_slice
	$(MAKE) --no-print-directory scan-flush LEVEL=age_top

# ----------------------------------------------------------------------------
# Staging read latency on the routed slice
# ----------------------------------------------------------------------------

LATENCY_NETLIST ?= $(FINAL_age_slice)
LATENCY_OUT     := $(CHECK_OUT)/read_latency

read-latency: sim-cells
	@test -s $(LATENCY_NETLIST) || { echo "read latency: no netlist $(LATENCY_NETLIST)"; exit 1; }
	$(call netsim_run,read_latency_tb,$(SIM_MODELS) $(SRAM_MODEL) $(LATENCY_NETLIST) tb/read_latency_tb.sv,,\
	  $(LATENCY_OUT)/run.log,$(CHECK_OUT)/cache/read-latency)
	@cycles=$$(sed -n 's/^FIGURE read_latency_cycles //p' $(LATENCY_OUT)/run.log); \
	 test -n "$$cycles" || { echo "read latency: no figure in $(LATENCY_OUT)/run.log"; exit 1; }; \
	 { echo "The staging read latency was measured in simulation on the netlist of the routed slice"; \
	   echo "($(notdir $(LATENCY_NETLIST))) with the SRAM model. A crossbar read request at xb_rd_req gives"; \
	   echo "xb_rd_valid with the requested beat's data $$cycles cycles later, against the limit of 5,"; \
	   echo "for every beat of a shard staged through the link ingress."; } > $(LATENCY_OUT)/note.txt; \
	 cat $(LATENCY_OUT)/note.txt

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

# One timer session a mode and corner, each on its own core. The netlists
# and parasitics are those that the sign-off runs extracted.
FLAT_TIMER         ?= sta
FLAT_WALL          ?= 5400
FLAT_OUT           := $(CHECK_OUT)/flat
FLAT_MODES         := func shift
FLAT_CORNERS       := slow fast
FLAT_TOP_NETLIST   ?= $(SIGNOFF_OUT)/age_top/layout/final.v
FLAT_SLICE_NETLIST ?= $(SIGNOFF_OUT)/age_slice/layout/final.v
FLAT_SRAM_LIB      ?= $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
SPEF_NAME_slow     := SS
SPEF_NAME_fast     := FF
FLAT_SESSIONS      := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))
FLAT_CPU_func-slow  := 0
FLAT_CPU_func-fast  := 1
FLAT_CPU_shift-slow := 2
FLAT_CPU_shift-fast := 0

flat_spef = $(if $(filter none,$(FLAT_SPEF)),none,$(SPEF_DIR_$(1))/$(SPEF_NAME_$(2)).spef)

.PHONY: $(addprefix flat-timing-,$(FLAT_SESSIONS))

flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
	@status=0; for session in $(FLAT_SESSIONS); do \
	  { tail -n 1 $(FLAT_OUT)/$$session.log | grep -qx 'timer exit 0' \
	    && grep -q '^FLAT TIMING PASS' $(FLAT_OUT)/$$session.log; } || status=1; \
	  grep -h '^FLAT TIMING\|^FAULT' $(FLAT_OUT)/$$session.log || echo "FLAT TIMING FAIL $$session (no verdict)"; \
	done; exit $$status

$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%:
	@mkdir -p $(FLAT_OUT)/$*
	status=0; FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_OUT=$(FLAT_OUT)/$* \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$(call flat_spef,age_top,$(word 2,$(subst -, ,$*))) \
	  FLAT_SLICE_SPEF=$(call flat_spef,age_slice,$(word 2,$(subst -, ,$*))) \
	  FLAT_SRAM_LIB=$(FLAT_SRAM_LIB) FLAT_SDC=sdc/age_top_$(word 1,$(subst -, ,$*)).sdc \
	  timeout $(FLAT_WALL) taskset -c $(FLAT_CPU_$*) $(FLAT_TIMER) -no_init -exit scripts/flat_timing.tcl \
	  > $(FLAT_OUT)/$*.log 2>&1 || status=$$?; echo "timer exit $$status" >> $(FLAT_OUT)/$*.log
	@grep -h '^FLAT TIMING' $(FLAT_OUT)/$*.log || echo "FLAT TIMING FAIL $* (no verdict, see $(FLAT_OUT)/$*.log)"

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------

TARGETS_SLICE_LEF ?= $(BUILD)/age_slice/views/age_slice.lef

targets:
	python3 scripts/check_targets.py --slice-def $(FINAL_DEF_age_slice) --top-def $(FINAL_DEF_age_top) \
	  --slice-lef $(TARGETS_SLICE_LEF) --slice-report $(REPORT_age_slice) --top-report $(REPORT_age_top) \
	  --top-netlist $(FINAL_age_top) --sdc $(sort $(wildcard sdc/age_*_func.sdc sdc/age_*_shift.sdc)) \
	  --flat-dir $(FLAT_OUT)

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# Every level is built to GDS, the slice first, because the top reads the
# slice's views and merges its GDS.
# The layouts repeat exactly at a fixed thread count: the committed runs'
# layouts were made at 8.
SIGNOFF_THREADS ?= 8
signoff-build:
	$(MAKE) --no-print-directory LEVEL=age_slice THREADS=$(SIGNOFF_THREADS) gds views
	$(MAKE) --no-print-directory LEVEL=age_slice THREADS=$(SIGNOFF_THREADS) top-gds
	$(MAKE) --no-print-directory handoff

# SIGNOFF_FLAGS=--release applies the release bars (make release), and
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the recorded figures. The two are refused together: a release compares its
# figures with the record, so the record is written in a run of its own.
SIGNOFF_FLAGS ?=

# One sign-off run at a time, since a whole run needs most of the memory.
# Only SIGNOFF PASS counts here, while the command itself exits 0 on OPEN.
# The verdict is read from the log, so a failing level does not stop the
# next one.
signoff-runs:
	@status=0; for level in age_slice age_top; do \
	  mkdir -p $(SIGNOFF_OUT); \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level > $(SIGNOFF_OUT)/$$level.log 2>&1 || true; \
	  verdict=$$(tail -n 1 $(SIGNOFF_OUT)/$$level.log); echo "$$level: $$verdict"; \
	  test "$$verdict" = "SIGNOFF PASS" || status=1; \
	done; exit $$status

# Generated configuration against its generators: the bank map and the
# slice's IR feed points
generated-check:
	python3 scripts/rebank.py --check > /dev/null
	python3 scripts/slice_sources.py --check

# The project's own checks, each run whatever the others gave
OWN_CHECKS := generated-check scan-flush-slice scan-flush-top sim-xcheck flat-timing targets read-latency

own-checks:
	@failed=0; passed=0; for check in $(OWN_CHECKS); do \
	  case $$check in \
	    scan-flush-slice) command="scan-flush LEVEL=age_slice" ;; \
	    scan-flush-top)   command="scan-flush LEVEL=age_top" ;; \
	    flat-timing)      command="-j 3 flat-timing" ;; \
	    *)                command=$$check ;; \
	  esac; \
	  if $(MAKE) --no-print-directory $$command; then \
	    passed=$$((passed + 1)); echo "CHECK PASS $$check"; \
	  else failed=$$((failed + 1)); echo "CHECK FAIL $$check"; fi; \
	done; echo "own checks: $$passed passed, $$failed failed"; test $$failed -eq 0

# The release: the whole build, both levels' sign-off with the release bars
# and the own checks, from a checkout whose build folder starts empty. The
# commit and whether the checkout differs from it are read before the run,
# and the closing lines of both reports are kept in
# $(SIGNOFF_OUT)/release.txt. RELEASE_FLAGS adds sign-off flags; --record
# is not one of them (see SIGNOFF_FLAGS).
RELEASE_FLAGS ?=

release:
	@state="release of commit $$(git rev-parse --short HEAD)$$(git status --porcelain --untracked-files=no -- . \
	    ':!views/*/manifest.txt' | grep -q . && echo + || true)"; \
	status=0; $(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="--release $(RELEASE_FLAGS)" || status=1; \
	{ echo "$$state, sign-off flags: --release $(RELEASE_FLAGS)"; \
	  for level in age_slice age_top; do echo "$$level:"; tail -n 3 $(SIGNOFF_OUT)/$$level.log 2>/dev/null \
	    || echo "no sign-off log"; done; } > $(SIGNOFF_OUT)/release.txt; cat $(SIGNOFF_OUT)/release.txt; exit $$status

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-build || status=1; \
	$(MAKE) --no-print-directory signoff-runs || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if [ $$status -eq 0 ]; then echo "SIGN-OFF PASS"; else echo "SIGN-OFF FAIL"; fi; exit $$status
