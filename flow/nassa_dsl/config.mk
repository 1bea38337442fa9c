# ==============================================================================
# config.mk : stock-flow settings of the top
# ==============================================================================

export DESIGN_NAME       = nassa_dsl
export DESIGN_NICKNAME   = nassa_dsl
export PLATFORM          = asap7

NASSA_FLOW              := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
NASSA_OUT               ?= $(abspath $(NASSA_FLOW)/../build/nassa_dsl)
NASSA_TILE              ?= $(abspath $(NASSA_OUT)/../nassa_tile/abstract)

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(NASSA_OUT)/synth/nassa_dsl.v
export SDC_FILE            ?= $(NASSA_OUT)/synth/nassa_dsl.sdc

# ------------------------------------------------------------------------------
# Libraries, corners and the tile's views
# ------------------------------------------------------------------------------

export ASAP7_USE_VT     ?= LVT RVT
export CORNER            = WC
export CORNERS           = slow fast
export ADDITIONAL_LEFS  += $(NASSA_TILE)/nassa_tile.lef
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(NASSA_TILE)/nassa_tile_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(NASSA_TILE)/nassa_tile_fast.lib
export HOLD_SLACK_MARGIN = 10
export NUM_CORES         = 4
export OR_SEED           = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

-include $(NASSA_OUT)/flow/floorplan.mk
export FOOTPRINT_TCL       = $(NASSA_OUT)/flow/floorplan.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = $(NASSA_FLOW)/pdn_top.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_DETAIL_PLACE_TCL  = $(NASSA_FLOW)/report_timing.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS    = 1
