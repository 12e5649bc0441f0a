// ============================================================================
// port_clocks.v
// clk_swc and its divide-by-two clk_core
// ============================================================================

// One step of the proof is half a clk_swc period. clk_core rises with every
// second rising edge of clk_swc (Ports, Registers and Timing, section 1.3).
module port_clocks (
  output wire clk_swc,
  output wire clk_core
);

  reg [1:0] phase = 2'd0;

  always @($global_clock) begin
    phase <= phase + 2'd1;
  end

  assign clk_swc  = phase[0];
  assign clk_core = phase[1] ^ phase[0];

endmodule
