// ============================================================================
// formal_cells.v
// Cell and macro stand-ins for the formal proofs
// ============================================================================

// ----------------------------------------------------------------------------
// Clock gate
// ----------------------------------------------------------------------------
// The enable is held by a latch that is open while CLK is low, as in the
// library's integrated clock gate.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @* begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// ----------------------------------------------------------------------------
// FIFO storage
// ----------------------------------------------------------------------------
// Cut out: the read data reaches no input of the AXI master, and the write
// pins are the master's own outputs, which the proof compares.
module fakeregfile_64x64 (
  output [63:0] rdata_out,
  input  [5:0]  raddr_in,
  input         ren_in,
  input         rclk,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  input         wen_in,
  input         wclk
);

  assign rdata_out = 64'd0;

endmodule
