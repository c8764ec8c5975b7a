# =============================================================================
# reserve_eco.mk : frame reserve ECO on the routed slice, on laypnr
# =============================================================================

# The stage reads the base revision's handed-off slice and the netlist of
# revision 2, and writes its own folder and hand-off folder. RESERVE_INPUT
# can name any routed slice database of the base revision.
RESERVE_INPUT   ?= $(BUILD_DIR)/layout/csu_slice/final.odb
RESERVE_NETLIST ?= $(RESERVE_SYNTH)/csu_slice/csu_slice.v
RESERVE_CPUS    ?= 8-11
RESERVE_THREADS ?= 4

# Slack at SS, in ps and in this stage's own timing, that the call paths
# into registers are given (call_sizing.tcl). The slice's budgets now count
# the port strip and both clock paths, so the stage's timing of these paths
# is the flat check's to within a few ps, and 6 ps are kept in hand. Until
# release 1.1 the stage read 56.0 ps more than the flat check on the worst
# of them, and the aim was 62 ps (run csu_slice_reserve_15).
RESERVE_CALL_TARGET ?= 6

RESERVE_WORK    := $(BUILD_DIR)/pnr/csu_slice_reserve
RESERVE_RESULTS := $(RESERVE_WORK)/results/asap7/csu_slice/base
RESERVE_REPORTS := $(RESERVE_WORK)/reports/asap7/csu_slice/base
RESERVE_OBJECTS := $(RESERVE_WORK)/objects/asap7/csu_slice/base
RESERVE_LAYOUT  := $(BUILD_DIR)/layout/csu_slice_reserve
RESERVE_STEMS    = odb def v spef sdc

# The hand-off of revision 2 carries the stage's script, the procedures that
# it sources and its hook.
HANDOFF_ECO_SCRIPTS_reserve ?= $(addprefix $(CURDIR)/flow/scripts/,frame_reserve_eco.tcl eco_engine.tcl \
  libraries.tcl wire_rc.tcl call_sizing.tcl setup_slack.tcl) $(CURDIR)/tools/slice_route.tcl

.PHONY: slice-reserve-eco slice-reserve-views slice-reserve-handoff slice-reserve-picture

# =============================================================================
# ECO stage
# =============================================================================

# The GDS merge finds its LEFs from the DEF's folder through the flow's
# KLayout technology, so the stage's folders have the flow's depth and the
# technology is copied from the base revision's objects.
slice-reserve-eco:
	@test -f $(RESERVE_INPUT) || { echo "reserve_eco.mk: no base layout at $(RESERVE_INPUT)"; exit 1; }
	@test -f $(RESERVE_NETLIST) || { echo "reserve_eco.mk: no netlist at $(RESERVE_NETLIST); run make reserve-synth"; exit 1; }
	mkdir -p $(RESERVE_RESULTS) $(RESERVE_REPORTS) $(RESERVE_OBJECTS)
	cp $(SLICE_WORK)/objects/asap7/csu_slice/base/klayout.lyt $(SLICE_WORK)/objects/asap7/csu_slice/base/klayout_tech.lef $(RESERVE_OBJECTS)/
	rm -f $(addprefix $(RESERVE_RESULTS)/6_final.,$(RESERVE_STEMS) gds)
	sha256sum $(RESERVE_INPUT) $(RESERVE_NETLIST) > $(RESERVE_RESULTS)/inputs.sha256
	cd $(RESERVE_WORK) && ECO_INPUT=$(realpath $(RESERVE_INPUT)) ECO_NETLIST=$(realpath $(RESERVE_NETLIST)) \
	  ECO_OUTPUT=$(RESERVE_RESULTS)/6_final STAGE_ROUTE_TCL=$(CURDIR)/tools/slice_route.tcl \
	  SLICE_SDC_FILE=$(SLICE_SDC) SLICE_SCRIPTS=$(CURDIR)/flow/scripts FLOW_HOME=$(FLOW_HOME) \
	  ECO_DONT_USE="$(FIX_DONT_USE)" FILL_CELLS="$(FIX_FILL_CELLS)" ECO_CALL_TARGET=$(RESERVE_CALL_TARGET) \
	  taskset -c $(RESERVE_CPUS) $(LAYPNR) -threads $(RESERVE_THREADS) -exit $(CURDIR)/flow/scripts/frame_reserve_eco.tcl \
	  > $(RESERVE_REPORTS)/6_final_eco.log 2>&1 || \
	  { tail -20 $(RESERVE_REPORTS)/6_final_eco.log; rm -f $(addprefix $(RESERVE_RESULTS)/6_final.,$(RESERVE_STEMS)); exit 1; }
	grep -E '^eco |FLW-02(7[2369]|8[147])' $(RESERVE_REPORTS)/6_final_eco.log
	cd $(RESERVE_RESULTS) && GDS_ALLOW_EMPTY='fakeram.*' taskset -c $(RESERVE_CPUS) klayout -zz -rd design_name=csu_slice \
	  -rd in_def=$(RESERVE_RESULTS)/6_final.def -rd in_files="$(FIX_GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$(RESERVE_RESULTS)/6_final.gds -rd tech_file=$(RESERVE_OBJECTS)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(RESERVE_REPORTS)/6_final_gds.log 2>&1 || \
	  { tail -20 $(RESERVE_REPORTS)/6_final_gds.log; rm -f $(RESERVE_RESULTS)/6_final.gds; exit 1; }
	$(MAKE) --no-print-directory slice-reserve-handoff

