# ============================================================================
# spef_nets.tcl
# Resistance and capacitance of listed nets in two SPEF files
# ============================================================================

# tclsh spef_nets.tcl NETS OUTPUT LABEL SPEF [LABEL SPEF ...]
# NETS holds "tree<TAB>net" lines. A coupling capacitance counts whole on
# the net it is listed under, as the timers ground it.
lassign $argv nets_file output
set readings [lrange $argv 2 end]
if {[llength $readings] < 2 || [llength $readings] % 2} {
  error "spef_nets: give NETS OUTPUT and LABEL SPEF pairs"
}

set file [open $nets_file]
while {[gets $file line] >= 0} {
  lassign [split $line \t] tree net
  set wanted($net) $tree
}
close $file
if {![array size wanted]} {
  error "spef_nets: no nets in $nets_file"
}

proc unescape {name} {
  string map {\\ {}} $name
}

proc read_spef_nets {path} {
  global wanted
  set file [open $path]
  set names {}
  set net ""
  set section ""
  set scale_c ""
  set scale_r ""
  set found {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set scale_c [expr {$value * [dict get {PF 1000.0 FF 1.0} $unit]}]
      continue
    }
    if {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set scale_r [expr {$value * [dict get {OHM 1.0 KOHM 1000.0} $unit]}]
      continue
    }
    if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name] && $net eq ""} {
      dict set names *$index [unescape $name]
      continue
    }
    if {[regexp {^\*D_NET\s+(\S+)\s} $line -> key]} {
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [unescape $key]}]
      set net [expr {[info exists wanted($name)] ? $name : "-"}]
      set section ""
      if {$net ne "-"} {
        dict set found $net [dict create c 0.0 r 0.0 resistors 0]
      }
      continue
    }
    if {$net eq "" || $net eq "-"} {
      if {[string match {\*END*} $line]} { set net "" }
      continue
    }
    switch -glob -- $line {
      {\*CONN*} { set section conn; continue }
      {\*CAP*}  { set section cap; continue }
      {\*RES*}  { set section res; continue }
      {\*END*}  { set net ""; continue }
    }
    set fields [regexp -all -inline {\S+} $line]
    if {$section eq "cap" && [llength $fields] >= 3} {
      dict with found $net { set c [expr {$c + [lindex $fields end] * $scale_c}] }
    } elseif {$section eq "res" && [llength $fields] == 4} {
      dict with found $net {
        set r [expr {$r + [lindex $fields 3] * $scale_r}]
        incr resistors
      }
    }
  }
  close $file
  if {$scale_c eq "" || $scale_r eq ""} {
    error "spef_nets: no units in $path"
  }
  return $found
}

set out [open $output.tmp w]
puts $out [join {reading tree net cap_ff res_ohm resistors} \t]
foreach {label path} $readings {
  set found [read_spef_nets $path]
  set missing 0
  foreach net [lsort [array names wanted]] {
    if {![dict exists $found $net]} {
      incr missing
      continue
    }
    dict with found $net {
      puts $out [join [list $label $wanted($net) $net [format %.4f $c] [format %.3f $r] $resistors] \t]
    }
  }
  puts "spef_nets: $label [dict size $found] nets, $missing of [array size wanted] missing"
}
close $out
file rename -force $output.tmp $output
