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

`ifndef SYNTHESIS
  // Gated edges against accesses
  // Every access of a side and no other cycle must reach that side as an
  // edge. The counts are compared on the falling edge, once both have moved.
  // A cycle with an unknown enable, before reset, sets the offset between
  // them.
  int unsigned write_accesses = 0;
  int unsigned write_edges    = 0;
  int          write_offset   = 0;
  logic        write_known    = 1'b0;
  int unsigned read_accesses  = 0;
  int unsigned read_edges     = 0;
  int          read_offset    = 0;
  logic        read_known     = 1'b0;

  always @(posedge write_clk) begin
    write_known <= (write_enable || test_enable) !== 1'bx;
    if (write_enable || test_enable) begin
      write_accesses <= write_accesses + 1;
    end
  end

  always @(posedge macro_write_clk) begin
    write_edges <= write_edges + 1;
  end

  always @(negedge write_clk) begin
    if (!write_known) begin
      write_offset <= write_edges - write_accesses;
    end else begin
      assert (write_edges - write_accesses == write_offset)
        else $error("write side clocked %0d times in %0d write cycles", write_edges, write_accesses);
    end
  end

  always @(posedge read_clk) begin
    read_known <= (read_enable || test_enable) !== 1'bx;
    if (read_enable || test_enable) begin
      read_accesses <= read_accesses + 1;
    end
  end

  always @(posedge macro_read_clk) begin
    read_edges <= read_edges + 1;
  end

  always @(negedge read_clk) begin
    if (!read_known) begin
      read_offset <= read_edges - read_accesses;
    end else begin
      assert (read_edges - read_accesses == read_offset)
        else $error("read side clocked %0d times in %0d read cycles", read_edges, read_accesses);
    end
  end
`endif

endmodule
