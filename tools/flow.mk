# ============================================================================
# flow.mk : synthesis, layout and equivalence tool bindings
# ============================================================================

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL  := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
space        := $(subst x, ,x)
comma        := ,
STAGE_RUNNER := flow/common/stage.tcl
EQUIV_WALL   ?= 1800

# ----------------------------------------------------------------------------
# Synthesis of one level
# ----------------------------------------------------------------------------

# The netlist is written under a temporary name and moved into place, so an
# interrupted run never leaves a netlist that looks finished.
$(BUILD)/%/synth.v: $(BUILD)/%/synth.sum
	@rm -rf $(@D)/hints
	SYNTH_DIR=$(@D) $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	mv -f $(@D)/synth.v.new $@
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log | tail -n 3 || true

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# The tree builder spends skew on data paths unless -max_skew bounds it. At
# the top, leaves of the scale-out receive buffers spanned up to 75 um
# unless their span and fanout are bounded.
CTS_TOOL_ARGS_age_top := -sink_clustering_max_diameter 30 -sink_clustering_size 24
CTS_TOOL_ARGS = -max_skew 25 $(CTS_TOOL_ARGS_$(LEVEL))

# Hold repair keeps nothing in hand at ends that already meet its margin.
HOLD_TOOL_ARGS := -hold_missed_only

# A detailed route that does not close is stopped after 40 minutes.
ROUTE_TOOL_ARGS := -droute_time_limit 2400

# Extraction refuses a layout with router faults; views and reports of a
# layout that is not yet clean are written with the faults listed.
EXTRACT_TOOL_ARGS := -allow_connection_faults

# A constraint that matches nothing is only a warning to the timer, so the
# stage fails on it here.
unmatched_constraints = if grep -E '\[WARNING STA-[0-9]+\] .* not found' $(1); then \
	  echo "$(1): a constraint matches nothing"; rm -f $(basename $(1)).odb; exit 1; fi

# Each stage opens the previous stage's database and saves its own, with a DEF.
$(BUILD)/%.odb: $(BUILD)/%.sum
	STAGE=$(notdir $*) STAGE_OUT=$(BUILD)/$* \
	STAGE_INPUT=$(STAGE_INPUT_$(notdir $*)) \
	STAGE_SCRIPT=$(FLOW_LEVEL)/$(notdir $*).tcl \
	  $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit \
	  -log $(BUILD)/$*.log $(STAGE_RUNNER) > /dev/null 2>&1 \
	  || { tail -n 30 $(BUILD)/$*.log; exit 1; }
	@$(call unmatched_constraints,$(BUILD)/$*.log)
	@test -s $(BUILD)/$*.def

# Report and view stages read a database and write no new one. A stage
# named views-fast runs views.tcl with the fast corner alone.
$(BUILD)/%.done: $(BUILD)/%.sum
	rm -f $@
	STAGE=$(firstword $(subst -, ,$(notdir $*))) STAGE_OUT=$(BUILD)/$* \
	CORNER=$(word 2,$(subst -, ,$(notdir $*))) \
	STAGE_INPUT=$(STAGE_INPUT_$(notdir $*)) \
	STAGE_SCRIPT=$(FLOW_LEVEL)/$(firstword $(subst -, ,$(notdir $*))).tcl STAGE_SAVE=0 \
	  $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit \
	  -log $(BUILD)/$*.log $(STAGE_RUNNER) > /dev/null 2>&1 \
	  || { tail -n 30 $(BUILD)/$*.log; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Equivalence of the last netlist against the RTL
# ----------------------------------------------------------------------------

# The checker refuses links and inputs in its working folder, so it runs in
# the real folder with its inputs one level below. scan_en is held at 0 and
# the scan outputs are taken off the reference and off a copy of the netlist.
# With several clocks the glitch rule is off, so crossings go unchecked here.
$(BUILD)/%/equiv.ok: $(BUILD)/%/equiv.sum
	rm -f $@
	rm -rf $(@D)/equiv && mkdir -p $(@D)/equiv/in
	$(SYNTH_TOOL) ref --top $(LEVEL) $$(sed 's/^/--lib /' $(@D)/liberty.list) \
	  $(addprefix -I ,$(INCLUDE_DIRS)) $(addprefix -G ,$(SYNTH_PARAMS)) \
	  $(addprefix --blackbox ,$(BLACKBOXES)) --remove-port scan_out \
	  --findings $(@D)/equiv/in/findings.txt -o $(@D)/equiv/in/ref.v $(RTL_FILES) \
	  > $(@D)/equiv/ref.log 2>&1 || { tail -n 20 $(@D)/equiv/ref.log; exit 1; }
	awk -f tools/drop_scan_out.awk $(EQUIV_NETLIST) > $(@D)/equiv/in/net.v
	cp -r $(@D)/hints $(@D)/equiv/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(LEVEL)'"; \
	  echo "verilog_design2_top: '$(LEVEL)'"; \
	  echo "liberty_files: [$$(sed "s/.*/'&'/" $(@D)/liberty.list | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))]"; \
	  $(if $(word 2,$(EQUIV_CLOCKS)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL*']"; \
	  echo "hints: ['in/hints']"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(@D)/equiv/job.yaml
	cd $(realpath $(@D))/equiv && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	  || { tail -n 20 run.log; exit 1; }
	touch $@
