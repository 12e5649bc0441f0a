# ============================================================================
# clock_network.tcl
# Clock network pins and sinks below a net
# ============================================================================

# Walks a clock from one or more nets down to the register and macro clock
# pins, through buffers, inverters and clock gates, and into the partition
# copies by their hierarchical pins. Returns a dict with the leaf pins of the
# network (pins) and the clock pins that end it (sinks).
proc clock_network {nets} {
  set seen {}
  set pins {}
  set sinks {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      set direction [get_property $pin direction]
      if {[get_property $pin is_hierarchical]} {
        # The net inside a copy carries the port's name.
        if {$direction eq "input"} {
          lappend nets [get_nets [get_full_name $pin]]
        }
        continue
      }
      lappend pins $pin
      if {$direction ne "input"} continue
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
        continue
      }
      foreach out [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $out direction] ne "output" || ![sta::is_clock $out]} continue
        set out_net [get_nets -quiet -of_objects $out]
        if {[llength $out_net]} {
          lappend pins $out
          lappend nets $out_net
        }
      }
    }
  }
  return [dict create pins [lsort -unique $pins] sinks [lsort -unique $sinks]]
}

# Input pins other than the clock of the instances of the given clock pins,
# as endpoints of the paths that those registers capture.
proc register_inputs {clock_pins} {
  set found {}
  foreach clock_pin $clock_pins {
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin]] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_register_clock]} {
        lappend found $pin
      }
    }
  }
  return $found
}
