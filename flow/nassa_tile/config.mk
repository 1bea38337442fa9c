# ==============================================================================
# config.mk : stock-flow settings of the tile
# ==============================================================================

export DESIGN_NAME       = nassa_tile
export DESIGN_NICKNAME   = nassa_tile
export PLATFORM          = asap7

NASSA_FLOW              := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
NASSA_OUT               ?= $(abspath $(NASSA_FLOW)/../build/nassa_tile)

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(NASSA_OUT)/synth/nassa_tile.v
export SDC_FILE            ?= $(NASSA_FLOW)/../constraints/nassa_tile.sdc
export NASSA_SDC           := $(SDC_FILE)
export NASSA_SHIFT_SDC     := $(dir $(SDC_FILE))nassa_tile_shift.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

export ASAP7_USE_VT     ?= LVT RVT SLVT
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES)
export DONT_USE_CELLS   += DFFHQx4* DFFLQ* DFFASR*
export HOLD_SLACK_MARGIN = 10
export NUM_CORES         = 4
export OR_SEED           = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

-include $(NASSA_OUT)/flow/floorplan.mk
export NASSA_FLOW_DIR      = $(NASSA_FLOW)
export NASSA_ZONES_TCL     = $(NASSA_OUT)/flow/zones.tcl
export FOOTPRINT_TCL       = $(NASSA_OUT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(NASSA_FLOW)/scan_swap.tcl
export PDN_TCL             = $(NASSA_FLOW)/pdn_tile.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export NASSA_SCAN_CHAINS            = 4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(NASSA_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL        = $(NASSA_FLOW)/tile_spares.tcl
export PRE_GLOBAL_PLACE_TCL         = $(NASSA_FLOW)/keep_seed.tcl
export POST_RESIZE_TCL              = $(NASSA_FLOW)/report_timing.tcl
export POST_DETAIL_PLACE_TCL        = $(NASSA_FLOW)/report_timing.tcl
export PLACE_DENSITY_LB_ADDON       = 0.10
export GPL_TIMING_DRIVEN            = 1
export GPL_ROUTABILITY_DRIVEN       = 1

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

export SKIP_REPORT_METRICS    = 1
export PRE_CTS_TCL            = $(NASSA_FLOW)/cts_setup.tcl
export POST_CTS_TCL           = $(NASSA_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6
export PRE_GLOBAL_ROUTE_TCL   = $(NASSA_FLOW)/route_setup.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL  = $(NASSA_FLOW)/route_check.tcl

# ------------------------------------------------------------------------------
# Fill and final report
# ------------------------------------------------------------------------------

# Decap cells added after routing can break spacing to the wires.
export FILL_CELLS             = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export POST_FINAL_REPORT_TCL  = $(NASSA_FLOW)/final_report.tcl
