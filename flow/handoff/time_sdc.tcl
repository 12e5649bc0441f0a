# ============================================================================
# time_sdc.tcl
# Worst slack of a plain SDC, by class and path group
# ============================================================================

foreach name {LIB_FILES NETLIST DESIGN SPEF SDC MODE CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "time_sdc: $name is not set"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "time_sdc: missing input $file"
  }
}

# ----------------------------------------------------------------------------
# Clean session
# ----------------------------------------------------------------------------
suppress_msg 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
# Loads set by the SDC are timed right only once the SPEF is read after them.
read_spef $::env(SPEF)

set report [open $::env(REPORT) w]
puts $report "run design=$::env(DESIGN) mode=$::env(MODE) corner=$::env(CORNER)"

proc ps {value} { format %.3f $value }
proc label {text} { string map {" " _} $text }

# ----------------------------------------------------------------------------
# Classes and path groups
# ----------------------------------------------------------------------------
# Every endpoint's worst path, so that each check role has its own worst.
# A group whose name holds a space cannot be asked for by name, so the
# path delay group is gathered from the endpoints.
puts $report "section classes"
foreach side {max min} {
  set classes {}
  set delay_group ""
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set slack [get_property $end slack]
    set class [label [$end check_role]]
    if {![dict exists $classes $class] || $slack < [lindex [dict get $classes $class] 0]} {
      dict set classes $class [list $slack [get_full_name [get_property $end endpoint]]]
    }
    if {[$end is_path_delay] && ($delay_group eq "" || $slack < $delay_group)} {
      set delay_group $slack
    }
  }
  dict for {class worst} $classes {
    puts $report "class side=$side name=$class slack=[ps [lindex $worst 0]] end=[lindex $worst 1]"
  }
  foreach group [sta::path_group_names] {
    if {[string match "* *" $group]} continue
    set worst [find_timing_paths -path_delay $side -path_group $group -group_path_count 1 -endpoint_path_count 1]
    if {[llength $worst]} {
      puts $report "group side=$side name=$group slack=[ps [get_property [lindex $worst 0] slack]]"
    }
  }
  if {$delay_group ne ""} {
    puts $report "group side=$side name=path_delay slack=[ps $delay_group]"
  }
  puts $report "ends side=$side count=[llength $ends]"
}

# ----------------------------------------------------------------------------
# Clock pairs and partition pins
# ----------------------------------------------------------------------------
source [file dirname [info script]]/clock_pairs.tcl
clock_pairs $report

if {[info exists ::env(COPIES)] && $::env(COPIES) ne ""} {
  source [file dirname [info script]]/boundary.tcl
  boundary_paths $report $::env(COPIES)
}

puts $report "end"
close $report
