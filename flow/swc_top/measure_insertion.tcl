# ============================================================================
# measure_insertion.tcl
# Partition clk_core insertion at one corner
# ============================================================================

foreach name {LIB_FILES NETLIST SPEF SDC VIEW OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "measure_insertion: $name is not set"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "measure_insertion: missing input $file"
  }
}

source [file dirname [info script]]/../common/parasitics_check.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design swc_port
read_spef $::env(SPEF)
check_parasitics measure_insertion $::env(SPEF)

# The mean is taken as sign-off takes it, over the registers of the built
# tree, so the SDC is read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The top counts from the arrival at the partition's clk_core pin, which is
# the clock's source here, so the mean latency is the insertion behind it.
set insertion [mean_clock_arrival clk_core]
if {$insertion <= 0.0} {
  error "measure_insertion: no clk_core insertion found ($insertion ps)"
}

set output [open $::env(OUTPUT) w]
puts $output [format "  %-18s %6.1f" $::env(VIEW) $insertion]
close $output
puts "measure_insertion: $::env(VIEW) [format %.1f $insertion] ps"
