# ============================================================================
# post_cts.tcl
# SRAM clocks, matched roots and repair after the tree
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------
# Each gate taken off in pre_cts.tcl is fed from the input of the nearest
# leaf buffer of its clock that drives registers, and takes the leaf
# buffer's place in the delay: at the slow corner an ICGx8DC drives the 25 fF
# SRAM clock pin in about the time of a BUFx12 (36 against 37 ps), and the
# ICGx1 of synthesis in 160 ps.
proc register_leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match *DFF* $cell] || [string match SDF* $cell]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $::macro_clock_gates {
  lassign $entry gate root_name macro_pin
  if {![info exists leaves($root_name)]} {
    set leaves($root_name) [register_leaf_nets [$block findNet $root_name]]
  }
  lassign [$macro_pin getAvgXY] found x y
  set nearest ""
  set best 1e18
  foreach net $leaves($root_name) {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  if {$nearest eq ""} {
    error "no register leaf of $root_name for [$gate getName]"
  }
  $gate swapMaster [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE_CELL)]
  [$gate findITerm CLK] connect [[[$nearest getInst] findITerm A] getNet]

  # The placer does not pull a gate towards the clock pin that it drives,
  # and left some 140 um away, so each one goes beside its pin, outside the
  # macro edge that holds the pin, and is legalized with the moves below.
  set macro_box [[$macro_pin getInst] getBBox]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set gate_x [expr {[$macro_box xMin] - [[$gate getMaster] getWidth] - $dbu}]
  } else {
    set gate_x [expr {[$macro_box xMax] + $dbu}]
  }
  $gate setLocation $gate_x $y
  $gate setPlacementStatus PLACED
  puts "SRAM clock gate: [$gate getName] beside [[$nearest getInst] getName]"
}

set ::clock_tree_built 1
read_sdc $::env(SWC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Replica branches of clk_coreN
# ----------------------------------------------------------------------------
source $::env(TOP_FLOW_DIR)/replica.tcl

set plans [dict create]
set replicas [dict create]
foreach inst [get_cells -filter "ref_name == swc_port"] {
  set partition [get_full_name $inst]
  set port clk_core[string index $partition end]
  set plan [replica_plan $partition]
  dict set plans $partition $plan

  # Cells go in from the partition pin back to the port.
  set location [list [lindex [dict get $plan pin_xy] 0] [dict get $plan row_y]]
  foreach master [lreverse [dict get $plan masters]] {
    insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $master \
      -location $location -buffer_name ${port}_replica -net_name ${port}_replica
  }
  dict set replicas $partition [replica_cells $partition]
}
replica_fit $plans $replicas {estimate_parasitics -placement}

# ----------------------------------------------------------------------------
# Matched roots of clk_noc and hclk
# ----------------------------------------------------------------------------
# All clocks run as one in shift mode. The short roots get buffers beside
# their pins until their mean register arrival at the slow corner is within
# CLOCK_MATCH_PS of clk_swc's.
foreach clock {clk_noc hclk} {
  lassign [[$block findBTerm $clock] getFirstPinLocation] found x y
  for {set added 0} {$added < 40} {incr added} {
    set early [expr {[mean_clock_arrival clk_swc slow] - [mean_clock_arrival $clock slow]}]
    if {$early <= $::env(CLOCK_MATCH_PS)} break
    insert_buffer -net [get_nets -of_objects [get_ports $clock]] -buffer_cell $::env(CLOCK_MATCH_CELL) \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${clock}_match -net_name ${clock}_match
    estimate_parasitics -placement
  }
  puts "clock match: $clock $added buffers, [format %.1f $early] ps early"
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Scan stitching comes after the ports are buffered, so the top's own chain
# ends can meet their ports with no buffer between.
set clock_ports [lmap port [get_ports {clk_swc clk_noc hclk clk_core*}] {get_full_name $port}]
set added 0
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  set net [get_nets -of_objects $port]
  set loads [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
  if {[llength $loads] && ![string match BUF* [get_property [lindex $loads 0] ref_name]]} {
    insert_buffer -net $net -buffer_cell $::env(PORT_BUFFER_CELL) -location [micron_location [$block findBTerm [get_full_name $port]]] \
      -buffer_name port_buffer -net_name port_buffer
    incr added
  }
}
foreach port [all_outputs] {
  set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  if {[llength $driver] == 1 && ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
    insert_buffer -load_pins $port -buffer_cell $::env(PORT_BUFFER_CELL) -location [micron_location [$block findBTerm [get_full_name $port]]] \
      -buffer_name port_buffer -net_name port_buffer
    incr added
  }
}
puts "port buffers after the tree: $added"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
report_worst_slack -max
report_worst_slack -min

repair_timing_helper

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Shift-mode hold
# ----------------------------------------------------------------------------
set ::shift_hold_parasitics -placement
set ::shift_hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN)
set ::shift_hold_args {}
source $::env(TOP_FLOW_DIR)/shift_hold.tcl
detailed_placement
check_placement -verbose
