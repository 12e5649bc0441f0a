# ============================================================================
# read_flat.tcl
# Top and partition copies linked flat, one corner
# ============================================================================

foreach name {LIB_FILES TOP_NETLIST TOP_SPEF PORT_NETLIST PORT_SPEF PORT_COPIES SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "read_flat: $name is not set"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(TOP_SPEF) \
                $::env(PORT_NETLIST) $::env(PORT_SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "read_flat: missing input $file"
  }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# The top instantiates swc_port as a cell. Its routed netlist is read first
# as that module, so the design links flat with the copies as hierarchy.
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design swc_top

foreach copy $::env(PORT_COPIES) {
  set inst [get_cells -quiet $copy]
  if {[llength $inst] != 1 || [get_property $inst ref_name] ne "swc_port"} {
    error "read_flat: $copy is no swc_port instance of the top"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(TOP_SPEF)
foreach copy $::env(PORT_COPIES) {
  read_spef -path $copy $::env(PORT_SPEF)
}
source [file dirname [info script]]/../common/parasitics_check.tcl
check_parasitics read_flat "$::env(TOP_SPEF) $::env(PORT_SPEF)"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival of the built tree,
# so the SDC is read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
