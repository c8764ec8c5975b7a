# =============================================================================
# reserve8_eco.mk : eight-frame reserve as a metal-only patch, on laypnr
# =============================================================================

# The step reads revision 2's routed slice, which holds the spare cells, and
# revision 3's netlist, and writes the patched layout with final
# connectivity, the nets that the router must finish and a report. The
# routing of those nets is a later step.
RESERVE8_INPUT   ?= $(BUILD_DIR)/layout/csu_slice_reserve/final.odb
RESERVE8_NETLIST ?= $(BUILD_DIR)/reserve8/synth/csu_slice/csu_slice.v
RESERVE8_CPUS    ?= 8-11
RESERVE8_THREADS ?= 4

# Farthest a spare may lie from the place that its patch gate asks for, in
# um.
RESERVE8_REACH   ?= 30

RESERVE8_WORK    := $(BUILD_DIR)/pnr/csu_slice_reserve8
RESERVE8_RESULTS := $(RESERVE8_WORK)/results/asap7/csu_slice/base
RESERVE8_REPORTS := $(RESERVE8_WORK)/reports/asap7/csu_slice/base
RESERVE8_LAYOUT  := $(BUILD_DIR)/layout/csu_slice_reserve8
RESERVE8_STEMS    = odb def v nets rpt

.PHONY: slice-reserve8-eco slice-reserve8-fault slice-reserve8-scratch spare-check-fault

# =============================================================================
# Patch step
# =============================================================================

slice-reserve8-eco:
	@test -f $(RESERVE8_INPUT) || { echo "reserve8_eco.mk: no revision 2 layout at $(RESERVE8_INPUT)"; exit 1; }
	@test -f $(RESERVE8_NETLIST) || { echo "reserve8_eco.mk: no revision 3 netlist at $(RESERVE8_NETLIST)"; exit 1; }
	mkdir -p $(RESERVE8_RESULTS) $(RESERVE8_REPORTS)
	rm -rf $(addprefix $(RESERVE8_RESULTS)/6_patch.,$(RESERVE8_STEMS)) $(RESERVE8_RESULTS)/6_patch_work
	sha256sum $(RESERVE8_INPUT) $(RESERVE8_NETLIST) > $(RESERVE8_RESULTS)/inputs.sha256
	cd $(RESERVE8_WORK) && ECO_INPUT=$(realpath $(RESERVE8_INPUT)) ECO_NETLIST=$(realpath $(RESERVE8_NETLIST)) \
	  ECO_OUTPUT=$(RESERVE8_RESULTS)/6_patch ECO_PATCH_DIR=$(RESERVE8_RESULTS)/6_patch_work ECO_SPARE_REACH=$(RESERVE8_REACH) \
	  ECO_SYNTH_TCL=$(CURDIR)/tools/patch_synth.tcl SLICE_SCRIPTS=$(CURDIR)/flow/scripts FLOW_HOME=$(FLOW_HOME) \
	  SLICE_SDC_FILE=$(SLICE_SDC) \
	  taskset -c $(RESERVE8_CPUS) $(LAYPNR) -threads $(RESERVE8_THREADS) -exit $(CURDIR)/flow/scripts/frame_reserve8_eco.tcl \
	  > $(RESERVE8_REPORTS)/6_patch.log 2>&1 || \
	  { tail -20 $(RESERVE8_REPORTS)/6_patch.log; rm -f $(addprefix $(RESERVE8_RESULTS)/6_patch.,$(RESERVE8_STEMS)); exit 1; }
	grep -E '^patch |FLW-02(72|81)|FLW-03(2[01467]|34|38|4[012])' $(RESERVE8_REPORTS)/6_patch.log
	mkdir -p $(RESERVE8_LAYOUT)
	for stem in $(RESERVE8_STEMS); do cp $(RESERVE8_RESULTS)/6_patch.$$stem $(RESERVE8_LAYOUT)/patched.$$stem; done
	cp $(RESERVE8_RESULTS)/inputs.sha256 $(RESERVE8_LAYOUT)/
	ls -l $(RESERVE8_LAYOUT)

# The step's checks, seen to fail: RESERVE8_FAULT names a sed script that
# is applied to a copy of the step's script, and the target passes only
# where the step then stops on RESERVE8_FAULT_CHECK, the function check
# (FLW-0282) by default. The wiring check is FLW-0337, with
# tests/faults/reserve8_wire_taken.sed.
RESERVE8_FAULT       ?= tests/faults/reserve8_load_left.sed
RESERVE8_FAULT_CHECK ?= FLW-0282
RESERVE8_FAULT_DIR    = $(RESERVE8_WORK)/fault_$(basename $(notdir $(RESERVE8_FAULT)))

