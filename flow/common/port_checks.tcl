# ============================================================================
# port_checks.tcl
# Output checks read against their reference pins as sign-off reads them
# ============================================================================

# Sign-off's timer takes the clock arrival at an output delay's reference pin
# on the data path's own side, late for setup and early for hold, so the
# launch and the reference carry the same derate. The layout tool takes it on
# the capture side and gives back only the pessimism of the shared clock
# path, which read the partition's outputs 30 ps worse at SS and 15 ps worse
# at FF on port_route_05. The check of the other side at the same port holds
# the other arrival, so the slack is rebuilt from the two reports.

namespace eval ::port_check {}

# {found slack reference crpr}: the reference arrival counts from the edge.
proc ::port_check::report_of {side port corner} {
  sta::redirect_string_begin
  report_checks -path_delay $side -to $port -corner $corner -format full_clock_expanded -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    if {[regexp {No paths found} $text]} {
      return {0 {} {} {}}
    }
    error "port_check: unread report for [get_full_name $port] ($side, $corner)"
  }
  set edges 0
  set edge ""
  set reference ""
  set crpr 0.0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)$} $line -> delay time]} {
      incr edges
      set edge $time
      continue
    }
    if {$edges < 2} continue
    if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism$} $line -> delay time]} {
      set crpr $delay
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+\S+\s+\(\S+\)$} $line -> delay time]} {
      set reference [expr {$time - $edge}]
    }
  }
  return [list 1 $slack $reference $crpr]
}

# Slack of one output at one corner; empty where the port has no path.
proc ::port_check::slack {port side corner} {
  set other [expr {$side eq "max" ? "min" : "max"}]
  lassign [report_of $side $port $corner] found slack reference crpr
  if {!$found} {
    return ""
  }
  # Without a reference pin the capture side holds no pin, and both timers
  # read the check alike.
  if {$reference eq ""} {
    return $slack
  }
  lassign [report_of $other $port $corner] found_other - reference_other -
  if {!$found_other || $reference_other eq ""} {
    error "port_check: [get_full_name $port] has no $other check to read its reference from"
  }
  set shift [expr {$reference_other - $reference - $crpr}]
  expr {$side eq "max" ? $slack + $shift : $slack - $shift}
}

# {slack port} of the worst output at one corner.
proc ::port_check::worst_output {side corner} {
  set worst {}
  foreach port [all_outputs] {
    set slack [slack $port $side $corner]
    if {$slack eq ""} continue
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $port]]
    }
  }
  return $worst
}

# {slack endpoint} of the worst end that is not an output port.
proc ::port_check::worst_inside {side corner} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port]} continue
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return $worst
}
