// ============================================================================
// fakeram_256x64.v
// Simulation model of the 256x64 single-port SRAM
// ============================================================================

module fakeram_256x64 (
  output wire [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];
  reg [63:0] read_q;

  integer i;

  // Read and write on the rising edge
  // The output is defined only after a read. A write, a disabled cycle or an
  // unknown control drives it unknown, so no user can rely on a held value.
  // Behind the wrapper's clock gate a cycle without an access has no edge,
  // and the output then holds, which no user reads.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      read_q <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
      read_q       <= {64{1'bx}};
    end else if (ce_in === 1'b0) begin
      read_q <= {64{1'bx}};
    end else begin
      // Unknown enable or address: any word may have been written
      if (we_in !== 1'b0) begin
        for (i = 0; i < 256; i = i + 1) begin
          mem[i] <= {64{1'bx}};
        end
      end
      read_q <= {64{1'bx}};
    end
  end

`ifdef SWC_POISON_HELD
  // Held-output poison
  // From 1.25 periods after an edge on, until the next, a held output reads
  // inverted, so that a user that reads it between accesses fails. The
  // output is looked at eight times a period.
  real poison_period_ns;
  real last_edge_ns = 0.0;
  reg  poisoned     = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", poison_period_ns)) begin
      poison_period_ns = 1.0;
    end
  end

  always @(posedge clk) begin
    last_edge_ns = $realtime;
    poisoned     = 1'b0;
  end

  always begin
    #(poison_period_ns / 8.0);
    if ($realtime - last_edge_ns >= 1.25 * poison_period_ns) begin
      poisoned = 1'b1;
    end
  end

  assign rd_out = poisoned ? ~read_q : read_q;
`else
  assign rd_out = read_q;
`endif

endmodule
