# =============================================================================
# reserve8_finish.mk : revision 3's route, views and top, on laypnr
# =============================================================================

# Revision 3's patched slice is routed on the allowed masks with every
# other wire held, read back into a database with its parasitics and
# views, and merged into the base revision's top, which revision 3 keeps
# as revision 2 does.
RESERVE8_LAYERS    ?= M2-M3
RESERVE8_ROUTE_DIR := $(RESERVE8_WORK)/route
RESERVE8_ROUTED    := $(RESERVE8_ROUTE_DIR)/$(RESERVE8_LAYERS)
TOP_RESERVE8_LAYOUT := $(BUILD_DIR)/layout/csu_top_reserve8

# The hand-off of revision 3 carries the patch step, the route and the
# finishing session with what they source, the four RTL and bench patches,
# and the route's mask and net compares.
HANDOFF_ECO_SCRIPTS_reserve8 ?= $(addprefix $(CURDIR)/flow/scripts/,frame_reserve8_eco.tcl eco_engine.tcl \
  libraries.tcl wire_rc.tcl setup_slack.tcl metal_route.tcl reserve8_finish.tcl) \
  $(addprefix $(CURDIR)/tools/,patch_synth.tcl metal_route_detail.tcl slice_route.tcl) \
  $(RESERVE8_LAYOUT)/masks.log $(RESERVE8_LAYOUT)/compare.log $(RESERVE8_LAYOUT)/patched.rpt
HANDOFF_ECO_PATCHES_reserve8 ?= $(addprefix $(CURDIR)/eco/,frame_reserve_rtl.patch frame_reserve_tb.patch \
  frame_reserve8_rtl.patch frame_reserve8_tb.patch)

.PHONY: slice-reserve8-route slice-reserve8-finish slice-reserve8-views slice-reserve8-handoff top-reserve8

# The route is followed by the mask-by-mask compare of its GDS with
# revision 2's, whose log is the list of changed masks that the hand-off
# carries.
RESERVE8_ROUTE_VARS = METAL_ROUTE_DIR=$(RESERVE8_ROUTE_DIR) \
  METAL_ROUTE_INPUT=$(RESERVE8_LAYOUT)/patched.def METAL_ROUTE_NETS=$(RESERVE8_LAYOUT)/patched.nets \
  METAL_ROUTE_START=$(RESERVE_LAYOUT)/final.def METAL_ROUTE_LAYERS=$(RESERVE8_LAYERS) \
  METAL_ROUTE_OUT=$(RESERVE8_ROUTED) METAL_ROUTE_CPUS=$(RESERVE8_CPUS) METAL_ROUTE_THREADS=$(RESERVE8_THREADS)

slice-reserve8-route:
	@test -f $(RESERVE8_LAYOUT)/patched.def || { echo "reserve8_finish.mk: no patched slice; run make slice-reserve8-eco"; exit 1; }
	$(MAKE) --no-print-directory metal-route $(RESERVE8_ROUTE_VARS)
	$(MAKE) --no-print-directory metal-route-xor $(RESERVE8_ROUTE_VARS)
	cp $(RESERVE8_ROUTED)/xor.log $(RESERVE8_LAYOUT)/masks.log
	cp $(RESERVE8_ROUTED)/compare.log $(RESERVE8_LAYOUT)/compare.log

slice-reserve8-finish:
	@test -f $(RESERVE8_ROUTED)/routed.def -a -f $(RESERVE8_ROUTED)/routed.gds || \
	  { echo "reserve8_finish.mk: no routed slice in $(RESERVE8_ROUTED); run make slice-reserve8-route"; exit 1; }
	mkdir -p $(RESERVE8_RESULTS) $(RESERVE8_REPORTS)
	rm -f $(addprefix $(RESERVE8_RESULTS)/6_final.,odb def v spef sdc gds)
	cd $(RESERVE8_WORK) && FINISH_DEF=$(RESERVE8_ROUTED)/routed.def FINISH_OUTPUT=$(RESERVE8_RESULTS)/6_final \
	  STAGE_ROUTE_TCL=$(CURDIR)/tools/slice_route.tcl SLICE_SDC_FILE=$(SLICE_SDC) SLICE_SCRIPTS=$(CURDIR)/flow/scripts \
	  FLOW_HOME=$(FLOW_HOME) taskset -c $(RESERVE8_CPUS) $(LAYPNR) -threads $(RESERVE8_THREADS) \
	  -exit $(CURDIR)/flow/scripts/reserve8_finish.tcl > $(RESERVE8_REPORTS)/6_final_finish.log 2>&1 || \
	  { tail -20 $(RESERVE8_REPORTS)/6_final_finish.log; rm -f $(addprefix $(RESERVE8_RESULTS)/6_final.,odb def v spef sdc); exit 1; }
	grep -E '^finish ' $(RESERVE8_REPORTS)/6_final_finish.log
	@# The final DEF is the route's own, whose held wiring is the start's text
	cp $(RESERVE8_ROUTED)/routed.def $(RESERVE8_RESULTS)/6_final.def
	cp $(RESERVE8_ROUTED)/routed.gds $(RESERVE8_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory slice-reserve8-handoff

slice-reserve8-views:
	for corner in slow typical fast; do \
	  ( cd $(RESERVE8_WORK) && RESULTS_DIR=$(RESERVE8_RESULTS) VIEW_DIR=$(RESERVE8_LAYOUT) VIEW_CORNER=$$corner \
	    SDC_FILE=$(SLICE_SDC) CSU_SDC_VIEW=1 FLOW_HOME=$(FLOW_HOME) \
	    taskset -c $(RESERVE8_CPUS) $(LAYPNR) -threads $(RESERVE8_THREADS) -exit $(CURDIR)/flow/scripts/write_views.tcl \
	    > $(RESERVE8_REPORTS)/views_$$corner.log 2>&1 ) || { tail -20 $(RESERVE8_REPORTS)/views_$$corner.log; exit 1; }; \
	done

slice-reserve8-handoff: slice-reserve8-views
	@for stem in odb def v spef gds; do \
	  test -s $(RESERVE8_RESULTS)/6_final.$$stem || { echo "reserve8_finish.mk: no 6_final.$$stem in $(RESERVE8_RESULTS)"; exit 1; }; \
	done
	for stem in odb def v spef gds; do cp $(RESERVE8_RESULTS)/6_final.$$stem $(RESERVE8_LAYOUT)/final.$$stem; done
	ls -l $(RESERVE8_LAYOUT)

# =============================================================================
# Top of revision 3
# =============================================================================

# The base revision's routed top, netlist and parasitics, with its GDS
# merged again with revision 3's slice.
top-reserve8:
	$(call top_with_slice,$(RESERVE8_LAYOUT),$(TOP_RESERVE8_LAYOUT))
