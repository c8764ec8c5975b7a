# =============================================================================
# checks.mk : scan shift, targets and flat timing checks
# =============================================================================

BUILD_DIR     ?= $(realpath build)
CHECK_DIR     := $(BUILD_DIR)/checks
CHECK_THREADS ?= 3
CHECK_CPUS    ?= 12-14
LAYPNR        ?= $(shell command -v laypnr)
OPENROAD      ?= $(shell command -v openroad)
VERILATOR     ?= $(shell command -v verilator)
PYTHON        ?= python3

# Final results of each level's layout flow
SLICE_FINAL   ?= $(BUILD_DIR)/pnr/csu_slice/results/asap7/csu_slice/base
TOP_FINAL     ?= $(BUILD_DIR)/pnr/csu_top/results/asap7/csu_top/base
SLICE_ROUTED  ?= $(SLICE_FINAL)/6_final.v
TOP_ROUTED    ?= $(TOP_FINAL)/6_final.v
SLICE_PARASITICS ?= $(SLICE_FINAL)/6_final.spef
TOP_PARASITICS   ?= $(TOP_FINAL)/6_final.spef

STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: scan-sim scan-sim-slice scan-sim-top targets flat-timing flat-timing-slice flat-timing-top

# =============================================================================
# Scan shift simulation
# =============================================================================

SCAN_DIR   := $(CHECK_DIR)/scan
CELL_DIR   := $(SCAN_DIR)/cells
SCAN_FAULT ?=

# The platform's models are written for RVT only, so each is copied under
# the LVT and SLVT names too. Every flop and latch output gets 10 ps, because
# the clock tree's buffers take no time in the simulator either, and a flop
# on a deeper branch then sampled its neighbour's new value in the same step.
$(CELL_DIR)/.done: $(wildcard $(STDCELL_MODELS)/asap7sc7p5t_*.v)
	rm -rf $(CELL_DIR)
	mkdir -p $(CELL_DIR)
	for model in $(STDCELL_MODELS)/asap7sc7p5t_*.v; do \
	  name=$$(basename $$model .v); \
	  for vt in R L SL; do \
	    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' \
	      $$model > $(CELL_DIR)/$${name}_$$vt.v; \
	  done; \
	done
	touch $@

scan-sim-slice: CHECK_LEVEL   = csu_slice
scan-sim-slice: SCAN_NETLISTS = $(SLICE_ROUTED)
scan-sim-slice: SCAN_MODELS   = tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv
scan-sim-slice: SCAN_CHAINS   = 4
scan-sim-slice: SCAN_DEFINES  =

scan-sim-top:   CHECK_LEVEL   = csu_top
scan-sim-top:   SCAN_NETLISTS = $(TOP_ROUTED) $(SLICE_ROUTED)
scan-sim-top:   SCAN_MODELS   = tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv
scan-sim-top:   SCAN_CHAINS   = 20
scan-sim-top:   SCAN_DEFINES  = -DCSU_SCAN_TOP

# The C++ is built without optimization. On the slice that cut the build
# from ten minutes to four, and the shift took a minute instead of 20 s.
SCAN_VERILATOR_FLAGS = --binary --timing -j $(CHECK_THREADS) --top-module csu_scan_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

scan-sim: scan-sim-slice scan-sim-top

