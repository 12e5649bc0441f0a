// ============================================================================
// swc_sram_64x64_2clk.sv
// Wrapper of one 64x64 two-clock register file
// ============================================================================

module swc_sram_64x64_2clk (
  input  logic        test_enable,

  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // Side clocks
  // Each side is clocked only in the cycles that write or read it.
  logic macro_write_clk;
  logic macro_read_clk;

  swc_clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_write_clk)
  );

  swc_clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_read_clk)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (macro_read_clk),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .wclk      (macro_write_clk)
  );

  // Access with the gate closed
  property write_clocked;
    @(posedge write_clk) write_enable |-> u_write_gate.enable || u_write_gate.test_enable;
  endproperty

  property read_clocked;
    @(posedge read_clk) read_enable |-> u_read_gate.enable || u_read_gate.test_enable;
  endproperty

  assert property (write_clocked);
  assert property (read_clocked);

endmodule
