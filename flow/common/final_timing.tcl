# ============================================================================
# final_timing.tcl
# Routed timing read at each corner apart
# ============================================================================

source [file dirname [info script]]/port_checks.tcl

# ASAP7 has one set of extraction rules, so the same SPEF serves both corners;
# read without -corner it leaves the fast corner's hold a few ps off.
proc ::final_spef {} {
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_final.spef
  }
}
::final_spef

# ----------------------------------------------------------------------------
# Reference pins on the routed layout
# ----------------------------------------------------------------------------
# The written SDC keeps the reference pins that were chosen after the tree on
# estimated wires. Sign-off chooses them again on the extracted layout, so the
# committed constraints are read again here, and the SPEF once more for the
# loads that they set. No repair follows, so they are read as sign-off is
# given them, with scan_en held.
set ::clock_tree_built 1
set layout_role $::env(SWC_SDC_ROLE)
unset ::env(SWC_SDC_ROLE)
read_sdc $::env(SWC_SDC_FILE)
set ::env(SWC_SDC_ROLE) $layout_role
set_propagated_clock [all_clocks]
::final_spef

# ----------------------------------------------------------------------------
# Worst slack by corner
# ----------------------------------------------------------------------------
# The first line of a corner is this timer's own reading. The second reads
# the outputs against their reference pins as sign-off does, and its setup
# and hold are the worse of the outputs and all other ends.
set report [open $::env(REPORTS_DIR)/6_final_corners.rpt w]
foreach corner [sta::corners] {
  set name [$corner name]
  set setup [worst_slack -max -corner $name]
  set hold [worst_slack -min -corner $name]
  puts $report "corner $name setup [format %.2f $setup] hold [format %.2f $hold]"

  foreach side {max min} {
    lassign [::port_check::worst_output $side $name] output($side) port($side)
    lassign [::port_check::worst_inside $side $name] inside($side) pin($side)
    set worst($side) [expr {min($output($side), $inside($side))}]
  }
  puts $report "corner $name read as sign-off setup [format %.2f $worst(max)] hold [format %.2f $worst(min)]\
    outputs setup [format %.2f $output(max)] $port(max) hold [format %.2f $output(min)] $port(min)"
}
close $report

foreach corner [sta::corners] {
  report_checks -path_delay max -corner [$corner name] -group_path_count 3 -format end
  report_checks -path_delay min -corner [$corner name] -group_path_count 3 -format end
}
report_tns
