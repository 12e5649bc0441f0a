# ============================================================================
# reset_view.tcl
# Reset port setup of a level's Liberty view alone
# ============================================================================

foreach name {LIB CELL RESET_PORTS WRAPPER REPORT CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "reset_view: $name is not set"
  }
}
if {![file readable $::env(LIB)]} {
  error "reset_view: missing input $::env(LIB)"
}

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------
# The view is placed alone in a wrapper that brings out its clock and reset
# pins, so that an integrator's reading of the view is timed and nothing else.
read_liberty $::env(LIB)
set cell [get_lib_cells -quiet */$::env(CELL)]
if {[llength $cell] != 1} {
  error "reset_view: $::env(LIB) holds no single cell $::env(CELL)"
}
set clocks {}
set resets {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_property $pin name]
  if {[get_property $pin is_clock]} {
    lappend clocks $name
    continue
  }
  foreach pattern $::env(RESET_PORTS) {
    if {[string match $pattern $name]} {
      lappend resets $name
      break
    }
  }
}
if {![llength $clocks] || ![llength $resets]} {
  error "reset_view: $::env(CELL) has [llength $clocks] clock pins and [llength $resets] reset pins"
}

set ports [concat $clocks $resets]
set wrapper [open $::env(WRAPPER) w]
puts $wrapper "module $::env(CELL)_view ([join $ports {, }]);"
puts $wrapper "  input [join $ports {, }];"
puts $wrapper "  $::env(CELL) u_view ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(WRAPPER)
link_design $::env(CELL)_view

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Ideal clocks at the pins and a zero bound that ignores clock latency, as
# the block's own constraints bound the resets. The slack is then the arc's
# reset delay, negated, and the check adds the bound of the constraints.
foreach clock $clocks {
  create_clock -name $clock -period 1000 [get_ports $clock]
}
set_max_delay 0 -ignore_clock_latency -from [get_ports $resets]
set_false_path -hold -from [get_ports $resets]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
source [file dirname [info script]]/boundary.tcl
set report [open $::env(REPORT) w]
puts $report "run level=view corner=$::env(CORNER) bound=0"
reset_ports $report $resets
puts $report "end"
close $report
