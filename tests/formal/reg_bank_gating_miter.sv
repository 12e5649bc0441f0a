// ============================================================================
// reg_bank_gating_miter.sv
// Gated register bank against its ungated copy
// ============================================================================

module reg_bank_gating_miter
  import swc_pkg::*;
(
  input logic                      rst_n,
  input logic                      swc_rst_n,
  input logic                      access_request,
  input logic [9:0]                access_index,
  input logic                      access_write,
  input logic [31:0]               access_wdata,
  input logic                      refill_busy,
  input logic                      column_done,
  input logic                      column_failed,
  input logic [2:0]                column_port,
  input logic [1:0]                column_pic,
  input logic [8:0]                column_strip,
  input logic [6:0]                column_ty,
  input logic [3:0]                granted_reads,
  input logic [NUM_PORTS-1:0]      position_held,
  input logic [NUM_PORTS-1:0][1:0] position_pic,
  input logic [NUM_PORTS-1:0][6:0] position_tx,
  input logic [NUM_PORTS-1:0][6:0] position_ty
);

  logic clk_swc;
  logic clk_core;

  port_clocks u_clocks (
    .clk_swc  (clk_swc),
    .clk_core (clk_core)
  );

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // Both resets are low on the first three edges and free after them, each
  // on its own.
  logic [1:0] start_edges = 2'd0;
  logic       settled;

  always_ff @(posedge clk_swc) begin
    if (start_edges != 2'd3) begin
      start_edges <= start_edges + 2'd1;
    end
  end

  assign settled = start_edges == 2'd3;

  always_comb begin
    if (!settled) begin
      assume (!rst_n && !swc_rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Gated and ungated register bank
  // --------------------------------------------------------------------------
  logic             access_ack    [2];
  logic [31:0]      access_rdata  [2];
  logic             refill_enable [2];
  logic [15:0]      strip_pitch   [2];
  logic [3:0][31:0] pic_base      [2];

`ifdef MUTANT
  swc_reg_bank_mutant u_gated (
`else
  swc_reg_bank u_gated (
`endif
    .clk            (clk_swc),
    .rst_n          (rst_n),
    .swc_rst_n      (swc_rst_n),
    .scan_en        (1'b0),
    .access_request (access_request),
    .access_index   (access_index),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack[0]),
    .access_rdata   (access_rdata[0]),
    .refill_enable  (refill_enable[0]),
    .strip_pitch    (strip_pitch[0]),
    .pic_base       (pic_base[0]),
    .refill_busy    (refill_busy),
    .column_done    (column_done),
    .column_failed  (column_failed),
    .column_port    (column_port),
    .column_pic     (column_pic),
    .column_strip   (column_strip),
    .column_ty      (column_ty),
    .granted_reads  (granted_reads),
    .position_held  (position_held),
    .position_pic   (position_pic),
    .position_tx    (position_tx),
    .position_ty    (position_ty)
  );

  swc_reg_bank_ungated u_ungated (
    .clk            (clk_swc),
    .rst_n          (rst_n),
    .swc_rst_n      (swc_rst_n),
    .access_request (access_request),
    .access_index   (access_index),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack[1]),
    .access_rdata   (access_rdata[1]),
    .refill_enable  (refill_enable[1]),
    .strip_pitch    (strip_pitch[1]),
    .pic_base       (pic_base[1]),
    .refill_busy    (refill_busy),
    .column_done    (column_done),
    .column_failed  (column_failed),
    .column_port    (column_port),
    .column_pic     (column_pic),
    .column_strip   (column_strip),
    .column_ty      (column_ty),
    .granted_reads  (granted_reads),
    .position_held  (position_held),
    .position_pic   (position_pic),
    .position_tx    (position_tx),
    .position_ty    (position_ty)
  );

  // --------------------------------------------------------------------------
  // Power-up state and invariant
  // --------------------------------------------------------------------------
  // Both copies power up in the same state, which is otherwise free. Each
  // gate opens on every cycle in which its registers can change, so every
  // register stays equal in the two copies.
  `define SAME(name) (u_gated.name == u_ungated.name)

  logic same_state;

  assign same_state = `SAME(u_request_sync.stage_q[0]) && `SAME(u_request_sync.stage_q[1])
                   && `SAME(armed) && `SAME(captured) && `SAME(access_ack) && `SAME(index)
                   && `SAME(write) && `SAME(wdata) && `SAME(refill_enable) && `SAME(strip_pitch)
                   && `SAME(pic_base) && `SAME(axi_error) && `SAME(err_valid)
                   && `SAME(err_column) && `SAME(refill_count) && `SAME(read_count)
                   && `SAME(window_phase) && `SAME(window_sum) && `SAME(read_peak)
                   && `SAME(access_rdata);

  `undef SAME

  always_comb begin
    if (start_edges == 2'd0) begin
      assume (same_state);
    end
  end

`ifndef CLAIM_ONLY
  always_comb begin
    if (settled) begin
      assert (same_state);
    end
  end
`endif

  // The reach case shows register writes and a column count read back.
`ifdef REACH
  always_comb begin
    if (settled) begin
      cover (refill_enable[0] && strip_pitch[0] != '0);
      cover (access_ack[0] && u_gated.index == 10'd5 && access_rdata[0] != '0);
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Claim
  // --------------------------------------------------------------------------
  always_comb begin
    if (settled) begin
      assert (access_ack[0]    == access_ack[1]);
      assert (access_rdata[0]  == access_rdata[1]);
      assert (refill_enable[0] == refill_enable[1]);
      assert (strip_pitch[0]   == strip_pitch[1]);
      assert (pic_base[0]      == pic_base[1]);
    end
  end

endmodule
