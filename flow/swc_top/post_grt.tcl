# ============================================================================
# post_grt.tcl
# Replica trim on global-route parasitics
# ============================================================================

set ::clock_tree_built 1
source $::env(TOP_FLOW_DIR)/replica.tcl

# ----------------------------------------------------------------------------
# Replica branches of clk_coreN
# ----------------------------------------------------------------------------
# The global route reads the clk_swc tree slower than the placement estimate
# that sized the replicas after the tree, so their wires are fitted again
# here, and the routed trim (post_drt.tcl) only corrects what the router
# then lays differently.
set plans [dict create]
set replicas [dict create]
foreach inst [get_cells -filter "ref_name == swc_port"] {
  set partition [get_full_name $inst]
  dict set plans $partition [replica_plan $partition]
  dict set replicas $partition [replica_cells $partition]
}

# Each try is timed on routes read back from their own guides. In one
# session, the estimate after a second incremental route kept part of the
# moved replica nets at an earlier reading: on the global routes of a trial
# of top_route_11 it read the gaps 5 to 11 ps early against their guides,
# and the fit ended 11 to 23 ps early against a fresh session of the saved
# database, which is what the detailed router works from (run
# timer_corr_02).
proc estimate_from_guides {} {
  set guides $::env(RESULTS_DIR)/5_1_grt_replica.guide
  write_guides $guides
  read_guides $guides
  estimate_parasitics -global_routing
}

# The fit times the trees on the clock layer values (CLOCK_ESTIMATE_RC), on
# which the gaps of a trial's global routes came within 10 ps of a detailed
# route of the same routes, against 15 ps on the platform's (run
# timer_corr_02). Every other estimate keeps the platform's values.
proc clock_layer_values {} {
  foreach {layer resistance capacitance} $::env(CLOCK_ESTIMATE_RC) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}

clock_layer_values
global_route -start_incremental
replica_fit $plans $replicas {
  global_route -end_incremental
  estimate_from_guides
  global_route -start_incremental
}
global_route -end_incremental
estimate_from_guides
foreach partition [dict keys $plans] {
  dict set fitted $partition [replica_gap $partition]
}
source $::env(SET_RC_TCL)
estimate_parasitics -global_routing
foreach partition [dict keys $plans] {
  puts [format "clock replica: %s legalized, clk_core %.1f ps after clk_swc (%.1f ps on the platform's values)" \
    $partition [dict get $fitted $partition] [replica_gap $partition]]
}

# ----------------------------------------------------------------------------
# Shift-mode hold
# ----------------------------------------------------------------------------
# With the replicas in place, shift-mode hold is repaired on the global
# routes, so that the routed layout needs no more than a trim. Only ends
# that miss the margin get cells (ROUTED_HOLD_ARGS, as in post_drt.tcl).
set ::shift_hold_parasitics -global_routing
set ::shift_hold_margin $::env(SHIFT_GRT_HOLD_MARGIN)
set ::shift_hold_args {}
if {[info exists ::env(ROUTED_HOLD_ARGS)]} {
  set ::shift_hold_args $::env(ROUTED_HOLD_ARGS)
}
set count_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
source $::env(TOP_FLOW_DIR)/shift_hold.tcl
detailed_placement
global_route -end_incremental
estimate_from_guides
puts "shift hold at global route: [expr {[llength [[ord::get_db_block] getInsts]] - $count_before}] cells added"
report_worst_slack -max
report_worst_slack -min
check_placement -verbose
