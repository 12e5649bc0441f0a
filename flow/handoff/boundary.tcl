# ============================================================================
# boundary.tcl
# Worst register paths through each partition copy's pins
# ============================================================================

# Paths that start or end on a top-level port are left out: their budgets
# count from the mean register arrival, which moves when the partitions'
# registers are seen. The resets are reported apart, as their bound ignores
# clock latency.
proc boundary_paths {report copies} {
  puts $report "section boundary"
  set launch [all_registers -clock_pins]
  set capture [all_registers -data_pins]
  foreach copy $copies {
    set pins(input) {}
    set pins(output) {}
    set pins(reset) {}
    foreach pin [get_pins $copy/*] {
      set name [get_property $pin name]
      set direction [get_property $pin direction]
      if {$name in {clk_core clk_swc}} continue
      if {[string match rst_* $name]} {
        lappend pins(reset) $pin
      } elseif {$direction eq "input"} {
        lappend pins(input) $pin
      } elseif {$direction eq "output"} {
        lappend pins(output) $pin
      }
    }
    foreach direction {input output reset} {
      set ends(max) {}
      set ends(min) {}
      foreach side {max min} {
        switch $direction {
          input  { set limits [list -from $launch] }
          output { set limits [list -to $capture] }
          reset  { set limits {} }
        }
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set found [find_timing_paths -path_delay $side -through $pins($direction) {*}$limits \
                     -group_path_count 1 -endpoint_path_count 1]
        if {![llength $found]} {
          puts $report "boundary copy=$copy direction=$direction check=$check paths=0"
          continue
        }
        set worst [lindex [lsort -real -index 0 [lmap end $found { list [get_property $end slack] $end }]] 0]
        set end [lindex $worst 1]
        puts $report "boundary copy=$copy direction=$direction check=$check\
          slack=[format %.3f [lindex $worst 0]]\
          start=[get_full_name [get_property $end startpoint]] end=[get_full_name [get_property $end endpoint]]"
      }
    }
  }
}
