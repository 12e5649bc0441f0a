# ============================================================================
# func.sdc
# Cache top level, functional mode
# ============================================================================

# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# The layout flow reads this file with SWC_SDC_ROLE=layout; sign-off reads it
# unset.
set sdc_role signoff
if {[info exists ::env(SWC_SDC_ROLE)]} {
  set sdc_role $::env(SWC_SDC_ROLE)
}

set cores {0 1 2 3 4 5 6 7}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_swc -period 1000 [get_ports clk_swc]
create_clock -name clk_noc -period 1876 [get_ports clk_noc]
create_clock -name hclk    -period 5000 [get_ports hclk]
foreach core $cores {
  create_clock -name clk_core$core -period 2000 -waveform {0 1000} [get_ports clk_core$core]
}

set_clock_uncertainty -setup  30 [get_clocks clk_swc]
set_clock_uncertainty -setup  57 [get_clocks clk_noc]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -setup  60 [get_clocks clk_core*]
set_clock_uncertainty -hold   10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
if {$sdc_role eq "signoff"} {
  # Scan flops and clock gates on their functional inputs. The layout flow
  # leaves scan_en free so that the chains get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
# Every pin is driven from a BUFx4 and every output loaded with about 5 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have a typical view only.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late  -cell_delay 1.10 $memories

# ----------------------------------------------------------------------------
# Core interfaces (clk_core0 to clk_core7)
# ----------------------------------------------------------------------------
# The registers of clk_coreN stand inside partition N. Where the partition
# is read as a timing view they are hidden, so the budgets count from the
# arrival at its clk_core pin plus the partition's own mean insertion behind
# that pin at the view's corner (core_insertion.tcl). With the slow and the
# fast view loaded together, as in the layout, the setup budgets take the
# slow insertion and the hold budgets the fast one, each exact at the corner
# that binds it. Read flat, the registers are seen and the mean serves.
set core_insertion_file [file join [file dirname [file normalize [info script]]] core_insertion.tcl]

# Reference options, then the insertion for -max and for -min budgets
proc core_reference {clock core} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list [list -clock $clock] 0 0]
  }
  set views [lsort [lmap lib [get_libs -quiet swc_port*] { get_name $lib }]]
  if {![llength $views]} {
    return [list [at_mean_arrival $clock] 0 0]
  }
  source $::core_insertion_file
  switch -- $views {
    swc_port - swc_port_typical - swc_port_fast {
      set late  [dict get $core_insertion $views]
      set early $late
    }
    {swc_port swc_port_fast} {
      set late  [dict get $core_insertion swc_port]
      set early [dict get $core_insertion swc_port_fast]
    }
    default {
      error "core_reference: no insertion for the partition views $views"
    }
  }
  list [list -clock $clock -reference_pin [get_pins u_port$core/clk_core]] $late $early
}

foreach core $cores {
  set core_inputs  [get_ports "c${core}_desc_valid c${core}_desc[*] c${core}_data_ready"]
  set core_outputs [get_ports "c${core}_desc_ready c${core}_data_valid c${core}_data[*] c${core}_data_last c${core}_data_error c${core}_area_ready[*]"]

  lassign [core_reference clk_core$core $core] outside late early
  set_input_delay  {*}$outside -max [expr {800 + $late}]  $core_inputs
  set_input_delay  {*}$outside -min [expr {50 + $early}]  $core_inputs
  set_output_delay {*}$outside -max [expr {800 - $late}]  $core_outputs
  set_output_delay {*}$outside -min [expr {-50 - $early}] $core_outputs
}

# ----------------------------------------------------------------------------
# AXI4 read master (clk_noc)
# ----------------------------------------------------------------------------
set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_rready}]

set outside [at_mean_arrival clk_noc]
set_input_delay  {*}$outside -max 1000 $axi_inputs
set_input_delay  {*}$outside -min  100 $axi_inputs
set_output_delay {*}$outside -max 1000 $axi_outputs
set_output_delay {*}$outside -min -100 $axi_outputs

# ----------------------------------------------------------------------------
# AHB-Lite registers (hclk)
# ----------------------------------------------------------------------------
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]

