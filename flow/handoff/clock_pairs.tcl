# ============================================================================
# clock_pairs.tcl
# Worst register paths between clk_core and clk_swc
# ============================================================================

proc clock_pairs {report} {
  puts $report "section pairs"
  set clocks [lmap clock [all_clocks] { get_full_name $clock }]
  foreach from $clocks {
    foreach to $clocks {
      if {$from eq $to} continue
      if {!(($from eq "clk_swc" && [string match clk_core* $to]) ||
            ($to eq "clk_swc" && [string match clk_core* $from]))} continue
      set launch [all_registers -clock_pins -clock [get_clocks $from]]
      set capture [all_registers -data_pins -clock [get_clocks $to]]
      set register_inputs [dict create]
      foreach pin $capture {
        dict set register_inputs [get_full_name $pin] 1
      }
      foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        # The search ends on the capture clock, because a partition's view
        # is one cell whose data pins relate to either clock. Output ports
        # timed on that clock are left out.
        set found {}
        if {[llength $launch] && [llength $capture]} {
          foreach end [find_timing_paths -path_delay $side -from $launch -to [get_clocks $to] \
                         -group_path_count 100000 -endpoint_path_count 1] {
            if {[dict exists $register_inputs [get_full_name [get_property $end endpoint]]]} {
              lappend found $end
            }
          }
        }
        if {![llength $found]} {
          puts $report "pair from=$from to=$to check=$check paths=0"
          continue
        }
        set worst [lindex [lsort -real -index 0 [lmap end $found { list [get_property $end slack] $end }]] 0]
        set end [lindex $worst 1]
        puts $report "pair from=$from to=$to check=$check slack=[format %.3f [lindex $worst 0]]\
          start=[get_full_name [get_property $end startpoint]] end=[get_full_name [get_property $end endpoint]]"
      }
    }
  }
}
