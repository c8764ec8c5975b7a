# =============================================================================
# handoff.mk : integration views of both revisions on laypnr
# =============================================================================

BUILD_DIR       ?= $(realpath build)
HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_CPUS    ?= 8-14
HANDOFF_THREADS ?= 4
LAYPNR          ?= $(shell command -v laypnr)

HANDOFF_REVISIONS := base reserve reserve8

# =============================================================================
# Inputs by revision and level
# =============================================================================

# Each level is handed off from its layout folder and from the sign-off run
# on that layout, whose extracted parasitics are the reference. Revision 2
# (frame reserve) carries the ECO's script and RTL patch with its slice.
HANDOFF_LAYOUT_base_csu_slice    ?= $(BUILD_DIR)/layout/csu_slice
HANDOFF_LAYOUT_base_csu_top      ?= $(BUILD_DIR)/layout/csu_top
HANDOFF_LAYOUT_reserve_csu_slice ?= $(BUILD_DIR)/layout/csu_slice_reserve
HANDOFF_LAYOUT_reserve_csu_top   ?= $(BUILD_DIR)/layout/csu_top_reserve
HANDOFF_LAYOUT_reserve8_csu_slice ?= $(BUILD_DIR)/layout/csu_slice_reserve8
HANDOFF_LAYOUT_reserve8_csu_top   ?= $(BUILD_DIR)/layout/csu_top_reserve8

HANDOFF_SIGNOFF_base_csu_slice    ?= $(BUILD_DIR)/signoff/csu_slice
HANDOFF_SIGNOFF_base_csu_top      ?= $(BUILD_DIR)/signoff/csu_top
HANDOFF_SIGNOFF_reserve_csu_slice ?= $(BUILD_DIR)/signoff/csu_slice_reserve
HANDOFF_SIGNOFF_reserve_csu_top   ?= $(BUILD_DIR)/signoff/csu_top_reserve
HANDOFF_SIGNOFF_reserve8_csu_slice ?= $(BUILD_DIR)/signoff/csu_slice_reserve8
HANDOFF_SIGNOFF_reserve8_csu_top   ?= $(BUILD_DIR)/signoff/csu_top_reserve8

