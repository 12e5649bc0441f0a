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

`ifndef SYNTHESIS
  // Gated edges against accesses
  // Every access and no other cycle must reach the macro as an edge. The
  // counts are compared on the falling edge, once both have moved. A cycle
  // with an unknown enable, before reset, sets the offset between them.
  int unsigned access_edges = 0;
  int unsigned macro_edges  = 0;
  int          edge_offset  = 0;
  logic        access_known = 1'b0;

  always @(posedge clk) begin
    access_known <= (chip_enable || write_enable || test_enable) !== 1'bx;
    if (chip_enable || write_enable || test_enable) begin
      access_edges <= access_edges + 1;
    end
  end

  always @(posedge macro_clk) begin
    macro_edges <= macro_edges + 1;
  end

  always @(negedge clk) begin
    if (!access_known) begin
      edge_offset <= macro_edges - access_edges;
    end else begin
      assert (macro_edges - access_edges == edge_offset)
        else $error("macro clocked %0d times in %0d access cycles", macro_edges, access_edges);
    end
  end
`endif

endmodule
