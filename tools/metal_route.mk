# =============================================================================
# metal_route.mk : metal-only ECO route on laypnr, with its checks
# =============================================================================

BUILD_DIR ?= $(realpath build)
LAYPNR    ?= $(shell command -v laypnr)
PYTHON    ?= python3

METAL_ROUTE_DIR     ?= $(BUILD_DIR)/metal_route
METAL_ROUTE_INPUT   ?= $(METAL_ROUTE_DIR)/patched.def
METAL_ROUTE_NETS    ?= $(METAL_ROUTE_DIR)/touched.txt
METAL_ROUTE_START   ?= $(METAL_ROUTE_INPUT)
METAL_ROUTE_LAYERS  ?= M2-M3
METAL_ROUTE_OUT     ?= $(METAL_ROUTE_DIR)/$(METAL_ROUTE_LAYERS)
METAL_ROUTE_CPUS    ?= 12
METAL_ROUTE_THREADS ?= 1

# Every layer above the top routing layer is held, cut layers included.
SLICE_LAYER_STACK = M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
METAL_ROUTE_HELD ?= $(shell echo $(SLICE_LAYER_STACK) | sed 's/.*\<$(lastword $(subst -, ,$(METAL_ROUTE_LAYERS)))\> //' | tr ' ' ',')

# The test case: four input pins moved to other nets on revision 2's slice.
METAL_ROUTE_CASE_DEF ?= $(BUILD_DIR)/layout/csu_slice_reserve/final.def
METAL_ROUTE_EDITS    ?= $(CURDIR)/tests/cases/metal_route/edits.txt

# The GDS merge takes the flow's KLayout technology, whose LEF paths count
# from the DEF's folder. A copy with absolute paths streams a DEF from any
# folder with its signal vias.
METAL_ROUTE_OBJECTS ?= $(BUILD_DIR)/pnr/csu_slice/objects/asap7/csu_slice/base
METAL_ROUTE_LYT      = $(METAL_ROUTE_DIR)/klayout.lyt
METAL_ROUTE_GDS_CELLS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
METAL_ROUTE_LYP      = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
METAL_ROUTE_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: metal-route-case metal-route metal-route-lyt metal-route-xor

# =============================================================================
# Test case
# =============================================================================

metal-route-case:
	@test -f $(METAL_ROUTE_CASE_DEF) || { echo "metal_route.mk: no layout at $(METAL_ROUTE_CASE_DEF)"; exit 1; }
	mkdir -p $(METAL_ROUTE_DIR)
	cp $(METAL_ROUTE_CASE_DEF) $(METAL_ROUTE_DIR)/start.def
	taskset -c $(METAL_ROUTE_CPUS) $(PYTHON) scripts/def_reconnect.py $(METAL_ROUTE_DIR)/start.def \
	  $(METAL_ROUTE_EDITS) $(METAL_ROUTE_DIR)/patched.def --touched $(METAL_ROUTE_DIR)/touched.txt

# =============================================================================
# Route, stream and check
# =============================================================================

metal-route-lyt:
	@test -f $(METAL_ROUTE_OBJECTS)/klayout.lyt || { echo "metal_route.mk: no flow technology in $(METAL_ROUTE_OBJECTS)"; exit 1; }
	mkdir -p $(METAL_ROUTE_DIR)
	cp $(METAL_ROUTE_OBJECTS)/klayout_tech.lef $(METAL_ROUTE_DIR)/
	sed -e 's|<lef-files>[^<]*klayout_tech.lef</lef-files>|<lef-files>$(METAL_ROUTE_DIR)/klayout_tech.lef</lef-files>|' \
	  -e 's|<lef-files>[./]*opt/orfs/flow/|<lef-files>$(FLOW_HOME)/|g' \
	  $(METAL_ROUTE_OBJECTS)/klayout.lyt > $(METAL_ROUTE_LYT)

# A DEF that streams without its vias only warns ("Invalid via name"), so
# the run stops on any warning but the macros' empty views and the reader's
# finer database unit.
define metal_route_stream
	cd $(dir $(1)) && GDS_ALLOW_EMPTY='fakeram.*' taskset -c $(METAL_ROUTE_CPUS) klayout -zz -rd design_name=csu_slice \
	  -rd in_def=$(1) -rd in_files="$(METAL_ROUTE_GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$(2) -rd tech_file=$(METAL_ROUTE_LYT) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(2:.gds=_gds.log) 2>&1 || { tail -20 $(2:.gds=_gds.log); exit 1; }
	! grep -i 'warn' $(2:.gds=_gds.log) | grep -v -e 'Matches GDS_ALLOW_EMPTY' -e 'DEF UNITS does not match reader DBU'
