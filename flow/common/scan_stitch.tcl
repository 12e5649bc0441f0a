# ============================================================================
# scan_stitch.tcl
# Stitch scan chains by clock domain and location
# ============================================================================

# Runs on a placed design. Each chain stays inside one clock domain, so no
# shift path sees the skew between two trees. The chains (SCAN_CHAINS, bits
# of scan_in and scan_out) are shared out by domain size, at most
# SCAN_MAX_LENGTH flops each. Each domain's flops are cut into horizontal
# bands, one a chain, and each band is walked out along its upper half and
# back along its lower half, so that both ends of a chain lie on the side of
# the scan pins.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set max_length $::env(SCAN_MAX_LENGTH)
set chains     $::env(SCAN_CHAINS)

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      } else {
        error "scan_stitch.tcl: clock net [$net getName] comes from $master"
      }
    }
    set net $next
  }
  return ""
}

# The net that a pin drives, made if it has none.
proc driven_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $block [string map {/ _ . _ [ _ ] _ $ _} $name]]
    $iterm connect $net
  }
  return $net
}

# The instance that drives a net, or NULL.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan_stitch.tcl: [$inst getName] has no clock port"
  }
  dict lappend domains $clock $inst
}
if {![dict size $domains]} {
  error "scan_stitch.tcl: no scan flops"
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------
set counts {}
set total  0
dict for {clock flops} $domains {
  dict set counts $clock [expr {max(1, ($max_length - 1 + [llength $flops]) / $max_length)}]
  incr total [dict get $counts $clock]
}
if {$total > [llength $chains]} {
  error "scan_stitch.tcl: $total chains are needed and [llength $chains] exist"
}

# Each chain left over goes to the domain whose chains are longest.
while {$total < [llength $chains]} {
  set longest ""
  dict for {clock flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $counts $clock]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest        $clock
      set longest_length $length
    }
  }
  dict incr counts $longest
  incr total
}

# The constraints time each chain's ends on its own clock, so the share must
# be the one that SCAN_CHAIN_CLOCKS states, chain by chain.
set shared {}
foreach clock [lsort [dict keys $counts]] {
  lappend shared {*}[lrepeat [dict get $counts $clock] $clock]
}
if {[info exists ::env(SCAN_CHAIN_CLOCKS)] && $shared ne $::env(SCAN_CHAIN_CLOCKS)} {
  error "scan_stitch.tcl: the domains need chains of $shared, not $::env(SCAN_CHAIN_CLOCKS)"
}

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-10s %6s  %-40s %s" chain domain flops first last]

# Every flop of every chain, from scan_in on
set order [open $::env(REPORTS_DIR)/scan_order.txt w]
puts $order [format "%-6s %8s  %s" chain position flop]

set core   [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

set next_chain 0
foreach clock [lsort [dict keys $domains]] {
  set flops [dict get $domains $clock]
  set bands [dict get $counts $clock]

  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -decreasing -index 2 $placed]

  for {set band 0} {$band < $bands} {incr band} {
    set first   [expr {$band * [llength $placed] / $bands}]
    set last    [expr {($band + 1) * [llength $placed] / $bands - 1}]
    set members [lrange $placed $first $last]
    set half    [expr {[llength $members] / 2}]

    # Out along the upper half, away from the pins, and back along the lower.
    set bit      [lindex $chains $next_chain]
    set scan_in  [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    lassign [$scan_in getFirstPinLocation] found pin_x pin_y
    set outward [expr {$pin_x < $middle ? "-increasing" : "-decreasing"}]
    set back    [expr {$pin_x < $middle ? "-decreasing" : "-increasing"}]
    set walk [concat \
      [lsort -integer $outward -index 1 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -integer $back    -index 1 [lrange $members $half end]]]
    set walk [lmap flop $walk { lindex $flop 0 }]

    # A synchronizer's first stage (SCAN_NOT_LAST, matched on the name
    # without escapes) must not drive the scan output.
    if {[info exists ::env(SCAN_NOT_LAST)]} {
      for {set index [expr {[llength $walk] - 1}]} {$index >= 0} {incr index -1} {
        set name [string map {\\ {}} [[lindex $walk $index] getName]]
        if {![string match $::env(SCAN_NOT_LAST) $name]} break
      }
      set walk [concat [lreplace $walk $index $index] [list [lindex $walk $index]]]
    }

    incr next_chain

    # Chain input, then each QN into the next SI.
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$bit"]
      $scan_in connect $net
    }
    foreach inst $walk {
      [$inst findITerm SI] connect $net
      set net [driven_net $block [$inst findITerm QN]]
    }

    # The output was tied low in the RTL, perhaps behind a port buffer: the
    # tie goes and its loads move to the last QN.
    set tied   [$scan_out getNet]
    set driver [net_driver $tied]
    while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      set tied   [[$driver findITerm A] getNet]
      set driver [net_driver $tied]
    }
    if {$driver eq "NULL" || ![string match TIE* [[$driver getMaster] getName]]} {
      error "scan_stitch.tcl: scan_out\[$bit\] is not tied off"
    }
    odb::dbInst_destroy $driver
    foreach iterm [$tied getITerms] {
      $iterm connect $net
    }
    foreach bterm [$tied getBTerms] {
      $bterm connect $net
    }
    odb::dbNet_destroy $tied

    puts $report [format "%-6s %-10s %6d  %-40s %s" $bit $clock [llength $walk] \
      [[lindex $walk 0] getName] [[lindex $walk end] getName]]
    set position 0
    foreach inst $walk {
      puts $order [format "%-6s %8d  %s" $bit $position [$inst getName]]
      incr position
    }
  }
}
close $report
close $order

puts "scan_stitch: [dict size $domains] domains, $next_chain chains"
