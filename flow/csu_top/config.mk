# =============================================================================
# config.mk : invocation unit top layout settings
# =============================================================================

export DESIGN_NAME     = csu_top
export DESIGN_NICKNAME = csu_top
export PLATFORM        = asap7

TOP_CONFIG_DIR     := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export REPO_DIR    := $(abspath $(TOP_CONFIG_DIR)/../..)
export TOP_SCRIPTS := $(REPO_DIR)/flow/csu_top

# The slice's stage checks and scan swap are shared with the slice flow.
export SLICE_SCRIPTS := $(REPO_DIR)/flow/scripts

# =============================================================================
# Netlist, constraints and libraries
# =============================================================================

export SYNTH_NETLIST_FILES ?= $(REPO_DIR)/build/synth/csu_top/csu_top.v
export SDC_FILE            ?= $(REPO_DIR)/constraints/csu_top.sdc

# The flow drops SDC_FILE from the hooks' environment after synthesis, so
# the checks read the original file under a name of their own.
export TOP_SDC_FILE = $(SDC_FILE)

# The routed slice's abstract: csu_slice.lef and one timing view a corner
# (csu_slice_slow.lib, _typical.lib, _fast.lib), each written in a session
# of its own from the extracted slice.
export SLICE_ABSTRACT_DIR ?= $(REPO_DIR)/build/pnr/csu_slice/abstract

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(SLICE_ABSTRACT_DIR)/csu_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(SLICE_ABSTRACT_DIR)/csu_slice_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(WC_NLDM_DFF_LIB_FILE) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(SLICE_ABSTRACT_DIR)/csu_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(BC_NLDM_DFF_LIB_FILE) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(SLICE_ABSTRACT_DIR)/csu_slice_fast.lib

# The platform sets DONT_USE_CELLS after this file is read, so the flow is
# given this list on the command line. Every flop is LVT, so repair may not
# move a scan flop to RVT or SLVT.
export TOP_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFL* DFFASRHQNx1_ASAP7* \
                            SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

# =============================================================================
# Floorplan
# =============================================================================

# The die is derived from the slice's outline: two slices and a 12 um
# channel across, and up the die a port strip, two slices, the 90 um band
# and the second port strip. The outline is read from the abstract, and the
# floorplan stops if the slice there differs. The core is the whole die.
SLICE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_ABSTRACT_DIR)/csu_slice.lef 2>/dev/null)
ifeq ($(SLICE_SIZE),)
SLICE_SIZE := $(shell awk '$$2 == "DIE_AREA" {print $$6, $$7; exit}' $(REPO_DIR)/flow/csu_slice/config.mk)
endif

export SLICE_WIDTH   = $(word 1,$(SLICE_SIZE))
export SLICE_HEIGHT  = $(word 2,$(SLICE_SIZE))
export SLICE_CHANNEL = 12
export BAND_HEIGHT   = 90

# The port strip holds one buffer for each scheduler port in four rows,
# with a row of room at the die edge and the macro halo at the slice, and
# makes the die a whole number of rows. Its width is derived in the
# specification's section on the floorplan.
export PORT_STRIP      = 2.52
export PORT_STRIP_ROWS = 4

DIE_WIDTH  := $(shell awk 'BEGIN {printf "%.3f", 2 * $(SLICE_WIDTH) + $(SLICE_CHANNEL)}')
DIE_HEIGHT := $(shell awk 'BEGIN {printf "%.3f", 2 * $(SLICE_HEIGHT) + $(BAND_HEIGHT) + 2 * $(PORT_STRIP)}')

export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The monitor keep-out (side in um) lies on the horizontal centreline, a
# third of the width in from the east edge. The top keeps its cells out of
# it and its wires off the layers below.
export KEEPOUT_SIDE   = 25
export KEEPOUT_X     := $(shell awk 'BEGIN {printf "%.3f", $(DIE_WIDTH) * 2 / 3}')
export KEEPOUT_Y     := $(shell awk 'BEGIN {printf "%.3f", $(DIE_HEIGHT) / 2}')
export KEEPOUT_LAYERS = M1 M2 M3 M4 M5 M6 M7

# The monitor's signals leave along the band to the east die edge on a
# corridor of whole M6 tracks, centred on a track between two M6 strap
# pairs so that no strap crosses it. Its size is derived in the
# specification's section on the top's floorplan.
export CORRIDOR_LAYER  = M6
export CORRIDOR_TRACKS = 37
export CORRIDOR_Y      = 176.208

export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(TOP_SCRIPTS)/tapcell.tcl

export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl

# =============================================================================
# Pins
# =============================================================================

export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Every port gets a buffer of its own from the floorplan hooks, the
# scheduler ports in the port strips and the west-edge ports beside their
# pins, so the flow's port buffering is off.
export DONT_BUFFER_PORTS = 1

# =============================================================================
# Hooks by stage
# =============================================================================

export POST_FLOORPLAN_TCL       = $(TOP_SCRIPTS)/post_floorplan.tcl
export POST_PDN_TCL             = $(TOP_SCRIPTS)/post_pdn.tcl
export PRE_IO_PLACEMENT_TCL     = $(TOP_SCRIPTS)/pins.tcl
export PRE_GLOBAL_PLACE_TCL     = $(TOP_SCRIPTS)/port_strip.tcl
export POST_GLOBAL_PLACE_TCL    = $(TOP_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL    = $(TOP_SCRIPTS)/post_detail_place.tcl

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# =============================================================================
# Clock tree
# =============================================================================

export PRE_CTS_TCL            = $(TOP_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tree's latency is set against the slices' insertion delay, which is
# measured on the routed slice, one corner at a time, into this file.
export SLICE_LATENCY_FILE ?= $(REPO_DIR)/build/pnr/csu_top/slice_latency.tcl

# The slices' registers are clocked this many ps ahead of the top's at SS.
# A scheduler input's delay counts from one register of the top, so its
# checks take the 5% derate on both whole clock paths. The clock lead is set on
# placement estimates, and after routing the slices came out 5.5 ps (SS)
# and 13.9 ps (FF) after the top's registers (run csu_top_route_08). With
# the clock lead set at FF (22 and 18 ps there), the clock lead came out about three
# times as large at SS, and sign-off read -6.6 ps of setup at the call
# inputs at SS with more than 13 ps of hold left at FF (runs
# csu_top_route_03 and csu_top_route_04). The clock lead is therefore set at SS.
export SLICE_CLOCK_LEAD_SS = 10

# The record banks ask 50 ps of hold at every input in their view. The
# margin covers the step from placement estimates to extracted wires.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15

# =============================================================================
# Routing
# =============================================================================

# M8 and M9 carry the mesh only. Routing over the slices uses M7.
export ROUTING_LAYER_ADJUSTMENT = 0.25

# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis stops without it.
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/pre_final_report.tcl

export SKIP_REPORT_METRICS = 1

# =============================================================================
# Layout merge
# =============================================================================

export SLICE_LAYOUT_DIR ?= $(REPO_DIR)/build/layout/csu_slice
export ADDITIONAL_GDS    = $(SLICE_LAYOUT_DIR)/final.gds
