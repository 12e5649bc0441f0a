# ============================================================================
# top_clocks.tcl
# Top clock arrivals on the estimate and on extraction
# ============================================================================

foreach name {LIB_FILES DATABASE SDC SPEF PLATFORM_DIR OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "top_clocks: $name is not set"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(DATABASE) $::env(SDC) $::env(SPEF)] {
  if {![file readable $file]} {
    error "top_clocks: missing input $file"
  }
}

source [file dirname [info script]]/../flat/clock_network.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------
# Each tree is followed from its port; the partitions' pins end it, as the
# partitions are timing views here.
set trees {clk_swc hclk clk_noc}
foreach core {0 1 2 3 4 5 6 7} {
  lappend trees clk_core$core
}
set clock_nets {}
foreach tree $trees {
  set network [clock_network [get_nets -of_objects [get_ports $tree]]]
  set sinks($tree) {}
  foreach pin [dict get $network sinks] {
    lappend sinks($tree) $pin
  }
  foreach pin [dict get $network pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict set clock_nets [get_full_name $net] $tree
    }
  }
}
set partitions [get_cells -filter "ref_name == swc_port"]

set out [open $::env(OUTPUT).tmp w]
proc emit {args} {
  puts $::out [join $args \t]
}

# Arrivals of one reading: partition pins, then insertion and skew at the
# registers and macros of each tree.
proc reading {label} {
  foreach inst $::partitions {
    set name [get_full_name $inst]
    set core [string range $name end end]
    set swc [get_property [get_pins $name/clk_swc] arrival_max_rise]
    set own [get_property [get_pins $name/clk_core] arrival_max_rise]
    emit pin $label $name clk_swc [format %.2f $swc]
    emit pin $label $name clk_core$core [format %.2f $own]
    emit pin $label $name gap [format %.2f [expr {$own - $swc}]]
  }
  foreach tree $::trees {
    set times {}
    foreach pin $::sinks($tree) {
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "swc_port"} continue
      set time [get_property $pin arrival_max_rise]
      if {[string is double -strict $time]} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      emit tree $label $tree 0 none none none none
      continue
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    emit tree $label $tree [llength $times] [format %.2f [lindex $times 0]] [format %.2f $mean] \
      [format %.2f [lindex $times end]] [format %.2f [expr {[lindex $times end] - [lindex $times 0]}]]
  }
}

# ----------------------------------------------------------------------------
# Global-route estimates
# ----------------------------------------------------------------------------
# The routed database keeps its global routes, so each estimate is the one
# that the flow makes of these nets before the detailed route: first on the
# platform's layer values, then on the clock values of ESTIMATE_RC (layer,
# kohm/um and fF/um triples).
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing -spef_file $::env(OUTPUT).platform.spef
reading platform

if {[info exists ::env(ESTIMATE_RC)] && $::env(ESTIMATE_RC) ne ""} {
  if {[llength $::env(ESTIMATE_RC)] % 3} {
    error "top_clocks: ESTIMATE_RC holds layer, resistance and capacitance triples"
  }
  foreach {layer resistance capacitance} $::env(ESTIMATE_RC) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  estimate_parasitics -global_routing -spef_file $::env(OUTPUT).clock.spef
  reading clock
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
read_spef $::env(SPEF)
reading extraction

# ----------------------------------------------------------------------------
# Global routes of the clock nets
# ----------------------------------------------------------------------------
# Length on each layer along its direction, one gcell less for each guide,
# since a guide spans the gcells at both ends of its wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set guides [open $::env(OUTPUT).guides w]
dict for {name tree} $clock_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "top_clocks: no net $name in the database"
  }
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
    set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
    set along [expr {[$layer getDirection] eq "HORIZONTAL" ? $width : $height}]
    set across [expr {[$layer getDirection] eq "HORIZONTAL" ? $height : $width}]
    set name_of_layer [$layer getName]
    set before [expr {[dict exists $lengths $name_of_layer] ? [dict get $lengths $name_of_layer] : 0.0}]
    dict set lengths $name_of_layer [expr {$before + max(0.0, $along - $across)}]
  }
  set ndr [expr {[$net getNonDefaultRule] ne "NULL"}]
  dict for {layer length} $lengths {
    puts $guides [join [list $tree $name $ndr $layer [format %.3f $length]] \t]
  }
}
close $guides

set nets [open $::env(OUTPUT).nets w]
dict for {net tree} $clock_nets {
  puts $nets "$tree\t$net"
}
close $nets

puts $out "end"
close $out
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
puts "top_clocks: written $::env(OUTPUT)"
