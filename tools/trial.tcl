# ============================================================================
# trial.tcl
# A change to the design that can be kept or taken back whole
# ============================================================================

# laypnr keeps trials of its own: begin_trial marks the design, and
# end_trial -keep or -undo keeps or takes back everything since, wires and
# all. The layout hooks call these two procedures, so that another tool set
# can give its own.
proc layout_trial_begin {} {
  begin_trial
}

proc layout_trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}
