// ============================================================================
// netlist_mismatch.v
// SLVT share case netlist with the buffer on RVT
// ============================================================================
module slvt_share (clk);
  input clk;
  wire q;
  wire d;
  wire e;

  DFFHQNx1_ASAP7_75t_L flop (.CLK(clk), .D(d), .QN(q));
  BUFx2_ASAP7_75t_R buffer (.A(q), .Y(d));
  INVx1_ASAP7_75t_R inverter (.A(d), .Y(e));
endmodule
