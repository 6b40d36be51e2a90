# ============================================================================
# flow.mk : level flow targets, stamped by content
# ============================================================================

LEVEL        ?= age_slice
OUT          ?= $(BUILD)/$(LEVEL)
FLOW_LEVEL   ?= flow/$(patsubst age_%,%,$(LEVEL))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: synth floorplan place report views early-inputs equiv check-floorplan picture eco \
        check-withdrawn cell-counts stitch cts route final gds pictures FORCE
FORCE:

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# Per level
RTL_age_slice          := $(sort $(wildcard rtl/common/*.v rtl/slice/*.v))
RTL_age_top            := $(RTL_age_slice) $(sort $(wildcard rtl/top/*.v))
BLACKBOX_age_top       := age_slice
HARD_BLOCKS_age_top    := age_slice
EQUIV_CLOCKS_age_slice := clk_link
EQUIV_CLOCKS_age_top   := clk_link clk_ft clk_fab

# Settings for this run
RTL_FILES    ?= $(RTL_$(LEVEL))
RTL_HEADERS  ?= $(sort $(wildcard rtl/*/*.vh))
INCLUDE_DIRS ?= rtl/slice rtl/top
BLACKBOXES   ?= $(BLACKBOX_$(LEVEL))
HARD_BLOCKS  ?= $(HARD_BLOCKS_$(LEVEL))
EQUIV_CLOCKS ?= $(EQUIV_CLOCKS_$(LEVEL))
SYNTH_PARAMS ?=
SDC_FILE     ?= sdc/$(LEVEL)_func.sdc
SDC_SHIFT    ?= sdc/$(LEVEL)_shift.sdc
# Files that the mode constraints source: a stage is redone when they change
SDC_SOURCED  ?= $(wildcard sdc/$(LEVEL)_ports.sdc)
VT_FLAVOURS  ?= LVT RVT
BLOCK_VIEWS  := $(foreach block,$(HARD_BLOCKS),$(wildcard $(BUILD)/$(block)/views/$(block)*))

# Options of the layout tool's own for the tree builder, hold repair, the
# router and extraction
CTS_TOOL_ARGS     ?=
HOLD_TOOL_ARGS    ?=
ROUTE_TOOL_ARGS   ?=
EXTRACT_TOOL_ARGS ?=

export CTS_TOOL_ARGS HOLD_TOOL_ARGS ROUTE_TOOL_ARGS EXTRACT_TOOL_ARGS LEVEL THREADS RTL_FILES INCLUDE_DIRS BLACKBOXES SYNTH_PARAMS SDC_FILE \
       SDC_SHIFT VT_FLAVOURS FLOW_LEVEL HARD_BLOCKS BUILD

# ----------------------------------------------------------------------------
# Macro lists without the withdrawn shapes
# ----------------------------------------------------------------------------

WITHDRAWN      := $(shell grep -v '^#' flow/common/withdrawn.txt)
LIST_DIR       := $(BUILD)/lists
MACRO_LEF_LIST := $(LIST_DIR)/macros.lef.list
MACRO_LIB_LIST := $(LIST_DIR)/macros.lib.list
export MACRO_LEF_LIST MACRO_LIB_LIST

installed_lefs := $(sort $(wildcard $(PLATFORM_DIR)/lef/fake*.lef))
installed_libs := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/fake*.lib))
kept_lefs      := $(filter-out $(foreach name,$(WITHDRAWN),%/$(name).lef),$(installed_lefs))
kept_libs      := $(filter-out $(foreach name,$(WITHDRAWN),%/$(name).lib),$(installed_libs))

# $(call stamp,files,words): $@ changes only when the files' sums or the words do
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# $(call write_list,paths): $@ changes only when the list does
define write_list
	@mkdir -p $(@D)
	@printf '%s\n' $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(MACRO_LEF_LIST): FORCE
	$(call write_list,$(kept_lefs))
	@scripts/check_withdrawn.sh $@

