// ============================================================================
// xbar_gating_miter.sv
// Gated crossbar against its ungated copy
// ============================================================================

module xbar_gating_miter
  import swc_pkg::*;
(
  input logic                                 rst_n,
  input logic [NUM_PORTS-1:0]                 port_req_valid,
  input logic [NUM_PORTS-1:0][BANK_BITS-1:0]  port_req_bank,
  input logic [NUM_PORTS-1:0][LOCAL_BITS-1:0] port_req_addr,
  input logic [NUM_PORTS-1:0][TAG_BITS-1:0]   port_req_tag,
  input logic [NUM_BANKS-1:0][NUM_PORTS-1:0]  bank_grant,
  input logic [NUM_BANKS-1:0][WORD_BITS-1:0]  bank_data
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
  // rst_n is low on the first three edges and free after them.
  logic [1:0] start_edges = 2'd0;
  logic [1:0] low_edges   = 2'd0;
  logic       settled;

  always_ff @(posedge clk_swc) begin
    if (start_edges != 2'd3) begin
      start_edges <= start_edges + 2'd1;
    end
    if (rst_n) begin
      low_edges <= 2'd0;
    end else if (low_edges != 2'd3) begin
      low_edges <= low_edges + 2'd1;
    end
  end

  assign settled = start_edges == 2'd3;

  // The unit's rst_n is swc_rst_n, which stays low for the 8 ns minimum of
  // rst_swc_n and two synchronizer edges more (Ports, Registers and Timing,
  // section 10.2), so every reset spans at least three clk_swc edges. The
  // gates rely on this, because after a reset of one or two edges the gated
  // copy keeps a bank select that the ungated copy clears, and the response
  // words differ while port_rsp_valid is low. One bad case drops the rule.
  always_comb begin
    if (!settled) begin
      assume (!rst_n);
    end
`ifndef DROP_RESET_RULE
    if (low_edges == 2'd1 || low_edges == 2'd2) begin
      assume (!rst_n);
    end
`endif
  end

  // --------------------------------------------------------------------------
  // Gated and ungated crossbar
  // --------------------------------------------------------------------------
  logic [NUM_PORTS-1:0]                 port_rsp_valid [2];
  logic [NUM_PORTS-1:0]                 port_rsp_grant [2];
  logic [NUM_PORTS-1:0][TAG_BITS-1:0]   port_rsp_tag   [2];
  logic [NUM_PORTS-1:0][WORD_BITS-1:0]  port_rsp_data  [2];
  logic [NUM_PORTS-1:0][TURN_BITS-1:0]  port_turn      [2];
  logic [NUM_PORTS-1:0]                 request_valid  [2];
  logic [NUM_PORTS-1:0][BANK_BITS-1:0]  request_bank   [2];
  logic [NUM_PORTS-1:0][LOCAL_BITS-1:0] request_addr   [2];
  logic [3:0]                           granted_reads  [2];

`ifdef MUTANT
  swc_xbar_mutant u_gated (
`else
  swc_xbar u_gated (
`endif
    .clk            (clk_swc),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .port_req_valid (port_req_valid),
    .port_req_bank  (port_req_bank),
    .port_req_addr  (port_req_addr),
    .port_req_tag   (port_req_tag),
    .port_rsp_valid (port_rsp_valid[0]),
    .port_rsp_grant (port_rsp_grant[0]),
    .port_rsp_tag   (port_rsp_tag[0]),
    .port_rsp_data  (port_rsp_data[0]),
    .port_turn      (port_turn[0]),
    .request_valid  (request_valid[0]),
    .request_bank   (request_bank[0]),
    .request_addr   (request_addr[0]),
    .bank_grant     (bank_grant),
    .bank_data      (bank_data),
    .granted_reads  (granted_reads[0])
  );

  swc_xbar_ungated u_ungated (
    .clk            (clk_swc),
    .rst_n          (rst_n),
    .port_req_valid (port_req_valid),
    .port_req_bank  (port_req_bank),
    .port_req_addr  (port_req_addr),
    .port_req_tag   (port_req_tag),
    .port_rsp_valid (port_rsp_valid[1]),
    .port_rsp_grant (port_rsp_grant[1]),
    .port_rsp_tag   (port_rsp_tag[1]),
    .port_rsp_data  (port_rsp_data[1]),
    .port_turn      (port_turn[1]),
    .request_valid  (request_valid[1]),
    .request_bank   (request_bank[1]),
    .request_addr   (request_addr[1]),
    .bank_grant     (bank_grant),
    .bank_data      (bank_data),
    .granted_reads  (granted_reads[1])
  );

  // --------------------------------------------------------------------------
  // Power-up state
  // --------------------------------------------------------------------------
  // Both copies power up in the same state, which is otherwise free.
  `define SAME(name) (u_gated.name == u_ungated.name)

  always_comb begin
    if (start_edges == 2'd0) begin
      assume (`SAME(port_turn) && `SAME(request_valid) && `SAME(request_bank));
      assume (`SAME(request_addr) && `SAME(request_tag) && `SAME(access_valid));
      assume (`SAME(access_bank) && `SAME(access_tag) && `SAME(select_valid));
      assume (`SAME(select_grant) && `SAME(select_bank) && `SAME(select_tag));
      assume (`SAME(port_rsp_valid) && `SAME(port_rsp_grant) && `SAME(port_rsp_tag));
      assume (`SAME(port_rsp_data) && `SAME(granted_reads));
    end
  end

  // The reach case shows that reads are answered with data after a second
  // reset as well.
`ifdef REACH
  logic reset_again;

  always_ff @(posedge clk_swc) begin
    if (settled && !rst_n && low_edges == 2'd0) begin
      reset_again <= 1'b1;
    end else if (!settled) begin
      reset_again <= 1'b0;
    end
  end

  always_comb begin
    if (settled) begin
      cover (reset_again && rst_n && port_rsp_valid[0][3] && port_rsp_data[0][3] != '0);
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Invariant
  // --------------------------------------------------------------------------
  // Every register of the two copies is equal. A bank select is non-zero
  // only beside its select_valid, or after the first edge of a reset, and a
  // response word only beside its port_rsp_valid, or after the first two
  // edges of a reset, so a closed gate holds exactly the zero that the
  // ungated copy loads.
`ifndef CLAIM_ONLY
  always_comb begin
    if (settled) begin
      assert (`SAME(port_turn) && `SAME(request_valid) && `SAME(request_bank));
      assert (`SAME(request_addr) && `SAME(request_tag) && `SAME(access_valid));
      assert (`SAME(access_bank) && `SAME(access_tag) && `SAME(select_valid));
      assert (`SAME(select_grant) && `SAME(select_bank) && `SAME(select_tag));
      assert (`SAME(port_rsp_valid) && `SAME(port_rsp_grant) && `SAME(port_rsp_tag));
      assert (`SAME(port_rsp_data) && `SAME(granted_reads));

      // Valids cleared by a reset edge
      if (low_edges != 2'd0) begin
        assert (u_gated.request_valid == '0 && u_gated.access_valid == '0);
        assert (u_gated.select_valid == '0 && u_gated.port_rsp_valid == '0);
      end

      // Bank select and response word idle at zero
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!u_gated.select_valid[p] && low_edges != 2'd1) begin
          assert (u_gated.select_bank[p] == '0);
        end
        if (!u_gated.port_rsp_valid[p] && low_edges != 2'd1 && low_edges != 2'd2) begin
          assert (u_gated.port_rsp_data[p] == '0);
        end
      end
    end
  end
`endif

  `undef SAME

  // --------------------------------------------------------------------------
  // Claim
  // --------------------------------------------------------------------------
  always_comb begin
    if (settled) begin
      assert (port_rsp_valid[0] == port_rsp_valid[1]);
      assert (port_rsp_grant[0] == port_rsp_grant[1]);
      assert (port_rsp_tag[0]   == port_rsp_tag[1]);
      assert (port_rsp_data[0]  == port_rsp_data[1]);
      assert (port_turn[0]      == port_turn[1]);
      assert (request_valid[0]  == request_valid[1]);
      assert (request_bank[0]   == request_bank[1]);
      assert (request_addr[0]   == request_addr[1]);
      assert (granted_reads[0]  == granted_reads[1]);
    end
  end

endmodule
