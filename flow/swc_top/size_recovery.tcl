# ============================================================================
# size_recovery.tcl
# Drive-strength recovery on the routed top
# ============================================================================

# Data-path cells step down to the next smaller drive of their own family
# and threshold where setup at SS allows it, in the threshold stage's bands
# of slack. Every net on a stepped cell is routed again, so a cell is
# stepped only where each of its nets carries the band's setup slack and
# hold slack at FF of one reach step over the start's worst. A band's steps
# are timed together and are taken back where setup at SS falls under the
# worst slack of the start, where hold at FF falls under the worst hold of
# the start, or where they add a slew, capacitance or fanout violation. The
# clock tree, the clock gates, the registers, the replicas, the port
# buffers and cells that no timed path passes keep their cells.
set sizing_thresholds {150 100 80 65 55}
set sizing_reach_step 5.0

# After a take-back, incremental timing can give the start's slack back a
# few thousandths of a ps off, so a floor is missed only by more than this.
set sizing_noise      0.01

# The flow sources this inside a procedure, so the corners that the
# procedures below read are global.
set ::sizing_slow     slow
set ::sizing_fast     fast

# ----------------------------------------------------------------------------
# Cells and their smaller drives
# ----------------------------------------------------------------------------
proc sizing_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  lsort $names
}

proc sizing_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Family and threshold of each usable drive, smallest first
proc sizing_families {} {
  set families [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^([A-Z][A-Z0-9]*)x([0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(L|R|SL)$} $name -> family drive vt]} continue
      if {[regexp {^(ICG|DFF|SDF|DHL|DLL|TAP|FILL|DECAP|TIE|CK)} $family]} continue
      if {[sizing_dont_use $name]} continue
      if {[get_lib_cells -quiet */$name] eq ""} continue
      dict lappend families "$family $vt" [list [expr {[$master getWidth] * [$master getHeight]}] $name [sizing_pins $master]]
    }
  }
  dict map {key drives} $families {lsort -integer -index 0 $drives}
}

proc sizing_smaller {families master} {
  set name [$master getName]
  if {![regexp {^([A-Z][A-Z0-9]*)x[0-9]+(?:p[0-9]+)?f?_ASAP7_75t_(L|R|SL)$} $name -> family vt]} {
    return ""
  }
  if {![dict exists $families "$family $vt"]} {
    return ""
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set pins [sizing_pins $master]
  set choice ""
  foreach drive [dict get $families "$family $vt"] {
    lassign $drive drive_area drive_name drive_pins
    if {$drive_area < $area && $drive_pins eq $pins} {
      set choice $drive_name
    }
  }
  return $choice
}

# Cells on a clock net, in a replica or on a net of a top port
proc sizing_fixed {} {
  set fixed [dict create]
  foreach partition [get_cells -filter "ref_name == swc_port"] {
    foreach cell [replica_cells [get_full_name $partition]] {
      dict set fixed [$cell getName] 1
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      dict set fixed [[$iterm getInst] getName] 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      dict set fixed [[$iterm getInst] getName] 1
    }
  }
  return $fixed
}

proc sizing_candidates {families fixed held} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst isDoNotTouch] || [dict exists $fixed $name] || [dict exists $held $name]} continue
    set smaller [sizing_smaller $families [$inst getMaster]]
    if {$smaller eq ""} continue
    lappend candidates [list $inst $smaller]
  }
  return $candidates
}

proc sizing_class {name} {
  switch -glob -- $name {
    BUF*    {return buffers}
    INV*    {return inverters}
    default {return logic}
  }
}

proc sizing_area {} {
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]]} {
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  expr {double($area) / [$block getDbUnitsPerMicron] ** 2}
}

# ----------------------------------------------------------------------------
# Timing and limits
# ----------------------------------------------------------------------------
proc sizing_setup {} {
  worst_slack -max -corner $::sizing_slow
}

proc sizing_hold {} {
  worst_slack -min -corner $::sizing_fast
}

proc sizing_output_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slack of every net on the cell, read at the nets' drivers. Each of these
# nets is routed again, and a smaller input speeds up its driver, and with
# it every other load of that driver.
proc sizing_net_slack {inst side} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "output"} {
      set drivers [list $pin]
    } else {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    foreach driver $drivers {
      set slack [get_property $driver slack_$side]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc sizing_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}
}

