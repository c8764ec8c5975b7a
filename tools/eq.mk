# =============================================================================
# eq.mk : equivalence of the placed slice netlist with the RTL
# =============================================================================

EQ_PLACED := $(EQ_DIR)/csu_slice_placed

.PHONY: eq-placed

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real build folder with every input one level below. Scan
# is compared in functional mode: scan_en is held at 0 and the scan outputs
# are taken off both sides.
eq-placed: slice-place
	rm -rf $(EQ_PLACED) && mkdir -p $(EQ_PLACED)/in
	STAGE_ODB=$(SLICE_RESULTS)/3_place.odb STAGE_NETLIST=$(EQ_PLACED)/in/csu_slice.v \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit flow/scripts/export_netlist.tcl > $(EQ_PLACED)/export.log 2>&1 \
	  || { tail -20 $(EQ_PLACED)/export.log; exit 1; }
	for lib in $(EQ_LIBS); do \
	  case $$lib in *.gz) gunzip -c $$lib > $(EQ_PLACED)/in/$$(basename $$lib .gz) ;; *) cp $$lib $(EQ_PLACED)/in/ ;; esac; \
	done
	gatesyn ref --top csu_slice $(addprefix --lib ,$(EQ_LIBS)) --threads $(TOOL_THREADS) --remove-port scan_out \
	  --findings $(EQ_PLACED)/in/findings.txt -o $(EQ_PLACED)/in/ref.v $(RTL_SOURCES) > $(EQ_PLACED)/ref.log 2>&1 \
	  || { tail -20 $(EQ_PLACED)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/csu_slice.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'csu_slice'"; \
	  echo "verilog_design2_top: 'csu_slice'"; \
	  echo "liberty_files: [$$(cd $(EQ_PLACED) && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_PLACED)/job.yaml
	cd $(EQ_PLACED) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; echo "eqcheck exit $$status"; test $$status -eq 0

# =============================================================================
# Equivalence of revision 3's patched slice with its RTL
# =============================================================================

# EQ_RESERVE8_ODB is the patched layout (or, to see the proof fail, the
# layout before the patch) and EQ_RESERVE8_RTL the folder of revision 3's
# RTL. Scan is compared in functional mode as above.
EQ_RESERVE8      := $(EQ_DIR)/csu_slice_reserve8
EQ_RESERVE8_ODB  ?= $(RESERVE8_LAYOUT)/patched.odb
EQ_RESERVE8_RTL  ?= $(BUILD_DIR)/reserve8/rtl
EQ_RESERVE8_SRCS  = $(EQ_RESERVE8_RTL)/csu_pkg.sv $(filter-out $(EQ_RESERVE8_RTL)/csu_pkg.sv,$(wildcard $(EQ_RESERVE8_RTL)/*.sv))

.PHONY: eq-reserve8

eq-reserve8:
	@test -f $(EQ_RESERVE8_ODB) || { echo "eq.mk: no layout at $(EQ_RESERVE8_ODB)"; exit 1; }
	@test -f $(EQ_RESERVE8_RTL)/csu_pkg.sv || { echo "eq.mk: no RTL in $(EQ_RESERVE8_RTL)"; exit 1; }
	rm -rf $(EQ_RESERVE8) && mkdir -p $(EQ_RESERVE8)/in
	STAGE_ODB=$(EQ_RESERVE8_ODB) STAGE_NETLIST=$(EQ_RESERVE8)/in/csu_slice.v \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit flow/scripts/export_netlist.tcl > $(EQ_RESERVE8)/export.log 2>&1 \
	  || { tail -20 $(EQ_RESERVE8)/export.log; exit 1; }
	for lib in $(EQ_LIBS); do \
	  case $$lib in *.gz) gunzip -c $$lib > $(EQ_RESERVE8)/in/$$(basename $$lib .gz) ;; *) cp $$lib $(EQ_RESERVE8)/in/ ;; esac; \
	done
	gatesyn ref --top csu_slice $(addprefix --lib ,$(EQ_LIBS)) --threads $(TOOL_THREADS) --remove-port scan_out \
	  --findings $(EQ_RESERVE8)/in/findings.txt -o $(EQ_RESERVE8)/in/ref.v $(EQ_RESERVE8_SRCS) > $(EQ_RESERVE8)/ref.log 2>&1 \
	  || { tail -20 $(EQ_RESERVE8)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/csu_slice.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'csu_slice'"; \
	  echo "verilog_design2_top: 'csu_slice'"; \
	  echo "liberty_files: [$$(cd $(EQ_RESERVE8) && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_RESERVE8)/job.yaml
	cd $(EQ_RESERVE8) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; echo "eqcheck exit $$status"; test $$status -eq 0
