# =============================================================================
# config.mk : call slice layout settings
# =============================================================================

export DESIGN_NAME     = csu_slice
export DESIGN_NICKNAME = csu_slice
export PLATFORM        = asap7

SLICE_CONFIG_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export REPO_DIR  := $(abspath $(SLICE_CONFIG_DIR)/../..)
export SLICE_SCRIPTS := $(REPO_DIR)/flow/scripts

# =============================================================================
# Netlist, constraints and libraries
# =============================================================================

export SYNTH_NETLIST_FILES ?= $(REPO_DIR)/build/synth/csu_slice/csu_slice.v
export SDC_FILE            ?= $(REPO_DIR)/constraints/csu_slice.sdc

# The flow drops SDC_FILE from the hooks' environment after synthesis, so
# the checks read the original file under a name of their own.
export SLICE_SDC_FILE = $(SDC_FILE)

# LVT first, so that flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

SLICE_MACROS           = fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(WC_NLDM_DFF_LIB_FILE) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(BC_NLDM_DFF_LIB_FILE) $(ADDITIONAL_LIBS)

# The platform sets DONT_USE_CELLS after this file is read, so the flow is
# given this list on the command line. Scan and clock-gate cells stay free for
# sizing in LVT, and the half-height and HB delay cells stay barred. Repair
# after the tree moved the clock gates to SLVT until ICG was barred too.
export SLICE_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFL* DFFASRHQNx1_ASAP7* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL \
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

# =============================================================================
# Floorplan
# =============================================================================

# Core 193.428 x 128.79 um (3582 sites by 477 rows), a 3:2 outline at 54%
# of the routed cells, taps and macros, derived in the specification's
# section on area and outline. Two rows of margin on each side.
export DIE_AREA  = 0 0 194.508 129.87
export CORE_AREA = 0.54 0.54 193.968 129.33

export MAX_ROUTING_LAYER = M6
export MIN_ROUTING_LAYER = M2

export IO_PLACER_H     = M4
export IO_PLACER_V     = M5
export IO_CONSTRAINTS  = $(SLICE_SCRIPTS)/pins.tcl

export MACRO_PLACEMENT_TCL = $(SLICE_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

export PDN_TCL = $(SLICE_SCRIPTS)/pdn.tcl

# =============================================================================
# Hooks by stage
# =============================================================================

export POST_FLOORPLAN_TCL    = $(SLICE_SCRIPTS)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL  = $(SLICE_SCRIPTS)/guides.tcl
export POST_PDN_TCL          = $(SLICE_SCRIPTS)/post_pdn.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_SCRIPTS)/post_global_place.tcl
export POST_RESIZE_TCL       = $(SLICE_SCRIPTS)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_SCRIPTS)/post_detail_place.tcl

# =============================================================================
# Placement
# =============================================================================

# The cells fill about a third of the room beside the macros. At 0.62 the
# placer packed them into the middle 80 um and global routing overflowed
# there, so they are spread further.
export PLACE_DENSITY     = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT   = 100

# =============================================================================
# Clock tree and repair
# =============================================================================

# The tree is built without the flow's own repair. The hook reloads the
# constraints against the built tree and repairs setup and hold there.
export PRE_CTS_TCL            = $(SLICE_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL           = $(SLICE_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYER_PARASITICS_FILE  = $(SLICE_SCRIPTS)/wire_rc.tcl

# SRAM inputs ask 50 ps of hold in their Liberty view. The margin covers
# the difference between placement estimates and extracted wires, and the
# repair on extracted wires after routing pads with 8 ps. At 12 ps the
# slice of release 1.1 held 11,484 hold cells (966 um2) and missed its
# utilization.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 8

export SKIP_REPORT_METRICS = 1
