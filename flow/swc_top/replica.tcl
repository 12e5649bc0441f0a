# ============================================================================
# replica.tcl
# Replica branches of clk_coreN beside the clk_swc path
# ============================================================================

# The partitions take clk_coreN and clk_swc as arriving together. Each
# clk_coreN gets a copy of the clk_swc path to its partition: the same cells,
# in the same order, each wire about as long as the one it copies, laid out
# in the pin strip in front of the partition. Equal cells and wires keep the
# two arrivals together at every corner. The wires are then stretched or
# shrunk by one common factor, each try legalized, until clk_coreN arrives
# CLOCK_REPLICA_AIM_PS after clk_swc at the slow corner: after the tree and
# after the global route on their estimates, and on the routed layout on
# extracted wires (post_drt.tcl). The aim lies on the late side of the 25 ps
# that the partition allows, because in shift mode the core outputs are held
# against the test clock's mean.
#
# The walk starts at the clk_coreN port, which lies straight above or below
# the partition pin, and goes to and fro along the strip, one step a wire,
# with the directions chosen once. Every wire, the last one back to the pin
# included, is then the factor times a fixed length, so the arrival grows
# steadily with the factor and a bisection finds it. (Walked back from the
# pin, the wire from the port to the first cell took whatever the walk left
# over, up to 184 um on u_port2 in top_route_10, and the arrival jumped
# between factors.)

proc micron_location {object} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[catch {$object getAvgXY} box] || [lindex $box 0] == 0} {
    lassign [$object getFirstPinLocation] found x y
  } else {
    lassign $box found x y
  }
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Cells from the clock port to the pin, as {inst master x y}, and the port
proc clock_path {iterm} {
  set cells {}
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [lreverse $cells] [lindex [$net getBTerms] 0]]
    }
    set inst [$driver getInst]
    lappend cells [list $inst [[$inst getMaster] getName] {*}[micron_location $driver]]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      utl::error FLW 720 "Clock path through [$inst getName] has no input A."
    }
  }
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc replica_gap {partition} {
  expr {[get_property [get_pins $partition/clk_core] arrival_max_rise] -
        [get_property [get_pins $partition/clk_swc] arrival_max_rise]}
}

# Wire lengths of the clk_swc path, port to pin, the strip row, the
# direction of each step from the port, and the largest factor at which the
# walk stays in the strip.
proc replica_plan {partition} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [clock_path [$block findITerm $partition/clk_swc]] cells source
  set points [concat [list [micron_location $source]] [lmap cell $cells {lrange $cell 2 3}] \
                [list [micron_location [$block findITerm $partition/clk_swc]]]]
  set lengths {}
  for {set i 1} {$i < [llength $points]} {incr i} {
    lappend lengths [manhattan [lindex $points [expr {$i - 1}]] [lindex $points $i]]
  }

  set pin_xy  [micron_location [$block findITerm $partition/clk_core]]
  set port_xy [micron_location [$block findBTerm clk_core[string index $partition end]]]
  set north [expr {[lindex $pin_xy 1] > double([[$block getDieArea] yMax]) / $dbu / 2}]
  set row_y [expr {[lindex $pin_xy 1] + ($north ? 1.5 : -1.5)}]
  set core [$block getCoreArea]
  set low  [expr {double([$core xMin]) / $dbu + 2.0}]
  set high [expr {double([$core xMax]) / $dbu - 2.0}]
  set port_x [lindex $port_xy 0]
  set pin_x  [lindex $pin_xy 0]

  # For each choice of directions: the miss of the last wire against its
  # own length at a factor of 1, and the factor at which the walk would
  # leave the strip. A choice that holds up to a factor of 2 comes first,
  # then the smaller miss, then the shorter excursion.
  set count [llength $cells]
  set last [lindex $lengths $count]
  set best ""
  for {set signs 0} {$signs < (1 << $count)} {incr signs} {
    set offset 0.0
    set reach 2.5
    set excursion 0.0
    for {set i 0} {$i < $count} {incr i} {
      set step [lindex $lengths $i]
      set offset [expr {$offset + (($signs >> $i) & 1 ? $step : -$step)}]
      if {$offset > 0} {
        set reach [expr {min($reach, ($high - $port_x) / $offset)}]
      } elseif {$offset < 0} {
        set reach [expr {min($reach, ($port_x - $low) / -$offset)}]
      }
      set excursion [expr {max($excursion, abs($offset))}]
    }
    set miss [expr {abs(abs($offset + $port_x - $pin_x) - $last)}]
    set short [expr {$reach < 2.0}]
    set key [list $short [expr {$short ? -$reach : 0}] $miss $excursion]
    if {$best eq "" || [key_before $key [lindex $best 0]]} {
      set best [list $key $signs $reach]
    }
  }
  if {[lindex $best 2] < 0.5} {
    utl::error FLW 721 "No replica of the clk_swc path of $partition fits the pin strip."
  }
  return [dict create masters [lmap cell $cells {lindex $cell 1}] lengths $lengths \
            signs [lindex $best 1] reach [lindex $best 2] pin_xy $pin_xy port_xy $port_xy \
            row_y $row_y low $low high $high]
}

