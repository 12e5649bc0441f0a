# ============================================================================
# shift_hold.tcl
# Hold repair against the shift-mode constraints
# ============================================================================

# In functional mode the paths between clk_swc, clk_noc and hclk carry no
# hold check. In shift one test clock drives every tree, so those paths,
# and the chain ends against the test clock's mean, are repaired
# here against the shift constraints, on the parasitics, margin and extra
# repair arguments that the caller sets (::shift_hold_parasitics,
# ::shift_hold_margin, ::shift_hold_args). The functional constraints are read
# again afterwards, and the flow's next repair holds their setup. Deleting
# the clocks also deletes the port delays and exceptions that name them.
delete_clock [all_clocks]
read_sdc $::env(SWC_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics $::shift_hold_parasitics

report_worst_slack -min
repair_timing -hold -hold_margin $::shift_hold_margin -max_buffer_percent 10 {*}$::shift_hold_args
report_worst_slack -min

delete_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SWC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics $::shift_hold_parasitics
report_worst_slack -max
report_worst_slack -min
