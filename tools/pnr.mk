# =============================================================================
# pnr.mk : slice layout flow on laypnr
# =============================================================================

BUILD_DIR   ?= $(realpath build)
PNR_THREADS ?= 8
SLICE_CPUS  ?= 0-7
LAYPNR      ?= $(shell command -v laypnr)
OPENROAD    ?= $(shell command -v openroad)

SLICE_CONFIG  := $(CURDIR)/flow/csu_slice/config.mk
SLICE_WORK    ?= $(BUILD_DIR)/pnr/csu_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/csu_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/csu_slice/base
SLICE_NETLIST ?= $(BUILD_DIR)/synth/csu_slice/csu_slice.v
SLICE_SDC     ?= $(CURDIR)/constraints/csu_slice.sdc

# The netlist comes from synthesis, so the flow's own synthesis step is
# skipped with -o on both of its outputs. A new netlist or constraint file
# clears the earlier run. The platform overwrites DONT_USE_CELLS after the
# design config is read, so the slice's list is passed on the command line.
# The platform flow is not safe to run in parallel, so it is held to one job
# even when the caller runs make with several.
SLICE_FLOW = taskset -c $(SLICE_CPUS) $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_WORK) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(SLICE_NETLIST) \
  SDC_FILE=$(SLICE_SDC) \
  DONT_USE_CELLS='$$(SLICE_DONT_USE_CELLS)' \
  CTS_ARGS='$(SLICE_CTS_ARGS)' \
  $(SLICE_REPAIR_OPTIONS) \
  POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/slice_route_repair.tcl \
  -o $(SLICE_RESULTS)/1_2_yosys.v \
  -o $(SLICE_RESULTS)/1_2_yosys.sdc

# Repair keeps the reset gates ahead of the clock gates' enables. It folded
# them into rebuilt logic otherwise, which an equivalence check with
# reset-gate rules refuses.
SLICE_REPAIR_OPTIONS = PNR_KEEP_RESET_GATES=1

# The tree is built from LVT buffers. Skew is bounded, because the tree
# builder otherwise spends skew on timing. A bound of 30 ps built the same
# tree as 50 ps, and the builder reported about 50 ps as the least it could
# keep. Sign-off holds clock pins to 60 ps of slew at the typical corner,
# where routed slews came out 0.83 times those at SS and 1.13 times the
# tree's own estimate. Leaves of 32 flops aimed at 50 ps reached 75 ps at
# the typical corner, so the leaves are smaller and the aim is lower.
SLICE_CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -max_skew 50 -max_slew 30 -sink_clustering_size 20

.PHONY: slice-netlist slice-floorplan slice-place slice-cts slice-grt slice-route slice-final \
  slice-fix slice-fix-results slice-views slice-handoff slice-timing slice-picture slice-clean

# =============================================================================
# Flow
# =============================================================================

slice-netlist:
	@test -f $(SLICE_NETLIST) || { echo "pnr.mk: no netlist at $(SLICE_NETLIST)"; exit 1; }
	@test -f $(SLICE_SDC) || { echo "pnr.mk: no constraints at $(SLICE_SDC)"; exit 1; }
	@if ! cmp -s $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v || \
	    ! cmp -s $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc; then \
	  rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/reports $(SLICE_WORK)/objects; \
	  mkdir -p $(SLICE_RESULTS); \
	  cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v; \
	  cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc; \
	fi

slice-floorplan: slice-netlist
	$(SLICE_FLOW) floorplan

slice-place: slice-netlist
	$(SLICE_FLOW) place

slice-cts: slice-netlist
	$(SLICE_FLOW) cts

slice-grt: slice-netlist
	$(SLICE_FLOW) grt

slice-route: slice-netlist
	$(SLICE_FLOW) route

slice-final: slice-netlist
	$(SLICE_FLOW) finish

# Clearing a stage (slice-clear-cts, slice-clear-route) makes the flow build
# it and every later stage again, since those depend on its files.
slice-clear-%:
	$(SLICE_FLOW) clean_$*

slice-clean:
	rm -rf $(SLICE_WORK)

# =============================================================================
# Closure fixes on the routed slice
# =============================================================================

# The closure stage reads the flow's final layout, kept as 6_final_route.*, and writes
# 6_final_fix.*. The slice's sign-off configuration reads 6_final.def and
# .gds from the results folder, so the hand-off puts the stage's files there.
# A 6_final.odb that differs from the stage's is a new run of the flow, and
# is kept again before the stage starts.
FIX_STEMS     = odb def v spef sdc
FIX_DONT_USE := $(shell $(MAKE) -s --no-print-directory -f $(SLICE_CONFIG) \
  --eval 'print-dont-use: ; @echo "$$(SLICE_DONT_USE_CELLS)"' print-dont-use)