# Whether key A comes before key B, element by element
proc key_before {a b} {
  foreach x $a y $b {
    if {$x < $y} { return 1 }
    if {$x > $y} { return 0 }
  }
  return 0
}

# The replica cells, from the partition pin back to the port
proc replica_cells {partition} {
  set block [ord::get_db_block]
  lassign [clock_path [$block findITerm $partition/clk_core]] cells source
  lreverse [lmap cell $cells {lindex $cell 0}]
}

# Cells in place for a factor, walked from the port. REPLICA runs from the
# pin back to the port, as replica_cells gives it.
proc replica_place {plan replica scale} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [lindex [dict get $plan port_xy] 0]
  set i 0
  foreach cell [lreverse $replica] {
    set step [expr {$scale * [lindex [dict get $plan lengths] $i]}]
    set next [expr {$x + (([dict get $plan signs] >> $i) & 1 ? $step : -$step)}]

    # A step past the strip's end turns back, so that a scaled wire keeps its
    # length. The fit keeps the factor below the plan's reach, where no step
    # turns.
    if {$next < [dict get $plan low] || $next > [dict get $plan high]} {
      set next [expr {2 * $x - $next}]
    }
    set x [expr {min(max($next, [dict get $plan low]), [dict get $plan high])}]
    $cell setLocation [expr {round($x * $dbu)}] [expr {round([dict get $plan row_y] * $dbu)}]
    incr i
  }
}

# Common factor of the wires, found by bisection for all partitions at once;
# UPDATE brings the parasitics up to date after a move.
proc replica_fit {plans replicas update} {
  set aim $::env(CLOCK_REPLICA_AIM_PS)
  set tolerance $::env(CLOCK_REPLICA_TOLERANCE_PS)
  foreach partition [dict keys $plans] {
    dict set low $partition 0.2
    dict set high $partition [dict get $plans $partition reach]
    dict set scale $partition 1.0
    dict set done $partition 0
  }
  for {set round 0} {$round < 10} {incr round} {
    foreach partition [dict keys $plans] {
      if {[dict get $done $partition]} continue
      replica_place [dict get $plans $partition] [dict get $replicas $partition] [dict get $scale $partition]
    }
    detailed_placement
    eval $update
    set open 0
    foreach partition [dict keys $plans] {
      if {[dict get $done $partition]} continue
      set miss [expr {[replica_gap $partition] - $aim}]
      if {abs($miss) <= $tolerance} {
        dict set done $partition 1
        continue
      }
      incr open
      if {$miss > 0} {
        dict set high $partition [dict get $scale $partition]
      } else {
        dict set low $partition [dict get $scale $partition]
      }
      dict set scale $partition [expr {([dict get $low $partition] + [dict get $high $partition]) / 2}]
    }
    if {!$open} break
  }
  foreach partition [dict keys $plans] {
    puts [format "clock replica: %s %d cells, wires x%.2f, clk_core %.1f ps after clk_swc" \
      $partition [llength [dict get $replicas $partition]] [dict get $scale $partition] [replica_gap $partition]]
  }
}
