// ============================================================================
// swc_clock_gate.sv
// Integrated clock gate of the library
// ============================================================================

module swc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

`ifndef SYNTHESIS
  // Gated edges against open cycles
  // Every cycle with the enable or the test enable high, and no other, must
  // pass an edge. The counts are compared on the falling edge, once both
  // have moved. A cycle with an unknown enable sets the offset between them.
  int unsigned open_cycles = 0;
  int unsigned gated_edges = 0;
  int          edge_offset = 0;
  logic        open_known  = 1'b0;

  always @(posedge clk) begin
    open_known <= (enable || test_enable) !== 1'bx;
    if (enable || test_enable) begin
      open_cycles <= open_cycles + 1;
    end
  end

  always @(posedge gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  always @(negedge clk) begin
    if (!open_known) begin
      edge_offset <= gated_edges - open_cycles;
    end else begin
      assert (gated_edges - open_cycles == edge_offset)
        else $error("clock gate passed %0d edges in %0d open cycles", gated_edges, open_cycles);
    end
  end
`endif

endmodule
