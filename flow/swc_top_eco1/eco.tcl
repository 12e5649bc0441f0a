# ============================================================================
# eco.tcl
# Functional ECO 1 on the routed top
# ============================================================================

# The released routed database takes on the patched netlist. The clock tree,
# pins, outline and every cell that still serves stay in place. New and
# resized cells are legalized near their logic, and only the nets whose pins
# changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(LAYOUT_ECO_TCL)
set ::clock_tree_built 1
set block [ord::get_db_block]
set extract "-ext_model_file $::env(RCX_RULES)"

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# The fillers give way to the new netlist. Each one that no changed cell
# overlaps is put back afterwards under its own name and place.
set fill_masters $::env(FILL_CELLS)
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $fill_masters $master] >= 0} {
    lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  }
}
puts "eco: [llength $fillers] fillers at the start"

set start_places [cell_places]
set start_pins [net_pins]
extract_wires $::env(RESULTS_DIR)/6_0_eco_start.spef
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# New netlist
# ----------------------------------------------------------------------------
# The cells of the release are locked, so that only new and resized cells
# are placed.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
layout_take_netlist $::env(ECO_NETLIST) $::env(SWC_SDC_FILE) $extract $::env(FUNC_ROUTED_SETUP_MARGIN)
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set places [cell_places]
set added {}
set changed {}
set moved {}
dict for {name place} $places {
  if {![dict exists $start_places $name]} {
    lappend added $name
  } elseif {[lindex [dict get $start_places $name] 0] ne [lindex $place 0]} {
    lappend changed $name
  } elseif {[dict get $start_places $name] ne $place} {
    lappend moved $name
  }
}
set removed {}
dict for {name place} $start_places {
  if {![dict exists $places $name]} {
    lappend removed $name
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $changed] resized, [llength $moved] moved"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
extract_wires $::env(RESULTS_DIR)/6_0_eco.spef
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Shift-mode hold
# ----------------------------------------------------------------------------
# Only ends that miss the margin are repaired, as in the routed flow.
delete_clock [all_clocks]
read_sdc $::env(SWC_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -min
set routed_hold_args {}
if {[info exists ::env(ROUTED_HOLD_ARGS)]} {
  set routed_hold_args $::env(ROUTED_HOLD_ARGS)
}
set before [cell_places]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(SHIFT_ROUTED_HOLD_MARGIN) -max_buffer_percent 5 {*}$routed_hold_args
set shift_cells {}
dict for {name place} [cell_places] {
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $place 0]} {
    lappend shift_cells $name
  }
}
puts "eco: shift hold, [llength $shift_cells] cells added or resized"
if {[llength $shift_cells]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $shift_cells [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $shift_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
if {[llength $shift_cells]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_shift_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  extract_wires $::env(RESULTS_DIR)/6_0_eco.spef
}
report_worst_slack -min
delete_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SWC_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
set db [ord::get_db]
set taken [dict create]
dict for {name place} [cell_places] {
  if {[dict exists $start_places $name] && [dict get $start_places $name] eq $place} continue
  set box [[$block findInst $name] getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master x y orient
  if {[$block findInst $name] ne "NULL"} continue
  set width [[$db findMaster $master] getWidth]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
  }
  if {!$free} continue
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco: $restored of [llength $fillers] fillers put back"
filler_placement -prefix ECO1_FILLER_ $fill_masters

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
set final_places [cell_places]
set final_pins [net_pins]
set report [open $::env(REPORTS_DIR)/6_0_eco_changes.tsv w]
dict for {name place} $final_places {
  if {![dict exists $start_places $name]} {
    puts $report "added\t$name\t[lindex $place 0]"
  } elseif {[lindex [dict get $start_places $name] 0] ne [lindex $place 0]} {
    puts $report "resized\t$name\t[lindex [dict get $start_places $name] 0]\t[lindex $place 0]"
  } elseif {[dict get $start_places $name] ne $place} {
    puts $report "moved\t$name\t[lindex $place 0]"
  }
}
dict for {name place} $start_places {
  if {![dict exists $final_places $name]} {
    puts $report "removed\t$name\t[lindex $place 0]"
  }
}
dict for {name pins} $final_pins {
  if {![dict exists $start_pins $name]} {
    puts $report "net_added\t$name"
  } elseif {[dict get $start_pins $name] ne $pins} {
    puts $report "net_changed\t$name"
  }
}
dict for {name pins} $start_pins {
  if {![dict exists $final_pins $name]} {
    puts $report "net_removed\t$name"
  }
}
close $report

check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
