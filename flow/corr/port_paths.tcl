# ============================================================================
# port_paths.tcl
# Partition classes and paths by stage, one timer
# ============================================================================

foreach name {TIMER CORNER LIB_FILES SPEF SDC OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port_paths: $name is not set"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "port_paths: missing input $file"
  }
}

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
  read_db $::env(DATABASE)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF)
}
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the built tree, so the SDC is read behind the
# flag, after the parasitics.
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# A load set after the first arrival reaches the timer only with the SPEF
# read again.
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
proc ports_of {pattern direction} {
  get_ports -quiet -filter "direction == $direction" $pattern
}

set core_registers [all_registers -clock clk_core -clock_pins]
set swc_registers  [all_registers -clock clk_swc -clock_pins]
set core_data      [all_registers -clock clk_core -data_pins]
set swc_data       [all_registers -clock clk_swc -data_pins]
set scan_ends      [concat [get_pins -quiet */SI] [ports_of scan_out* output]]

set classes {}
lappend classes "core inputs"         [list -from [ports_of core_* input]]
lappend classes "core outputs"        [list -to [ports_of core_* output]]
lappend classes "crossbar inputs"     [list -from [ports_of xb_* input]]
lappend classes "crossbar outputs"    [list -to [ports_of xb_* output]]
lappend classes "scoreboard inputs"   [list -from [ports_of sb_* input]]
lappend classes "scoreboard outputs"  [list -to [ports_of sb_* output]]
lappend classes "clk_core to clk_swc" [list -from $core_registers -to $swc_data]
lappend classes "clk_swc to clk_core" [list -from $swc_registers -to $core_data]
lappend classes "reset bounds"        [list -from [get_ports rst_*]]
lappend classes "scan chains"         [list -to $scan_ends]
lappend classes "all paths"           {}

