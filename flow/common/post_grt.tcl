# ============================================================================
# post_grt.tcl
# Delay buffers ahead of outputs short of hold
# ============================================================================

# Hold repair puts nothing between a register and its output port buffer, so
# outputs that miss their hold get delay buffers ahead of the port buffer,
# here, after the last repair of the flow. Each costs about twice as much
# setup at the slow corner as it gains hold at the fast one.
#
# The output checks are read against their reference pins as sign-off reads
# them (port_checks.tcl), with every derate in place, at the worse corner.
source [file dirname [info script]]/port_checks.tcl

# The tool set gives the procedures that try a change and keep it or take
# it back whole (LAYOUT_TRIAL_TCL, set in tools/).
source $::env(LAYOUT_TRIAL_TCL)
set ::clock_tree_built 1
estimate_parasitics -global_routing

proc output_slack {port side} {
  set worst ""
  foreach corner [sta::corners] {
    set slack [::port_check::slack $port $side [$corner name]]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0
global_route -start_incremental
foreach port [all_outputs] {
  set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  set source [get_cells -of_objects $driver]
  if {[llength $driver] != 1 || ![string match BUF* [get_property $source ref_name]]} continue
  set hold [output_slack $port min]
  if {$hold eq "" || $hold >= $::env(OUTPUT_HOLD_SLACK)} continue

  lassign [[$block findInst [get_full_name $source]] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  # The cells are tried from the slowest; a faster one may fit where setup
  # has no room for the slowest.
  foreach cell_type $::env(OUTPUT_HOLD_CELLS) {
    while {$hold < $::env(OUTPUT_HOLD_SLACK)} {
      layout_trial_begin
      set cell [insert_buffer -load_pins [get_pins [get_full_name $source]/A] \
        -buffer_cell $cell_type -location $location \
        -buffer_name output_hold -net_name output_hold]
      estimate_parasitics -global_routing
      set gained [output_slack $port min]
      if {[output_slack $port max] < $::env(OUTPUT_SETUP_SLACK) || $gained <= $hold} {
        layout_trial_end 0
        break
      }
      layout_trial_end 1
      set_dont_touch $cell
      set hold $gained
      incr added
    }
  }
  puts "output hold: [get_full_name $port] [format %.1f $hold] ps hold,\
    [format %.1f [output_slack $port max]] ps setup, read as sign-off reads them"
}
puts "output hold: $added delay buffers"

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_output_hold.rpt
check_placement -verbose

read_sdc $::env(SWC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
