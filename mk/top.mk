# ============================================================================
# top.mk : top level stages, GDS merge and picture
# ============================================================================

.PHONY: top-place top-report top-early top-stitch top-cts top-route top-final \
        top-gds top-picture top-layout

# The outer make exports the settings of its own level, so the inner one
# starts without them.
TOP_STAGES := floorplan pins grid scan placed stitch cts route eco final
TOP_MAKE    = env -u LEVEL -u RTL_FILES -u BLACKBOXES -u SDC_FILE -u SDC_SHIFT \
                  -u FLOW_LEVEL -u HARD_BLOCKS \
              $(MAKE) --no-print-directory LEVEL=age_top LAYOUT_STAGES="$(TOP_STAGES)"

top-place:
	$(TOP_MAKE) place

top-report:
	$(TOP_MAKE) report

top-early:
	$(TOP_MAKE) early-inputs

top-stitch:
	$(TOP_MAKE) stitch

top-cts:
	$(TOP_MAKE) cts

top-route:
	$(TOP_MAKE) route

top-final:
	$(TOP_MAKE) final

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The slices are merged from their own GDS, which already holds their cells'
# layout and the staging SRAMs' empty cells. The slice LEF joins the macro
# list, so that the DEF reader knows the slice's outline and pins. The inner
# make, at the top's own level, keeps the generic rule.
ifneq ($(LEVEL),age_top)
TOP_OUT      := $(BUILD)/age_top
TOP_GDS_DIR  := $(TOP_OUT)/gds
SLICE_GDS    ?= $(BUILD)/age_slice/final.gds
SLICE_LEF    := $(BUILD)/age_slice/views/age_slice.lef

# The slice's files are only read here. As prerequisites they would let this
# level's make rebuild the slice's stages.
$(TOP_OUT)/final.gds: flow/common/merge_gds.py FORCE
	@test -s $(TOP_OUT)/final.def && test -s $(SLICE_GDS) && test -s $(SLICE_LEF)
	@mkdir -p $(TOP_GDS_DIR)
	cp -f $(GDS_LAYER_FILE) $(TOP_GDS_DIR)/layers.lyt
	cp -f $(SLICE_GDS) $(TOP_GDS_DIR)/age_slice.gds
	cp -f $(SLICE_LEF) $(TOP_GDS_DIR)/age_slice.lef
	{ cat $(MACRO_LEF_LIST); echo $(abspath $(TOP_GDS_DIR))/age_slice.lef; } > $(TOP_GDS_DIR)/macros.lef.list
	klayout -zz -r flow/common/merge_gds.py \
	  -rd def_path=$(TOP_OUT)/final.def -rd out=$@.new -rd layers=$(TOP_GDS_DIR)/layers.lyt \
	  -rd platform=$(PLATFORM_DIR) -rd macro_lefs=$(TOP_GDS_DIR)/macros.lef.list \
	  -rd cells="$(GDS_CELL_FILES) $(TOP_GDS_DIR)/age_slice.gds" > $(TOP_GDS_DIR)/merge.log 2>&1 \
	  || { tail -n 20 $(TOP_GDS_DIR)/merge.log; exit 1; }
	mv -f $@.new $@

endif

top-gds: top-final
	$(MAKE) --no-print-directory $(TOP_OUT)/final.gds

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

ifneq ($(LEVEL),age_top)
$(TOP_OUT)/final.png: flow/common/picture.tcl FORCE
	@test -s $(TOP_OUT)/final.def
	PICTURE_DEF=$(TOP_OUT)/final.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1200 \
	  HARD_BLOCKS=age_slice BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/common/picture.tcl > $(TOP_OUT)/final.picture.log 2>&1
	@test -s $@

endif

top-picture: top-final
	$(MAKE) --no-print-directory $(TOP_OUT)/final.png

top-layout: top-gds top-picture
