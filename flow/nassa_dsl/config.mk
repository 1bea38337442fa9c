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
export ADDITIONAL_GDS   += $(wildcard $(NASSA_TILE)/nassa_tile.gds)
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(NASSA_TILE)/nassa_tile_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(NASSA_TILE)/nassa_tile_fast.lib
# Detailed routing took 3 to 4 ps of hold from the input ports' paths, so the
# top repairs to 14 ps to end near 10.
export HOLD_SLACK_MARGIN = 14
export NUM_CORES         = 6
export OR_SEED           = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

-include $(NASSA_OUT)/flow/floorplan.mk
export NASSA_FLOW_DIR      = $(NASSA_FLOW)
export NASSA_SDC           = $(SDC_FILE)
export NASSA_SHIFT_SDC     = $(dir $(SDC_FILE))nassa_dsl_shift.sdc
export FOOTPRINT_TCL       = $(NASSA_OUT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(NASSA_FLOW)/scan_swap.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = $(NASSA_FLOW)/pdn_top.tcl
export POST_PDN_TCL        = $(NASSA_FLOW)/top_pdn_trim.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Chains 2N and 2N+1 hold the top's own flops, one clock each.
export NASSA_SCAN_CLOCKS      = clk fabric_clk
export NASSA_SCAN_FIRST_CHAIN = 24
export POST_GLOBAL_PLACE_TCL  = $(NASSA_FLOW)/top_spares.tcl
export POST_DETAIL_PLACE_TCL  = $(NASSA_FLOW)/report_timing.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

export PRE_CTS_TCL            = $(NASSA_FLOW)/top_cts_setup.tcl
export POST_CTS_TCL           = $(NASSA_FLOW)/top_cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The clk trunk is placed by script ahead of the tree builder, which builds
# only the subtrees below the nets listed here. Without the list it buffers
# the trunk again. fabric_clk drives a root buffer; its plain registers hang
# on their own leaf net behind a delay chain (flow/top_clock_trunk.tcl).
# Without a skew bound the tree builder spends skew on timing, and hold repair
# pays for it in buffers. Where blocks cover most of the core the default
# rule also widens the nets into them, which crowds the tile clock pins.
export CTS_ARGS               = -clk_nets {clk_spine_0 clk_spine_1 clk_spine_2 \
  clk_spine_3 clk_spine_4 clk_spine_5 clk_control clk_fabric_plain} \
  -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -max_skew 40 -apply_ndr half
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export PRE_GLOBAL_ROUTE_TCL   = $(NASSA_FLOW)/top_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL  = $(NASSA_FLOW)/top_route_check.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS    = 1

# ------------------------------------------------------------------------------
# Fill and final report
# ------------------------------------------------------------------------------

# Decap cells added after routing can break spacing to the wires.
export FILL_CELLS             = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export PRE_FINAL_REPORT_TCL   = $(NASSA_FLOW)/top_final_setup.tcl
export POST_FINAL_REPORT_TCL  = $(NASSA_FLOW)/top_final_report.tcl
