# ============================================================================
# boundary.tcl
# Worst register paths through each partition copy's pins
# ============================================================================

proc worst_end {found} {
  lindex [lsort -real -index 0 [lmap end $found { list [get_property $end slack] $end }]] 0 1
}

proc path_fields {end} {
  return "slack=[format %.3f [get_property $end slack]]\
    start=[get_full_name [get_property $end startpoint]] end=[get_full_name [get_property $end endpoint]]"
}

# Paths that start or end on a top-level port are left out: their budgets
# count from the mean register arrival, which moves when the partitions'
# registers are seen. Each reset pin is reported on its own and by capture
# clock, because its bound ignores clock latency and a view's arc against
# one clock pin can be wrong while the other is right.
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
    foreach direction {input output} {
      foreach side {max min} {
        set limits [list -to $capture]
        if {$direction eq "input"} {
          set limits [list -from $launch]
        }
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set found [find_timing_paths -path_delay $side -through $pins($direction) {*}$limits \
                     -group_path_count 1 -endpoint_path_count 1]
        if {![llength $found]} {
          puts $report "boundary copy=$copy direction=$direction check=$check paths=0"
          continue
        }
        puts $report "boundary copy=$copy direction=$direction check=$check [path_fields [worst_end $found]]"
      }
    }

    # Reset pins
    foreach pin $pins(reset) {
      set name [get_property $pin name]
      set clocked 0
      foreach clock [all_clocks] {
        set found [find_timing_paths -path_delay max -through $pin -to $clock -group_path_count 1 -endpoint_path_count 1]
        if {![llength $found]} continue
        puts $report "boundary copy=$copy direction=reset pin=$name clock=[get_full_name $clock] check=setup\
          [path_fields [worst_end $found]]"
        incr clocked
      }
      if {!$clocked} {
        puts $report "boundary copy=$copy direction=reset pin=$name check=setup paths=0"
      }
      set found [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
      if {[llength $found]} {
        puts $report "boundary copy=$copy direction=reset pin=$name check=hold [path_fields [worst_end $found]]"
      } else {
        puts $report "boundary copy=$copy direction=reset pin=$name check=hold paths=0"
      }
    }
  }
}

# Setup of each top-level reset port by capture clock, with the bound that
# the session's constraints give it
proc reset_ports {report ports} {
  puts $report "section resets"
  foreach port [get_ports $ports] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      set found [find_timing_paths -path_delay max -from $port -to $clock -group_path_count 1 -endpoint_path_count 1]
      if {[llength $found]} {
        puts $report "reset port=$name clock=[get_full_name $clock] [path_fields [worst_end $found]]"
      }
    }
  }
}
