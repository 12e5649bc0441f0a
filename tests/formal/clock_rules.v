// ============================================================================
// clock_rules.v
// Clock and reset rules of the refill path
// ============================================================================

module clock_rules (
  input  wire       clk_swc,
  input  wire       clk_noc,
  input  wire       rst_swc_n,
  input  wire       rst_noc_n,
  output reg  [2:0] swc_reset_noc_edges,
  output reg  [2:0] swc_reset_swc_edges,
  output reg  [2:0] noc_reset_noc_edges,
  output reg  [2:0] noc_reset_swc_edges
);

  // --------------------------------------------------------------------------
  // Edges
  // --------------------------------------------------------------------------
  reg swc_last = 1'b0;
  reg noc_last = 1'b0;

  wire swc_rise = clk_swc && !swc_last;
  wire noc_rise = clk_noc && !noc_last;

  // Both clocks start low, so the first edge is seen as one
  initial assume (!clk_swc && !clk_noc);

  always @($global_clock) begin
    swc_last <= clk_swc;
    noc_last <= clk_noc;
  end

  // --------------------------------------------------------------------------
  // Clock periods
  // --------------------------------------------------------------------------
  // Periods of 1.0 ns (clk_swc) and 1.876 ns (clk_noc), at any phase, put
  // one or two clk_swc edges after each clk_noc edge, up to and including
  // the next one, and at most one clk_noc edge after each clk_swc edge, up
  // to and including the next one (Ports, Registers and Timing, section
  // 1.1; Specification, section 2.1).
  reg  [1:0] swc_since_noc = 2'd1;
  reg        noc_since_swc = 1'b0;
  wire [2:0] swc_in_interval = swc_since_noc + swc_rise;

  always @($global_clock) begin
    if (noc_rise) begin
      swc_since_noc <= 2'd0;
    end else if (swc_rise && swc_since_noc != 2'd3) begin
      swc_since_noc <= swc_since_noc + 2'd1;
    end
    if (swc_rise) begin
      noc_since_swc <= 1'b0;
    end else if (noc_rise) begin
      noc_since_swc <= 1'b1;
    end
  end

  always @* begin
    if (noc_rise) begin
      assume (swc_in_interval >= 3'd1 && swc_in_interval <= 3'd2);
      assume (!noc_since_swc);
    end
    if (swc_rise && !noc_rise) begin
      assume (swc_since_noc <= 2'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Reset lengths
  // --------------------------------------------------------------------------
  // A reset lasts at least 8 ns with its clocks running (Ports, Registers
  // and Timing, section 10), so it spans at least four edges of clk_noc and
  // seven of clk_swc, of which four are asked here. An edge counts when
  // the reset was asserted before it. Both resets start asserted.
  reg       rst_swc_last = 1'b0;
  reg       rst_noc_last = 1'b0;

  initial begin
    swc_reset_noc_edges = 3'd0;
    swc_reset_swc_edges = 3'd0;
    noc_reset_noc_edges = 3'd0;
    noc_reset_swc_edges = 3'd0;
  end

  function [2:0] counted(input [2:0] edges, input held, input rise);
    if (!held) begin
      counted = 3'd0;
    end else if (rise && edges != 3'd4) begin
      counted = edges + 3'd1;
    end else begin
      counted = edges;
    end
  endfunction

  always @($global_clock) begin
    rst_swc_last        <= rst_swc_n;
    rst_noc_last        <= rst_noc_n;
    swc_reset_noc_edges <= counted(swc_reset_noc_edges, !rst_swc_n && !rst_swc_last, noc_rise);
    swc_reset_swc_edges <= counted(swc_reset_swc_edges, !rst_swc_n && !rst_swc_last, swc_rise);
    noc_reset_noc_edges <= counted(noc_reset_noc_edges, !rst_noc_n && !rst_noc_last, noc_rise);
    noc_reset_swc_edges <= counted(noc_reset_swc_edges, !rst_noc_n && !rst_noc_last, swc_rise);
  end

  always @* begin
    if (rst_swc_n && !rst_swc_last) begin
      assume (swc_reset_noc_edges == 3'd4 && swc_reset_swc_edges == 3'd4);
    end
    if (rst_noc_n && !rst_noc_last) begin
      assume (noc_reset_noc_edges == 3'd4 && noc_reset_swc_edges == 3'd4);
    end
  end

  // --------------------------------------------------------------------------
  // Fixed schedule of the bad cases
  // --------------------------------------------------------------------------
  // Both clocks toggle in every step and both resets are released after
  // four clock edges, so that the search for a long trace has less to
  // choose. The rules above still hold.
`ifdef FIXED_SCHEDULE
  reg       phase = 1'b0;
  reg [3:0] step  = 4'd0;

  always @($global_clock) begin
    phase <= !phase;
    if (step != 4'd15) begin
      step <= step + 4'd1;
    end
  end

  always @* begin
    assume (clk_swc == phase && clk_noc == phase);
    assume (rst_swc_n == (step >= 4'd9) && rst_noc_n == (step >= 4'd9));
  end
`endif

  // --------------------------------------------------------------------------
  // Counter bounds
  // --------------------------------------------------------------------------
`ifndef CLAIM_ONLY
  always @* begin
    assert (swc_since_noc <= 2'd2);
    assert (swc_reset_noc_edges <= 3'd4 && swc_reset_swc_edges <= 3'd4);
    assert (noc_reset_noc_edges <= 3'd4 && noc_reset_swc_edges <= 3'd4);
    if (rst_swc_n && rst_swc_last) assert (swc_reset_noc_edges == 3'd0 && swc_reset_swc_edges == 3'd0);
    if (rst_noc_n && rst_noc_last) assert (noc_reset_noc_edges == 3'd0 && noc_reset_swc_edges == 3'd0);
  end
`endif

endmodule
