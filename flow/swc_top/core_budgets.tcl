# ============================================================================
# core_budgets.tcl
# Top constraints resolved with one partition view
# ============================================================================

foreach name {LIB_FILES NETLIST SDC OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "core_budgets: $name is not set"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SDC)] {
  if {![file readable $file]} {
    error "core_budgets: missing input $file"
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design swc_top

# The budgets take the partition's insertion once the tree is built; the
# delays do not depend on parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUTPUT)
puts "core_budgets: written $::env(OUTPUT)"