endef

metal-route: metal-route-lyt
	@test -f $(METAL_ROUTE_INPUT) || { echo "metal_route.mk: no patched DEF at $(METAL_ROUTE_INPUT)"; exit 1; }
	@test -f $(METAL_ROUTE_NETS) || { echo "metal_route.mk: no touched nets at $(METAL_ROUTE_NETS)"; exit 1; }
	mkdir -p $(METAL_ROUTE_OUT)
	rm -f $(METAL_ROUTE_OUT)/routed.def $(METAL_ROUTE_OUT)/routed.gds
	METAL_ROUTE_INPUT=$(METAL_ROUTE_INPUT) METAL_ROUTE_NETS=$(METAL_ROUTE_NETS) \
	  METAL_ROUTE_LAYERS=$(METAL_ROUTE_LAYERS) METAL_ROUTE_OUTPUT=$(METAL_ROUTE_OUT)/routed.def \
	  METAL_ROUTE_TCL=$(CURDIR)/tools/metal_route_detail.tcl FLOW_HOME=$(FLOW_HOME) \
	  taskset -c $(METAL_ROUTE_CPUS) $(LAYPNR) -threads $(METAL_ROUTE_THREADS) -exit $(CURDIR)/flow/scripts/metal_route.tcl \
	  > $(METAL_ROUTE_OUT)/route.log 2>&1 || \
	  { tail -20 $(METAL_ROUTE_OUT)/route.log; rm -f $(METAL_ROUTE_OUT)/routed.def; exit 1; }
	grep -E '^metal_route: |Total wire length|violations = ' $(METAL_ROUTE_OUT)/route.log
	taskset -c $(METAL_ROUTE_CPUS) $(PYTHON) scripts/def_junctions.py $(METAL_ROUTE_OUT)/routed.def --touched $(METAL_ROUTE_NETS)
	$(call metal_route_stream,$(METAL_ROUTE_OUT)/routed.def,$(METAL_ROUTE_OUT)/routed.gds)
	DRC_DEF=$(METAL_ROUTE_OUT)/routed.def DRC_REPORT=$(METAL_ROUTE_OUT)/drc.rpt FLOW_HOME=$(FLOW_HOME) \
	  DRC_WIRING_TCL=$(CURDIR)/tools/metal_route_detail.tcl \
	  taskset -c $(METAL_ROUTE_CPUS) $(LAYPNR) -threads $(METAL_ROUTE_THREADS) -exit $(CURDIR)/flow/scripts/def_drc.tcl \
	  > $(METAL_ROUTE_OUT)/drc.log 2>&1 || { tail -20 $(METAL_ROUTE_OUT)/drc.log; exit 1; }
	grep -E '^def_drc: |DRT-99|FLW-043' $(METAL_ROUTE_OUT)/drc.log
	set -o pipefail; taskset -c $(METAL_ROUTE_CPUS) $(PYTHON) scripts/def_compare.py $(METAL_ROUTE_START) $(METAL_ROUTE_OUT)/routed.def \
	  --touched $(METAL_ROUTE_NETS) --held $(METAL_ROUTE_HELD) --lef $(METAL_ROUTE_TECH_LEF) \
	  | tee $(METAL_ROUTE_OUT)/compare.log

# The start's GDS is streamed with the same technology, so that the layers
# compare like for like.
metal-route-xor: metal-route-lyt
	@test -f $(METAL_ROUTE_OUT)/routed.gds || { echo "metal_route.mk: run metal-route first"; exit 1; }
	mkdir -p $(METAL_ROUTE_DIR)/start_gds
	$(call metal_route_stream,$(abspath $(METAL_ROUTE_START)),$(METAL_ROUTE_DIR)/start_gds/start.gds)
	set -o pipefail; taskset -c $(METAL_ROUTE_CPUS) $(PYTHON_EXE) scripts/gds_layer_xor.py $(METAL_ROUTE_DIR)/start_gds/start.gds \
	  $(METAL_ROUTE_OUT)/routed.gds --held $(METAL_ROUTE_HELD) --lyp $(METAL_ROUTE_LYP) | tee $(METAL_ROUTE_OUT)/xor.log
