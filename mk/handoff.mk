# ============================================================================
# handoff.mk : integration views of both levels, checked
# ============================================================================

.PHONY: handoff handoff-slice handoff-top

HANDOFF_OUT     := $(BUILD)/handoff
HANDOFF_VIEWS   := views
HANDOFF_LEVELS  := age_slice age_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_THREADS ?= 2

# The run record of each level's final layout: the run whose layout the
# committed stages rebuild, at the thread count that make signoff uses. The
# commit is that of the checkout, marked + where tracked files outside the
# views differ from it.
HANDOFF_RUN_age_slice ?= 027
HANDOFF_RUN_age_top   ?= 029
HANDOFF_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)$(if   $(shell git status --porcelain --untracked-files=no -- . ':!$(HANDOFF_VIEWS)' 2>/dev/null),+)

# Per level
HANDOFF_BLOCKS_age_slice :=
HANDOFF_BLOCKS_age_top   := age_slice
HANDOFF_SUPPLY_age_slice := M6
HANDOFF_SUPPLY_age_top   := M9
HANDOFF_TITLE_age_slice  := link slice
HANDOFF_TITLE_age_top    := all-gather engine top level
# Text views that are committed. The top's Liberty, 16 MB a corner, is
# built and checked but not committed.
HANDOFF_KEPT_age_slice   := lef lib sdc
HANDOFF_KEPT_age_top     := lef sdc
empty :=
space := $(empty) $(empty)

# The slice is extracted in each corner's session. The top's wires were
# extracted by its final stage, as its timing there was read.
HANDOFF_SPEF_age_top := $(BUILD)/age_top/reports/final.spef

handoff_layout = $(addprefix $(BUILD)/$(1)/final.,odb def v gds) $(HANDOFF_SPEF_$(1))

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# $(call handoff_session,level,part,mode,corner,log): one layout tool
# session on the level's final database, with that corner alone. The
# runner reads a view stage's constraints without port drivers.
define handoff_session
	STAGE=views STAGE_OUT=$(HANDOFF_OUT)/$(1)/$(5) STAGE_INPUT=$(BUILD)/$(1)/final.odb \
	STAGE_SCRIPT=flow/common/handoff.tcl STAGE_SAVE=0 \
	LEVEL=$(1) HARD_BLOCKS="$(HANDOFF_BLOCKS_$(1))" SDC_FILE=sdc/$(1)_$(3).sdc CORNER=$(4) \
	HANDOFF_PART=$(2) HANDOFF_MODE=$(3) HANDOFF_SPEF=$(HANDOFF_OUT)/$(1)/$(1)_$(4).spef \
	HANDOFF_SUPPLY_LAYER=$(HANDOFF_SUPPLY_$(1)) \
	HANDOFF_EXTRACT=$(if $(HANDOFF_SPEF_$(1)),0,$(if $(filter func,$(3)),1,0)) \
	  $(LAYOUT_TOOL) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit \
	  -log $(HANDOFF_OUT)/$(1)/$(5).log $(STAGE_RUNNER) > /dev/null 2>&1 \
	  || { tail -n 30 $(HANDOFF_OUT)/$(1)/$(5).log; exit 1; }
	@$(call unmatched_constraints,$(HANDOFF_OUT)/$(1)/$(5).log)
endef

# ----------------------------------------------------------------------------
# Layout, abstract and constraints of one level
# ----------------------------------------------------------------------------

define handoff_level
# Final layout, read and never rebuilt here
$(HANDOFF_OUT)/$(1)/layout.sum: FORCE
	@for file in $(call handoff_layout,$(1)); do test -s $$$$file \
	  || { echo "handoff: $$$$file is missing; build the level's final layout and GDS first"; exit 1; }; done
	@test -n "$(HANDOFF_RUN_$(1))" || { echo "handoff: give the run of the $(1) layout as HANDOFF_RUN_$(1)"; exit 1; }
	$$(call stamp,$(call handoff_layout,$(1)),$(1) $(HANDOFF_RUN_$(1)))

$(HANDOFF_OUT)/$(1)/$(1).gds: $(HANDOFF_OUT)/$(1)/layout.sum
	cp -f $(BUILD)/$(1)/final.gds $$@

$(HANDOFF_OUT)/$(1)/$(1).v: $(HANDOFF_OUT)/$(1)/layout.sum
	cp -f $(BUILD)/$(1)/final.v $$@

$(HANDOFF_OUT)/$(1)/abstract.sum: $(HANDOFF_OUT)/$(1)/layout.sum flow/common/handoff.tcl $(COMMON_TCL) \
  $(MACRO_LEF_LIST) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(1) $(HANDOFF_SUPPLY_$(1)))

$(HANDOFF_OUT)/$(1)/$(1).lef: $(HANDOFF_OUT)/$(1)/abstract.sum
$(call handoff_session,$(1),abstract,func,slow,abstract)
	@test -s $$@