HANDOFF_ECO_REVISIONS       := reserve reserve8
HANDOFF_ECO_SCRIPTS_reserve ?= $(wildcard $(CURDIR)/eco/*.tcl)
HANDOFF_ECO_PATCHES_reserve ?= $(wildcard $(CURDIR)/eco/*.patch)

HANDOFF_SLICE_TARGETS := $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision)-csu_slice)
HANDOFF_TOP_TARGETS   := $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision)-csu_top)

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS)) $(HANDOFF_SLICE_TARGETS) $(HANDOFF_TOP_TARGETS)

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

handoff-base:    handoff-base-csu_slice handoff-base-csu_top
handoff-reserve: handoff-reserve-csu_slice handoff-reserve-csu_top
handoff-reserve8: handoff-reserve8-csu_slice handoff-reserve8-csu_top

# =============================================================================
# Shared steps
# =============================================================================

# $(1) revision, $(2) level
handoff_out    = $(HANDOFF_DIR)/$(1)/$(2)
handoff_part   = $(HANDOFF_DIR)/$(1)/$(2).part
handoff_inputs = $(HANDOFF_DIR)/$(1)/$(2).inputs
handoff_logs   = $(HANDOFF_DIR)/logs/$(1)/$(2)

handoff_layout_files  = final.gds final.v final.def final.odb
handoff_signoff_files = report.json parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef
handoff_slice_views   = csu_slice.lef csu_slice_slow.lib csu_slice_typical.lib csu_slice_fast.lib

# A revision with an ECO that has no script or no patch yet names the
# pattern, which the input check then reports as missing.
handoff_eco = $(if $(filter $(1),$(HANDOFF_ECO_REVISIONS)),\
  $(or $(HANDOFF_ECO_SCRIPTS_$(1)),$(CURDIR)/eco/*.tcl) $(or $(HANDOFF_ECO_PATCHES_$(1)),$(CURDIR)/eco/*.patch))

# The earlier folder goes first, so that a failed run leaves none behind.
# Every missing input is named before the target fails.
# $(3) input files
define handoff_check
rm -rf $(call handoff_out,$(1),$(2)) $(call handoff_part,$(1),$(2)) $(call handoff_inputs,$(1),$(2)); \
missing=0; \
for file in $(3); do \
  test -s $$file || { echo "handoff.mk: $(1) $(2): no $$file"; missing=$$((missing + 1)); }; \
done; \
if [ $$missing -gt 0 ]; then \
  echo "handoff.mk: $(1) $(2): $$missing inputs missing, nothing handed off"; exit 1; \
fi
endef

# The inputs are copied first and used from the copy, because the layout and
# sign-off folders may be rewritten by a run while the views are made.
# $(3) destination below the copy, $(4) files
define handoff_take
mkdir -p $(call handoff_inputs,$(1),$(2))/$(3); \
cp -p $(4) $(call handoff_inputs,$(1),$(2))/$(3)/
endef

# Sign-off's record holds the hash of every file that it read. A layout or
# a view that it did not read has parasitics that may not belong to it.
# $(3) files to find in the record
define handoff_signed
for file in $(3); do \
  hash=$$(sha256sum < $$file | cut -d' ' -f1); \
  grep -q "\"$$hash\"" $(call handoff_inputs,$(1),$(2))/signoff/report.json || { \
    echo "handoff.mk: $(1) $(2): its sign-off did not read this $$(basename $$file); run sign-off again on the layout"; \
    rm -rf $(call handoff_inputs,$(1),$(2)); exit 1; }; \
done
endef

# Every level carries a list of its spare cells (instance, kind, place,
# cluster), written from its final DEF.
define handoff_common
mkdir -p $(call handoff_part,$(1),$(2)) $(call handoff_logs,$(1),$(2)); \
python3 $(CURDIR)/scripts/spare_list.py $(call handoff_inputs,$(1),$(2))/layout/final.def > $(call handoff_part,$(1),$(2))/$(2)_spares.csv; \
cp $(call handoff_inputs,$(1),$(2))/layout/final.gds $(call handoff_part,$(1),$(2))/$(2).gds; \
cp $(call handoff_inputs,$(1),$(2))/layout/final.v $(call handoff_part,$(1),$(2))/$(2).v; \
for tag in SS TT FF; do \
  cp $(call handoff_inputs,$(1),$(2))/signoff/$$tag.spef $(call handoff_part,$(1),$(2))/$(2)_$$tag.spef; \
done
endef

# The constraints are written out as the session reads them in each mode,
# with every port delay tied to its reference register.
# $(3) SRAM libraries, $(4) further settings of the session
define handoff_sdc
for mode in func shift; do \
  ( cd $(call handoff_logs,$(1),$(2)) && env -u CSU_SDC_VIEW SIGNOFF_MODE=$$mode FLOW_HOME=$(FLOW_HOME) \
    SDC_LEVEL=$(2) SDC_LAYOUT=$(call handoff_inputs,$(1),$(2))/layout SDC_SPEF_DIR=$(call handoff_part,$(1),$(2)) \
    SDC_MACROS="$(3)" $(4) SDC_FILE=$(CURDIR)/constraints/$(2).sdc SDC_OUT=$(call handoff_part,$(1),$(2))/$(2)_$$mode.sdc \
    taskset -c $(HANDOFF_CPUS) $(LAYPNR) -threads $(HANDOFF_THREADS) -exit $(CURDIR)/flow/scripts/write_mode_sdc.tcl \
    > sdc_$$mode.log 2>&1 ) || { tail -20 $(call handoff_logs,$(1),$(2))/sdc_$$mode.log; exit 1; }; \
  test -s $(call handoff_part,$(1),$(2))/$(2)_$$mode.sdc || { \
    echo "handoff.mk: $(1) $(2): no $$mode constraints written, see $(call handoff_logs,$(1),$(2))/sdc_$$mode.log"; exit 1; }; \
done
endef

define handoff_finish
cd $(call handoff_part,$(1),$(2)) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS; \
mv $(call handoff_part,$(1),$(2)) $(call handoff_out,$(1),$(2)); \
rm -rf $(call handoff_inputs,$(1),$(2)); \
echo "handoff.mk: $(1) $(2) handed off to $(call handoff_out,$(1),$(2))"; \
ls $(call handoff_out,$(1),$(2))
endef

# =============================================================================
# Slice
# =============================================================================

# The slice's LEF and timing views come from its layout flow, one corner a
# session, and are renamed by corner.
$(HANDOFF_SLICE_TARGETS): handoff-%-csu_slice:
	@$(call handoff_check,$*,csu_slice,$(addprefix $(HANDOFF_LAYOUT_$*_csu_slice)/,$(handoff_layout_files) $(handoff_slice_views)) \
	  $(addprefix $(HANDOFF_SIGNOFF_$*_csu_slice)/,$(handoff_signoff_files)) $(call handoff_eco,$*))
	@$(call handoff_take,$*,csu_slice,layout,$(addprefix $(HANDOFF_LAYOUT_$*_csu_slice)/,$(handoff_layout_files) $(handoff_slice_views)))
	@$(call handoff_take,$*,csu_slice,signoff,$(addprefix $(HANDOFF_SIGNOFF_$*_csu_slice)/,$(handoff_signoff_files)))
	@$(call handoff_signed,$*,csu_slice,$(call handoff_inputs,$*,csu_slice)/layout/final.def)
	@$(call handoff_common,$*,csu_slice)
	@cp $(call handoff_inputs,$*,csu_slice)/layout/csu_slice.lef $(call handoff_part,$*,csu_slice)/
	@for pair in slow:SS typical:TT fast:FF; do \
	  cp $(call handoff_inputs,$*,csu_slice)/layout/csu_slice_$${pair%:*}.lib $(call handoff_part,$*,csu_slice)/csu_slice_$${pair#*:}.lib; \
	done
	@$(call handoff_sdc,$*,csu_slice,fakeram7_64x256 fakeram7_128x64)
	@$(if $(call handoff_eco,$*),mkdir -p $(call handoff_part,$*,csu_slice)/eco && \
	  cp $(call handoff_eco,$*) $(call handoff_part,$*,csu_slice)/eco/)
	@$(call handoff_finish,$*,csu_slice)

# =============================================================================
# Top
# =============================================================================

# The top's views are written here from its final layout, on the slice
# views of the same revision, one corner a session. Its sign-off must have
# read those slice views and the slice's GDS.
handoff_slice_parts = $(addprefix $(HANDOFF_LAYOUT_$(1)_csu_slice)/,final.gds $(handoff_slice_views))

$(HANDOFF_TOP_TARGETS): handoff-%-csu_top:
	@$(call handoff_check,$*,csu_top,$(addprefix $(HANDOFF_LAYOUT_$*_csu_top)/,$(handoff_layout_files)) \
	  $(addprefix $(HANDOFF_SIGNOFF_$*_csu_top)/,$(handoff_signoff_files)) $(call handoff_slice_parts,$*))
	@$(call handoff_take,$*,csu_top,layout,$(addprefix $(HANDOFF_LAYOUT_$*_csu_top)/,$(handoff_layout_files)))
	@$(call handoff_take,$*,csu_top,signoff,$(addprefix $(HANDOFF_SIGNOFF_$*_csu_top)/,$(handoff_signoff_files)))
	@$(call handoff_take,$*,csu_top,slice,$(call handoff_slice_parts,$*))
	@$(call handoff_signed,$*,csu_top,$(call handoff_inputs,$*,csu_top)/layout/final.def \
	  $(addprefix $(call handoff_inputs,$*,csu_top)/slice/,final.gds $(handoff_slice_views)))
	@$(call handoff_common,$*,csu_top)
	@for pair in slow:SS typical:TT fast:FF; do \
	  corner=$${pair%:*}; tag=$${pair#*:}; \
	  ( cd $(call handoff_logs,$*,csu_top) && VIEW_CORNER=$$corner TOP_LAYOUT=$(call handoff_inputs,$*,csu_top)/layout \
	    SLICE_VIEW_DIR=$(call handoff_inputs,$*,csu_top)/slice VIEW_SPEF=$(call handoff_part,$*,csu_top)/csu_top_$$tag.spef \
	    VIEW_DIR=$(call handoff_part,$*,csu_top) SDC_FILE=$(CURDIR)/constraints/csu_top.sdc CSU_SDC_VIEW=1 \
	    FLOW_HOME=$(FLOW_HOME) \
	    taskset -c $(HANDOFF_CPUS) $(LAYPNR) -threads $(HANDOFF_THREADS) -exit $(CURDIR)/flow/csu_top/write_views.tcl \
	    > views_$$corner.log 2>&1 ) || { tail -20 $(call handoff_logs,$*,csu_top)/views_$$corner.log; exit 1; }; \
	  test -s $(call handoff_part,$*,csu_top)/csu_top_$$tag.lib || { \
	    echo "handoff.mk: $* csu_top: no $$tag view written, see $(call handoff_logs,$*,csu_top)/views_$$corner.log"; exit 1; }; \
	  grep '^top latency' $(call handoff_logs,$*,csu_top)/views_$$corner.log; \
	done
	@test -s $(call handoff_part,$*,csu_top)/csu_top.lef || { echo "handoff.mk: $* csu_top: no LEF written"; exit 1; }
	@$(call handoff_sdc,$*,csu_top,fakeram_256x128,SLICE_VIEW_DIR=$(call handoff_inputs,$*,csu_top)/slice)
	@$(call handoff_finish,$*,csu_top)
