# ============================================================================
# clock_estimate.tcl
# Level hook run on the clock estimate's layer values
# ============================================================================

foreach name {CLOCK_ESTIMATE_RC CLOCK_ESTIMATE_HOOK PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_estimate: $name is not set"
  }
}
if {[llength $::env(CLOCK_ESTIMATE_RC)] % 3} {
  error "clock_estimate: CLOCK_ESTIMATE_RC holds layer, resistance and capacitance triples"
}

# The global route lays the clock trunks on M4 and M5 and the router moves
# them to M6 and M7, and the platform's capacitance is that of signal wires
# among neighbours. The level's hook therefore times the trees on values
# fitted to the extracted clock wires, and the platform's come back before
# the database is written, so that signal nets keep theirs.
foreach {layer resistance capacitance} $::env(CLOCK_ESTIMATE_RC) {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
estimate_parasitics -global_routing
source $::env(CLOCK_ESTIMATE_HOOK)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
