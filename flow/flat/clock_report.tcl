# ============================================================================
# clock_report.tcl
# Clock insertion, skew, match and slew, one mode and corner
# ============================================================================

if {$::env(LEVEL) eq "flat"} {
  source [file dirname [info script]]/read_flat.tcl
} else {
  foreach file [concat $::env(LIB_FILES) $::env(PORT_NETLIST) $::env(PORT_SPEF) $::env(SDC)] {
    if {![file readable $file]} {
      error "clock_report: missing input $file"
    }
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(PORT_NETLIST)
  link_design swc_port
  read_spef $::env(PORT_SPEF)
  source [file dirname [info script]]/../common/parasitics_check.tcl
  check_parasitics clock_report $::env(PORT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
source [file dirname [info script]]/clock_network.tcl

set report [open $::env(REPORT) w]
puts $report "run level=$::env(LEVEL) mode=$::env(MODE) corner=$::env(CORNER)"

proc ps {value} { format %.2f $value }

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Late arrival of the active edge at each clock pin, less the clock's edge.
proc latencies {clock pins edge} {
  set offset [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  set found {}
  foreach pin $pins {
    dict set found $pin [expr {[get_property $pin arrival_max_$edge] - $offset}]
  }
  return $found
}

# ----------------------------------------------------------------------------
# Insertion and skew by domain
# ----------------------------------------------------------------------------
# Every register and macro clock pin of the clock counts, from the clock's
# source port.
puts $report "section domains"
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set times [dict merge \
    [latencies $clock [all_registers -rise_clock $name -clock_pins] rise] \
    [latencies $clock [all_registers -fall_clock $name -clock_pins] fall]]
  if {![dict size $times]} {
    puts $report "domain name=$name sinks=0"
    continue
  }
  set macros 0
  dict for {pin time} $times {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(MACRO_CELLS)} {
      incr macros
    }
  }
  set ranked [lsort -real -stride 2 -index 1 $times]
  set earliest [lindex $ranked 0]
  set latest [lindex $ranked end-1]
  set first [dict get $times $earliest]
  set last [dict get $times $latest]
  puts $report [join [list domain name=$name sinks=[dict size $times] macros=$macros \
    insertion_min=[ps $first] insertion_max=[ps $last] mean=[ps [mean [dict values $times]]] \
    skew=[ps [expr {$last - $first}]] earliest=[get_full_name $earliest] latest=[get_full_name $latest]]]
}

# ----------------------------------------------------------------------------
# clk_core against clk_swc
# ----------------------------------------------------------------------------
# At the partition's pins and as the mean over the registers that each pin
# clocks; the difference is clk_swc less clk_core.
puts $report "section match"
if {$::env(LEVEL) eq "flat"} {
  set copies $::env(PORT_COPIES)
} else {
  set copies {""}
}
foreach copy $copies {
  set prefix [expr {$copy eq "" ? "" : "$copy/"}]
  foreach tree {clk_core clk_swc} {
    if {$copy eq ""} {
      set pin [get_ports $tree]
      set net [get_nets -of_objects $pin]
    } else {
      set pin [get_pins $copy/$tree]
      set net [get_nets $copy/$tree]
    }
    set at_pin($tree) [get_property $pin arrival_max_rise]
    set sinks [dict get [clock_network $net] sinks]
    set at_registers($tree) [mean [lmap sink $sinks { get_property $sink arrival_max_rise }]]
    set count($tree) [llength $sinks]
  }
  puts $report [join [list match copy=[expr {$copy eq "" ? "swc_port" : $copy}] \
    pin_core=[ps $at_pin(clk_core)] pin_swc=[ps $at_pin(clk_swc)] \
    pin_difference=[ps [expr {$at_pin(clk_swc) - $at_pin(clk_core)}]] \
    registers_core=[ps $at_registers(clk_core)] registers_swc=[ps $at_registers(clk_swc)] \
    registers_difference=[ps [expr {$at_registers(clk_swc) - $at_registers(clk_core)}]] \
    sinks_core=$count(clk_core) sinks_swc=$count(clk_swc)]]
}

# ----------------------------------------------------------------------------
# Slew at every pin of the clock network
# ----------------------------------------------------------------------------
# The limit is looked up in Liberty by the checker, as no constraint sets a
# clock slew limit.
puts $report "section slew"
foreach lib $::env(LIB_FILES) {
  puts $report "library file=$lib"
}
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_nets -of_objects $source]
  }
}
set network [dict get [clock_network $sources] pins]
foreach pin $network {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $report "clock_pin slew=[ps $slew] cell=$cell port=[get_property $pin name] pin=[get_full_name $pin]"
}
puts $report "slew_pins count=[llength $network]"

puts $report "end"
close $report
