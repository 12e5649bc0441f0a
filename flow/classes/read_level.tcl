# ============================================================================
# read_level.tcl
# One routed level linked for timing, one corner
# ============================================================================

foreach name {LIB_FILES NETLIST SPEF SDC DESIGN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "read_level: $name is not set"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "read_level: missing input $file"
  }
}

source [file dirname [info script]]/../flat/clock_network.tcl
source [file dirname [info script]]/../common/parasitics_check.tcl

# ----------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ----------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

check_parasitics read_level $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival of the built tree,
# so the SDC is read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Pin kinds
# ----------------------------------------------------------------------------
set macro_cells     [expr {[info exists ::env(MACRO_CELLS)] ? $::env(MACRO_CELLS) : ""}]
set partition_cells [expr {[info exists ::env(PARTITION_CELLS)] ? $::env(PARTITION_CELLS) : ""}]

# port, register, macro or partition: what a path starts or ends on.
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $::macro_cells} {
    return macro
  }
  if {$master in $::partition_cells} {
    return partition
  }
  return register
}

# Clock pins that the tree from the given clock ports reaches. A macro clock
# pin that its Liberty does not mark as a clock (the FIFO's wclk) still ends
# the tree there.
proc tree_sinks {ports} {
  set nets [get_nets [lmap port [get_ports $ports] { get_full_name $port }]]
  set network [clock_network $nets]
  set sinks [dict get $network sinks]
  foreach pin [dict get $network pins] {
    if {[get_property $pin direction] eq "input" &&
        [get_property [get_cells -of_objects $pin] ref_name] in $::macro_cells} {
      lappend sinks $pin
    }
  }
  lsort -unique $sinks
}

proc clock_name {clock} {
  expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_full_name $clock]}
}
