# =============================================================================
# Makefile : CSU build, checks and sign-off
# =============================================================================

SHELL := /bin/bash

# build/ is a link to a cache folder on a work machine and a plain folder in
# a fresh checkout
$(shell mkdir -p build)
BUILD_DIR := $(realpath build)
export BUILD_DIR

include eco/patched_copy.mk
include eco/reserve.mk
include eco/reserve8.mk
include tools/synth.mk
include tools/pnr.mk
include tools/reserve_eco.mk
include tools/reserve8_eco.mk
include tools/pnr_top.mk
include tools/reserve_top.mk
include tools/sim.mk
include tools/eq.mk
include tools/checks.mk
include tools/handoff.mk
include tools/metal_route.mk
include tools/reserve8_finish.mk

SIGNOFF_CORES ?= 8
SIGNOFF_OUT   := build/signoff
# SIGNOFF_FLAGS=--release makes each level's run of make signoff a release
# run, which refuses --only and --record.
SIGNOFF_FLAGS ?=

.PHONY: ci ci-steps bench-ci bench-reserve-ci bench-reserve8-ci loop-paths signoff-base signoff-reserve layout-reserve layout-top-reserve signoff-slice-reserve signoff-top-reserve targets-reserve scan-sim-reserve flat-timing-reserve xprop-reserve channel-table-reserve layout-reserve8 layout-top-reserve8 signoff-reserve8 signoff-slice-reserve8 signoff-top-reserve8 targets-reserve8 scan-sim-reserve8 flat-timing-reserve8 xprop-reserve8 channel-table-reserve8 early floorplan-check monitor-drop signoff signoff-slice signoff-top layout-slice layout-top clean-signoff

# Each layout flow starts from its level's synthesized netlist
slice-netlist: $(SYNTH_DIR)/csu_slice/csu_slice.v
top-netlist:   $(SYNTH_DIR)/csu_top/csu_top.v

# =============================================================================
# Continuous integration
# =============================================================================

# The README's test command. Every step must pass. The bench and mutants run
# beside the slice's layout flow, which have no input in common. Each step
# that ends without error is written to the step list, and the result line
# counts that list against the steps asked for.
CI_STEPS := bench-ci bench-reserve-ci bench-reserve8-ci slice-place eq-placed early floorplan-check xprop
CI_LIST  := build/ci_steps.txt

ci:
	@rm -f $(CI_LIST)
	$(MAKE) -j3 ci-steps
	@passed=$$(sort -u $(CI_LIST) | wc -l); \
	  echo "ci: $$passed of $(words $(CI_STEPS)) steps passed: $$(sort -u $(CI_LIST) | tr '\n' ' ')"; \
	  test $$passed -eq $(words $(CI_STEPS))

ci-steps: $(addprefix ci-step-,$(CI_STEPS))

ci-step-%: %
	@echo $* >> $(CI_LIST)

bench-ci:
	signoff run signoff/csu_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-top
	signoff run signoff/csu_slice.toml -j $(SIGNOFF_CORES) --only lock,design --out $(SIGNOFF_OUT)/ci-slice

# Revision 2's bench runs on the patched copy of the RTL and bench.
bench-reserve-ci: reserve-copy
	signoff run signoff/csu_top_reserve.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-top-reserve

# Revision 3's bench runs on its own copy, revision 2's patches with its own
# on top.
bench-reserve8-ci: reserve8-copy
	signoff run signoff/csu_top_reserve8.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-top-reserve8

early: slice-place synth-top
	signoff run signoff/csu_slice.toml -j $(SIGNOFF_CORES) --early $(SLICE_RESULTS)/3_place.def
	signoff run signoff/csu_top.toml -j $(SIGNOFF_CORES) --early $(SYNTH_DIR)/csu_top/csu_top.v

floorplan-check: slice-place
	LEVEL=csu_slice CHAINS=1 DEF=$(SLICE_RESULTS)/3_place.def FLOW_CONFIG=flow/csu_slice/config.mk \
	  LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef" \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# =============================================================================
# Sign-off
# =============================================================================

# Both revisions of both levels, then the project's own checks on each. The
# top's sign-off reads the slice's own sign-off report (its power and the
# levels check), so each level's run follows its slice's. The channel tables
# come last, so that a miss there leaves every other check run.
signoff: signoff-base signoff-reserve signoff-reserve8
	$(MAKE) channel-table
	$(MAKE) channel-table-reserve
	$(MAKE) channel-table-reserve8

signoff-base: signoff-slice signoff-top
	$(MAKE) targets scan-sim flat-timing xprop

signoff-reserve: signoff-slice-reserve signoff-top-reserve
	$(MAKE) targets-reserve scan-sim-reserve flat-timing-reserve xprop-reserve

signoff-reserve8: signoff-slice-reserve8 signoff-top-reserve8
	$(MAKE) targets-reserve8 scan-sim-reserve8 flat-timing-reserve8 xprop-reserve8

