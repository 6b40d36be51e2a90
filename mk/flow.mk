# ============================================================================
# flow.mk : level flow targets, stamped by content
# ============================================================================

LEVEL        ?= age_slice
OUT          ?= $(BUILD)/$(LEVEL)
FLOW_LEVEL   ?= flow/$(patsubst age_%,%,$(LEVEL))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: synth floorplan place report views early-inputs equiv check-floorplan picture \
        check-withdrawn cell-counts FORCE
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
VT_FLAVOURS  ?= LVT RVT
BLOCK_VIEWS  := $(foreach block,$(HARD_BLOCKS),$(wildcard $(BUILD)/$(block)/views/$(block)*))

export LEVEL THREADS RTL_FILES INCLUDE_DIRS BLACKBOXES SYNTH_PARAMS SDC_FILE \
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

$(OUT)/synth.sum: $(RTL_FILES) $(RTL_HEADERS) $(SDC_FILE) $(MACRO_LIB_LIST) FORCE
	$(call stamp,$(RTL_FILES) $(RTL_HEADERS) $(SDC_FILE) $(MACRO_LIB_LIST) \
	  tools/synth.tcl $(COMMON_TCL),$(LEVEL) $(SYNTH_PARAMS) $(BLACKBOXES) $(VT_FLAVOURS))

$(OUT)/synth.v: | $(MACRO_LEF_LIST)

synth: $(OUT)/synth.v
	@scripts/check_withdrawn.sh $(OUT)/synth.v $(MACRO_LEF_LIST) $(MACRO_LIB_LIST) \
	  tools mk flow sdc scripts

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage reads the one before it. Report and view stages write no database.
LAYOUT_STAGES ?= floorplan pins grid scan placed
STAGE_INPUT_floorplan := $(OUT)/synth.v
stage_count := $(words $(LAYOUT_STAGES))
$(foreach n,$(shell seq 2 $(stage_count)),$(eval \
  STAGE_INPUT_$(word $(n),$(LAYOUT_STAGES)) := $(OUT)/$(word $(shell expr $(n) - 1),$(LAYOUT_STAGES)).odb))
VIEW_CORNERS   ?= slow fast typical
REPORT_STAGES  := report $(addprefix views-,$(VIEW_CORNERS))
$(foreach stage,$(REPORT_STAGES),$(eval STAGE_INPUT_$(stage) := $(OUT)/placed.odb))

stage_files = $(STAGE_INPUT_$(1)) $(FLOW_LEVEL)/$(firstword $(subst -, ,$(1))).tcl $(COMMON_TCL) \
  $(SDC_FILE) $(wildcard $(SDC_SHIFT)) $(wildcard $(FLOW_LEVEL)/*.json) $(MACRO_LEF_LIST) $(MACRO_LIB_LIST) \
  $(BLOCK_VIEWS)

$(foreach stage,$(LAYOUT_STAGES) $(REPORT_STAGES),$(eval \
$(OUT)/$(stage).sum: $$(call stage_files,$(stage)) FORCE ; \
  $$(call stamp,$$(call stage_files,$(stage)),$(stage) $(VT_FLAVOURS) $(LAYOUT_STAGES))))

floorplan: $(OUT)/floorplan.odb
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
