# =============================================================================
# Makefile : CSU build, checks and sign-off
# =============================================================================

SHELL := /bin/bash

# build/ is a link to a cache folder on a work machine and a plain folder in
# a fresh checkout
$(shell mkdir -p build)
BUILD_DIR := $(realpath build)
export BUILD_DIR

include eco/reserve.mk
include tools/synth.mk
include tools/pnr.mk
include tools/pnr_top.mk
include tools/sim.mk
include tools/eq.mk
include tools/checks.mk
include tools/handoff.mk

SIGNOFF_CORES ?= 8
SIGNOFF_OUT   := build/signoff

.PHONY: ci ci-steps bench-ci bench-reserve-ci early floorplan-check signoff signoff-slice signoff-top layout-slice layout-top clean-signoff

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
CI_STEPS := bench-ci bench-reserve-ci slice-place eq-placed early floorplan-check xprop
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

signoff: signoff-slice signoff-top targets scan-sim flat-timing xprop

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
	signoff run signoff/csu_slice.toml -j $(SIGNOFF_CORES)

signoff-top: signoff-slice layout-top
	signoff run signoff/csu_top.toml -j $(SIGNOFF_CORES)

clean-signoff:
	rm -rf $(SIGNOFF_OUT)
