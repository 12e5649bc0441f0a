# ============================================================================
# post_cts.tcl
# Port budgets, port buffers and repair after the tree
# ============================================================================

# Port delays count from the mean clock arrival at the registers, which is
# known only once the tree stands, so the constraints are read again here.
# The flow has unset SDC_FILE by this step; SWC_SDC_FILE names the file.
set ::clock_tree_built 1
read_sdc $::env(SWC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Matched trees
# ----------------------------------------------------------------------------
# Synchronous clocks that enter side by side (CLOCK_MATCH, pairs EARLY:LATE)
# must reach their registers together. The smaller tree comes out early, so
# its root gets buffers beside its pin until its mean arrival at the slow
# corner is within CLOCK_MATCH_PS of the larger one's.
if {[info exists ::env(CLOCK_MATCH)]} {
  foreach pair $::env(CLOCK_MATCH) {
    lassign [split $pair :] early late
    set port [get_ports $early]
    for {set added 0} {$added < 12} {incr added} {
      set gap [expr {[mean_clock_arrival $late slow] - [mean_clock_arrival $early slow]}]
      puts "clock match: $early [format %.1f $gap] ps before $late"
      if {$gap <= $::env(CLOCK_MATCH_PS)} break
      set root [get_nets -of_objects $port]
      lassign [[[ord::get_db_block] findBTerm $early] getFirstPinLocation] found x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -net $root -buffer_cell $::env(CLOCK_MATCH_CELL) \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 1.0}]] \
        -buffer_name ${early}_match -net_name ${early}_match
      estimate_parasitics -placement
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Scan stitching comes after the ports are buffered, so a chain end can meet
# its port with no buffer between.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  set net [get_nets -of_objects $port]
  set loads [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
  if {[llength $loads] && ![string match BUF* [get_property [lindex $loads 0] ref_name]]} {
    insert_buffer -net $net -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name port_buffer -net_name port_buffer
  }
}
foreach port [all_outputs] {
  set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  if {[llength $driver] == 1 && ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
    insert_buffer -load_pins $port -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name port_buffer -net_name port_buffer
  }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing_helper

detailed_placement
check_placement -verbose
