# =============================================================================
# pnr_top.mk : top layout flow on laypnr
# =============================================================================

BUILD_DIR       ?= $(realpath build)
TOP_THREADS     ?= 4
TOP_CPUS        ?= 8-11
LAYPNR          ?= $(shell command -v laypnr)
OPENROAD        ?= $(shell command -v openroad)

TOP_CONFIG  := $(CURDIR)/flow/csu_top/config.mk
TOP_WORK    ?= $(BUILD_DIR)/pnr/csu_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/csu_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/csu_top/base
TOP_NETLIST ?= $(BUILD_DIR)/synth/csu_top/csu_top.v
TOP_SDC     ?= $(CURDIR)/constraints/csu_top.sdc

# The placed slice's abstract is taken once the slice flow has written it.
# Until then the scratch abstract stands in, and the flow says which it read.
SLICE_ABSTRACT_PLACED  := $(BUILD_DIR)/pnr/csu_slice/abstract
SLICE_ABSTRACT_SCRATCH := $(BUILD_DIR)/pnr_top_scratch
SLICE_ABSTRACT_DIR     ?= $(if $(wildcard $(SLICE_ABSTRACT_PLACED)/csu_slice.lef),$(SLICE_ABSTRACT_PLACED),$(SLICE_ABSTRACT_SCRATCH))

# The four threads are pinned to their own cores, so that runs beside this
# one keep theirs. The netlist comes from synthesis, and the flow's own
# synthesis step is skipped with -o on both of its outputs.
TOP_FLOW = taskset -c $(TOP_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(TOP_THREADS) \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
  SDC_FILE=$(TOP_SDC) \
  SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) \
  DONT_USE_CELLS='$$(TOP_DONT_USE_CELLS)' \
  -o $(TOP_RESULTS)/1_2_yosys.v \
  -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-netlist top-floorplan top-place top-cts top-timing top-picture top-clean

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

top-floorplan: top-netlist
	$(TOP_FLOW) floorplan

top-place: top-netlist
	$(TOP_FLOW) place

top-cts: top-netlist
	$(TOP_FLOW) cts

top-clean:
	rm -rf $(TOP_WORK)

# =============================================================================
# Reports and picture
# =============================================================================

top-timing:
	cd $(TOP_WORK) && RESULTS_DIR=$(TOP_RESULTS) SDC_FILE=$(TOP_SDC) SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) \
	  FLOW_HOME=$(FLOW_HOME) taskset -c $(TOP_CPUS) $(LAYPNR) -threads $(TOP_THREADS) \
	  -exit $(CURDIR)/flow/csu_top/report_place.tcl | tee $(TOP_REPORTS)/3_place_timing.log

# The picture is drawn by the open OpenROAD from the placed DEF, because the
# layout tool draws none and writes a database that OpenROAD can't read.
top-picture:
	cd $(TOP_WORK) && QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_REPORTS) \
	  SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) FLOW_HOME=$(FLOW_HOME) \
	  taskset -c $(TOP_CPUS) $(OPENROAD) -gui -no_init -threads $(TOP_THREADS) $(CURDIR)/flow/csu_top/picture.tcl
