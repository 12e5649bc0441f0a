# ============================================================================
# interclock.tcl
# Partition inter-clock uncertainty as the timer applies it
# ============================================================================

foreach name {LIB_FILES NETLIST SDC REPORT SETUP_PS HOLD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "interclock: $name is not set"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SDC)] {
  if {![file readable $file]} {
    error "interclock: missing input $file"
  }
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design swc_port
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Worst path of each direction and check
# ----------------------------------------------------------------------------
# Without an inter-clock value the timer falls back to the capturing clock's
# own uncertainty and labels it "clock uncertainty", so only the inter-clock
# line counts.
set report [open $::env(REPORT) w]
set failures 0

foreach {launch capture} {clk_core clk_swc clk_swc clk_core} {
  foreach {check delay limit} [list setup max $::env(SETUP_PS) hold min $::env(HOLD_PS)] {
    with_output_to_variable text {
      report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
        -format full_clock_expanded
    }
    puts $report $text
    set what "$check $launch to $capture"

    if {![regexp -line {^\s*Startpoint:} $text]} {
      puts "FAIL  $what: no path between the clocks"
      incr failures
    } elseif {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+inter-clock uncertainty\s*$} $text -> value]} {
      set value [expr {abs($value)}]
      if {$value < $limit} {
        puts [format "FAIL  %s: inter-clock uncertainty %.2f ps, under %s" $what $value $limit]
        incr failures
      } else {
        puts [format "PASS  %s: inter-clock uncertainty %.2f ps, at least %s" $what $value $limit]
      }
    } elseif {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty\s*$} $text -> value]} {
      puts [format "FAIL  %s: no inter-clock uncertainty, only the %.2f ps of %s" \
              $what [expr {abs($value)}] $capture]
      incr failures
    } else {
      puts "FAIL  $what: no uncertainty on the worst path"
      incr failures
    }
  }
}
close $report

if {$failures > 0} {
  error "interclock: $failures of 4 checks failed"
}
puts "interclock: PASS"