FIX_FILL_CELLS = $(foreach vt,L R SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
  DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
FIX_GDS_CELLS  = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FIX_LYT        = $(SLICE_WORK)/objects/asap7/csu_slice/base/klayout.lyt

slice-fix:
	@test -f $(SLICE_RESULTS)/6_final.odb || { echo "pnr.mk: no final layout in $(SLICE_RESULTS)"; exit 1; }
	@if ! test -f $(SLICE_RESULTS)/6_final_route.odb || \
	    ! cmp -s $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final_fix.odb; then \
	  for stem in $(FIX_STEMS) gds; do cp -p $(SLICE_RESULTS)/6_final.$$stem $(SLICE_RESULTS)/6_final_route.$$stem; done; \
	fi
	cd $(SLICE_WORK) && RESULTS_DIR=$(SLICE_RESULTS) FIX_INPUT=6_final_route FIX_OUTPUT=6_final_fix \
	  SLICE_SDC_FILE=$(SLICE_SDC) SLICE_SCRIPTS=$(CURDIR)/flow/scripts FLOW_HOME=$(FLOW_HOME) \
	  FIX_DONT_USE="$(FIX_DONT_USE)" FILL_CELLS="$(FIX_FILL_CELLS)" STAGE_ROUTE_TCL=$(CURDIR)/tools/slice_route.tcl \
	  taskset -c $(SLICE_CPUS) $(LAYPNR) -threads $(PNR_THREADS) -exit $(CURDIR)/flow/scripts/slice_fix.tcl \
	  > $(SLICE_REPORTS)/6_final_fix.log 2>&1 || \
	  { tail -20 $(SLICE_REPORTS)/6_final_fix.log; rm -f $(addprefix $(SLICE_RESULTS)/6_final_fix.,$(FIX_STEMS)); exit 1; }
	grep -E '^fix ' $(SLICE_REPORTS)/6_final_fix.log
	cd $(SLICE_RESULTS) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=csu_slice \
	  -rd in_def=$(SLICE_RESULTS)/6_final_fix.def -rd in_files="$(FIX_GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$(SLICE_RESULTS)/6_final_fix.gds -rd tech_file=$(FIX_LYT) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_REPORTS)/6_final_fix_gds.log 2>&1 || \
	  { tail -20 $(SLICE_REPORTS)/6_final_fix_gds.log; rm -f $(SLICE_RESULTS)/6_final_fix.gds; exit 1; }

# =============================================================================
# Hand-off
# =============================================================================

# The final layout and the views go to the layout folder. The top's flow and
# the sign-off configurations read the views from the flow's abstract
# folder, so they are copied there as well.
SLICE_LAYOUT   := $(BUILD_DIR)/layout/csu_slice
SLICE_ABSTRACT := $(SLICE_WORK)/abstract

# The closure stage's files replace the flow's final ones where the flow's are those
# that the stage started from. A final layout that matches neither is a newer
# run of the flow, and the stage is left out until it is run again.
slice-fix-results:
	@if test -f $(SLICE_RESULTS)/6_final_fix.gds && \
	    cmp -s $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final_route.odb; then \
	  for stem in $(FIX_STEMS) gds; do cp -p $(SLICE_RESULTS)/6_final_fix.$$stem $(SLICE_RESULTS)/6_final.$$stem; done; \
	  echo "pnr.mk: the closure stage's layout is the final one"; \
	elif test -f $(SLICE_RESULTS)/6_final_fix.odb && \
	    ! cmp -s $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final_fix.odb; then \
	  echo "pnr.mk: the final layout is newer than the closure stage's; run slice-fix again"; \
	fi

slice-views: slice-fix-results
	for corner in slow typical fast; do \
	  ( cd $(SLICE_WORK) && RESULTS_DIR=$(SLICE_RESULTS) VIEW_DIR=$(SLICE_LAYOUT) VIEW_CORNER=$$corner \
	    SDC_FILE=$(SLICE_SDC) CSU_SDC_VIEW=1 FLOW_HOME=$(FLOW_HOME) \
	    taskset -c $(SLICE_CPUS) $(LAYPNR) -threads $(PNR_THREADS) -exit $(CURDIR)/flow/scripts/write_views.tcl \
	    > $(SLICE_REPORTS)/views_$$corner.log 2>&1 ) || { tail -20 $(SLICE_REPORTS)/views_$$corner.log; exit 1; }; \
	done

slice-handoff: slice-views
	mkdir -p $(SLICE_LAYOUT) $(SLICE_ABSTRACT)
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_LAYOUT)/final.def
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_LAYOUT)/final.gds
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_LAYOUT)/final.odb
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_LAYOUT)/final.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_LAYOUT)/final.spef
	cp $(SLICE_LAYOUT)/csu_slice.lef $(SLICE_LAYOUT)/csu_slice_*.lib $(SLICE_ABSTRACT)/

# =============================================================================
# Reports and picture
# =============================================================================

# STAGE picks the saved database (3_place, 4_cts, 5_route, 6_final).
STAGE ?= 3_place

slice-timing:
	cd $(SLICE_WORK) && RESULTS_DIR=$(SLICE_RESULTS) STAGE=$(STAGE) SDC_FILE=$(SLICE_SDC) \
	  SLICE_SCRIPTS=$(CURDIR)/flow/scripts FLOW_HOME=$(FLOW_HOME) \
	  taskset -c $(SLICE_CPUS) $(LAYPNR) -threads $(PNR_THREADS) -exit $(CURDIR)/flow/scripts/report_stage.tcl \
	  > $(SLICE_REPORTS)/$(STAGE)_timing.log 2>&1 || { tail -20 $(SLICE_REPORTS)/$(STAGE)_timing.log; exit 1; }
	grep -E '^(setup|hold|cells|Vt|port registers)' $(SLICE_REPORTS)/$(STAGE)_timing.log

# The picture is drawn by the open OpenROAD from the stage's DEF, because the
# layout tool draws none and writes a database that OpenROAD can't read.
slice-picture:
	cd $(SLICE_WORK) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	  PICTURE_DEF=$(SLICE_RESULTS)/$(STAGE).def PICTURE_FILE=$(SLICE_REPORTS)/$(STAGE).png \
	  taskset -c $(SLICE_CPUS) $(OPENROAD) -gui -no_init -threads $(PNR_THREADS) $(CURDIR)/flow/scripts/picture.tcl