$(MACRO_LIB_LIST): FORCE
	$(call write_list,$(kept_libs))
	@scripts/check_withdrawn.sh $@

check-withdrawn: $(MACRO_LEF_LIST) $(MACRO_LIB_LIST)
	scripts/check_withdrawn.sh $(MACRO_LEF_LIST) $(MACRO_LIB_LIST) \
	  $(wildcard $(OUT)/*.v) tools mk flow sdc scripts

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

COMMON_TCL := flow/common/platform.tcl flow/common/stage.tcl flow/common/withdrawn.txt

$(OUT)/synth.sum: $(RTL_FILES) $(RTL_HEADERS) $(SDC_FILE) $(SDC_SOURCED) $(MACRO_LIB_LIST) FORCE
	$(call stamp,$(RTL_FILES) $(RTL_HEADERS) $(SDC_FILE) $(SDC_SOURCED) $(MACRO_LIB_LIST) \
	  tools/synth.tcl $(COMMON_TCL),$(LEVEL) $(SYNTH_PARAMS) $(BLACKBOXES) $(VT_FLAVOURS))

$(OUT)/synth.v: | $(MACRO_LEF_LIST)

synth: $(OUT)/synth.v
	@scripts/check_withdrawn.sh $(OUT)/synth.v $(MACRO_LEF_LIST) $(MACRO_LIB_LIST) \
	  tools mk flow sdc scripts

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage reads the one before it. Report and view stages write no database.
LAYOUT_STAGES ?= floorplan pins grid scan placed stitch cts route final
STAGE_INPUT_floorplan := $(OUT)/synth.v
stage_count := $(words $(LAYOUT_STAGES))
$(foreach n,$(shell seq 2 $(stage_count)),$(eval \
  STAGE_INPUT_$(word $(n),$(LAYOUT_STAGES)) := $(OUT)/$(word $(shell expr $(n) - 1),$(LAYOUT_STAGES)).odb))
VIEW_CORNERS   ?= slow fast typical
REPORT_STAGES  := report $(addprefix views-,$(VIEW_CORNERS))
LAST_STAGE     := $(lastword $(LAYOUT_STAGES))
$(foreach stage,$(REPORT_STAGES),$(eval STAGE_INPUT_$(stage) := $(OUT)/$(LAST_STAGE).odb))

# Stages that repair timing see the slow and fast corners at once.
REPAIR_CORNERS := slow fast
$(foreach stage,cts route eco final report,$(eval $(OUT)/$(stage).odb $(OUT)/$(stage).done: \
  private export CORNERS := $(REPAIR_CORNERS)))

stage_files = $(STAGE_INPUT_$(1)) $(FLOW_LEVEL)/$(firstword $(subst -, ,$(1))).tcl $(COMMON_TCL) \
  $(wildcard $(FLOW_LEVEL)/timing.tcl) $(SDC_FILE) $(wildcard $(SDC_SHIFT)) $(SDC_SOURCED) $(wildcard $(FLOW_LEVEL)/*.json) $(MACRO_LEF_LIST) $(MACRO_LIB_LIST) \
  $(BLOCK_VIEWS)

# The stamp holds the layout tool's own options as well, so that a change of
# them alone rebuilds the stages.
$(foreach stage,$(LAYOUT_STAGES) $(REPORT_STAGES),$(eval \
$(OUT)/$(stage).sum: $$(call stage_files,$(stage)) FORCE ; \
  $$(call stamp,$$(call stage_files,$(stage)),$(stage) $(VT_FLAVOURS) $(LAYOUT_STAGES) \
    $$(CTS_TOOL_ARGS) $$(HOLD_TOOL_ARGS) $$(ROUTE_TOOL_ARGS) $$(EXTRACT_TOOL_ARGS))))

floorplan: $(OUT)/floorplan.odb
stitch:    $(OUT)/stitch.odb
cts:       $(OUT)/cts.odb
route:     $(OUT)/route.odb
eco:       $(OUT)/eco.odb
final:     $(OUT)/final.odb
report:    $(OUT)/report.done
views:     $(foreach corner,$(VIEW_CORNERS),$(OUT)/views-$(corner).done)

place: $(OUT)/placed.odb
	@scripts/check_withdrawn.sh $(OUT)/placed.v $(OUT)/placed.def

# The early sign-off run takes the placed DEF, which holds the taps.
early-inputs: $(OUT)/placed.odb
	@test -s $(OUT)/placed.def
	@echo "early sign-off input: $(OUT)/placed.def"

# The layout tool draws no picture, so OpenROAD's viewer renders the DEF.
picture: $(OUT)/placed.png

$(OUT)/placed.png: $(OUT)/placed.odb flow/common/picture.tcl
	PICTURE_DEF=$(OUT)/placed.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/common/picture.tcl > $(OUT)/picture.log 2>&1
	@test -s $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout streams the final DEF with the platform's layer map and puts the
# cells' own layout in. The staging SRAM has no layout in the kit, so its
# cell stays empty and is judged from its LEF.
GDS_LAYER_FILE := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELL_FILES  = $(sort $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*.gds))
GDS_RUN_DIR    := $(OUT)/gds

$(OUT)/final.gds: $(OUT)/final.odb flow/common/merge_gds.py
	@mkdir -p $(GDS_RUN_DIR)
	cp -f $(GDS_LAYER_FILE) $(GDS_RUN_DIR)/layers.lyt
	klayout -zz -r flow/common/merge_gds.py \
	  -rd def_path=$(OUT)/final.def -rd out=$@.new -rd layers=$(GDS_RUN_DIR)/layers.lyt \
	  -rd platform=$(PLATFORM_DIR) -rd macro_lefs=$(MACRO_LEF_LIST) \
	  -rd cells="$(GDS_CELL_FILES)" > $(GDS_RUN_DIR)/merge.log 2>&1 \
	  || { tail -n 20 $(GDS_RUN_DIR)/merge.log; exit 1; }
	mv -f $@.new $@

gds: $(OUT)/final.gds

# One picture a layout stage, from its DEF.
pictures: $(foreach stage,stitch cts route final,$(OUT)/$(stage).png)

$(OUT)/%.png: $(OUT)/%.odb flow/common/picture.tcl
	PICTURE_DEF=$(OUT)/$*.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/common/picture.tcl > $(OUT)/$*.picture.log 2>&1
	@test -s $@

# ----------------------------------------------------------------------------
# Equivalence and floorplan check
# ----------------------------------------------------------------------------

EQUIV_NETLIST ?= $(OUT)/placed.v

$(OUT)/equiv.sum: $(OUT)/placed.odb $(OUT)/synth.v FORCE
	$(call stamp,$(EQUIV_NETLIST) $(OUT)/synth.v $(RTL_FILES) $(RTL_HEADERS),$(LEVEL) $(SYNTH_PARAMS))

equiv: $(OUT)/equiv.ok

check-floorplan: $(OUT)/placed.odb
	python3 scripts/check_floorplan.py --def $(OUT)/placed.def --level $(LEVEL) \
	  --map $(FLOW_LEVEL)/bank_map.json --settings flow/common/platform.tcl

# ----------------------------------------------------------------------------
# Cell counts over the queue depth
# ----------------------------------------------------------------------------

DESC_DEPTHS ?= 4 8 12

cell-counts:
	@for depth in $(DESC_DEPTHS); do \
	  $(MAKE) --no-print-directory synth OUT=$(OUT)/desc$$depth \
	    SYNTH_PARAMS=DESC_ENTRIES=$$depth || exit 1; \
	done
	@for depth in $(DESC_DEPTHS); do \
	  printf 'DESC_ENTRIES %-3s ' $$depth; grep -m1 -i 'cells' $(OUT)/desc$$depth/cells.rpt; \
	done
