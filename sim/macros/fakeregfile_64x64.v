// ============================================================================
// fakeregfile_64x64.v
// Simulation model of the 64x64 two-clock register file
// ============================================================================

module fakeregfile_64x64 (
  output wire [63:0] rdata_out,
  input  wire [5:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        wclk
);

  reg [63:0] mem [0:63];
  reg [63:0] read_q;

  integer i;

  // Write port, bit mask active high
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (i = 0; i < 64; i = i + 1) begin
        mem[i] <= {64{1'bx}};
      end
    end
  end

  // Read port
  // The output is defined only after a read; a disabled cycle drives it unknown.
  // Behind the wrapper's clock gate a cycle without a read has no edge, and
  // the output then holds, which no user reads.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      read_q <= mem[raddr_in];
    end else begin
      read_q <= {64{1'bx}};
    end
  end

`ifdef SWC_POISON_HELD
  // Held-output poison
  // From 1.25 periods after a read edge on, until the next, a held output reads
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

  always @(posedge rclk) begin
    last_edge_ns = $realtime;
    poisoned     = 1'b0;
  end

  always begin
    #(poison_period_ns / 8.0);
    if ($realtime - last_edge_ns >= 1.25 * poison_period_ns) begin
      poisoned = 1'b1;
    end
  end

  assign rdata_out = poisoned ? ~read_q : read_q;
`else
  assign rdata_out = read_q;
`endif

endmodule
