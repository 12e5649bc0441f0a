# ============================================================================
# xbar_gating.sby
# Crossbar clock gates against the ungated crossbar
# ============================================================================

[tasks]
prove
reach
response_dropped
reset_short

[options]
multiclock on
timeout 900
prove: mode prove
prove: depth 8
reach: mode cover
reach: depth 40
response_dropped: mode bmc
response_dropped: depth 40
reset_short: mode bmc
reset_short: depth 40

[engines]
prove: smtbmc yices
reach: smtbmc yices
response_dropped: smtbmc yices
reset_short: smtbmc yices

[script]
read_verilog formal_cells.v
read_verilog -formal port_clocks.v
prove: read_slang swc_pkg.sv swc_clock_gate.sv swc_xbar.sv swc_xbar_ungated.sv xbar_gating_miter.sv --top xbar_gating_miter
reach: read_slang -DCLAIM_ONLY -DREACH swc_pkg.sv swc_clock_gate.sv swc_xbar.sv swc_xbar_ungated.sv xbar_gating_miter.sv --top xbar_gating_miter
response_dropped: read_slang -DCLAIM_ONLY -DMUTANT swc_pkg.sv swc_clock_gate.sv swc_xbar_mutant.sv swc_xbar_ungated.sv xbar_gating_miter.sv --top xbar_gating_miter
reset_short: read_slang -DCLAIM_ONLY -DDROP_RESET_RULE swc_pkg.sv swc_clock_gate.sv swc_xbar.sv swc_xbar_ungated.sv xbar_gating_miter.sv --top xbar_gating_miter
prep -top xbar_gating_miter
opt_clean

[files]
${FORMAL_SOURCE}/formal_cells.v
${FORMAL_SOURCE}/port_clocks.v
${FORMAL_SOURCE}/xbar_gating_miter.sv
${FORMAL_SOURCE}/swc_xbar_ungated.sv
${PROJECT_ROOT}/rtl/swc_pkg.sv
${PROJECT_ROOT}/rtl/swc_clock_gate.sv
${PROJECT_ROOT}/rtl/swc_xbar.sv
${FORMAL_MUTANTS}/swc_xbar_mutant.sv
