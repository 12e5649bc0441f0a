// ============================================================================
// slvt_share.v
// Netlist of the SLVT share case
// ============================================================================
module slvt_share (clk);
  input clk;
  wire q;
  wire d;
  wire e;

  DFFHQNx1_ASAP7_75t_L flop (.CLK(clk), .D(d), .QN(q));
  BUFx2_ASAP7_75t_SL buffer (.A(q), .Y(d));
  INVx1_ASAP7_75t_R inverter (.A(d), .Y(e));
endmodule
