# ============================================================================
# flat_boundary.tcl
# Partition pin paths of the flat design, one mode and corner
# ============================================================================

source [file dirname [info script]]/../flat/read_flat.tcl
source [file dirname [info script]]/boundary.tcl

set report [open $::env(REPORT) w]
puts $report "run level=flat mode=$::env(MODE) corner=$::env(CORNER)"
boundary_paths $report $::env(PORT_COPIES)
reset_ports $report $::env(RESET_PORTS)
puts $report "end"
close $report
