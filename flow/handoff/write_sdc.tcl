# ============================================================================
# write_sdc.tcl
# Plain constraints of one level, mode and corner
# ============================================================================

foreach name {LEF_FILES LIB_FILES DEF DESIGN SPEF SDC MODE CORNER OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_sdc: $name is not set"
  }
}
foreach file [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(DEF) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "write_sdc: missing input $file"
  }
}
if {[info exists ::env(SWC_SDC_ROLE)]} {
  error "write_sdc: SWC_SDC_ROLE is set, so the constraints would not be read in sign-off's role"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The layout is read from its DEF, as sign-off reads it. The budgets name
# the register nearest the mean clock arrival, a near tie among hundreds,
# and the routed Verilog in the other timer picked another register at the
# top, which moved its port slacks by up to 0.8 ps.
# STA-1212 is the cell libraries' own timing groups on output pins.
suppress_message STA 1212
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)
if {[current_design] ne $::env(DESIGN)} {
  error "write_sdc: $::env(DEF) holds [current_design], not $::env(DESIGN)"
}
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The budgets count from the mean register arrival of the built tree.
set ::clock_tree_built 1
source $::env(SDC)

set body $::env(OUTPUT).body
write_sdc -no_timestamp $body

set output [open $::env(OUTPUT) w]
puts $output "# $::env(DESIGN), mode $::env(MODE), corner $::env(CORNER)"
puts $output "# Written by write_sdc from [file tail [file dirname $::env(SDC)]]/[file tail $::env(SDC)]"
puts $output "# on [file tail $::env(DEF)] with [file tail $::env(SPEF)]."
puts $output "# Times in ps and capacitances in fF, the units of the ASAP7 cell libraries."
set input [open $body]
fcopy $input $output
close $input
close $output
file delete $body
puts "written $::env(OUTPUT)"
