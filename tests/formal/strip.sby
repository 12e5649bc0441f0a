# ============================================================================
# strip.sby
# Strip reset value of the address walk: proof, reach and bad cases
# ============================================================================

[tasks]
prove
reach
crossbar_dropped
reset_kept

[options]
multiclock on
timeout 900
prove: mode prove
prove: depth 4
reach: mode cover
reach: depth 40
crossbar_dropped: mode bmc
crossbar_dropped: depth 16
reset_kept: mode bmc
reset_kept: depth 32

[engines]
prove: smtbmc yices
reach: smtbmc yices
crossbar_dropped: smtbmc yices
reset_kept: abc bmc3

[script]
read_verilog formal_cells.v
read_verilog -formal port_clocks.v
prove: read_slang swc_pkg.sv swc_clock_gate.sv swc_agu.sv swc_agu_mutant.sv swc_rob.sv strip_miter.sv --top strip_miter
reach: read_slang -DCLAIM_ONLY -DREACH swc_pkg.sv swc_clock_gate.sv swc_agu.sv swc_agu_mutant.sv swc_rob.sv strip_miter.sv --top strip_miter
crossbar_dropped: read_slang -DCLAIM_ONLY -DDROP_CROSSBAR_RULE swc_pkg.sv swc_clock_gate.sv swc_agu.sv swc_agu_mutant.sv swc_rob.sv strip_miter.sv --top strip_miter
reset_kept: read_slang -DCLAIM_ONLY -DKEEP_FLIGHT_IN_RESET swc_pkg.sv swc_clock_gate.sv swc_agu.sv swc_agu_mutant.sv swc_rob.sv strip_miter.sv --top strip_miter
prep -top strip_miter
memory_map
opt_clean
setundef -init -zero

[files]
${FORMAL_SOURCE}/formal_cells.v
${FORMAL_SOURCE}/port_clocks.v
${FORMAL_SOURCE}/strip_miter.sv
${PROJECT_ROOT}/rtl/swc_pkg.sv
${PROJECT_ROOT}/rtl/swc_clock_gate.sv
${PROJECT_ROOT}/rtl/swc_agu.sv
${PROJECT_ROOT}/rtl/swc_rob.sv
${FORMAL_MUTANTS}/swc_agu_mutant.sv
