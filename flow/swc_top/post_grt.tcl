# ============================================================================
# post_grt.tcl
# Replica trim on global-route parasitics
# ============================================================================

set ::clock_tree_built 1
source $::env(TOP_FLOW_DIR)/replica.tcl

# ----------------------------------------------------------------------------
# Replica branches of clk_coreN
# ----------------------------------------------------------------------------
# The routed clk_swc tree is slower than the placement estimate that sized
# the replicas after the tree, so their wires are fitted again here.
set plans [dict create]
set replicas [dict create]
foreach inst [get_cells -filter "ref_name == swc_port"] {
  set partition [get_full_name $inst]
  dict set plans $partition [replica_plan $partition]
  dict set replicas $partition [replica_cells $partition]
}

global_route -start_incremental
replica_fit $plans $replicas {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -end_incremental
estimate_parasitics -global_routing
foreach partition [dict keys $plans] {
  puts [format "clock replica: %s legalized, clk_core %.1f ps after clk_swc" $partition [replica_gap $partition]]
}
check_placement -verbose
