# ============================================================================
# hold_paths.tcl
# Worst hold path through every hold buffer
# ============================================================================

source [file dirname [info script]]/read_level.tcl

set pattern $::env(HOLD_PATTERN)
set buffers [get_cells -quiet -regexp $pattern]
puts "hold paths: [llength $buffers] cells match $pattern"

set out [open $::env(OUTPUT).tmp w]
puts $out [join {cell master slack role start start_kind launch end end_kind capture} \t]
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
    puts $out [join [list $name [get_property $cell ref_name] none none none none none none none none] \t]
    continue
  }
  set start [get_property $worst startpoint]
  set end_pin [get_property $worst endpoint]
  puts $out [join [list $name [get_property $cell ref_name] \
    [format %.2f [get_property $worst slack]] [$worst check_role] \
    [get_full_name $start] [pin_kind $start] [clock_name [get_property $worst startpoint_clock]] \
    [get_full_name $end_pin] [pin_kind $end_pin] [clock_name [get_property $worst endpoint_clock]]] \t]
}
puts $out "end"
close $out
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
puts "hold paths: written $::env(OUTPUT)"
