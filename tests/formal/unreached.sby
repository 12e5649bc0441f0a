# ============================================================================
# unreached.sby
# Scoreboard's unreached dropped-fetch arm: proof, reach, bad case
# ============================================================================

[tasks]
prove
reach
reset_kept

[options]
multiclock on
timeout 900
prove: mode prove
prove: depth 4
reach: mode cover
reach: depth 40
reset_kept: mode bmc
reset_kept: depth 40

[engines]
prove: smtbmc yices
reach: smtbmc yices
reset_kept: smtbmc yices

[script]
read_verilog formal_cells.v
read_verilog -formal port_clocks.v
prove: read_slang swc_pkg.sv swc_clock_gate.sv swc_scoreboard.sv unreached_miter.sv --top unreached_miter
reach: read_slang -DCLAIM_ONLY -DREACH swc_pkg.sv swc_clock_gate.sv swc_scoreboard.sv unreached_miter.sv --top unreached_miter
reset_kept: read_slang -DCLAIM_ONLY -DMUTANT swc_pkg.sv swc_clock_gate.sv swc_scoreboard_unreached.sv unreached_miter.sv --top unreached_miter
prep -top unreached_miter
opt_clean

[files]
${FORMAL_SOURCE}/formal_cells.v
${FORMAL_SOURCE}/port_clocks.v
${FORMAL_SOURCE}/unreached_miter.sv
${PROJECT_ROOT}/rtl/swc_pkg.sv
${PROJECT_ROOT}/rtl/swc_clock_gate.sv
${PROJECT_ROOT}/rtl/swc_scoreboard.sv
${FORMAL_MUTANTS}/swc_scoreboard_unreached.sv
