# ============================================================================
# reg_bank_gating.sby
# Register bank clock gates against the ungated register bank
# ============================================================================

[tasks]
prove
reach
column_dropped

[options]
multiclock on
timeout 900
prove: mode prove
prove: depth 8
reach: mode cover
reach: depth 40
column_dropped: mode bmc
column_dropped: depth 40

[engines]
prove: smtbmc yices
reach: smtbmc yices
column_dropped: smtbmc yices

[script]
read_verilog formal_cells.v
read_verilog -formal port_clocks.v
prove: read_slang swc_pkg.sv swc_sync.sv swc_clock_gate.sv swc_reg_bank.sv swc_reg_bank_ungated.sv reg_bank_gating_miter.sv --top reg_bank_gating_miter
reach: read_slang -DCLAIM_ONLY -DREACH swc_pkg.sv swc_sync.sv swc_clock_gate.sv swc_reg_bank.sv swc_reg_bank_ungated.sv reg_bank_gating_miter.sv --top reg_bank_gating_miter
column_dropped: read_slang -DCLAIM_ONLY -DMUTANT swc_pkg.sv swc_sync.sv swc_clock_gate.sv swc_reg_bank_mutant.sv swc_reg_bank_ungated.sv reg_bank_gating_miter.sv --top reg_bank_gating_miter
prep -top reg_bank_gating_miter
opt_clean

[files]
${FORMAL_SOURCE}/formal_cells.v
${FORMAL_SOURCE}/port_clocks.v
${FORMAL_SOURCE}/reg_bank_gating_miter.sv
${FORMAL_SOURCE}/swc_reg_bank_ungated.sv
${PROJECT_ROOT}/rtl/swc_pkg.sv
${PROJECT_ROOT}/rtl/swc_sync.sv
${PROJECT_ROOT}/rtl/swc_clock_gate.sv
${PROJECT_ROOT}/rtl/swc_reg_bank.sv
${FORMAL_MUTANTS}/swc_reg_bank_mutant.sv