slice-reserve8-fault:
	mkdir -p $(RESERVE8_FAULT_DIR)
	sed -f $(RESERVE8_FAULT) flow/scripts/frame_reserve8_eco.tcl > $(RESERVE8_FAULT_DIR)/frame_reserve8_eco.tcl
	@! cmp -s flow/scripts/frame_reserve8_eco.tcl $(RESERVE8_FAULT_DIR)/frame_reserve8_eco.tcl || \
	  { echo "reserve8_eco.mk: $(RESERVE8_FAULT) changed nothing"; exit 1; }
	cd $(RESERVE8_FAULT_DIR) && ECO_INPUT=$(realpath $(RESERVE8_INPUT)) ECO_NETLIST=$(realpath $(RESERVE8_NETLIST)) \
	  ECO_OUTPUT=$(RESERVE8_FAULT_DIR)/6_patch ECO_PATCH_DIR=$(RESERVE8_FAULT_DIR)/patch ECO_SPARE_REACH=$(RESERVE8_REACH) \
	  ECO_SYNTH_TCL=$(CURDIR)/tools/patch_synth.tcl SLICE_SCRIPTS=$(CURDIR)/flow/scripts FLOW_HOME=$(FLOW_HOME) \
	  taskset -c $(RESERVE8_CPUS) $(LAYPNR) -threads $(RESERVE8_THREADS) -exit $(RESERVE8_FAULT_DIR)/frame_reserve8_eco.tcl \
	  > $(RESERVE8_FAULT_DIR)/6_patch.log 2>&1; \
	  status=$$?; grep -E 'FLW-02(72|81|82)|FLW-03(24|37|38)' $(RESERVE8_FAULT_DIR)/6_patch.log; \
	  if [ $$status -ne 0 ] && grep -q 'ERROR $(RESERVE8_FAULT_CHECK)' $(RESERVE8_FAULT_DIR)/6_patch.log; then \
	    echo "reserve8_eco.mk: $(RESERVE8_FAULT_CHECK) failed on $(RESERVE8_FAULT), as it must"; \
	  else echo "reserve8_eco.mk: the step did not stop on $(RESERVE8_FAULT_CHECK) with $(RESERVE8_FAULT)"; exit 1; fi

# =============================================================================
# Test layout with spares
# =============================================================================

# Until a layout with spare cells exists, revision 2's slice with spares put
# into its fill near the refusal logic stands in (tests/spares). Run the
# step on it with RESERVE8_INPUT=$(RESERVE8_SCRATCH).
RESERVE8_SCRATCH_INPUT ?= $(RESERVE_LAYOUT)/final.odb
RESERVE8_SCRATCH       ?= $(BUILD_DIR)/spares/csu_slice_reserve_spares.odb

slice-reserve8-scratch:
	@test -f $(RESERVE8_SCRATCH_INPUT) || { echo "reserve8_eco.mk: no revision 2 layout at $(RESERVE8_SCRATCH_INPUT)"; exit 1; }
	mkdir -p $(dir $(RESERVE8_SCRATCH))
	cd $(dir $(RESERVE8_SCRATCH)) && SCRATCH_INPUT=$(realpath $(RESERVE8_SCRATCH_INPUT)) SCRATCH_OUTPUT=$(RESERVE8_SCRATCH) \
	  FILL_CELLS="$(FIX_FILL_CELLS)" taskset -c $(RESERVE8_CPUS) $(LAYPNR) -threads 1 -exit $(CURDIR)/tests/spares/scratch_spares.tcl \
	  > $(basename $(RESERVE8_SCRATCH)).log 2>&1 || { tail -20 $(basename $(RESERVE8_SCRATCH)).log; exit 1; }
	grep -E 'FLW-0310|DPL' $(basename $(RESERVE8_SCRATCH)).log

# The engine's spare check, seen to fail on the test slice with one spare
# moved and one tie input opened.
spare-check-fault:
	cd $(dir $(RESERVE8_SCRATCH)) && SCRATCH_OUTPUT=$(RESERVE8_SCRATCH) SLICE_SCRIPTS=$(CURDIR)/flow/scripts \
	  taskset -c $(RESERVE8_CPUS) $(LAYPNR) -threads 1 -exit $(CURDIR)/tests/spares/spare_check_fault.tcl \
	  > $(basename $(RESERVE8_SCRATCH))_fault.log 2>&1 || { tail -20 $(basename $(RESERVE8_SCRATCH))_fault.log; exit 1; }
	grep -E '^spare check|FLW-0302' $(basename $(RESERVE8_SCRATCH))_fault.log
