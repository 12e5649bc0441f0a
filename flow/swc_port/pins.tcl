# ============================================================================
# pins.tcl
# Port partition pins by interface and edge
# ============================================================================

# Written for the north copies (R0): the core interface faces the die edge
# on the north side, the crossbar and scoreboard face the banks on the south.
# Mirrored copies (MX) turn both edges over, so one layout serves all eight.
# Each edge lists its ports in interface order, and the clock and its reset
# sit in the middle of their edge, where the tree starts.

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

set die_left   [expr {double([$die xMin]) / $dbu}]
set die_right  [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top    [expr {double([$die yMax]) / $dbu}]

# Bits of each port in index order; a scalar port stands for itself.
proc port_bits {block name} {
  set prefix "$name\["
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[string first $prefix $bterm_name] == 0} {
      set index [string range $bterm_name [string length $prefix] end-1]
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    error "pins.tcl: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Bits of an edge in order, the clock pair in the middle.
proc edge_bits {block ports clock_pair} {
  set bits {}
  foreach name $ports {
    lappend bits {*}[port_bits $block $name]
  }
  set middle [expr {[llength $bits] / 2}]
  return [linsert $bits $middle {*}$clock_pair]
}

# Spreads the bits evenly over an edge on M5 tracks (pitch 0.048 um, offset
# 0.012 um), 2 um clear of the corners.
proc place_edge {bits y left right} {
  set track  0.048
  set offset 0.012
  set margin 2.0
  set count  [llength $bits]
  set pitch  [expr {($right - $left - 2 * $margin) / max($count - 1, 1)}]
  if {$pitch < $track} {
    error "pins.tcl: $count pins do not fit on one edge"
  }
  set index 0
  foreach name $bits {
    set x [expr {$left + $margin + $index * $pitch}]
    set x [expr {$offset + round(($x - $offset) / $track) * $track}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.288} -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------------
# North edge: core interface and scan
# ----------------------------------------------------------------------------
set north [edge_bits $block $::env(PIN_ORDER_NORTH) $::env(PIN_CLOCK_NORTH)]
place_edge $north $die_top $die_left $die_right

# ----------------------------------------------------------------------------
# South edge: crossbar and scoreboard
# ----------------------------------------------------------------------------
set south [edge_bits $block $::env(PIN_ORDER_SOUTH) $::env(PIN_CLOCK_SOUTH)]
place_edge $south $die_bottom $die_left $die_right

# Every port has a place; one left over means an edge list lacks its interface.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$name ni [concat $north $south]} {
    error "pins.tcl: port $name is on no edge"
  }
}

# ----------------------------------------------------------------------------
# Metal under unread inputs
# ----------------------------------------------------------------------------
# The router draws no metal to a pin whose net has no load inside the block
# (the unused descriptor bits), so its pin shape would stand alone in the GDS.
# Each such pin gets a special wire of its own shape. Scan inputs are left
# out, because the stitching after placement gives them their loads.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match scan_* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {[llength [$net getITerms]]} continue
  $net setSpecial
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
  }
}
