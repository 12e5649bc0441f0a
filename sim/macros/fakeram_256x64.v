// ============================================================================
// fakeram_256x64.v
// Simulation model of the 256x64 single-port SRAM
// ============================================================================

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  integer i;

  // Read and write on the rising edge
  // The output is defined only after a read. A write, a disabled cycle or an
  // unknown control drives it unknown, so no user can rely on a held value.
  // Behind the wrapper's clock gate a cycle without an access has no edge,
  // and the output then holds, which no user reads.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out       <= {64{1'bx}};
    end else if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else begin
      // Unknown enable or address: any word may have been written
      if (we_in !== 1'b0) begin
        for (i = 0; i < 256; i = i + 1) begin
          mem[i] <= {64{1'bx}};
        end
      end
      rd_out <= {64{1'bx}};
    end
  end

endmodule