# The slice's final layout is the routed one after the scripted closure fixes, handed
# off with its views; the top is laid out on those views.
layout-slice:
	$(MAKE) slice-final
	$(MAKE) slice-fix
	$(MAKE) slice-fix-results
	$(MAKE) slice-handoff

layout-top: layout-slice
	$(MAKE) top-final
	$(MAKE) top-handoff

signoff-slice: layout-slice
	signoff run signoff/csu_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top: signoff-slice layout-top
	signoff run signoff/csu_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Revision 2: the frame reserve ECO on the base revision's routed slice, and
# the base revision's top merged with the ECO slice.
layout-reserve: layout-slice
	$(MAKE) reserve-synth
	$(MAKE) slice-reserve-eco
	$(MAKE) slice-reserve-handoff

layout-top-reserve: layout-reserve layout-top
	$(MAKE) top-reserve

signoff-slice-reserve: layout-reserve
	signoff run signoff/csu_slice_reserve.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top-reserve: signoff-slice-reserve layout-top-reserve
	signoff run signoff/csu_top_reserve.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Revision 3: the eight-frame reserve in metal only on revision 2's routed
# slice, and the base revision's top merged with that slice.
layout-reserve8: layout-reserve
	$(MAKE) reserve8-synth
	$(MAKE) slice-reserve8-eco
	$(MAKE) slice-reserve8-route
	$(MAKE) slice-reserve8-finish

layout-top-reserve8: layout-reserve8 layout-top
	$(MAKE) top-reserve8

signoff-slice-reserve8: layout-reserve8
	signoff run signoff/csu_slice_reserve8.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top-reserve8: signoff-slice-reserve8 layout-top-reserve8
	signoff run signoff/csu_top_reserve8.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The own checks of revision 2 read its slice and the base top, and write
# their own folder.
RESERVE_CHECKS = CHECK_DIR=$(BUILD_DIR)/checks_reserve SLICE_FINAL=$(RESERVE_RESULTS) \
  SLICE_ABSTRACT_LEF=$(RESERVE_LAYOUT)/csu_slice.lef TARGETS_SIGNOFF=$(BUILD_DIR)/signoff/reserve \
  TOP_LAYOUT_DEF=$(BUILD_DIR)/layout/csu_top_reserve/final.def

targets-reserve:
	mkdir -p $(BUILD_DIR)/signoff/reserve
	ln -sfn ../csu_slice_reserve $(BUILD_DIR)/signoff/reserve/csu_slice
	ln -sfn ../csu_top_reserve $(BUILD_DIR)/signoff/reserve/csu_top
	$(MAKE) targets $(RESERVE_CHECKS) SLICE_SYNTH_NETLIST=$(RESERVE_SYNTH)/csu_slice/csu_slice.v \
	  TARGETS_EXTRA="--eco-report $(BUILD_DIR)/signoff/csu_slice_reserve/report.json"

scan-sim-reserve:
	$(MAKE) scan-sim $(RESERVE_CHECKS)

channel-table-reserve:
	$(MAKE) channel-table $(RESERVE_CHECKS)

flat-timing-reserve:
	$(MAKE) flat-timing $(RESERVE_CHECKS)

xprop-reserve: reserve-copy
	$(MAKE) xprop XPROP_DIR=$(BUILD_DIR)/xprop_reserve \
	  XPROP_FILES="$(RESERVE_DIR)/rtl/csu_pkg.sv $(filter-out %/csu_pkg.sv,$(wildcard $(RESERVE_DIR)/rtl/*.sv)) $(wildcard tb/models/*.sv) $(RESERVE_DIR)/tb/csu_xprop_tb.sv"

# The own checks of revision 3, as those of revision 2; the spares that its
# patch took are read from the patch step's report.
RESERVE8_CHECKS = CHECK_DIR=$(BUILD_DIR)/checks_reserve8 SLICE_FINAL=$(RESERVE8_RESULTS) \
  SLICE_ABSTRACT_LEF=$(RESERVE8_LAYOUT)/csu_slice.lef TARGETS_SIGNOFF=$(BUILD_DIR)/signoff/reserve8 \
  TOP_LAYOUT_DEF=$(BUILD_DIR)/layout/csu_top_reserve8/final.def

targets-reserve8:
	mkdir -p $(BUILD_DIR)/signoff/reserve8
	ln -sfn ../csu_slice_reserve8 $(BUILD_DIR)/signoff/reserve8/csu_slice
	ln -sfn ../csu_top_reserve8 $(BUILD_DIR)/signoff/reserve8/csu_top
	SPARE_PATCH_REPORT=$(RESERVE8_LAYOUT)/patched.rpt $(MAKE) targets $(RESERVE8_CHECKS) SLICE_SYNTH_NETLIST=$(RESERVE8_SYNTH)/csu_slice/csu_slice.v

scan-sim-reserve8:
	$(MAKE) scan-sim $(RESERVE8_CHECKS)

channel-table-reserve8:
	$(MAKE) channel-table $(RESERVE8_CHECKS)

flat-timing-reserve8:
	$(MAKE) flat-timing $(RESERVE8_CHECKS)

