# ============================================================================
# post_drt.tcl
# Replica trim, hold and power recovery on extracted wires
# ============================================================================

# The replicas are fitted and shift-mode hold is repaired at the global
# route (post_grt.tcl). Here, on the routed layout's extracted wires, a
# replica that the router laid more than CLOCK_REPLICA_ROUTED_TOLERANCE_PS
# off the aim is trimmed, and an end that still misses shift-mode hold or
# functional setup is repaired, each as an ECO: only the cells that it moves
# or adds are legalized, and only their nets are routed again.
set ::clock_tree_built 1
source $::env(TOP_FLOW_DIR)/replica.tcl
set block [ord::get_db_block]

# The extraction reaches the timer only through a SPEF, read for each corner.
proc extract_wires {} {
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}

set next [dict create]

# Every instance but the given ones is locked while the design is legalized.
proc legalize_only {moved} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc touched_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc route_again {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# ----------------------------------------------------------------------------
# Replica trim
# ----------------------------------------------------------------------------
# The first step of each replica's wire factor takes the placement
# estimate's slope. Later steps take the slope that the extracted wires
# showed, held within 0.7 to 3 times the estimate, since a rerouted wire can
# move the gap by a few ps on its own. Each step is at most 0.2, for at most
# CLOCK_REPLICA_ROUNDS rounds, each legalized and routed.

# Present factor, from the cells' places: the walk from the port to the
# last cell against the planned lengths of its wires
proc present_scale {plan replica} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0.0
  set x [lindex [dict get $plan port_xy] 0]
  foreach cell [lreverse $replica] {
    lassign [$cell getLocation] cell_x cell_y
    set cell_x [expr {double($cell_x) / $dbu}]
    set total [expr {$total + abs($cell_x - $x)}]
    set x $cell_x
  }
  set planned [tcl::mathop::+ {*}[lrange [dict get $plan lengths] 0 end-1]]
  expr {$total / $planned}
}

extract_wires
set plans [dict create]
set replicas [dict create]
set slopes [dict create]
foreach inst [get_cells -filter "ref_name == swc_port"] {
  set partition [get_full_name $inst]
  dict set plans $partition [replica_plan $partition]
  dict set replicas $partition [replica_cells $partition]
  dict set gaps $partition [replica_gap $partition]
  dict set scales $partition [present_scale [dict get $plans $partition] [dict get $replicas $partition]]
  puts [format "clock replica: %s extracted, clk_core %.1f ps after clk_swc" $partition [dict get $gaps $partition]]
}

foreach partition [dict keys $plans] {
  set plan [dict get $plans $partition]
  set replica [dict get $replicas $partition]
  set homes [lmap cell $replica {$cell getLocation}]
  set scale [dict get $scales $partition]
  replica_place $plan $replica [expr {$scale + 0.1}]
  estimate_parasitics -placement
  set upper [replica_gap $partition]
  replica_place $plan $replica $scale
  estimate_parasitics -placement
  dict set slopes $partition [expr {($upper - [replica_gap $partition]) / 0.1}]
  dict set estimates $partition [dict get $slopes $partition]
  foreach cell $replica home $homes {
    $cell setLocation {*}$home
  }
}

for {set round 1} {$round <= $::env(CLOCK_REPLICA_ROUNDS)} {incr round} {
  set moved {}
  global_route -start_incremental
  foreach partition [dict keys $plans] {
    set miss [expr {[dict get $gaps $partition] - $::env(CLOCK_REPLICA_AIM_PS)}]
    set slope [dict get $slopes $partition]
    if {abs($miss) <= $::env(CLOCK_REPLICA_ROUTED_TOLERANCE_PS) || $slope <= 0} continue
    set scale [dict get $scales $partition]
    set step [expr {max(-0.2, min(0.2, -$miss / $slope))}]
    set target [expr {min([dict get $plans $partition reach], max(0.2, $scale + $step))}]
    replica_place [dict get $plans $partition] [dict get $replicas $partition] $target
    lappend moved {*}[dict get $replicas $partition]
    dict set next $partition $target
    puts [format "clock replica: %s round %d, wires x%.2f to x%.2f" $partition $round $scale $target]
  }
  if {![llength $moved]} {
    global_route -end_incremental
    break
  }
  legalize_only $moved
  route_again [touched_nets $moved]
  extract_wires
  foreach partition [dict keys $next] {
    set scale [present_scale [dict get $plans $partition] [dict get $replicas $partition]]
    set gap [replica_gap $partition]
    set change [expr {$scale - [dict get $scales $partition]}]
    if {abs($change) > 0.02} {
      set measured [expr {($gap - [dict get $gaps $partition]) / $change}]
      set estimated [dict get $estimates $partition]
      dict set slopes $partition [expr {max(0.7 * $estimated, min(3.0 * $estimated, $measured))}]
    }
    dict set scales $partition $scale
    dict set gaps $partition $gap
    puts [format "clock replica: %s round %d routed, clk_core %.1f ps after clk_swc" $partition $round $gap]
  }
  set next [dict create]
}
foreach partition [dict keys $plans] {
  puts [format "clock replica: %s trimmed, clk_core %.1f ps after clk_swc" $partition [dict get $gaps $partition]]
}

# ----------------------------------------------------------------------------
# Shift-mode hold
# ----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
delete_clock [all_clocks]
read_sdc $::env(SWC_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -min
# Shift-mode hold is settled after the tree and at the global route; here
# only ends that miss the margin are repaired. ROUTED_HOLD_ARGS, where the
# tool set defines it (tools/), holds what keeps the layout tool from also
# padding ends that already meet the margin.
set routed_hold_args {}
if {[info exists ::env(ROUTED_HOLD_ARGS)]} {
  set routed_hold_args $::env(ROUTED_HOLD_ARGS)
}
repair_timing -hold -hold_margin $::env(SHIFT_ROUTED_HOLD_MARGIN) -max_buffer_percent 5 {*}$routed_hold_args

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "shift hold: [llength $changed] cells added or resized"
legalize_only $changed
route_again [touched_nets $changed]

extract_wires
report_worst_slack -min
delete_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SWC_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Functional setup
# ----------------------------------------------------------------------------
# A partition output that runs far to a top port (u_port5 to scan_out[34] in
# top_route_09) can end a few ps short once routed, as flat timing reads it.
# It is repaired here on extracted wires, with a margin for the partition's
# own paths that this session sees only through the partition's view.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(FUNC_ROUTED_SETUP_MARGIN) -max_buffer_percent 2

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "func setup: [llength $changed] cells added or resized"
legalize_only $changed
route_again [touched_nets $changed]

extract_wires
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------
# The recoveries are timed in the functional mode alone, so the worst
# slack of both modes is logged before and after each of them.
proc step_slack {step} {
  foreach {mode sdc} [list shift $::env(SWC_SHIFT_SDC_FILE) func $::env(SWC_SDC_FILE)] {
    delete_clock [all_clocks]
    if {$mode eq "func"} {
      unset_case_analysis [get_ports scan_en]
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    puts [format "recovery step %s, %s: setup %.2f ps, hold %.2f ps" $step $mode \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
}

step_slack start
source $::env(TOP_FLOW_DIR)/power_recovery.tcl
extract_wires
step_slack threshold
source $::env(TOP_FLOW_DIR)/size_recovery.tcl
extract_wires
step_slack drive
