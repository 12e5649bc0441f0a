# ============================================================================
# compare_top.tcl
# Top clock estimates against extraction, by pin, tree and layer
# ============================================================================

# tclsh compare_top.tcl TOLERANCE REPORT CLOCKS NETS WIRES GUIDES
# The clock reading's arrivals at the partition pins and its mean and latest
# register arrival of each tree must lie within TOLERANCE ps of extraction.
# Exit 1 for an arrival apart, 2 for an input that cannot be read.
lassign $argv tolerance report clocks_file nets_file wires_file guides_file
if {![string is double -strict $tolerance] || $guides_file eq ""} {
  puts "compare_top: give TOLERANCE REPORT CLOCKS NETS WIRES GUIDES"
  exit 2
}
foreach file [list $clocks_file $nets_file $wires_file $guides_file] {
  if {![file readable $file]} {
    puts "compare_top: missing input $file"
    exit 2
  }
}

proc rows {path} {
  set file [open $path]
  set found {}
  while {[gets $file line] >= 0} {
    lappend found [split $line \t]
  }
  close $file
  return $found
}

set out [open $report.tmp w]
proc say {line} {
  puts $line
  puts $::out $line
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
set ended 0
set readings {}
set partitions {}
set trees {}
foreach row [rows $clocks_file] {
  switch -- [lindex $row 0] {
    end { set ended 1 }
    pin {
      lassign $row - reading partition key value
      set pin($reading,$partition,$key) $value
      if {$reading ni $readings} { lappend readings $reading }
      if {$partition ni $partitions} { lappend partitions $partition }
    }
    tree {
      lassign $row - reading tree count earliest mean latest skew
      if {$count == 0} continue
      set tree_of($reading,$tree) [list $mean $latest $skew]
      if {$tree ni $trees} { lappend trees $tree }
    }
  }
}
if {!$ended || "extraction" ni $readings || "clock" ni $readings || ![llength $partitions]} {
  puts "compare_top: $clocks_file lacks the clock, platform or extraction reading"
  exit 2
}

set verdicts {}
set failed 0
proc judge {what value reference} {
  set apart [expr {$value - $reference}]
  if {abs($apart) > $::tolerance} {
    lappend ::verdicts [format "FAIL  %s: clock estimate %.1f against extraction %.1f, apart by %+.1f ps" \
      $what $value $reference $apart]
    incr ::failed
  } else {
    lappend ::verdicts [format "PASS  %s: clock estimate %.1f against extraction %.1f" $what $value $reference]
  }
}

say "Arrival at the partition pins, SS (ps): platform estimate, clock estimate, extraction"
say [format "%-8s %-10s %9s %9s %9s" partition pin platform clock extraction]
foreach partition $partitions {
  set core [string range $partition end end]
  foreach key [list clk_swc clk_core$core gap] {
    set values {}
    foreach reading {platform clock extraction} {
      if {[info exists pin($reading,$partition,$key)]} {
        lappend values $pin($reading,$partition,$key)
      } else {
        lappend values none
      }
    }
    say [format "%-8s %-10s %9s %9s %9s" $partition $key {*}$values]
    if {$key ne "gap"} {
      judge "$partition/$key" [lindex $values 1] [lindex $values 2]
    }
  }
}

say ""
say "Register arrival of each tree, SS (ps): mean, latest and skew"
say [format "%-8s %-10s %9s %9s %9s" tree figure platform clock extraction]
foreach tree $trees {
  foreach figure {mean latest skew} at {0 1 2} {
    set values {}
    foreach reading {platform clock extraction} {
      lappend values [lindex $tree_of($reading,$tree) $at]
    }
    say [format "%-8s %-10s %9s %9s %9s" $tree $figure {*}$values]
    if {$figure ne "skew"} {
      judge "$tree $figure" [lindex $values 1] [lindex $values 2]
    }
  }
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
set layers {M2 M3 M4 M5 M6 M7}
set header {}
foreach row [rows $wires_file] {
  if {![llength $header]} {
    set header $row
    continue
  }
  set net [lindex $row 1]
  set ndr($net) [lindex $row 2]
  foreach layer $layers {
    set column [lsearch -exact $header $layer]
    set routed($net,$layer) [lindex $row $column]
  }
}
foreach row [rows $guides_file] {
  lassign $row tree net rule layer length
  set guided($net,$layer) $length
}
say ""
say "Clock wire by layer (um): global route against the router, trunks (double spacing) and other clock nets"
say [format "%-8s %10s %10s %10s %10s" layer "trunk grt" "trunk drt" "other grt" "other drt"]
foreach layer $layers {
  set sums [dict create 1,grt 0.0 1,drt 0.0 0,grt 0.0 0,drt 0.0]
  foreach net [array names ndr] {
    set rule $ndr($net)
    dict set sums $rule,drt [expr {[dict get $sums $rule,drt] + $routed($net,$layer)}]
    if {[info exists guided($net,$layer)]} {
      dict set sums $rule,grt [expr {[dict get $sums $rule,grt] + $guided($net,$layer)}]
    }
  }
  say [format "%-8s %10.0f %10.0f %10.0f %10.0f" $layer [dict get $sums 1,grt] [dict get $sums 1,drt] \
    [dict get $sums 0,grt] [dict get $sums 0,drt]]
}

set totals [dict create]
set header {}
foreach row [rows $nets_file] {
  if {![llength $header]} {
    set header $row
    continue
  }
  lassign $row reading tree net cap res
  if {![info exists ndr($net)]} {
    puts "compare_top: net $net of $nets_file is not in $wires_file"
    exit 2
  }
  set key $reading,$ndr($net)
  dict set totals $key,c [expr {([dict exists $totals $key,c] ? [dict get $totals $key,c] : 0.0) + $cap}]
  dict set totals $key,r [expr {([dict exists $totals $key,r] ? [dict get $totals $key,r] : 0.0) + $res}]
}
say ""
say "Clock wire resistance (kohm) and capacitance (fF), summed over the nets"
say [format "%-12s %10s %10s %10s %10s" reading "trunk R" "trunk C" "other R" "other C"]
proc total {key} {
  expr {[dict exists $::totals $key] ? [dict get $::totals $key] : 0.0}
}
foreach reading {platform clock extraction} {
  say [format "%-12s %10.1f %10.1f %10.1f %10.1f" $reading [expr {[total $reading,1,r] / 1000}] \
    [total $reading,1,c] [expr {[total $reading,0,r] / 1000}] [total $reading,0,c]]
}

say ""
foreach line $verdicts {
  say $line
}
close $out
file rename -force $report.tmp $report
exit [expr {$failed ? 1 : 0}]
