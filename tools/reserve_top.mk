# =============================================================================
# reserve_top.mk : top of revision 2, base layout with the ECO slice
# =============================================================================

# Revision 2 changes the slice only. The top keeps the base revision's
# routed layout, netlist and parasitics, and its GDS is merged again with
# the ECO slice's GDS. The merge reads the DEF from the flow's results
# folder, because the technology's LEF paths count from the DEF's folder.
TOP_RESERVE_LAYOUT := $(BUILD_DIR)/layout/csu_top_reserve
TOP_BASE_LAYOUT    := $(BUILD_DIR)/layout/csu_top
TOP_RESERVE_LYT     = $(TOP_WORK)/objects/asap7/csu_top/base/klayout.lyt
TOP_GDS_CELLS       = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: top-reserve

# $(1) the slice's layout folder, $(2) the top's folder to write. The top
# of each later revision is the base top with that revision's slice.
define top_with_slice
	@for stem in def odb v spef; do \
	  test -f $(TOP_BASE_LAYOUT)/final.$$stem || { echo "reserve_top.mk: no $(TOP_BASE_LAYOUT)/final.$$stem"; exit 1; }; \
	done
	@test -f $(1)/final.gds || { echo "reserve_top.mk: no slice GDS in $(1); run the slice's change first"; exit 1; }
	@test -f $(TOP_RESERVE_LYT) || { echo "reserve_top.mk: no top KLayout technology at $(TOP_RESERVE_LYT)"; exit 1; }
	mkdir -p $(2)
	for stem in def odb v spef; do cp $(TOP_BASE_LAYOUT)/final.$$stem $(2)/final.$$stem; done
	cmp -s $(TOP_WORK)/results/asap7/csu_top/base/6_final.odb $(TOP_BASE_LAYOUT)/final.odb || \
	  { echo "reserve_top.mk: the top's flow results differ from its hand-off"; exit 1; }
	cd $(TOP_WORK)/results/asap7/csu_top/base && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=csu_top \
	  -rd in_def=$(TOP_WORK)/results/asap7/csu_top/base/6_final.def -rd in_files="$(TOP_GDS_CELLS) $(1)/final.gds" \
	  -rd seal_file="" -rd out_file=$(2)/final.gds -rd tech_file=$(TOP_RESERVE_LYT) \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(2)/merge.log 2>&1 || \
	  { tail -20 $(2)/merge.log; rm -f $(2)/final.gds; exit 1; }
	grep -E 'orphan|ERROR' $(2)/merge.log || true
endef

top-reserve:
	$(call top_with_slice,$(RESERVE_LAYOUT),$(TOP_RESERVE_LAYOUT))