# Drivers of the nets on which a limit is broken, by instance name
proc sizing_violating_drivers {} {
  set path [file join $::env(OBJECTS_DIR) size_recovery_limits.rpt]
  file delete -force $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits > $path
  if {![file exists $path]} {
    error "size recovery: the limit report $path was not written"
  }
  set report [open $path]
  set lines [split [read $report] \n]
  close $report
  set drivers [dict create]
  foreach line $lines {
    if {![regexp {^\s*(\S+)\s.*VIOLATED} $line -> name]} continue
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      error "size recovery: no pin or port $name in the limit report"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $object] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  if {![dict size $drivers]} {
    error "size recovery: [sizing_violations] limit violations, none read from $path"
  }
  return $drivers
}

proc sizing_swap {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set corner_names [lmap corner [sta::corners] {$corner name}]
foreach corner [list $::sizing_slow $::sizing_fast] {
  if {$corner ni $corner_names} {
    error "size recovery: no corner $corner in $corner_names"
  }
}

set sizing_start [dict create]
foreach inst [$block getInsts] {
  dict set sizing_start [$inst getName] [[$inst getMaster] getName]
}
set sizing_families_found [sizing_families]
set sizing_fixed_cells [sizing_fixed]

set setup_floor      [sizing_setup]
set hold_floor       [sizing_hold]
set violations_start [sizing_violations]
set area_start       [sizing_area]
puts [format "size recovery: worst setup %.2f ps at SS, worst hold %.2f ps at FF, %d limit violations, cell area %.2f um2" \
  $setup_floor $hold_floor $violations_start $area_start]

# A cell taken back keeps its cell in the later bands.
set sizing_held [dict create]
global_route -start_incremental
foreach threshold $sizing_thresholds {
  set swapped {}
  foreach candidate [sizing_candidates $sizing_families_found $sizing_fixed_cells $sizing_held] {
    lassign $candidate inst smaller
    set slack [sizing_output_slack $inst]
    if {$slack >= 1e29 || $slack < $threshold} continue
    if {[sizing_net_slack $inst max] < $threshold} continue
    if {[sizing_net_slack $inst min] < $hold_floor + $sizing_reach_step} continue
    lappend swapped [list $inst [[$inst getMaster] getName]]
    sizing_swap $inst $smaller
  }
  set stepped [llength $swapped]

  # Steps on paths under either floor go back, those of the least slack
  # first, and then those that drive a net over its limits.
  set undone 0
  set reach 0.0
  while {[llength $swapped]} {
    set setup_now [sizing_setup]
    set hold_now [sizing_hold]
    set setup_low [expr {$setup_now < $setup_floor - $sizing_noise}]
    set hold_low [expr {$hold_now < $hold_floor - $sizing_noise}]
    if {!$setup_low && !$hold_low} break
    puts [format "size recovery: above %s ps, %d steps kept, worst setup %.2f ps, hold at FF %.2f ps, taking back within %.1f ps" \
      $threshold [llength $swapped] $setup_now $hold_now $reach]
    set back {}
    set kept {}
    foreach entry $swapped {
      lassign $entry inst master
      if {($setup_low && [sizing_output_slack $inst] < $setup_floor + $reach)
          || ($hold_low && [sizing_net_slack $inst min] < $hold_floor + $reach)} {
        lappend back $entry
      } else {
        lappend kept $entry
      }
    }
    # Where no step is found under the floor, the band goes back whole.
    if {![llength $back] && $reach > 500} {
      set back $kept
      set kept {}
    }
    foreach entry $back {
      sizing_swap {*}$entry
      dict set sizing_held [[lindex $entry 0] getName] 1
    }
    incr undone [llength $back]
    set swapped $kept
    set reach [expr {$reach + $sizing_reach_step}]
  }
  if {[llength $swapped] && [sizing_violations] > $violations_start} {
    set drivers [sizing_violating_drivers]
    set kept {}
    foreach entry $swapped {
      lassign $entry inst master
      if {[dict exists $drivers [$inst getName]]} {
        sizing_swap {*}$entry
        dict set sizing_held [$inst getName] 1
        incr undone
      } else {
        lappend kept $entry
      }
    }
    set swapped $kept

    # A violation that no step of this band drives is not this band's.
    if {[sizing_violations] > $violations_start} {
      foreach entry $swapped {
        sizing_swap {*}$entry
        dict set sizing_held [[lindex $entry 0] getName] 1
      }
      incr undone [llength $swapped]
      set swapped {}
    }
  }
  puts [format "size recovery: above %s ps, %d cells stepped down, %d taken back, worst setup %.2f ps, hold at FF %.2f ps" \
    $threshold $stepped $undone [sizing_setup] [sizing_hold]]
}

# ----------------------------------------------------------------------------
# Legalize, route and extract
# ----------------------------------------------------------------------------
proc sizing_resized {start} {
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [dict get $start $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  return $resized
}

proc sizing_eco {insts} {
  set begin [clock milliseconds]
  if {[llength $insts]} {
    legalize_only $insts
    route_again [touched_nets $insts]
  } else {
    global_route -end_incremental
  }
  set seconds [expr {([clock milliseconds] - $begin) / 1000.0}]
  extract_wires
  return $seconds
}

set resized [sizing_resized $sizing_start]
set routed_seconds [sizing_eco $resized]
puts [format "size recovery: %d cells legalized, %d nets routed again in %.0f s, worst setup %.2f ps, hold at FF %.2f ps" \
  [llength $resized] [llength [touched_nets $resized]] $routed_seconds [sizing_setup] [sizing_hold]]

# The new wires of the resized cells' nets are not those that the bands
# were timed on. Where they take either floor, the steps on the paths below
# it go back whole and their nets are routed once more.
set setup_low [expr {[sizing_setup] < $setup_floor - $sizing_noise}]
set hold_low [expr {[sizing_hold] < $hold_floor - $sizing_noise}]
if {$setup_low || $hold_low} {
  global_route -start_incremental
  set back {}
  foreach inst $resized {
    if {($setup_low && [sizing_net_slack $inst max] < $setup_floor + $sizing_reach_step)
        || ($hold_low && [sizing_net_slack $inst min] < $hold_floor + $sizing_reach_step)} {
      sizing_swap $inst [dict get $sizing_start [$inst getName]]
      lappend back $inst
    }
  }
  set routed_seconds [expr {$routed_seconds + [sizing_eco $back]}]
  puts [format "size recovery: %d cells taken back after routing, worst setup %.2f ps, hold at FF %.2f ps" \
    [llength $back] [sizing_setup] [sizing_hold]]
  set resized [sizing_resized $sizing_start]
}

# Rerouting also moves wires beside the routed nets, and with them the
# coupling of paths that no resized cell is on (top_route_14 lost 0.75 ps
# so on a path that it had not touched). Where setup is still under the
# floor, those ends are repaired up to it on the extracted wires, as the
# functional setup step does.
set repaired {}
if {[sizing_setup] < $setup_floor - $sizing_noise} {
  set before_repair [dict create]
  foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_floor -max_buffer_percent 1
  set repaired [sizing_resized $before_repair]
  set routed_seconds [expr {$routed_seconds + [sizing_eco $repaired]}]
  puts [format "size recovery: %d cells added or resized by setup repair, worst setup %.2f ps, hold at FF %.2f ps" \
    [llength $repaired] [sizing_setup] [sizing_hold]]
  set resized [sizing_resized $sizing_start]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set classes [dict create buffers 0 inverters 0 logic 0]
foreach inst $resized {
  dict incr classes [sizing_class [[$inst getMaster] getName]]
}
set setup_end [sizing_setup]
set hold_end [sizing_hold]
puts [format "size recovery: %d cells resized (%d buffers, %d inverters, %d logic), cell area %.2f to %.2f um2,\
 worst setup %.2f to %.2f ps, hold at FF %.2f to %.2f ps, limit violations %d to %d, routed in %.0f s, spent %.2f ps" \
  [llength $resized] [dict get $classes buffers] [dict get $classes inverters] [dict get $classes logic] \
  $area_start [sizing_area] $setup_floor $setup_end $hold_floor $hold_end $violations_start [sizing_violations] \
  $routed_seconds [expr {$setup_floor - $setup_end}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_worst_slack -min
