# ============================================================================
# compare_port.tcl
# Partition classes and path stages, flow against sign-off
# ============================================================================

# tclsh compare_port.tcl TOLERANCE REPORT SIGNOFF.tsv FLOW.tsv [SIGNOFF.tsv FLOW.tsv ...]
# Each class of the flow's timer, read against the reference pins as
# sign-off reads them where it gives that reading, must lie within TOLERANCE
# ps of sign-off's timer. Exit 1 for a class apart, 2 for an input that
# cannot be read.
lassign $argv tolerance report
set pairs [lrange $argv 2 end]
if {![string is double -strict $tolerance] || [llength $pairs] < 2 || [llength $pairs] % 2} {
  puts "compare_port: give TOLERANCE REPORT and pairs of sign-off and flow tables"
  exit 2
}

proc load {path} {
  if {![file readable $path]} {
    puts "compare_port: missing input $path"
    exit 2
  }
  set file [open $path]
  set rows {}
  set ended 0
  while {[gets $file line] >= 0} {
    if {$line eq "end"} {
      set ended 1
      continue
    }
    lappend rows [split $line \t]
  }
  close $file
  if {!$ended} {
    puts "compare_port: $path has no end line"
    exit 2
  }
  return $rows
}

set out [open $report.tmp w]
proc say {line} {
  puts $line
  puts $::out $line
}

set failed 0
set verdicts {}
foreach {signoff_file flow_file} $pairs {
  set corner ""
  array unset so
  array unset raw
  array unset read
  array unset stage
  set classes {}
  foreach row [load $signoff_file] {
    lassign $row timer corner kind
    if {$kind eq "class"} {
      lassign [lrange $row 3 end] name check slack
      set so($name,$check) $slack
      lappend classes [list $name $check]
    } elseif {$kind eq "stage"} {
      lassign [lrange $row 3 end] path side key value
      set stage(so,$path,$side,$key) $value
    }
  }
  set flow_corner ""
  foreach row [load $flow_file] {
    lassign $row timer flow_corner kind
    if {$kind eq "class"} {
      lassign [lrange $row 3 end] name check slack
      set raw($name,$check) $slack
    } elseif {$kind eq "read"} {
      lassign [lrange $row 3 end] name check slack
      set read($name,$check) $slack
    } elseif {$kind eq "stage"} {
      lassign [lrange $row 3 end] path side key value
      set stage(flow,$path,$side,$key) $value
    }
  }
  if {$corner eq "" || $corner ne $flow_corner || ![llength $classes]} {
    puts "compare_port: $signoff_file and $flow_file hold no classes of one corner"
    exit 2
  }

  say ""
  say "Classes at $corner (ps): sign-off, flow as it reads, flow against reference pins as sign-off reads them"
  say [format "%-22s %-6s %9s %9s %9s" class check sign-off flow read]
  foreach entry $classes {
    lassign $entry name check
    if {![info exists raw($name,$check)]} {
      puts "compare_port: $flow_file lacks class $name $check"
      exit 2
    }
    set flow_read $raw($name,$check)
    if {[info exists read($name,$check)]} {
      set flow_read $read($name,$check)
    }
    say [format "%-22s %-6s %9s %9s %9s" $name $check $so($name,$check) $raw($name,$check) $flow_read]
    if {$so($name,$check) eq "none" || $flow_read eq "none"} {
      if {$so($name,$check) ne $flow_read} {
        lappend verdicts "FAIL  class $name $check $corner: sign-off $so($name,$check), flow $flow_read"
        incr failed
      }
      continue
    }
    set apart [expr {$flow_read - $so($name,$check)}]
    if {abs($apart) > $tolerance} {
      lappend verdicts [format "FAIL  class %s %s %s: flow %s against sign-off %s, apart by %+.2f ps" \
        $name $check $corner $flow_read $so($name,$check) $apart]
      incr failed
    } else {
      lappend verdicts [format "PASS  class %s %s %s: flow %s against sign-off %s" \
        $name $check $corner $flow_read $so($name,$check)]
    }
  }

  foreach path {output cross} {
    foreach side {max min} {
      set keys [lsort [lmap name [array names stage so,$path,$side,*] { lindex [split $name ,] 3 }]]
      if {![llength $keys]} continue
      say ""
      say "Stages of the $path path, $side, at $corner (ps)"
      say [format "%-24s %-48s %-48s %8s" stage sign-off flow difference]
      foreach key $keys {
        set a $stage(so,$path,$side,$key)
        set b none
        if {[info exists stage(flow,$path,$side,$key)]} {
          set b $stage(flow,$path,$side,$key)
        }
        set difference ""
        if {[string is double -strict $a] && [string is double -strict $b]} {
          set difference [format %+.2f [expr {$b - $a}]]
        }
        say [format "%-24s %-48s %-48s %8s" $key $a $b $difference]
      }
    }
  }
}

say ""
foreach line $verdicts {
  say $line
}
close $out
file rename -force $report.tmp $report
exit [expr {$failed ? 1 : 0}]