# =============================================================================
# Views and hand-off
# =============================================================================

slice-reserve-views:
	for corner in slow typical fast; do \
	  ( cd $(RESERVE_WORK) && RESULTS_DIR=$(RESERVE_RESULTS) VIEW_DIR=$(RESERVE_LAYOUT) VIEW_CORNER=$$corner \
	    SDC_FILE=$(SLICE_SDC) CSU_SDC_VIEW=1 FLOW_HOME=$(FLOW_HOME) \
	    taskset -c $(RESERVE_CPUS) $(LAYPNR) -threads $(RESERVE_THREADS) -exit $(CURDIR)/flow/scripts/write_views.tcl \
	    > $(RESERVE_REPORTS)/views_$$corner.log 2>&1 ) || { tail -20 $(RESERVE_REPORTS)/views_$$corner.log; exit 1; }; \
	done

slice-reserve-handoff: slice-reserve-views
	@for stem in odb def v spef gds; do \
	  test -s $(RESERVE_RESULTS)/6_final.$$stem || { echo "reserve_eco.mk: no 6_final.$$stem in $(RESERVE_RESULTS)"; exit 1; }; \
	done
	mkdir -p $(RESERVE_LAYOUT)
	for stem in odb def v spef gds; do cp $(RESERVE_RESULTS)/6_final.$$stem $(RESERVE_LAYOUT)/final.$$stem; done
	cp $(RESERVE_RESULTS)/inputs.sha256 $(RESERVE_LAYOUT)/
	ls -l $(RESERVE_LAYOUT)

# =============================================================================
# Picture
# =============================================================================

# Revision 2's slice with the cells that the ECO added or resized
# highlighted. They are found by comparing the components of the two DEFs.
RESERVE_MARK = $(RESERVE_REPORTS)/eco_cells.txt

slice-reserve-picture:
	awk '/^COMPONENTS/ {on = 1; next} /^END COMPONENTS/ {on = 0} on && $$1 == "-" {print $$2, $$3}' \
	  $(SLICE_RESULTS)/6_final.def | LC_ALL=C sort > $(RESERVE_REPORTS)/base_cells.txt
	awk '/^COMPONENTS/ {on = 1; next} /^END COMPONENTS/ {on = 0} on && $$1 == "-" {print $$2, $$3}' \
	  $(RESERVE_RESULTS)/6_final.def | LC_ALL=C sort > $(RESERVE_REPORTS)/eco_all_cells.txt
	LC_ALL=C comm -13 $(RESERVE_REPORTS)/base_cells.txt $(RESERVE_REPORTS)/eco_all_cells.txt | \
	  awk '$$2 !~ /^(FILLER|DECAP|TAPCELL)/ {print $$1}' | sed 's/\\//g' > $(RESERVE_MARK)
	wc -l < $(RESERVE_MARK)
	cd $(RESERVE_WORK) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_MARK=$(RESERVE_MARK) \
	  PICTURE_DEF=$(RESERVE_RESULTS)/6_final.def PICTURE_FILE=$(RESERVE_REPORTS)/6_final_eco.png \
	  taskset -c $(RESERVE_CPUS) $(OPENROAD) -gui -no_init -threads 4 $(CURDIR)/flow/scripts/picture.tcl
