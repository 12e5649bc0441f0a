# ============================================================================
# func.sdc
# Port partition, functional mode
# ============================================================================

# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# The layout flow reads this file with SWC_SDC_ROLE=layout and the timing
# views are written with SWC_SDC_ROLE=view; sign-off reads it unset.
set sdc_role signoff
if {[info exists ::env(SWC_SDC_ROLE)]} {
  set sdc_role $::env(SWC_SDC_ROLE)
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_swc  -period 1000                    [get_ports clk_swc]
create_clock -name clk_core -period 2000 -waveform {0 1000} [get_ports clk_core]

set_clock_uncertainty -setup 30 [get_clocks clk_swc]
set_clock_uncertainty -hold  10 [get_clocks clk_swc]
set_clock_uncertainty -setup 60 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# clk_core and clk_swc reach the partition over separate top-level paths of
# about 200 ps, matched within 25 ps. The 5% OCV on these unshared paths gets
# no pessimism removal and adds about 20 ps. Setup adds its own 30 ps to the
# 45 ps and hold its 10 ps, rounded up to 80 ps and 60 ps, in both directions.
set_clock_uncertainty -setup 80 -from [get_clocks clk_core] -to [get_clocks clk_swc]
set_clock_uncertainty -setup 80 -from [get_clocks clk_swc]  -to [get_clocks clk_core]
set_clock_uncertainty -hold  60 -from [get_clocks clk_core] -to [get_clocks clk_swc]
set_clock_uncertainty -hold  60 -from [get_clocks clk_swc]  -to [get_clocks clk_core]

# The layout repairs clk_swc to clk_core hold 6 ps beyond the 60 ps. Timed
# flat inside the top these paths read about 4 ps worse than alone, and the
# block pins must still take 5 ps of late clk_coreN. Their setup has over
# 200 ps to spare.
if {$sdc_role eq "layout"} {
  set_clock_uncertainty -hold 66 -from [get_clocks clk_swc] -to [get_clocks clk_core]
}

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
# The top drives every pin from a BUFx4 and loads every output with about
# 5 fF. Views leave the driver out, as the top adds its own.
if {$sdc_role ne "view"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Core interface (clk_core)
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {core_desc_valid core_desc[*] core_data_ready}]
set core_outputs [get_ports {core_desc_ready core_data_valid core_data[*] core_data_last core_data_error core_area_ready[*]}]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max  800 $core_inputs
set_input_delay  {*}$outside -min   50 $core_inputs
set_output_delay {*}$outside -max  800 $core_outputs
set_output_delay {*}$outside -min  -50 $core_outputs

# ----------------------------------------------------------------------------
# Crossbar and scoreboard interfaces (clk_swc)
# ----------------------------------------------------------------------------
# Registers on both sides; the partition's share of the cycle is 200 ps.
set crossbar_inputs    [get_ports {xb_turn[*] xb_rsp_*}]
set crossbar_outputs   [get_ports xb_req_*]
set scoreboard_inputs  [get_ports {sb_col_valid[*] sb_col_failed[*] sb_ack_toggle}]
set scoreboard_outputs [get_ports {sb_pos_* sb_port_reset}]

set outside [at_mean_arrival clk_swc]
set_input_delay  {*}$outside -max  800 [concat $crossbar_inputs $scoreboard_inputs]
set_input_delay  {*}$outside -min   50 [concat $crossbar_inputs $scoreboard_inputs]
set_output_delay {*}$outside -max  800 [concat $crossbar_outputs $scoreboard_outputs]
set_output_delay {*}$outside -min  -50 [concat $crossbar_outputs $scoreboard_outputs]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set reset_inputs [get_ports {rst_core_n rst_swc_n}]

# Both resets are asserted asynchronously and released through a synchronizer
# in each domain. Their delay to the synchronizers is bounded instead of timed
# against a clock.
set_max_delay 500 -ignore_clock_latency -from $reset_inputs
# Release is retimed by the synchronizers, so removal against the reset's own
# unrelated edge is not checked.
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chain ends carry no function here but keep a bound on the clock of their
# chain: chain 0 holds the clk_core flops and chains 1 to 5 the clk_swc flops,
# as the layout stitches them.
set core_chain_in  [get_ports {scan_in[0]}]
set core_chain_out [get_ports {scan_out[0]}]
set swc_chain_ins  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set swc_chain_outs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max  800 $core_chain_in
set_input_delay  {*}$outside -min   50 $core_chain_in
set_output_delay {*}$outside -max  800 $core_chain_out
set_output_delay {*}$outside -min  -50 $core_chain_out

set outside [at_mean_arrival clk_swc]
set_input_delay  {*}$outside -max  800 $swc_chain_ins
set_input_delay  {*}$outside -min   50 $swc_chain_ins
set_output_delay {*}$outside -max  800 $swc_chain_outs
set_output_delay {*}$outside -min  -50 $swc_chain_outs

# scan_en is static in both modes. The layout flow times it as a late clk_swc
# input to size its buffer tree.
if {$sdc_role ne "signoff"} {
  set_input_delay {*}$outside -max 500 [get_ports scan_en]
  set_input_delay {*}$outside -min  50 [get_ports scan_en]
}