xprop-reserve8: reserve8-copy
	$(MAKE) xprop XPROP_DIR=$(BUILD_DIR)/xprop_reserve8 \
	  XPROP_FILES="$(RESERVE8_DIR)/rtl/csu_pkg.sv $(filter-out %/csu_pkg.sv,$(wildcard $(RESERVE8_DIR)/rtl/*.sv)) $(wildcard tb/models/*.sv) $(RESERVE8_DIR)/tb/csu_xprop_tb.sv"

# The two one-cycle loops' worst paths at SS, on each revision's signed-off
# slice with sign-off's parasitics.
LOOP_REVISIONS := base:csu_slice reserve:csu_slice_reserve reserve8:csu_slice_reserve8

loop-paths:
	@for pair in $(LOOP_REVISIONS); do \
	  revision=$${pair%%:*}; config=$${pair#*:}; \
	  netlist=$(SIGNOFF_OUT)/$$config/layout/final.v; spef=$(SIGNOFF_OUT)/$$config/parasitics/SS.spef; \
	  test -f $$netlist -a -f $$spef || { echo "loop-paths: no sign-off layout of $$config"; exit 1; }; \
	  NETLIST=$$netlist SPEF=$$spef SDC_FILE=constraints/csu_slice.sdc FLOW_HOME=$(FLOW_HOME) \
	    sta -exit scripts/loop_paths.tcl > build/loop_paths_$$revision.log 2>&1 || \
	    { tail -5 build/loop_paths_$$revision.log; exit 1; }; \
	  grep '^loop' build/loop_paths_$$revision.log | sed "s/^/$$revision: /"; \
	done

# =============================================================================
# Drop at the monitor's hole
# =============================================================================

# The routed top's static drop with a stand-in for the monitor in its hole,
# once for each power in MONITOR_MWS. The slices and record banks draw the
# power that sign-off read on release 1.1 (41.084 and 7.30 mW), not the
# 5 mW a bank of the CSU Specification, section 8, because the banks stand
# 12 um from the hole and set much of its drop. The top's own cells draw
# nothing. Sheet and via resistances are sign-off's, and the bumps those
# that the top's grid step writes.
MONITOR_DROP_DIR       ?= $(BUILD_DIR)/checks/monitor_drop
MONITOR_DROP_DEF       ?= $(BUILD_DIR)/layout/csu_top/final.def
MONITOR_DROP_TOP_LEF   ?= $(BUILD_DIR)/layout/csu_top/csu_top.lef
MONITOR_DROP_SLICE_LEF ?= $(BUILD_DIR)/layout/csu_slice/csu_slice.lef
MONITOR_DROP_BUMPS     ?= $(BUILD_DIR)/pnr/csu_top/results/asap7/csu_top/base
MONITOR_DROP_CPU       ?= 12
MONITOR_MWS            ?= 0 2
MONITOR_SLICE_MW       ?= 41.084
MONITOR_BANK_MW        ?= 7.30
GRID_OHMS := M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 \
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3

# Each run must print three figures for each rail, or the target fails.
monitor-drop:
	@for input in $(MONITOR_DROP_DEF) $(MONITOR_DROP_TOP_LEF) $(MONITOR_DROP_SLICE_LEF) \
	    $(MONITOR_DROP_BUMPS)/bumps_VDD.vsrc $(MONITOR_DROP_BUMPS)/bumps_VSS.vsrc; do \
	  test -f $$input || { echo "monitor-drop: no $$input"; exit 1; }; \
	done
	@test -n "$(FLOW_HOME)" || { echo "monitor-drop: FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(MONITOR_DROP_DIR)
	@rm -f $(MONITOR_DROP_DIR)/summary.txt
	@for power in $(MONITOR_MWS); do \
	  out=$(MONITOR_DROP_DIR)/monitor_$${power}mW; \
	  DEF=$(MONITOR_DROP_DEF) TOP_LEF=$(MONITOR_DROP_TOP_LEF) SLICE_LEF=$(MONITOR_DROP_SLICE_LEF) \
	  BUMPS=$(MONITOR_DROP_BUMPS) SLICE_MW=$(MONITOR_SLICE_MW) BANK_MW=$(MONITOR_BANK_MW) \
	  MONITOR_MW=$$power NETS="VDD VSS" OUT=$$out IDEAL="" OHMS="$(GRID_OHMS)" FLOW_HOME=$(FLOW_HOME) \
	    taskset -c $(MONITOR_DROP_CPU) openroad -no_init -threads 1 -exit scripts/grid_drop.tcl \
	    > $$out.log 2>&1 || { tail -5 $$out.log; exit 1; }; \
	  test $$(grep -c '^drop ' $$out.log) -eq 6 || { echo "monitor-drop: $$out.log lacks figures"; exit 1; }; \
	  grep '^drop ' $$out.log | sed "s/^/$$power mW  /" >> $(MONITOR_DROP_DIR)/summary.txt; \
	done
	@cat $(MONITOR_DROP_DIR)/summary.txt

clean-signoff:
	rm -rf $(SIGNOFF_OUT)
