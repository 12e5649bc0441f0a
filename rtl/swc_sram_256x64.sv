// ============================================================================
// swc_sram_256x64.sv
// Wrapper of one 256x64 bank macro
// ============================================================================

module swc_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Macro clock
  // The macro's clock pin draws its energy on every edge, enabled or not, so
  // it is clocked only in the cycles that read or write it.
  logic macro_clk;

  swc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (chip_enable)
  );

  // Access with the gate closed
  property access_clocked;
    @(posedge clk) chip_enable || write_enable |-> u_clock_gate.enable || u_clock_gate.test_enable;
  endproperty

  assert property (access_clocked);

endmodule
