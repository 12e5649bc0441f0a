# ============================================================================
# config.mk
# Layout settings of the port partition
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
PORT_FLOW    := $(PROJECT_ROOT)/flow/swc_port
COMMON_FLOW  := $(PROJECT_ROOT)/flow/common

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = swc_port
export DESIGN_NICKNAME = swc_port
export PLATFORM        = asap7

export VERILOG_FILES   = $(PORT_RTL)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/swc_port/func.sdc

# The layout reads the functional constraints with scan_en left free.
export SWC_SDC_ROLE    = layout

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# LVT first: it gives the flops, tie cells and the clock tree.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline: 102.06 um wide, so that four partitions and three channels span
# the bank band; the height is set in row pairs (0.54 um) so that the routed
# cells fill 62% of the core. At RTL freeze the routed partition held
# 2,002 um2 of cells (port_route_04), which needs 3,229 um2 of core at 62%.
# With the core 100.98 um wide that is 31.98 um, and the nearest height in
# row pairs is 31.86 um (118 rows, 3,217 um2, 62.2%). The core keeps 0.54 um
# to the die at the sides and 1.08 um at the pin edges: 102.06 x 34.02 um,
# 3,472 um2. Specification, section 8.1.
export DIE_AREA            = 0 0 102.06 34.02
export CORE_AREA           = 0.54 1.08 101.52 32.94
export PLANNED_UTILIZATION = 62

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

export IO_CONSTRAINTS  = $(PORT_FLOW)/pins.tcl
export PIN_ORDER_NORTH = scan_en scan_in scan_out core_desc_valid core_desc_ready core_desc \
                         core_data_valid core_data_ready core_data core_data_last core_data_error \
                         core_area_ready
export PIN_CLOCK_NORTH = clk_core rst_core_n
export PIN_ORDER_SOUTH = xb_req_valid xb_req_bank xb_req_addr xb_req_tag xb_turn \
                         xb_rsp_valid xb_rsp_grant xb_rsp_tag xb_rsp_data \
                         sb_pos_valid sb_pos_pic sb_pos_tx sb_pos_ty sb_pos_toggle sb_port_reset \
                         sb_col_valid sb_col_failed sb_ack_toggle
export PIN_CLOCK_SOUTH = clk_swc rst_swc_n

export TAPCELL_TCL     = $(PORT_FLOW)/taps.tcl
export PDN_TCL         = $(PORT_FLOW)/grid.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export POST_FLOORPLAN_TCL    = $(COMMON_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS           = 0 1 2 3 4 5
export SCAN_CHAIN_CLOCKS     = clk_core clk_swc clk_swc clk_swc clk_swc clk_swc
export SCAN_MAX_LENGTH       = 700
export SCAN_NOT_LAST         = *stage_q?0??_DFF*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# clk_core enters beside clk_swc with the same arrival, but its tree is the
# smaller one (444 sinks against 2,130), so its root is delayed to match.
export CLOCK_MATCH            = clk_core:clk_swc
export CLOCK_MATCH_PS         = 10
export CLOCK_MATCH_CELL       = BUFx4_ASAP7_75t_L

# Repair follows the second reading of the constraints, after the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_FLOW)/post_cts.tcl
export SWC_SDC_FILE           = $(SDC_FILE)
# The block's hold reads 4 to 6 ps worse in flat timing at the top; a larger
# margin pads every scan link (2,044 endpoints under 20 ps at FF).
export HOLD_SLACK_MARGIN      = 6
export TNS_END_PERCENT        = 100

# Ports that scan stitching left without a buffer get one after the tree.
export PORT_BUFFER_CELL       = BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Outputs whose hold repair can't reach get delay buffers ahead of their port
# buffer, after the last repair; SLVT gives the least setup lost at SS for
# hold won at FF. The hook reads both checks against their reference pins as
# sign-off does, with the derates, so setup is held at 0. Shift mode's
# reference lies 2.5 ps later than func's at FF, hence 4 ps of hold.
export POST_GLOBAL_ROUTE_TCL  = $(COMMON_FLOW)/post_grt.tcl
export OUTPUT_HOLD_CELLS      = BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export OUTPUT_HOLD_SLACK      = 4
export OUTPUT_SETUP_SLACK     = 0

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
# The stock final report reads one set of parasitics for both corners; the
# hook times each corner on its own.
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW)/final_timing.tcl