# The mode and corner are the stem's two words.
$(HANDOFF_OUT)/$(1)/$(1)_%.sdc: $(HANDOFF_OUT)/$(1)/$(1)_%.arrivals scripts/handoff_sdc.tcl $(wildcard sdc/$(1)_*.sdc)
	tclsh scripts/handoff_sdc.tcl sdc/$(1)_$$(firstword $$(subst _, ,$$*)).sdc $$< $$@ \
	  $$(lastword $$(subst _, ,$$*)) $(HANDOFF_RUN_$(1))
endef

# ----------------------------------------------------------------------------
# Timing view, parasitics and clock references of one corner
# ----------------------------------------------------------------------------

define handoff_corner
$(HANDOFF_OUT)/$(1)/timing-$(2).sum: $(HANDOFF_OUT)/$(1)/layout.sum flow/common/handoff.tcl $(COMMON_TCL) \
  $(wildcard sdc/$(1)_*.sdc) $(MACRO_LEF_LIST) $(MACRO_LIB_LIST) \
  $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block)_$(2).lib) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(1) $(2) $(VT_FLAVOURS))

# The extractor stamps its date into the SPEF header, and the copy leaves
# it empty, so that a rebuild gives the same file.
ifneq ($(HANDOFF_SPEF_$(1)),)
$(HANDOFF_OUT)/$(1)/$(1)_$(2).spef: $(HANDOFF_OUT)/$(1)/layout.sum
	sed -e '1,10s/^\*DATE .*/*DATE ""/' $(HANDOFF_SPEF_$(1)) > $$@

$(HANDOFF_OUT)/$(1)/$(1)_$(2).lib $(HANDOFF_OUT)/$(1)/$(1)_func_$(2).arrivals &: \
  $(HANDOFF_OUT)/$(1)/timing-$(2).sum $(HANDOFF_OUT)/$(1)/$(1)_$(2).spef
$(call handoff_session,$(1),timing,func,$(2),timing-func-$(2))
else
$(HANDOFF_OUT)/$(1)/$(1)_$(2).lib $(HANDOFF_OUT)/$(1)/$(1)_func_$(2).arrivals $(HANDOFF_OUT)/$(1)/$(1)_$(2).spef &: \
  $(HANDOFF_OUT)/$(1)/timing-$(2).sum
$(call handoff_session,$(1),timing,func,$(2),timing-func-$(2))
endif

$(HANDOFF_OUT)/$(1)/$(1)_shift_$(2).arrivals: $(HANDOFF_OUT)/$(1)/timing-$(2).sum $(HANDOFF_OUT)/$(1)/$(1)_$(2).spef
$(call handoff_session,$(1),timing,shift,$(2),timing-shift-$(2))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# $(call view_check,level,part,environment): the views read into a fresh
# layout tool session beside the kit. Only a PASS line passes.
define view_check
	@rm -f $$@
	LEVEL=$(1) CHECK_PART=$(2) CHECK_LEF=$(HANDOFF_OUT)/$(1)/$(1).lef $(3) \
	  $(LAYOUT_TOOL) -threads 1 -no_init -no_splash -exit scripts/check_views.tcl > $$(basename $$@).log 2>&1 \
	  || { grep -h -m 20 '^FAULT' $$(basename $$@).log; grep -h '^VIEW CHECK\|rror' $$(basename $$@).log; exit 1; }
	@grep '^VIEW CHECK PASS' $$(basename $$@).log || { tail -n 20 $$(basename $$@).log; exit 1; }
	@! grep -E '\[WARNING STA-[0-9]+\] .* not found' $$(basename $$@).log \
	  || { echo "$$(basename $$@).log: a constraint matches nothing"; exit 1; }
	@touch $$@
endef

# Constraints read from another folder against the level's netlist, so
# that a file which they source and the integrator lacks shows
define handoff_sdc_check
$(HANDOFF_OUT)/$(1)/sdc-check.ok: $(HANDOFF_OUT)/$(1)/$(1).v scripts/check_views.tcl \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1)_$(mode)_$(corner).sdc)) \
  $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_OUT)/$(block)/$(block)_slow.lib $(HANDOFF_OUT)/$(block)/$(block).lef)
$(call view_check,$(1),sdc,CHECK_NETLIST=$(HANDOFF_OUT)/$(1)/$(1).v \
  CHECK_BLOCK_LIBS="$(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_OUT)/$(block)/$(block)_slow.lib)" \
  CHECK_BLOCK_LEFS="$(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_OUT)/$(block)/$(block).lef)" \
  CHECK_SDCS="$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1)_$(mode)_$(corner).sdc))")
endef

define handoff_checks
# Abstract against the netlist's ports and the layout's outline
$(HANDOFF_OUT)/$(1)/lef-check.ok: $(HANDOFF_OUT)/$(1)/$(1).lef $(HANDOFF_OUT)/$(1)/$(1).v scripts/check_views.tcl
$(call view_check,$(1),lef,CHECK_NETLIST=$(HANDOFF_OUT)/$(1)/$(1).v CHECK_DEF=$(BUILD)/$(1)/final.def \
  CHECK_SUPPLY_LAYER=$(HANDOFF_SUPPLY_$(1)))

