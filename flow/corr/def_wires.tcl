# ============================================================================
# def_wires.tcl
# Routed length by layer and vias of listed nets
# ============================================================================

# tclsh def_wires.tcl NETS DEF OUTPUT
# NETS holds "tree<TAB>net" lines. Patches (RECT) add no length, and a via
# counts on its cut layer, taken from its name.
lassign $argv nets_file def_file output
foreach file [list $nets_file $def_file] {
  if {![file readable $file]} {
    error "def_wires: missing input $file"
  }
}

set file [open $nets_file]
while {[gets $file line] >= 0} {
  lassign [split $line \t] tree net
  set wanted($net) $tree
}
close $file

set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set cuts {V1 V2 V3 V4 V5 V6 V7 V8}

proc cut_of {via} {
  if {[regexp {^VIA(\d)(\d)} $via -> low]} {
    return V$low
  }
  if {[regexp {^via(\d)_(\d)_} $via -> low]} {
    return V$low
  }
  error "def_wires: via $via has no cut layer in its name"
}

# Length by layer and via counts of one net's routing text.
proc net_wires {text dbu} {
  set found [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*(?:\+\s+)?(?:ROUTED|NEW)\s+(.*?)\s*;?\s*$} $line -> segment]} continue
    set tokens [concat ROUTED [regexp -all -inline {\S+} $segment]]
    set layer [lindex $tokens 1]
    set points {}
    set at 2
    while {$at < [llength $tokens]} {
      set token [lindex $tokens $at]
      if {$token eq "("} {
        set close [lsearch -start $at $tokens ")"]
        lappend points [lrange $tokens $at+1 $at+2]
        set at [expr {$close + 1}]
        continue
      }
      if {$token eq "RECT"} {
        set close [lsearch -start $at $tokens ")"]
        set at [expr {$close + 1}]
        continue
      }
      if {$token in {TAPER SHAPE STRIPE TAPERRULE MASK} || [string is integer -strict $token]} {
        if {$token in {TAPERRULE SHAPE MASK}} { incr at }
        incr at
        continue
      }
      dict incr found [cut_of $token]
      incr at
    }
    set previous ""
    foreach point $points {
      lassign $point x y
      if {$previous ne ""} {
        lassign $previous px py
        if {$x eq "*"} { set x $px }
        if {$y eq "*"} { set y $py }
        dict set found $layer [expr {([dict exists $found $layer] ? [dict get $found $layer] : 0.0) +
                                     (abs($x - $px) + abs($y - $py)) / double($dbu)}]
      }
      set previous [list $x $y]
    }
  }
  return $found
}

set file [open $def_file]
set dbu ""
set in_nets 0
set net ""
set text ""
set ndr 0
set out [open $output.tmp w]
puts $out [join [concat tree net ndr $layers $cuts] \t]
set count 0
while {[gets $file line] >= 0} {
  if {$dbu eq "" && [regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
  if {[regexp {^NETS \d+} $line]} { set in_nets 1; continue }
  if {!$in_nets} continue
  if {[regexp {^END NETS} $line]} break
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set name [string map {\\ {}} $name]
    set net [expr {[info exists wanted($name)] ? $name : ""}]
    set text ""
    set ndr 0
  }
  if {$net eq ""} continue
  if {[string match {*NONDEFAULTRULE*} $line]} { set ndr 1 }
  append text $line \n
  if {[regexp {;\s*$} $line]} {
    set wires [net_wires $text $dbu]
    set row [list $wanted($net) $net $ndr]
    foreach layer $layers {
      lappend row [format %.3f [expr {[dict exists $wires $layer] ? [dict get $wires $layer] : 0.0}]]
    }
    foreach cut $cuts {
      lappend row [expr {[dict exists $wires $cut] ? [dict get $wires $cut] : 0}]
    }
    puts $out [join $row \t]
    incr count
    set net ""
  }
}
close $file
close $out
if {$dbu eq ""} {
  error "def_wires: no UNITS line in $def_file"
}
if {$count != [array size wanted]} {
  error "def_wires: $count of [array size wanted] nets found in $def_file"
}
file rename -force $output.tmp $output
puts "def_wires: $count nets written to $output"
