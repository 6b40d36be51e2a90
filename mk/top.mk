# ============================================================================
# top.mk : top level placed through global placement
# ============================================================================

.PHONY: top-place top-report top-early

# The top's clock tree and routing stages are not written yet, so its runs
# stop at global placement and report from there. The outer make exports
# the settings of its own level, so the inner one starts without them.
TOP_STAGES := floorplan pins grid scan placed
TOP_MAKE    = env -u LEVEL -u RTL_FILES -u BLACKBOXES -u SDC_FILE -u SDC_SHIFT \
                  -u FLOW_LEVEL -u HARD_BLOCKS \
              $(MAKE) --no-print-directory LEVEL=age_top LAYOUT_STAGES="$(TOP_STAGES)"

top-place:
	$(TOP_MAKE) place

top-report:
	$(TOP_MAKE) report

top-early:
	$(TOP_MAKE) early-inputs
