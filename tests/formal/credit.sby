# ============================================================================
# credit.sby
# Read count bit 3 of the AXI master: proof, reach and bad case
# ============================================================================

[tasks]
prove
reach: fixed
length_dropped: fixed

[options]
multiclock on
timeout 900
prove: mode prove
prove: depth 2
reach: mode cover
reach: depth 90
length_dropped: mode bmc
length_dropped: depth 130

[engines]
prove: smtbmc z3
reach: smtbmc yices
length_dropped: abc bmc3

[script]
read_verilog formal_cells.v
prove: read_verilog -formal clock_rules.v
fixed: read_verilog -formal -DCLAIM_ONLY -DFIXED_SCHEDULE clock_rules.v
prove: read_slang swc_pkg.sv swc_reset_sync.sv swc_sync.sv swc_clock_gate.sv swc_sram_64x64_2clk.sv swc_cdc_fifo.sv swc_axi_rd.sv swc_axi_rd_mutant.sv credit_miter.sv --top credit_miter
reach: read_slang -DCLAIM_ONLY -DFIXED_SCHEDULE -DREACH swc_pkg.sv swc_reset_sync.sv swc_sync.sv swc_clock_gate.sv swc_sram_64x64_2clk.sv swc_cdc_fifo.sv swc_axi_rd.sv swc_axi_rd_mutant.sv credit_miter.sv --top credit_miter
length_dropped: read_slang -DCLAIM_ONLY -DFIXED_SCHEDULE -DDROP_BURST_LENGTH swc_pkg.sv swc_reset_sync.sv swc_sync.sv swc_clock_gate.sv swc_sram_64x64_2clk.sv swc_cdc_fifo.sv swc_axi_rd.sv swc_axi_rd_mutant.sv credit_miter.sv --top credit_miter
prep -top credit_miter
memory_map
opt_clean
setundef -init -zero

[files]
${FORMAL_SOURCE}/formal_cells.v
${FORMAL_SOURCE}/clock_rules.v
${FORMAL_SOURCE}/credit_miter.sv
${PROJECT_ROOT}/rtl/swc_pkg.sv
${PROJECT_ROOT}/rtl/swc_reset_sync.sv
${PROJECT_ROOT}/rtl/swc_sync.sv
${PROJECT_ROOT}/rtl/swc_clock_gate.sv
${PROJECT_ROOT}/rtl/swc_sram_64x64_2clk.sv
${PROJECT_ROOT}/rtl/swc_cdc_fifo.sv
${PROJECT_ROOT}/rtl/swc_axi_rd.sv
${FORMAL_MUTANTS}/swc_axi_rd_mutant.sv
