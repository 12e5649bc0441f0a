# ============================================================================
# clock_sinks.tcl
# Every clk_swc sink's insertion and its clock gate
# ============================================================================

source [file dirname [info script]]/read_flat.tcl

# The nearest clock gate up the tree from a top-level sink, through buffers
# and inverters; "-" for none. Sinks inside a partition are not traced.
proc gate_of {pin} {
  set at $pin
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -quiet -of_objects [get_pins $at]]
    if {$net eq ""} {
      return "-"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return "-"
    }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
      return [get_full_name $cell]
    }
    if {![string match BUF* $ref] && ![string match INV* $ref] && ![string match CKINV* $ref]} {
      return "-"
    }
    set at [get_pins -of_objects $cell -filter "direction==input"]
  }
  error "clock_sinks: no end to the clock path of [get_full_name $pin]"
}

set clock [get_clocks clk_swc]
set offset [sta::time_sta_ui [lindex [$clock waveform] 0]]
set report [open $::env(REPORT) w]
puts $report "sink\tinsertion_ps\tgate"
set count 0
foreach pin [all_registers -rise_clock clk_swc -clock_pins] {
  set name [get_full_name $pin]
  set time [expr {[get_property $pin arrival_max_rise] - $offset}]
  set gate [expr {[string match u_port*/* $name] ? "partition" : [gate_of $name]}]
  puts $report [format "%s\t%.2f\t%s" $name $time $gate]
  incr count
}
close $report
if {$count == 0} {
  error "clock_sinks: clk_swc has no sink"
}
puts "clock_sinks: $count sinks of clk_swc"
