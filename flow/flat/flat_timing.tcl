# ============================================================================
# flat_timing.tcl
# Setup and hold across the hierarchy, one mode and corner
# ============================================================================

source [file dirname [info script]]/read_flat.tcl
source [file dirname [info script]]/clock_network.tcl

set report [open $::env(REPORT) w]
puts $report "run level=flat mode=$::env(MODE) corner=$::env(CORNER)"

set path_count 10

proc ps {value} { format %.2f $value }

proc register_clock_pin {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

proc check_name {side} { expr {$side eq "max" ? "setup" : "hold"} }

# One line a path, with the clock arrival at both registers where the path
# starts and ends on one.
proc path_line {keyword fields end} {
  set side [$end min_max]
  set start_pin [$end startpoint]
  set end_pin [$end endpoint]
  set line "[string trim "$keyword $fields"] check=[check_name $side] slack=[ps [get_property $end slack]]"
  append line " group=[string map {" " _} [$end path_group_name]]"
  set launch_clock [get_property $end startpoint_clock]
  set capture_clock [get_property $end endpoint_clock]
  append line " launch_clock=[expr {$launch_clock eq "" ? "none" : [get_full_name $launch_clock]}]"
  append line " capture_clock=[expr {$capture_clock eq "" ? "none" : [get_full_name $capture_clock]}]"
  set launch_pin [register_clock_pin $start_pin]
  set capture_pin [register_clock_pin $end_pin]
  if {$launch_pin ne "" && $capture_pin ne ""} {
    # Setup launches late and captures early; hold the other way round.
    set early [expr {$side eq "max" ? "min" : "max"}]
    set launch [get_property $launch_pin arrival_${side}_rise]
    set capture [get_property $capture_pin arrival_${early}_rise]
    append line " launch_latency=[ps $launch] capture_latency=[ps $capture] skew=[ps [expr {$capture - $launch}]]"
  }
  append line " start=[get_full_name $start_pin] end=[get_full_name $end_pin]"
  return $line
}

# The worst paths of a search, worst first.
proc worst_ends {count args} {
  set ends [find_timing_paths {*}$args -group_path_count $count -endpoint_path_count 1]
  set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
  return [lmap item [lrange $ranked 0 [expr {$count - 1}]] { lindex $item 1 }]
}

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------
# A driver whose net has no load needs no parasitics (the carry outputs of
# full adders whose carry is unused). Any other unannotated driver means a
# SPEF is missing or does not match its netlist.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set loads 0
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "input"} { incr loads }
  }
  if {$loads} {
    incr unannotated
    puts "unannotated driver $name"
  } else {
    incr unloaded
  }
}
puts $report "section annotation"
puts $report "annotation unannotated=$unannotated unloaded=$unloaded"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
puts $report "section slack"
foreach side {max min} {
  set worst [worst_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  puts $report "slack check=[check_name $side] worst=[ps $worst] failing=$failing"
}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    puts $report [path_line group "" $end]
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
puts $report "section worst"
foreach side {max min} {
  set rank 0
  foreach end [worst_ends $path_count -path_delay $side] {
    puts $report [path_line path rank=[incr rank] $end]
  }
}

# ----------------------------------------------------------------------------
# Inside each copy, between its clk_core and clk_swc trees
# ----------------------------------------------------------------------------
# The registers are told apart by the partition pin that clocks them, which
# also serves in shift, where one test clock reaches both pins.
puts $report "section interclock"
set interclock_worst {}
foreach copy $::env(PORT_COPIES) {
  foreach tree {clk_core clk_swc} {
    set sinks($tree) [dict get [clock_network [get_nets $copy/$tree]] sinks]
    set inputs($tree) [register_inputs $sinks($tree)]
  }
  puts $report "registers copy=$copy clk_core=[llength $sinks(clk_core)] clk_swc=[llength $sinks(clk_swc)]"
  foreach {from to} {clk_core clk_swc clk_swc clk_core} {
    foreach side {max min} {
      set ends [worst_ends 3 -path_delay $side -from $sinks($from) -to $inputs($to)]
      if {![llength $ends]} {
        puts $report "interclock copy=$copy from=$from to=$to check=[check_name $side] paths=0"
        continue
      }
      set rank 0
      foreach end $ends {
        puts $report [path_line interclock "copy=$copy from=$from to=$to rank=[incr rank]" $end]
      }
      set key $from,$to,$side
      set end [lindex $ends 0]
      if {![dict exists $interclock_worst $key] ||
          [get_property $end slack] < [get_property [dict get $interclock_worst $key] slack]} {
        dict set interclock_worst $key $end
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Across the partition boundary
# ----------------------------------------------------------------------------
puts $report "section boundary"
foreach copy $::env(PORT_COPIES) {
  foreach direction {input output} {
    set through {}
    foreach pin [get_pins -filter "direction == $direction" $copy/*] {
      if {[get_property $pin name] ni {clk_core clk_swc}} {
        lappend through $pin
      }
    }
    foreach side {max min} {
      set ends [worst_ends 3 -path_delay $side -through $through]
      if {![llength $ends]} {
        puts $report "boundary copy=$copy direction=$direction check=[check_name $side] paths=0"
        continue
      }
      set rank 0
      foreach end $ends {
        puts $report [path_line boundary "copy=$copy direction=$direction rank=[incr rank]" $end]
      }
    }
  }
}

puts $report "end"
close $report

# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------
set paths [open $::env(PATHS) w]
foreach side {max min} {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end
  }
  puts $paths $text
  with_output_to_variable text {
    report_checks -path_delay $side -format full_clock_expanded -digits 1
  }
  puts $paths $text
}
dict for {key end} $interclock_worst {
  lassign [split $key ,] from to side
  with_output_to_variable text {
    report_checks -path_delay $side -from [get_cells -of_objects [$end startpoint]] -to [$end endpoint] \
      -format full_clock_expanded -digits 1
  }
  puts $paths "Worst $from to $to [check_name $side] path inside a copy"
  puts $paths $text
}
close $paths
