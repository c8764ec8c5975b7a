# =============================================================================
# pnr_top.mk : top layout flow on laypnr
# =============================================================================

BUILD_DIR       ?= $(realpath build)
TOP_THREADS     ?= 6
TOP_CPUS        ?= 9-14
LAYPNR          ?= $(shell command -v laypnr)
OPENROAD        ?= $(shell command -v openroad)

TOP_CONFIG  := $(CURDIR)/flow/csu_top/config.mk
TOP_WORK    ?= $(BUILD_DIR)/pnr/csu_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/csu_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/csu_top/base
TOP_NETLIST ?= $(BUILD_DIR)/synth/csu_top/csu_top.v
TOP_SDC     ?= $(CURDIR)/constraints/csu_top.sdc

SLICE_ABSTRACT_DIR ?= $(BUILD_DIR)/pnr/csu_slice/abstract
SLICE_LAYOUT_DIR   ?= $(BUILD_DIR)/layout/csu_slice
SLICE_SDC          ?= $(CURDIR)/constraints/csu_slice.sdc
SLICE_LATENCY_FILE := $(TOP_WORK)/slice_latency.tcl
TOP_LAYOUT         := $(BUILD_DIR)/layout/csu_top

# The six threads are pinned to their own cores, so that runs beside this
# one keep theirs. The netlist comes from synthesis, and the flow's own
# synthesis step is skipped with -o on both of its outputs.
TOP_FLOW = taskset -c $(TOP_CPUS) $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(TOP_THREADS) \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
  SDC_FILE=$(TOP_SDC) \
  SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) \
  SLICE_LAYOUT_DIR=$(SLICE_LAYOUT_DIR) \
  SLICE_LATENCY_FILE=$(SLICE_LATENCY_FILE) \
  DONT_USE_CELLS='$$(TOP_DONT_USE_CELLS)' \
  CTS_ARGS='$(TOP_CTS_ARGS)' \
  POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/top_route_repair.tcl \
  -o $(TOP_RESULTS)/1_2_yosys.v \
  -o $(TOP_RESULTS)/1_2_yosys.sdc

# The register tree is built from LVT buffers with bounded skew, as in the
# slice. The slices and the record banks are taken off it before it is
# built (pre_cts.tcl) and joined again after it (post_cts.tcl).
TOP_CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -max_skew 30 -max_slew 30 -sink_clustering_size 20

.PHONY: top-netlist top-slice-latency top-floorplan top-place top-cts top-grt top-route top-final \
  top-handoff top-timing top-ir top-picture top-clean

# =============================================================================
# Flow
# =============================================================================

top-netlist:
	@test -f $(TOP_NETLIST) || { echo "pnr_top.mk: no netlist at $(TOP_NETLIST)"; exit 1; }
	@test -f $(TOP_SDC) || { echo "pnr_top.mk: no constraints at $(TOP_SDC)"; exit 1; }
	@test -f $(SLICE_ABSTRACT_DIR)/csu_slice.lef || { echo "pnr_top.mk: no slice abstract in $(SLICE_ABSTRACT_DIR)"; exit 1; }
	@echo "pnr_top.mk: slice abstract from $(SLICE_ABSTRACT_DIR)"
	@if ! cmp -s $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v || \
	    ! cmp -s $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc; then \
	  rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects; \
	  mkdir -p $(TOP_RESULTS); \
	  cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v; \
	  cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc; \
	fi

# The slice's insertion delay is read from its routed database, one corner
# a session, as its views were written.
top-slice-latency: $(SLICE_LATENCY_FILE)

$(SLICE_LATENCY_FILE): $(SLICE_LAYOUT_DIR)/final.odb $(SLICE_LAYOUT_DIR)/final.spef
	mkdir -p $(TOP_WORK)
	rm -f $@.part
	for corner in slow typical fast; do \
	  ( cd $(TOP_WORK) && VIEW_CORNER=$$corner SLICE_LAYOUT=$(SLICE_LAYOUT_DIR) SLICE_SDC_FILE=$(SLICE_SDC) \
	    CSU_SDC_VIEW=1 LATENCY_FILE=$@.part FLOW_HOME=$(FLOW_HOME) \
	    taskset -c $(TOP_CPUS) $(LAYPNR) -threads $(TOP_THREADS) -exit $(CURDIR)/flow/csu_top/slice_latency.tcl \
	    > $(TOP_WORK)/slice_latency_$$corner.log 2>&1 ) || { tail -20 $(TOP_WORK)/slice_latency_$$corner.log; exit 1; }; \
	  grep '^slice \(latency\|power\)' $(TOP_WORK)/slice_latency_$$corner.log; \
	done
	mv $@.part $@

top-floorplan: top-netlist
	$(TOP_FLOW) floorplan

top-place: top-netlist
	$(TOP_FLOW) place