# SCAN_FAULT names a sed script that is applied to the netlists first. It
# must change them, or the run fails.
scan-sim-slice scan-sim-top: $(CELL_DIR)/.done
	@work=$(SCAN_DIR)/$(CHECK_LEVEL)$(if $(SCAN_FAULT),_fault); mkdir -p $$work; rm -f $$work/netlist_*.v; \
	index=0; changed=0; \
	for netlist in $(SCAN_NETLISTS); do \
	  test -f $$netlist || { echo "FAIL  netlist               $$netlist is missing"; exit 1; }; \
	  index=$$((index + 1)); copy=$$work/netlist_$$index.v; \
	  if [ -n "$(SCAN_FAULT)" ]; then sed -f $(SCAN_FAULT) $$netlist > $$copy; else cp $$netlist $$copy; fi; \
	  cmp -s $$netlist $$copy || changed=1; \
	done; \
	if [ -n "$(SCAN_FAULT)" ] && [ $$changed -eq 0 ]; then \
	  echo "FAIL  fault                 $(SCAN_FAULT) changed nothing"; exit 1; \
	fi; \
	echo "== chains of $(CHECK_LEVEL)$(if $(SCAN_FAULT), with $(SCAN_FAULT))"; \
	status=0; \
	$(PYTHON) scripts/scan_chains.py --top $(CHECK_LEVEL) --chains $(SCAN_CHAINS) --netlist $$work/netlist_*.v \
	  --models $(CELL_DIR)/*.v $(SCAN_MODELS) --plusargs $$work/chains.args || status=1; \
	echo "== shift simulation of $(CHECK_LEVEL)"; \
	taskset -c $(CHECK_CPUS) $(VERILATOR) $(SCAN_VERILATOR_FLAGS) $(SCAN_DEFINES) --Mdir $$work/obj -o csu_scan_sim \
	  tb/csu_scan_tb.sv $(CELL_DIR)/*.v $(SCAN_MODELS) $$work/netlist_*.v > $$work/build.log 2>&1 || \
	  { tail -20 $$work/build.log; echo "FAIL  build                 see $$work/build.log"; exit 1; }; \
	timeout 1800 taskset -c $(CHECK_CPUS) $$work/obj/csu_scan_sim +verilator+rand+reset+2 +verilator+seed+1 \
	  $$(cat $$work/chains.args) > $$work/shift.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|SCAN)' $$work/shift.log || { echo "FAIL  simulation            no result, see $$work/shift.log"; status=1; }; \
	grep -q '^SCAN PASS' $$work/shift.log || status=1; \
	exit $$status

# =============================================================================
# Targets outside sign-off
# =============================================================================

SLICE_ABSTRACT_LEF ?= $(BUILD_DIR)/pnr/csu_slice/abstract/csu_slice.lef
TARGETS_SIGNOFF    ?= $(BUILD_DIR)/signoff
SLICE_SYNTH_NETLIST ?= $(BUILD_DIR)/synth/csu_slice/csu_slice.v
TARGETS_EXTRA      ?=
# The top's DEF as handed off: the flow's own final DEF has no routing
# obstructions, so the keep-out is checked on the layout folder's.
TOP_LAYOUT_DEF     ?= $(BUILD_DIR)/layout/csu_top/final.def

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS    := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLICE_LEFS   := $(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_64x256.lef $(PLATFORM_LEF)/fakeram7_128x64.lef
TOP_LEFS     := $(CELL_LEFS) $(PLATFORM_LEF)/fakeram_256x128.lef $(SLICE_ABSTRACT_LEF)

targets:
	$(PYTHON) scripts/check_targets.py --openroad $(OPENROAD) --signoff-dir $(TARGETS_SIGNOFF) \
	  --csu_slice-synth  $(SLICE_SYNTH_NETLIST) $(TARGETS_EXTRA) \
	  --csu_slice-final  $(SLICE_ROUTED) \
	  --csu_slice-layout $(SLICE_FINAL)/6_final.def \
	  --csu_slice-lefs   "$(SLICE_LEFS)" \
	  --csu_slice-config flow/csu_slice/config.mk \
	  --csu_top-synth    $(BUILD_DIR)/synth/csu_top/csu_top.v \
	  --csu_top-final    $(TOP_ROUTED) \
	  --csu_top-layout   $(TOP_LAYOUT_DEF) \
	  --csu_top-lefs     "$(TOP_LEFS)" \
	  --csu_top-config   flow/csu_top/config.mk

# =============================================================================
# Flat timing across the hierarchy
# =============================================================================

FLAT_DIR     := $(CHECK_DIR)/flat
FLAT_CORNERS ?= slow typical fast
FLAT_FAULT   ?=

flat-timing: flat-timing-top

flat-timing-slice: CHECK_LEVEL = csu_slice
flat-timing-slice: FLAT_SDC    = constraints/csu_slice.sdc
flat-timing-top:   CHECK_LEVEL = csu_top
flat-timing-top:   FLAT_SDC    = constraints/csu_top.sdc

# Every corner runs in a session of its own. FLAT_FAULT names a patch that
# is applied to a copy of the constraints first.
flat-timing-slice flat-timing-top:
	@work=$(FLAT_DIR)/$(CHECK_LEVEL); mkdir -p $$work; \
	cp $(FLAT_SDC) $$work/constraints.sdc; \
	if [ -n "$(FLAT_FAULT)" ]; then \
	  patch -s $$work/constraints.sdc $(FLAT_FAULT) || { echo "FAIL  fault                 $(FLAT_FAULT) does not apply"; exit 1; }; \
	fi; \
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  echo "== $(CHECK_LEVEL), $$corner corner$(if $(FLAT_FAULT), with $(FLAT_FAULT))"; \
	  FLAT_LEVEL=$(CHECK_LEVEL) FLAT_CORNER=$$corner FLAT_SDC=$$work/constraints.sdc FLAT_REPORT=$$work/$$corner.rpt \
	  SLICE_NETLIST=$(SLICE_ROUTED) SLICE_SPEF=$(SLICE_PARASITICS) TOP_NETLIST=$(TOP_ROUTED) TOP_SPEF=$(TOP_PARASITICS) \
	  taskset -c $(CHECK_CPUS) $(LAYPNR) -no_init -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl \
	    > $$work/$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|flat_timing:)' $$work/$$corner.log || { echo "FAIL  $$corner                  no result, see $$work/$$corner.log"; status=1; }; \
	done; \
	exit $$status

# =============================================================================
# Slice sign-off against flat timing, by channel
# =============================================================================

# The slice is timed alone at SS by the flat timing script, with its own
# constraints and sign-off's parasitics, and its figures are set beside
# those of the flat check at the top. The script's verdict on the slice
# alone is not a check here, since the layout tool's timer reads
# call_ready's feedthrough some 40 ps worse than sign-off; the table takes
# that row from sign-off's own report, and fails where a row is missing or
# the two differ by more than 10 ps. CHANNEL_FAULT names a patch that is
# applied to a copy of the slice's constraints first.
CHANNEL_DIR ?= $(CHECK_DIR)/channels
CHANNEL_FAULT ?=

.PHONY: channel-table

channel-table:
	@mkdir -p $(CHANNEL_DIR)
	@spef=$(TARGETS_SIGNOFF)/csu_slice/parasitics/SS.spef; tsv=$(TARGETS_SIGNOFF)/csu_slice/timing/func/SS/sta.tsv; \
	test -f $$spef -a -f $$tsv || { echo "FAIL  channel table: no slice sign-off in $(TARGETS_SIGNOFF)/csu_slice"; exit 1; }; \
	test -f $(FLAT_DIR)/csu_top/slow.log || { echo "FAIL  channel table: no flat check at the top in $(FLAT_DIR)"; exit 1; }; \
	cp constraints/csu_slice.sdc $(CHANNEL_DIR)/constraints.sdc; \
	if [ -n "$(CHANNEL_FAULT)" ]; then \
	  patch -s $(CHANNEL_DIR)/constraints.sdc $(CHANNEL_FAULT) || { echo "FAIL  channel table: $(CHANNEL_FAULT) does not apply"; exit 1; }; \
	fi; \
	FLAT_LEVEL=csu_slice FLAT_CORNER=slow FLAT_SDC=$(CHANNEL_DIR)/constraints.sdc FLAT_REPORT=$(CHANNEL_DIR)/slow.rpt \
	  SLICE_NETLIST=$(SLICE_ROUTED) SLICE_SPEF=$$spef \
	  taskset -c $(CHECK_CPUS) $(LAYPNR) -no_init -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl \
	  > $(CHANNEL_DIR)/slice_slow.log 2>&1; \
	grep -q '^flat_timing: csu_slice slow' $(CHANNEL_DIR)/slice_slow.log || \
	  { echo "FAIL  channel table: the slice was not timed, see $(CHANNEL_DIR)/slice_slow.log"; exit 1; }; \
	$(PYTHON) scripts/channel_table.py --slice-log $(CHANNEL_DIR)/slice_slow.log --slice-tsv $$tsv \
	  --flat-log $(FLAT_DIR)/csu_top/slow.log | tee $(CHANNEL_DIR)/table.txt; exit $${PIPESTATUS[0]}
