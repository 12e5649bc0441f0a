# ============================================================================
# hold_paths.tcl
# Worst hold path through every hold buffer
# ============================================================================

source [file dirname [info script]]/read_level.tcl

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Each end of a path is given the clock port whose tree reaches its clock
# pin, which tells the trees apart in shift, where one test clock drives all.
set tree_of [dict create]
foreach {tree ports} $::env(TREES) {
  foreach sink [tree_sinks $ports] {
    dict set tree_of [get_full_name $sink] $tree
  }
}

# The clock pin that a data pin is checked against or launched from, by the
# arcs of its cell.
proc pin_tree {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set view [get_lib_cells -of_objects $cell]
  set port [get_property $pin lib_pin_name]
  set key "[get_name $view]/$port"
  if {![info exists ::clock_port($key)]} {
    set ::clock_port($key) ""
    foreach arcs [$view timing_arc_sets] {
      if {[$arcs from] eq "NULL" || [[$arcs to] name] ne $port} continue
      if {[$arcs role] in {setup hold recovery removal} || [$arcs role] eq "Reg Clk to Q"} {
        set ::clock_port($key) [[$arcs from] name]
        break
      }
    }
  }
  set clock_pin "[get_full_name $cell]/$::clock_port($key)"
  if {$::clock_port($key) eq "" || ![dict exists $::tree_of $clock_pin]} {
    return none
  }
  dict get $::tree_of $clock_pin
}

set pattern $::env(HOLD_PATTERN)
set buffers [get_cells -quiet -regexp $pattern]
puts "hold paths: [llength $buffers] cells match $pattern"

set out [open $::env(OUTPUT).tmp w]
puts $out [join {cell master slack role start start_kind launch end end_kind capture start_tree end_tree} \t]
foreach cell $buffers {
  set name [get_full_name $cell]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $output] != 1} {
    error "hold paths: $name has [llength $output] outputs"
  }

  # One path per group comes back; the worst of them is the one kept.
  set worst ""
  foreach end [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    puts $out [join [list $name [get_property $cell ref_name] none none none none none none none none none none] \t]
    continue
  }
  set start [get_property $worst startpoint]
  set end_pin [get_property $worst endpoint]
  puts $out [join [list $name [get_property $cell ref_name] \
    [format %.2f [get_property $worst slack]] [$worst check_role] \
    [get_full_name $start] [pin_kind $start] [clock_name [get_property $worst startpoint_clock]] \
    [get_full_name $end_pin] [pin_kind $end_pin] [clock_name [get_property $worst endpoint_clock]] \
    [pin_tree $start] [pin_tree $end_pin]] \t]
}
puts $out "end"
close $out
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
puts "hold paths: written $::env(OUTPUT)"