top-cts: top-netlist $(SLICE_LATENCY_FILE)
	$(TOP_FLOW) cts

top-grt: top-netlist $(SLICE_LATENCY_FILE)
	$(TOP_FLOW) grt

top-route: top-netlist $(SLICE_LATENCY_FILE)
	$(TOP_FLOW) route

top-final: top-netlist $(SLICE_LATENCY_FILE)
	$(TOP_FLOW) finish

# Clearing a stage (top-clear-cts, top-clear-grt) makes the flow build it
# and every later stage again.
top-clear-%:
	$(TOP_FLOW) clean_$*

# The final layout goes to the layout folder, where the sign-off
# configuration reads the DEF and the GDS. The flow's final report writes
# its DEF without routing obstructions (for the GDS merge), so the layout
# folder's DEF is written again from the final database, with the monitor
# keep-out's obstructions. The LEF written there beside it
# is the one that the targets check holds to the monitor keep-out.
top-handoff:
	mkdir -p $(TOP_LAYOUT)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_LAYOUT)/final.gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_LAYOUT)/final.odb
	cp $(TOP_RESULTS)/6_final.v $(TOP_LAYOUT)/final.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_LAYOUT)/final.spef
	cd $(TOP_WORK) && TOP_LAYOUT=$(TOP_LAYOUT) \
	  taskset -c $(TOP_CPUS) $(LAYPNR) -threads $(TOP_THREADS) -exit $(CURDIR)/flow/csu_top/final_def.tcl \
	  > $(TOP_REPORTS)/6_def.log 2>&1 || { tail -20 $(TOP_REPORTS)/6_def.log; exit 1; }
	cd $(TOP_WORK) && TOP_LAYOUT=$(TOP_LAYOUT) LEF_FILE=$(TOP_LAYOUT)/csu_top.lef \
	  taskset -c $(TOP_CPUS) $(LAYPNR) -threads $(TOP_THREADS) -exit $(CURDIR)/flow/csu_top/keepout_lef.tcl \
	  > $(TOP_REPORTS)/6_lef.log 2>&1 || { tail -20 $(TOP_REPORTS)/6_lef.log; exit 1; }

top-clean:
	rm -rf $(TOP_WORK)

# =============================================================================
# Reports and picture
# =============================================================================

# STAGE picks the saved database (3_place, 4_cts, 5_1_grt, 6_final).
STAGE ?= 3_place

top-timing:
	cd $(TOP_WORK) && RESULTS_DIR=$(TOP_RESULTS) STAGE=$(STAGE) SDC_FILE=$(TOP_SDC) \
	  SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) SLICE_LATENCY_FILE=$(SLICE_LATENCY_FILE) FLOW_HOME=$(FLOW_HOME) \
	  taskset -c $(TOP_CPUS) $(LAYPNR) -threads $(TOP_THREADS) -exit $(CURDIR)/flow/csu_top/report_stage.tcl \
	  > $(TOP_REPORTS)/$(STAGE)_timing.log 2>&1 || { tail -20 $(TOP_REPORTS)/$(STAGE)_timing.log; exit 1; }
	grep -E '^(setup|hold|cells|Vt|slice|registers|port|bank)' $(TOP_REPORTS)/$(STAGE)_timing.log

# Static drop of both rails of the final layout, fed from the bumps that
# the grid step wrote.
top-ir:
	cd $(TOP_WORK) && RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_REPORTS) SDC_FILE=$(TOP_SDC) \
	  TOP_SCRIPTS=$(CURDIR)/flow/csu_top SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) \
	  SLICE_LATENCY_FILE=$(SLICE_LATENCY_FILE) FLOW_HOME=$(FLOW_HOME) \
	  taskset -c $(TOP_CPUS) $(LAYPNR) -threads $(TOP_THREADS) -exit $(CURDIR)/flow/csu_top/ir_drop.tcl \
	  > $(TOP_REPORTS)/6_ir.log 2>&1 || { tail -20 $(TOP_REPORTS)/6_ir.log; exit 1; }
	grep -E '^(Total|Worstcase|Average|Percentage|Supply)|PSM-00' $(TOP_REPORTS)/6_ir.log

# The picture is drawn by the open OpenROAD from the stage's DEF, because
# the layout tool draws none and writes a database that OpenROAD can't read.
top-picture:
	cd $(TOP_WORK) && QT_QPA_PLATFORM=offscreen SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) FLOW_HOME=$(FLOW_HOME) \
	  PICTURE_DEF=$(TOP_RESULTS)/$(STAGE).def PICTURE_FILE=$(TOP_REPORTS)/$(STAGE).png \
	  taskset -c $(TOP_CPUS) $(OPENROAD) -gui -no_init -threads $(TOP_THREADS) $(CURDIR)/flow/csu_top/picture.tcl
