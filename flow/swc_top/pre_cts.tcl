# ============================================================================
# pre_cts.tcl
# Clock wire model and SRAM clock gates off
# ============================================================================

# The platform's clock wire is 51 ohm/um; the tree runs on M5 (19).
set_wire_rc -clock -layer M5

# Each SRAM clock pin is driven by its own clock gate beside it. Left on the
# tree, a gate is a sink like a register, and its macro is clocked one gate
# delay after the registers that it talks to. The gates' clock inputs come
# off here and go onto the register tree after it, one level up
# (post_cts.tcl). The partitions stay on the builder's macro tree.
set ::macro_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "swc_port"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set gated [$iterm getNet]
    set driver [$gated getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    lappend ::macro_clock_gates [list $gate [[$clock_pin getNet] getName] $iterm]
    $clock_pin disconnect
  }
}
puts "SRAM clock gates off the tree: [llength $::macro_clock_gates]"
