# ============================================================================
# power_recovery.tcl
# Threshold recovery on the routed top
# ============================================================================

# Cells of the data path move from SLVT to LVT where their setup slack at SS
# allows it. The two flavours of a cell share its footprint and pins, so the
# wires stay as routed. A swap is kept only while the design's worst setup
# slack stays at or above what it was before the stage, so no margin is
# spent below the worst path. The clock tree, the clock gates and the
# registers keep their cells.
# Slack bands in ps, widest first: a band's swaps are timed together, and
# the first bands hold most of the cells.
set recovery_thresholds {150 100 80 65 55}
set recovery_guard      0.0

proc recovery_flavour_count {suffix} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_$suffix [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc recovery_candidates {} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master]} continue
    if {[regexp {^(ICG|DFF|SDF|DHL|DLL|TAP|FILL|DECAP)} $master]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} continue
    lappend candidates $inst
  }
  return $candidates
}

proc recovery_worst {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc recovery_output_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set recovery_start [recovery_worst]
set recovery_floor [expr {$recovery_start - $recovery_guard}]
set recovery_slvt_before [recovery_flavour_count SL]
puts [format "power recovery: worst setup %.2f ps, %d SLVT cells" $recovery_start $recovery_slvt_before]

set recovered 0
foreach threshold $recovery_thresholds {
  set swapped {}
  foreach inst [recovery_candidates] {
    if {[recovery_output_slack $inst] < $threshold} continue
    set master [[$inst getMaster] getName]
    set lvt [regsub {_SL$} $master {_L}]
    if {[get_lib_cells -quiet */$lvt] eq ""} continue
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$lvt] 0]
    lappend swapped [list $inst $master]
  }

  # Swaps on paths that fell under the floor go back, those of the least
  # slack first.
  set undone 0
  set reach 0.0
  while {[llength $swapped] && [recovery_worst] < $recovery_floor} {
    set back {}
    set kept {}
    foreach entry $swapped {
      lassign $entry inst master
      if {[recovery_output_slack $inst] < $recovery_floor + $reach} {
        lappend back $entry
      } else {
        lappend kept $entry
      }
    }
    foreach entry $back {
      lassign $entry inst master
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
    }
    incr undone [llength $back]
    set swapped $kept
    set reach [expr {$reach + 5.0}]
  }
  incr recovered [llength $swapped]
  puts [format "power recovery: above %s ps, %d cells to LVT, %d taken back, worst setup %.2f ps" \
    $threshold [expr {[llength $swapped] + $undone}] $undone [recovery_worst]]
}

set recovery_end [recovery_worst]
puts [format "power recovery: %d cells to LVT, SLVT cells %d to %d, worst setup %.2f to %.2f ps, spent %.2f ps" \
  $recovered $recovery_slvt_before [recovery_flavour_count SL] $recovery_start $recovery_end \
  [expr {$recovery_start - $recovery_end}]]
report_tns
report_worst_slack -min
