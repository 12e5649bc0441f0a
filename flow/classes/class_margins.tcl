# ============================================================================
# class_margins.tcl
# Worst setup and hold path of each timing class
# ============================================================================

source [file dirname [info script]]/read_level.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Registers are told apart by the clock port whose tree reaches them, so that
# the classes hold in shift, where one test clock drives every tree.
if {$level eq "port"} {
  set trees {clk_core clk_core clk_swc clk_swc}
} else {
  set trees {clk_swc clk_swc clk_noc clk_noc hclk hclk clk_core clk_core*}
}

# Inputs that a tree's clock pins check, found from each cell's setup and
# hold arcs, so that a macro or partition pin goes with its own related
# clock pin.
proc checked_inputs {clock_pins} {
  set found {}
  foreach clock_pin $clock_pins {
    set cell [get_cells -of_objects $clock_pin]
    set view [get_lib_cells -of_objects $cell]
    set clock_port [get_property $clock_pin lib_pin_name]
    set key "[get_name $view]/$clock_port"
    if {![info exists ::checked($key)]} {
      set ::checked($key) {}
      foreach arcs [$view timing_arc_sets] {
        if {[$arcs from] eq "NULL" || [$arcs role] ni {setup hold recovery removal}} continue
        if {[[$arcs from] name] ne $clock_port} continue
        lappend ::checked($key) [[$arcs to] name]
      }
      set ::checked($key) [lsort -unique $::checked($key)]
    }
    foreach port $::checked($key) {
      lappend found [get_pins "[get_full_name $cell]/$port"]
    }
  }
  return $found
}

foreach {tree ports} $trees {
  set sinks($tree) [tree_sinks $ports]
  set inputs($tree) [checked_inputs $sinks($tree)]
  puts "class margins: tree $tree [llength $sinks($tree)] clock pins, [llength $inputs($tree)] checked inputs"
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
proc ports_of {pattern direction} {
  get_ports -quiet -filter "direction == $direction" $pattern
}

proc pins_of {pattern direction} {
  get_pins -quiet -filter "direction == $direction" $pattern
}

set scan_ends [concat [get_pins -quiet */SI] [ports_of scan_out* output]]
set classes {}
if {$level eq "port"} {
  lappend classes "core inputs"        [list -from [ports_of core_* input]]
  lappend classes "core outputs"       [list -to [ports_of core_* output]]
  lappend classes "crossbar inputs"    [list -from [ports_of xb_* input]]
  lappend classes "crossbar outputs"   [list -to [ports_of xb_* output]]
  lappend classes "scoreboard inputs"  [list -from [ports_of sb_* input]]
  lappend classes "scoreboard outputs" [list -to [ports_of sb_* output]]
  set pairs {clk_core clk_swc clk_swc clk_core}
  set resets [get_ports rst_*]
} else {
  set core_ports [lmap core {0 1 2 3 4 5 6 7} { string cat c $core _* }]
  lappend classes "core inputs"        [list -from [ports_of $core_ports input]]
  lappend classes "core outputs"       [list -to [ports_of $core_ports output]]
  lappend classes "crossbar into partitions"   [list -to [pins_of u_port*/xb_* input]]
  lappend classes "crossbar from partitions"   [list -through [pins_of u_port*/xb_* output]]
  lappend classes "scoreboard from partitions" [list -through [pins_of u_port*/sb_* output]]
  set macro_clocks {}
  foreach {tree ports} $trees {
    foreach pin $sinks($tree) {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_cells} { lappend macro_clocks $pin }
    }
  }
  lappend classes "macro inputs"       [list -to [checked_inputs $macro_clocks]]
  lappend classes "macro outputs"      [list -from $macro_clocks]
  # Stage 2 ends at the macro inputs, and its hold buffers spend the setup
  # slack ahead of the SRAM read.
  set hold_outputs [get_pins -quiet -of_objects [get_cells -quiet -regexp $::env(HOLD_PATTERN)] \
    -filter "direction == output"]
  lappend classes "macro inputs through hold buffers" \
    [list -through $hold_outputs -to [checked_inputs $macro_clocks]]
  # The chip enable also ends at the enable of the macro's own clock gate,
  # which is clocked one leaf buffer ahead of the registers.
  set gate_enables {}
  foreach pin $macro_clocks {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set gate [get_cells -of_objects $driver]
      if {[string match ICG* [get_property $gate ref_name]]} {
        lappend gate_enables [get_pins "[get_full_name $gate]/ENA"]
      }
    }
  }
  lappend classes "SRAM clock gate enables" [list -to $gate_enables]
  # Every other clock gate of the top's own cells.
  set sram_gate_names [lmap pin $gate_enables { get_full_name $pin }]
  set register_gate_enables {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set enable [get_pins "[get_full_name $gate]/ENA"]
    if {[get_full_name $enable] ni $sram_gate_names} {
      lappend register_gate_enables $enable
    }
  }
  lappend classes "register clock gate enables" [list -to $register_gate_enables]
  lappend classes "AXI ports"          [list -through [get_ports axi_*]]
  lappend classes "AHB ports"          [list -through [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}]]
  set pairs {clk_core clk_swc clk_swc clk_core clk_noc clk_swc clk_swc clk_noc hclk clk_swc clk_swc hclk}
  set resets [get_ports {rst_* hresetn}]
  lappend scan_ends {*}[pins_of u_port*/scan_in* input]
}
foreach {from to} $pairs {
  lappend classes "$from to $to" [list -from $sinks($from) -to $inputs($to)]
}
lappend classes "reset bounds" [list -from $resets]
lappend classes "scan chains"  [list -to $scan_ends]
lappend classes "all paths"    {}

# ----------------------------------------------------------------------------
# Worst path of each class
# ----------------------------------------------------------------------------
set out [open $::env(OUTPUT).tmp w]
puts $out [join {level mode corner class check slack role start end launch capture} \t]
foreach {name filter} $classes {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst ""
    set empty 0
    foreach {option objects} $filter {
      if {![llength $objects]} { set empty 1 }
    }
    if {!$empty} {
      foreach end [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
      }
    }
    if {$worst eq ""} {
      puts $out [join [list $level $mode $corner $name $check none none none none none none] \t]
      continue
    }
    puts $out [join [list $level $mode $corner $name $check [format %.2f [get_property $worst slack]] \
      [$worst check_role] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]] [clock_name [get_property $worst startpoint_clock]] \
      [clock_name [get_property $worst endpoint_clock]]] \t]
  }
}
puts $out "end"
close $out
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
puts "class margins: written $::env(OUTPUT)"
