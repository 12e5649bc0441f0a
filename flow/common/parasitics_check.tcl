# ============================================================================
# parasitics_check.tcl
# Stops a session on unannotated loaded drivers
# ============================================================================

# Parasitics of another layout leave nets unannotated and read as plausible
# slack, so a session stops on any driver of a loaded net that the SPEF
# files read do not cover. Unread inputs and unloaded cell outputs have no
# wire and are passed.
proc check_parasitics {caller spef_files} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found} $annotation -> count listed]} {
    error "$caller: no parasitic annotation report"
  }
  if {[llength $listed] != $count} {
    error "$caller: $count unannotated drivers reported, [llength $listed] listed"
  }
  set unannotated {}
  foreach name $listed {
    if {[string match */* $name]} {
      set pin [get_pins -quiet $name]
      set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    } else {
      set pin [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    if {$pin eq ""} {
      error "$caller: unannotated driver $name not found"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] > 0} {
    error "$caller: [llength $unannotated] loaded drivers have no parasitics in $spef_files, first [lindex $unannotated 0]"
  }
}
