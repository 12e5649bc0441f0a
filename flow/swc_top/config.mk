# ============================================================================
# config.mk
# Layout settings of swc_top
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME         = swc_top
export DESIGN_NICKNAME     = swc_top
export PLATFORM            = asap7
export TOP_FLOW_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Netlist, constraints and the partition's views come from flow/top.mk.
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(TOP_SDC)

# The layout reads the functional constraints with scan_en left free.
export SWC_SDC_ROLE        = layout

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export CORNERS             = slow fast

export RAM_LEF             = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
export FIFO_LEF            = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
export ADDITIONAL_LEFS     = $(RAM_LEF) $(FIFO_LEF) $(TOP_PORT_LEF)

# The SRAM models have a typical view only, which the constraints derate.
# The fast corner reads a renamed copy, because a library name is read once.
export MACRO_LIBS          = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
                             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LIBS     = $(MACRO_LIBS) $(TOP_PORT_SLOW_LIB)
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TOP_PORT_SLOW_LIB)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(TOP_MACRO_FAST_LIBS) $(TOP_PORT_FAST_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die follows from the partition's outline and the bank tiles.
export DIE_AREA            = $(shell tclsh $(TOP_FLOW_DIR)/die_area.tcl die  $(TOP_PORT_LEF) $(RAM_LEF) $(FIFO_LEF))
export CORE_AREA           = $(shell tclsh $(TOP_FLOW_DIR)/die_area.tcl core $(TOP_PORT_LEF) $(RAM_LEF) $(FIFO_LEF))

export MACRO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 0.54
export PDN_TCL              = $(TOP_FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The top's own chains are bits 48 to 55, stitched west to east, so that
# the clk_noc chain and the western clk_swc chains end at the west pins and
# the rest with the hclk chain at the east pins. The partitions' chains pass
# straight from their pins to the die edge.
COMMON_FLOW                  = $(TOP_FLOW_DIR)/../common
export POST_FLOORPLAN_TCL    = $(COMMON_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS           = 48 49 50 51 52 53 54 55
export SCAN_MAX_LENGTH       = 700
# No chain may end on a synchronizer's first stage. Every synchronizer of
# the top keeps its stages in stage_q, and *u_sync* missed all of them.
export SCAN_NOT_LAST         = *stage_q?0?*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW_DIR)/regions.tcl
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The placer weights nets by slack but keeps none of its own buffers: kept,
# they came to 15,000 on the broadcast nets and took the top past its cell
# budget. Repair after placement buffers what timing needs.
export GPL_KEEP_OVERFLOW      = 0

# Every port gets a buffer. Those of the core pins stand in the rows of the
# pin strip, between the die edge and the partition pin that they serve.
export DONT_BUFFER_PORTS      = 0
export PORT_BUFFER_CELL       = BUFx4_ASAP7_75t_R

export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW_DIR)/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The tree is of BUFx12 on M5 wire; the SRAMs' clock gates hang on the
# register tree as this cell, and the short roots are delayed to match
# clk_swc (pre_cts.tcl, post_cts.tcl).
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export MACRO_CLOCK_GATE_CELL  = ICGx8DC_ASAP7_75t_L
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SWC_SDC_FILE           = $(TOP_SDC)
export SWC_SHIFT_SDC_FILE     = $(TOP_SHIFT_SDC)
export CLOCK_MATCH_PS             = 10
export CLOCK_REPLICA_AIM_PS         = 12
export CLOCK_REPLICA_TOLERANCE_PS   = 3
export CLOCK_REPLICA_ROUNDS         = 5

# The routed trim leaves a replica alone within this of the aim: the router
# lays a replica's wires anew at each round, and two detailed routes of the
# same global routes put a gap up to 8.5 ps apart (run timer_corr_02).
export CLOCK_REPLICA_ROUTED_TOLERANCE_PS = 6

# The replica fit after the global route times the clock trees on these
# layer values (clock_estimate.mk).
include $(TOP_FLOW_DIR)/clock_estimate.mk
export CLOCK_ESTIMATE_RC
export CLOCK_MATCH_CELL           = BUFx2_ASAP7_75t_R

# Sign-off times one corner a session; the flow loads both, which moves
# hold at the fast corner by a few ps.
export HOLD_SLACK_MARGIN      = 5
export TNS_END_PERCENT        = 100

# Shift-mode hold is repaired after the tree (shift_hold.tcl), at the global
# route once the replicas are fitted (post_grt.tcl), and on the routed
# layout's extracted wires only where an end still misses (post_drt.tcl),
# where the replicas are trimmed too.
export SHIFT_HOLD_SLACK_MARGIN  = 8
export SHIFT_GRT_HOLD_MARGIN    = 5
export SHIFT_ROUTED_HOLD_MARGIN = 3
export FUNC_ROUTED_SETUP_MARGIN = 15
export POST_GLOBAL_ROUTE_TCL    = $(TOP_FLOW_DIR)/post_grt.tcl
export POST_DETAIL_ROUTE_TCL    = $(TOP_FLOW_DIR)/post_drt.tcl

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
# The stock final report reads one set of parasitics for both corners; the
# hook times each corner on its own.
export POST_FINAL_REPORT_TCL  = $(COMMON_FLOW)/final_timing.tcl

# The partitions' GDS is merged in; the SRAM models have no layout.
export ADDITIONAL_GDS         = $(TOP_PORT_GDS)
export GDS_ALLOW_EMPTY        = fake.*
