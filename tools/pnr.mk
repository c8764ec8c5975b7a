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
SLICE_FLOW = taskset -c $(SLICE_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_WORK) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(SLICE_NETLIST) \
  SDC_FILE=$(SLICE_SDC) \
  DONT_USE_CELLS='$$(SLICE_DONT_USE_CELLS)' \
  -o $(SLICE_RESULTS)/1_2_yosys.v \
  -o $(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: slice-netlist slice-floorplan slice-place slice-timing slice-picture slice-clean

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

slice-clean:
	rm -rf $(SLICE_WORK)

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
	grep -E '^(setup|hold|cells|Vt) ' $(SLICE_REPORTS)/$(STAGE)_timing.log

# The picture is drawn by the open OpenROAD from the stage's DEF, because the
# layout tool draws none and writes a database that OpenROAD can't read.
slice-picture:
	cd $(SLICE_WORK) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	  PICTURE_DEF=$(SLICE_RESULTS)/$(STAGE).def PICTURE_FILE=$(SLICE_REPORTS)/$(STAGE).png \
	  taskset -c $(SLICE_CPUS) $(OPENROAD) -gui -no_init -threads $(PNR_THREADS) $(CURDIR)/flow/scripts/picture.tcl