# Timing views against the abstract and the kit's corners
$(HANDOFF_OUT)/$(1)/lib-check.ok: $(HANDOFF_OUT)/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1)_$(corner).lib) scripts/check_views.tcl
$(call view_check,$(1),lib,CHECK_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1)_$(corner).lib)")
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_checks,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sdc_check,$(level))))

# The slice abstract against the top's routed wires to each slice. The
# top's DEF is only read, so this level's make never rebuilds the top.
define handoff_pins_check
$(HANDOFF_OUT)/age_slice/pins-check.ok: $(HANDOFF_OUT)/age_slice/age_slice.lef scripts/check_views.tcl \
  $(HANDOFF_OUT)/age_top/layout.sum
$(call view_check,age_slice,pins,CHECK_TOP_DEF=$(BUILD)/age_top/final.def)
endef
$(eval $(call handoff_pins_check))

# ----------------------------------------------------------------------------
# Committed views and manifest
# ----------------------------------------------------------------------------

view_rule := ============================================================================

# $(call view_banner,comment open,comment close,description,level)
view_banner = printf '%s\n' '$(1) $(view_rule)$(2)' '$(1) $(notdir $@) : $(3)$(2)' '$(1) $(view_rule)$(2)' \
  '$(1) Written by make handoff (mk/handoff.mk) for the layout of run $(HANDOFF_RUN_$(4)).$(2)' \
  '$(1) Do not edit.$(2)'

handoff_files = $(addprefix $(HANDOFF_OUT)/$(1)/$(1),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))
handoff_text = $(filter $(addprefix %.,$(HANDOFF_KEPT_$(1))),$(notdir $(call handoff_files,$(1)))) manifest.txt
handoff_committed = $(addprefix $(HANDOFF_VIEWS)/$(1)/,$(call handoff_text,$(1)))

# The committed views are written in the build folder first, banner and
# all, so that a rebuild can be compared with them file for file.
define handoff_views
$(HANDOFF_OUT)/$(1)/views/$(1).lef: $(HANDOFF_OUT)/$(1)/$(1).lef $(HANDOFF_OUT)/$(1)/lef-check.ok
	@mkdir -p $$(@D)
	{ $$(call view_banner,#,,abstract of the $(HANDOFF_TITLE_$(1)),$(1)); echo; sed '/^# generated-by:/d' $$<; } > $$@.new
	mv -f $$@.new $$@

$(HANDOFF_OUT)/$(1)/views/$(1)_%.lib: $(HANDOFF_OUT)/$(1)/$(1)_%.lib $(HANDOFF_OUT)/$(1)/lib-check.ok
	@mkdir -p $$(@D)
	{ $$(call view_banner,/*, */,timing view of the $(HANDOFF_TITLE_$(1)),$(1)); echo; \
	  sed '/^\/\* generated-by:/d' $$<; } > $$@.new
	mv -f $$@.new $$@

$(HANDOFF_OUT)/$(1)/views/$(1)_%.sdc: $(HANDOFF_OUT)/$(1)/$(1)_%.sdc $(HANDOFF_OUT)/$(1)/sdc-check.ok
	@mkdir -p $$(@D)
	cp -f $$< $$@

# One line a file: where it stays, the run of its layout, the commit of
# the checkout that wrote it, its size and sum
$(HANDOFF_OUT)/$(1)/views/manifest.txt: $(filter-out $(addprefix %.,$(HANDOFF_KEPT_$(1))),$(call handoff_files,$(1))) \
  $(addprefix $(HANDOFF_OUT)/$(1)/views/,$(filter-out manifest.txt,$(call handoff_text,$(1))))
	{ $$(call view_banner,#,,hand-off views of the $(HANDOFF_TITLE_$(1)),$(1)); echo; \
	  printf '%-32s %-9s %-4s %-9s %10s  %s\n' file kept run commit bytes sha256; \
	  for file in $$^; do \
	    name=$$$$(basename $$$$file); case $$$$name in $(subst $(space),|,$(addprefix *.,$(HANDOFF_KEPT_$(1))))) kept=committed ;; *) kept=built ;; esac; \
	    printf '%-32s %-9s %-4s %-9s %10d  %s\n' $$$$name $$$$kept $(HANDOFF_RUN_$(1)) $(HANDOFF_COMMIT) \
	      $$$$(stat -c %s $$$$file) $$$$(sha256sum $$$$file | cut -c1-16); \
	  done; } > $$@.new
	mv -f $$@.new $$@

# Copied by content, not date: a checkout leaves the committed files newer
# than any build.
$(HANDOFF_VIEWS)/$(1)/%: $(HANDOFF_OUT)/$(1)/views/% FORCE
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || { echo "handoff: $$@ written"; cp -f $$< $$@; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_views,$(level))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

handoff-slice: $(call handoff_committed,age_slice) $(HANDOFF_OUT)/age_slice/pins-check.ok \
               $(HANDOFF_OUT)/age_slice/lib-check.ok
handoff-top:   $(call handoff_committed,age_top) $(HANDOFF_OUT)/age_top/lib-check.ok
handoff:       handoff-slice handoff-top