# Slack, startpoint and endpoint of the worst path, read at once: a later
# search frees the path ends of this one.
proc worst_end {side filter} {
  foreach {option objects} $filter {
    if {![llength $objects]} {
      return ""
    }
  }
  set worst ""
  foreach end [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

set out [open $::env(OUTPUT).tmp w]
proc emit {args} {
  puts $::out [join [concat $::env(TIMER) $::env(CORNER) $args] \t]
}

foreach {name filter} $classes {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set end [worst_end $side $filter]
    if {$end eq ""} {
      emit class $name $check none none none
      continue
    }
    lassign $end slack from to
    emit class $name $check [format %.2f $slack] $from $to
    set worst($name,$check) [list $from $to]
  }
}

# The outputs once more, against their reference pins as sign-off reads
# them, where this timer reads them otherwise.
if {[info exists ::env(PORT_CHECKS)] && $::env(PORT_CHECKS) ne ""} {
  source $::env(PORT_CHECKS)
  set corner [[lindex [sta::corners] 0] name]
  set outputs {}
  lappend outputs "core outputs"       [ports_of core_* output]
  lappend outputs "crossbar outputs"   [ports_of xb_* output]
  lappend outputs "scoreboard outputs" [ports_of sb_* output]
  lappend outputs "scan chains"        [ports_of scan_out* output]
  lappend outputs "all paths"          [all_outputs]
  foreach {name ports} $outputs {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set found {}
      foreach port $ports {
        set slack [::port_check::slack $port $side $corner]
        if {$slack ne "" && (![llength $found] || $slack < [lindex $found 0])} {
          set found [list $slack [get_full_name $port]]
        }
      }
      # Classes that also end inside keep their worst inner end.
      if {$name in {"scan chains" "all paths"}} {
        set filter [expr {$name eq "all paths" ? {} : [list -to [get_pins -quiet */SI]]}]
        set inner {}
        foreach end [find_timing_paths -path_delay $side {*}$filter -group_path_count 1000000 -endpoint_path_count 1] {
          set pin [get_property $end endpoint]
          if {[$pin is_top_level_port]} continue
          set slack [get_property $end slack]
          if {![llength $inner] || $slack < [lindex $inner 0]} {
            set inner [list $slack [get_full_name $pin]]
          }
        }
        if {[llength $inner] && (![llength $found] || [lindex $inner 0] < [lindex $found 0])} {
          set found $inner
        }
      }
      if {![llength $found]} {
        emit read $name $check none none
      } else {
        emit read $name $check [format %.2f [lindex $found 0]] [lindex $found 1]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Paths by stage
# ----------------------------------------------------------------------------
# A register's path is asked for from its instance, since OpenSTA names its
# output pin as the startpoint but takes only the clock pin after -from.
proc report_lines {side from to} {
  set start [get_ports -quiet $from]
  if {![llength $start]} {
    set start [get_cells -of_objects [get_pins $from]]
  }
  sta::redirect_string_begin
  report_checks -path_delay $side -from $start -to $to -format full_clock_expanded \
    -fields {input_pin slew cap} -digits 2
  return [sta::redirect_string_end]
}

# A report line holds cap, slew, delay, time, edge, pin and cell; an input
# pin's line has no cap, and its delay is the wire's.
proc stages {label side from to} {
  set text [report_lines $side $from $to]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "port_paths: no $side path from $from to $to"
  }
  set part launch
  set values [dict create launch_cells 0 launch_wires 0 data_cells 0 data_wires 0 \
    capture_cells 0 capture_wires 0 crpr 0 clock_buffers_launch 0 clock_buffers_capture 0]
  set start_clock_pin "[get_full_name [get_cells -of_objects [get_pins $from]]]/"
  set seen_start 0
  set last_pin ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$} $line -> delay time clock edge]} {
      if {$part eq "data"} {
        set part capture
      }
      dict set values ${part}_edge $time
      dict set values ${part}_clock $clock
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock source latency$} $line -> delay time]} {
      dict set values ${part}_source $delay
      continue
    }
    foreach {pattern key} {
      {clock network delay \(ideal\)} ideal
      {(?:inter-clock|clock) uncertainty} uncertainty
      {clock reconvergence pessimism} crpr
      {output external delay} external
      {input external delay} external_in
      {library setup time} check
      {library hold time} check
    } {
      if {[regexp "^(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+$pattern\$" $line -> delay time]} {
        dict set values $key $delay
        if {$key eq "uncertainty"} {
          dict set values capture_point $last_pin
          dict set values capture_arrival $last_time
        }
        set line ""
        break
      }
    }
    if {$line eq ""} continue
    # The summary repeats both times, the arrival negated.
    if {[regexp {^(-?[0-9.]+)\s+data arrival time$} $line -> time]} {
      if {![dict exists $values arrival]} {
        dict set values arrival $time
      }
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+data required time$} $line -> time]} {
      if {![dict exists $values required]} {
        dict set values required $time
      }
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+slack} $line -> slack]} {
      dict set values slack $slack
      continue
    }
    # Pin lines, with or without a cap column.
    if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)$} \
           $line -> cap slew delay time edge pin cell]} {
      set kind cell
    } elseif {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)$} \
           $line -> slew delay time edge pin cell]} {
      set cap ""
      set kind wire
    } else {
      continue
    }
    if {$cell eq "in"} {
      set kind wire
      dict set values ${part}_port_cap $cap
    }
    if {$cell eq "out"} {
      set kind wire
    }
    if {$part eq "launch" && $kind eq "cell" && $seen_start} {
      set part data
      dict set values clock_to_q $delay
      dict set values launch_arrival $last_time
      dict set values data_first_slew $slew
      set last_pin $pin
      set last_time $time
      continue
    }
    if {$part eq "launch" && [string first $start_clock_pin $pin] == 0} {
      set seen_start 1
    }
    dict set values ${part}_${kind}s [expr {[dict get $values ${part}_${kind}s] + $delay}]
    if {$kind eq "cell" && $part ne "data"} {
      dict incr values clock_buffers_$part
    }
    if {$part eq "data"} {
      dict set values end_slew $slew
      if {$kind eq "cell"} {
        dict set values end_driver_cap $cap
      }
    }
    set last_pin $pin
    set last_time $time
  }
  foreach key [lsort [dict keys $values]] {
    set value [dict get $values $key]
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.2f $value]
    }
    emit stage $label $side $key $value
  }
  set file [open $::env(OUTPUT).$label.$side.rpt w]
  puts $file $text
  close $file
}

# The same endpoints in every timer: those given, else this timer's worst.
foreach {label class variable} {output "crossbar outputs" OUTPUT_PATH cross "clk_core to clk_swc" CROSS_PATH} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lassign $::env($variable) from to
  } elseif {[info exists worst($class,setup)]} {
    lassign $worst($class,setup) from to
  } else {
    error "port_paths: no $class path to follow"
  }
  emit path $label $from $to
  foreach side {max min} {
    stages $label $side $from $to
  }
}

puts $out "end"
close $out
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
puts "port_paths: written $::env(OUTPUT)"
