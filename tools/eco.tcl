# ============================================================================
# eco.tcl
# Functional ECO procedures on the layout tool's commands
# ============================================================================

# layout_take_netlist NETLIST SDC EXTRACT SETUP_MARGIN
# The routed design takes on the new netlist. Cells and wires that still
# serve stay, and new cells are placed, repaired and globally routed. The
# detailed route follows in the caller.
proc layout_take_netlist {netlist sdc extract setup_margin} {
  update_layout -sdc $sdc -extract_args $extract -setup_margin $setup_margin $netlist
}
