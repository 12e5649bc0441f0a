# ============================================================================
# scoreboard_gating.sby
# Scoreboard clock gates against the ungated scoreboard
# ============================================================================

[tasks]
prove
reach
done_dropped

[options]
multiclock on
timeout 900
prove: mode prove
prove: depth 8
reach: mode cover
reach: depth 40
done_dropped: mode bmc
done_dropped: depth 40

[engines]
prove: smtbmc yices
reach: smtbmc yices
done_dropped: smtbmc yices

[script]
read_verilog formal_cells.v
read_verilog -formal port_clocks.v
prove: read_slang swc_pkg.sv swc_clock_gate.sv swc_scoreboard.sv swc_scoreboard_ungated.sv scoreboard_gating_miter.sv --top scoreboard_gating_miter
reach: read_slang -DCLAIM_ONLY -DREACH swc_pkg.sv swc_clock_gate.sv swc_scoreboard.sv swc_scoreboard_ungated.sv scoreboard_gating_miter.sv --top scoreboard_gating_miter
done_dropped: read_slang -DCLAIM_ONLY -DMUTANT swc_pkg.sv swc_clock_gate.sv swc_scoreboard_mutant.sv swc_scoreboard_ungated.sv scoreboard_gating_miter.sv --top scoreboard_gating_miter
prep -top scoreboard_gating_miter
opt_clean

[files]
${FORMAL_SOURCE}/formal_cells.v
${FORMAL_SOURCE}/port_clocks.v
${FORMAL_SOURCE}/scoreboard_gating_miter.sv
${FORMAL_SOURCE}/swc_scoreboard_ungated.sv
${PROJECT_ROOT}/rtl/swc_pkg.sv
${PROJECT_ROOT}/rtl/swc_clock_gate.sv
${PROJECT_ROOT}/rtl/swc_scoreboard.sv
${FORMAL_MUTANTS}/swc_scoreboard_mutant.sv
