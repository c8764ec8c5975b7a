# =============================================================================
# synth.mk : synthesis, cell counts and equivalence
# =============================================================================

BUILD_DIR    ?= $(realpath build)
SYNTH_DIR    := $(BUILD_DIR)/synth
EQ_DIR       := $(BUILD_DIR)/eq
TOOL_THREADS ?= 4
EQ_WALL_S    ?= 3600

SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_SOURCES   := rtl/csu_pkg.sv $(filter-out rtl/csu_pkg.sv,$(wildcard rtl/*.sv))

.PHONY: synth synth-slice synth-top counts eq-slice

# =============================================================================
# Synthesis
# =============================================================================

synth: synth-slice synth-top

synth-slice: $(SYNTH_DIR)/csu_slice/csu_slice.v
synth-top:   $(SYNTH_DIR)/csu_top/csu_top.v

$(SYNTH_DIR)/csu_slice/csu_slice.v: constraints/csu_slice.sdc
$(SYNTH_DIR)/csu_top/csu_top.v:     constraints/csu_top.sdc

$(SYNTH_DIR)/%.v: tools/synth.tcl $(RTL_SOURCES)
	mkdir -p $(dir $@)
	gatesyn tools/synth.tcl $(notdir $*) $(dir $@) $(TOOL_THREADS) > $(dir $@)synth.log 2>&1 \
	  || { tail -20 $(dir $@)synth.log; exit 1; }
	grep -E 'FLOW-04[012]|PROOF-001' $(dir $@)synth.log

# =============================================================================
# Synthesis of the late revisions
# =============================================================================

# The script reads the RTL and constraints beside its own folder, so a copy of
# it runs in each revision's patched tree (build/reserve/, build/reserve8/).
RESERVE_SYNTH  := $(RESERVE_DIR)/synth
RESERVE8_SYNTH := $(RESERVE8_DIR)/synth

.PHONY: reserve-synth reserve8-synth

$(BUILD_DIR)/%/synth/csu_slice/csu_slice.v: $(BUILD_DIR)/%/patched.stamp tools/synth.tcl constraints/csu_slice.sdc
	mkdir -p $(dir $@) $(BUILD_DIR)/$*/tools $(BUILD_DIR)/$*/constraints
	cp tools/synth.tcl $(BUILD_DIR)/$*/tools/
	cp constraints/csu_slice.sdc $(BUILD_DIR)/$*/constraints/
	gatesyn $(BUILD_DIR)/$*/tools/synth.tcl csu_slice $(dir $@) $(TOOL_THREADS) > $(dir $@)synth.log 2>&1 \
	  || { tail -20 $(dir $@)synth.log; exit 1; }
	grep -E 'FLOW-04[012]|PROOF-001' $(dir $@)synth.log

# $(call compare_netlists,FOLDER,OLD:NETLIST NEW:NETLIST) prints the cells and
# flops of both netlists, counted as in counts below, the flops that the change
# adds or removes, by name without the mapping suffix, and the slack of
# call_ready and of the worst refuse_q input in each, by ideal clocks. Its lists
# and reports are written to FOLDER.
define compare_netlists
@for netlist in $(2); do \
  awk -v name=$${netlist%%:*} -v list=$(1)/$${netlist%%:*}.flops \
      '/^ *[A-Za-z0-9_]+_ASAP7_75t_[LRS]+L? / || /^ *fakeram/ { \
         total++; \
         if ($$1 ~ /^(DFF|SDF)/) { flops++; reg = $$2; sub(/^\\/, "", reg); sub(/\$$_.*$$/, "", reg); print reg > list; } } \
       END { printf "%-8s cells %6d  flops %5d\n", name, total, flops }' $${netlist#*:} || exit 1; \
  LC_ALL=C sort -o $(1)/$${netlist%%:*}.flops $(1)/$${netlist%%:*}.flops; \
done
@echo "flops added:";   LC_ALL=C comm -13 $(1)/$(call revision_name,1,$(2)).flops $(1)/$(call revision_name,2,$(2)).flops | sed 's/^/  /'
@echo "flops removed:"; LC_ALL=C comm -23 $(1)/$(call revision_name,1,$(2)).flops $(1)/$(call revision_name,2,$(2)).flops | sed 's/^/  /'
@for netlist in $(2); do \
  report=$(1)/$${netlist%%:*}_refusal.rpt; \
  gatesyn -e "read_liberty {$(EQ_LIBS)}" "read_verilog $${netlist#*:}" "link_design -as_written csu_slice" \
    "read_sdc -read_dir /opt/signoff constraints/csu_slice.sdc" \
    "report_checks -to call_ready > $$report" \
    "report_checks -to [get_pins -hierarchical *refuse_q*/D] >> $$report" > $$report.log 2>&1 \
    || { tail -5 $$report.log; exit 1; }; \
  test $$(grep -c '^Endpoint' $$report) -eq 2 || { echo "$@: $$report is incomplete"; exit 1; }; \
  grep '^Endpoint' $$report | sed "s/^/$${netlist%%:*}: /"; \
done
endef

revision_name = $(firstword $(subst :, ,$(word $(1),$(2))))

# Revision 2 against the base. The base netlist is made only if it is
# missing, because a layout flow may be reading it.
reserve-synth: $(RESERVE_SYNTH)/csu_slice/csu_slice.v | $(SYNTH_DIR)/csu_slice/csu_slice.v
	$(call compare_netlists,$(RESERVE_SYNTH),base:$(SYNTH_DIR)/csu_slice/csu_slice.v reserve:$(RESERVE_SYNTH)/csu_slice/csu_slice.v)

# Revision 3 against revision 2, on which its change is made
reserve8-synth: $(RESERVE8_SYNTH)/csu_slice/csu_slice.v $(RESERVE_SYNTH)/csu_slice/csu_slice.v
	$(call compare_netlists,$(RESERVE8_SYNTH),reserve:$(RESERVE_SYNTH)/csu_slice/csu_slice.v reserve8:$(RESERVE8_SYNTH)/csu_slice/csu_slice.v)

# =============================================================================
# Cell counts
# =============================================================================

# Cells are counted from the flat netlist. Registers keep the path of their
# unit, but most logic gates get made-up names, so only flops are split by
# unit.
counts: $(SYNTH_DIR)/csu_slice/csu_slice.v $(SYNTH_DIR)/csu_top/csu_top.v
	@for netlist in $^; do \
	  echo "== $$netlist"; \
	  awk '/^ *[A-Za-z0-9_]+_ASAP7_75t_[LRS]+L? / || /^ *fakeram|^ *csu_slice / { \
	         cell = $$1; name = $$2; sub(/^\\/, "", name); \
	         unit = (index(name, ".") ? substr(name, 1, index(name, ".") - 1) : "(top)"); \
	         total++; \
	         if (cell ~ /^(DFF|SDF)/) { flops++; units[unit]++; } \
	         if (cell ~ /_ASAP7_75t_SL$$/) slvt++; \
	         if (cell ~ /^(fakeram|csu_slice)/) macros++; } \
	       END { printf "cells %d  flops %d  macros %d  slvt %d (%.1f%%)\n", total, flops, macros, slvt, 100 * slvt / total; \
	             for (u in units) printf "  flops in %-24s %7d\n", u, units[u] }' $$netlist | sort -k1,1r; \
	done

# =============================================================================
# Equivalence, slice netlist against RTL
# =============================================================================

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real build folder with every input one level below.
EQ_SLICE := $(EQ_DIR)/csu_slice
EQ_LIBS  := $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
            $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(SYNTH_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)) \
            $(SYNTH_LIB_DIR)/fakeram7_64x256.lib $(SYNTH_LIB_DIR)/fakeram7_128x64.lib

eq-slice: $(SYNTH_DIR)/csu_slice/csu_slice.v
	rm -rf $(EQ_SLICE) && mkdir -p $(EQ_SLICE)/in
	cp $(SYNTH_DIR)/csu_slice/csu_slice.v $(EQ_SLICE)/in/
	cp -r $(SYNTH_DIR)/csu_slice/stages $(EQ_SLICE)/in/stages
	for lib in $(EQ_LIBS); do \
	  case $$lib in *.gz) gunzip -c $$lib > $(EQ_SLICE)/in/$$(basename $$lib .gz) ;; *) cp $$lib $(EQ_SLICE)/in/ ;; esac; \
	done
	gatesyn ref --top csu_slice $(addprefix --lib ,$(EQ_LIBS)) --threads $(TOOL_THREADS) \
	  --findings $(EQ_SLICE)/in/findings.txt -o $(EQ_SLICE)/in/ref.v $(RTL_SOURCES) > $(EQ_SLICE)/ref.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/csu_slice.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'csu_slice'"; \
	  echo "verilog_design2_top: 'csu_slice'"; \
	  echo "liberty_files: [$$(cd $(EQ_SLICE) && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_SLICE)/job.yaml
	cd $(EQ_SLICE) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; echo "eqcheck exit $$status"; test $$status -eq 0