set outside [at_mean_arrival hclk]
set_input_delay  {*}$outside -max 2500 $ahb_inputs
set_input_delay  {*}$outside -min  300 $ahb_inputs
set_output_delay {*}$outside -max 2500 $ahb_outputs
set_output_delay {*}$outside -min -300 $ahb_outputs

# ----------------------------------------------------------------------------
# Refill crossing (clk_noc and clk_swc)
# ----------------------------------------------------------------------------
# clk_noc is asynchronous to clk_swc. Each crossing lands in a two-stage
# synchronizer or is held data that a synchronized pointer qualifies. The
# bound of one clk_swc period keeps the bits of a Gray pointer within one
# update of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_swc]
# Asynchronous clocks have no hold relation on this crossing.
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_swc]

# The read pointer and the epoch return the same way into clk_noc.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_swc] -to [get_clocks clk_noc]
# Asynchronous clocks have no hold relation on this crossing.
set_false_path -hold -from [get_clocks clk_swc] -to [get_clocks clk_noc]

# ----------------------------------------------------------------------------
# Register crossing (hclk and clk_swc)
# ----------------------------------------------------------------------------
# hclk is asynchronous to clk_swc. The four-phase request and acknowledge are
# synchronized, and address, write data and read data stay held until the
# other side acknowledges, so one clk_swc period bounds every bit.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_swc]
# Asynchronous clocks have no hold relation on this crossing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_swc]

# The acknowledge and the read data return the same way into hclk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_swc] -to [get_clocks hclk]
# Asynchronous clocks have no hold relation on this crossing.
set_false_path -hold -from [get_clocks clk_swc] -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set reset_inputs [get_ports {rst_swc_n rst_noc_n hresetn rst_core*_n}]

# Every reset is asserted asynchronously and released through a synchronizer
# in each domain. Its delay to the synchronizers, in the partitions too, is
# bounded instead of timed against a clock.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# Release is retimed by the synchronizers, so removal against the reset's own
# unrelated edge is not checked.
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chain ends carry no function here but keep a bound on the clock of their
# chain. Their budget is 500 ps, not the cores' 800 ps, because the ends of
# the partitions' chains pass through the top from the partition's own
# output register and the 200 ps left by 800 ps is the partition's share.
# Partition N shifts its clk_coreN flops on chain 6N and its clk_swc flops
# on chains 6N+1 to 6N+5. The top's own chains are 48 on clk_noc, 49 to 54
# on clk_swc and 55 on hclk.
set chain_clocks [dict create 48 clk_noc 55 hclk]
for {set bit 0} {$bit < 56} {incr bit} {
  if {$bit < 48 && $bit % 6 == 0} {
    set core [expr {$bit / 6}]
    lassign [core_reference clk_core$core $core] outside late early
    set_input_delay  {*}$outside -max [expr {500 + $late}]  [get_ports "scan_in\[$bit\]"]
    set_input_delay  {*}$outside -min [expr {50 + $early}]  [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$outside -max [expr {500 - $late}]  [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$outside -min [expr {-50 - $early}] [get_ports "scan_out\[$bit\]"]
    continue
  }
  set chain_clock clk_swc
  if {[dict exists $chain_clocks $bit]} {
    set chain_clock [dict get $chain_clocks $bit]
  }
  dict lappend chain_ins  $chain_clock {*}[get_ports "scan_in\[$bit\]"]
  dict lappend chain_outs $chain_clock {*}[get_ports "scan_out\[$bit\]"]
}

dict for {chain_clock ports} $chain_ins {
  set outside [at_mean_arrival $chain_clock]
  set_input_delay  {*}$outside -max  500 $ports
  set_input_delay  {*}$outside -min   50 $ports
  set_output_delay {*}$outside -max  500 [dict get $chain_outs $chain_clock]
  set_output_delay {*}$outside -min  -50 [dict get $chain_outs $chain_clock]
}

set outside [at_mean_arrival clk_swc]

# scan_en is static in both modes. The layout flow times it as a clk_swc
# input to size its buffer tree; 200 ps leaves the partitions' own 245 ps of
# scan_en tree and the wire across the die inside the cycle.
if {$sdc_role ne "signoff"} {
  set_input_delay {*}$outside -max 200 [get_ports scan_en]
  set_input_delay {*}$outside -min  50 [get_ports scan_en]
}
