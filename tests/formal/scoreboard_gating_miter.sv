// ============================================================================
// scoreboard_gating_miter.sv
// Gated scoreboard against its ungated copy
// ============================================================================

module scoreboard_gating_miter
  import swc_pkg::*;
(
  input logic                      rst_n,
  input logic [NUM_PORTS-1:0]      pos_valid,
  input logic [NUM_PORTS-1:0][1:0] pos_pic,
  input logic [NUM_PORTS-1:0][6:0] pos_tx,
  input logic [NUM_PORTS-1:0][6:0] pos_ty,
  input logic [NUM_PORTS-1:0]      pos_toggle,
  input logic [NUM_PORTS-1:0]      port_reset,
  input logic                      fill_ready,
  input logic                      fill_active,
  input logic                      fill_done,
  input logic                      fill_failed,
  input logic [2:0]                done_port,
  input logic [2:0]                done_slot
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
  logic       settled;

  always_ff @(posedge clk_swc) begin
    if (start_edges != 2'd3) begin
      start_edges <= start_edges + 2'd1;
    end
  end

  assign settled = start_edges == 2'd3;

  always_comb begin
    if (!settled) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Gated and ungated scoreboard
  // --------------------------------------------------------------------------
  logic [NUM_PORTS-1:0][AREA_COLUMNS-1:0] col_valid     [2];
  logic [NUM_PORTS-1:0][AREA_COLUMNS-1:0] col_failed    [2];
  logic [NUM_PORTS-1:0]                   ack_toggle    [2];
  logic                                   fill_start    [2];
  logic [2:0]                             fill_port     [2];
  logic [2:0]                             fill_slot     [2];
  logic [1:0]                             fill_pic      [2];
  logic [8:0]                             fill_strip    [2];
  logic [6:0]                             fill_ty       [2];
  logic [NUM_PORTS-1:0]                   position_held [2];
  logic [NUM_PORTS-1:0][1:0]              position_pic  [2];
  logic [NUM_PORTS-1:0][6:0]              position_tx   [2];
  logic [NUM_PORTS-1:0][6:0]              position_ty   [2];

`ifdef MUTANT
  swc_scoreboard_mutant u_gated (
`else
  swc_scoreboard u_gated (
`endif
    .clk           (clk_swc),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .pos_valid     (pos_valid),
    .pos_pic       (pos_pic),
    .pos_tx        (pos_tx),
    .pos_ty        (pos_ty),
    .pos_toggle    (pos_toggle),
    .port_reset    (port_reset),
    .col_valid     (col_valid[0]),
    .col_failed    (col_failed[0]),
    .ack_toggle    (ack_toggle[0]),
    .fill_ready    (fill_ready),
    .fill_active   (fill_active),
    .fill_done     (fill_done),
    .fill_failed   (fill_failed),
    .done_port     (done_port),
    .done_slot     (done_slot),
    .fill_start    (fill_start[0]),
    .fill_port     (fill_port[0]),
    .fill_slot     (fill_slot[0]),
    .fill_pic      (fill_pic[0]),
    .fill_strip    (fill_strip[0]),
    .fill_ty       (fill_ty[0]),
    .position_held (position_held[0]),
    .position_pic  (position_pic[0]),
    .position_tx   (position_tx[0]),
    .position_ty   (position_ty[0])
  );

  swc_scoreboard_ungated u_ungated (
    .clk           (clk_swc),
    .rst_n         (rst_n),
    .pos_valid     (pos_valid),
    .pos_pic       (pos_pic),
    .pos_tx        (pos_tx),
    .pos_ty        (pos_ty),
    .pos_toggle    (pos_toggle),
    .port_reset    (port_reset),
    .col_valid     (col_valid[1]),
    .col_failed    (col_failed[1]),
    .ack_toggle    (ack_toggle[1]),
    .fill_ready    (fill_ready),
    .fill_active   (fill_active),
    .fill_done     (fill_done),
    .fill_failed   (fill_failed),
    .done_port     (done_port),
    .done_slot     (done_slot),
    .fill_start    (fill_start[1]),
    .fill_port     (fill_port[1]),
    .fill_slot     (fill_slot[1]),
    .fill_pic      (fill_pic[1]),
    .fill_strip    (fill_strip[1]),
    .fill_ty       (fill_ty[1]),
    .position_held (position_held[1]),
    .position_pic  (position_pic[1]),
    .position_tx   (position_tx[1]),
    .position_ty   (position_ty[1])
  );

  // --------------------------------------------------------------------------
  // Power-up state
  // --------------------------------------------------------------------------
  // Both copies power up in the same state, which is otherwise free.
  `define SAME(name) (u_gated.name == u_ungated.name)

  always_comb begin
    if (start_edges == 2'd0) begin
      assume (`SAME(in_valid_a) && `SAME(in_reset_a) && `SAME(in_valid_b) && `SAME(in_reset_b));
      assume (`SAME(in_pic_a) && `SAME(in_tx_a) && `SAME(in_ty_a) && `SAME(in_toggle_a));
      assume (`SAME(in_pic_b) && `SAME(in_tx_b) && `SAME(in_ty_b) && `SAME(in_toggle_b));
      assume (`SAME(in_base_b) && `SAME(slot_state) && `SAME(toggle) && `SAME(slot_base));
      assume (`SAME(position_held) && `SAME(position_pic) && `SAME(position_tx));
      assume (`SAME(position_ty) && `SAME(port_priority) && `SAME(candidate_valid));
      assume (`SAME(candidate_port) && `SAME(candidate_column) && `SAME(candidate_slot));
      assume (`SAME(candidate_above) && `SAME(candidate) && `SAME(fill_start));
      assume (`SAME(fill_port) && `SAME(fill_slot) && `SAME(fill_column));
      assume (`SAME(out_valid_a) && `SAME(out_failed_a) && `SAME(out_toggle_a));
      assume (`SAME(col_valid) && `SAME(col_failed) && `SAME(ack_toggle));
    end
  end

  // The reach case shows a column fetched, shown at the pins and kept
  // while a new position of its port is taken.
`ifdef REACH
  always_comb begin
    if (settled) begin
      cover (fill_start[0]);
      cover (col_valid[0][2] != '0 && u_gated.in_valid_b[2]);
      cover (col_failed[0] != '0);
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Invariant
  // --------------------------------------------------------------------------
  // Every register that is read whatever the valids is equal in the two
  // copies. A port's position fields are equal in each stage that holds its
  // valid, and the candidate's fields while candidate_valid is set. An
  // output stage that its gate may skip already holds what the stage ahead
  // of it shows.
`ifndef CLAIM_ONLY
  always_comb begin
    if (settled) begin
      assert (`SAME(in_valid_a) && `SAME(in_reset_a) && `SAME(in_valid_b) && `SAME(in_reset_b));
      assert (`SAME(slot_state) && `SAME(toggle) && `SAME(slot_base) && `SAME(position_held));
      assert (`SAME(position_pic) && `SAME(position_tx) && `SAME(position_ty));
      assert (`SAME(port_priority) && `SAME(candidate_valid) && `SAME(fill_start));
      assert (`SAME(fill_port) && `SAME(fill_slot) && `SAME(fill_column));
      assert (`SAME(out_valid_a) && `SAME(out_failed_a) && `SAME(out_toggle_a));
      assert (`SAME(col_valid) && `SAME(col_failed) && `SAME(ack_toggle));

      // A slot base outside 0, 2 and 4 would read slot states past the
      // array, whose value is free in each copy.
      for (int p = 0; p < NUM_PORTS; p++) begin
        assert (u_gated.slot_base[p] inside {3'd0, 3'd2, 3'd4});
        if (u_gated.in_valid_b[p]) begin
          assert (u_gated.in_base_b[p] inside {3'd0, 3'd2, 3'd4});
        end
      end

      // Position stages
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (u_gated.in_valid_a[p]) begin
          assert (`SAME(in_pic_a[p]) && `SAME(in_tx_a[p]) && `SAME(in_ty_a[p]));
          assert (`SAME(in_toggle_a[p]));
        end
        if (u_gated.in_valid_b[p]) begin
          assert (`SAME(in_pic_b[p]) && `SAME(in_tx_b[p]) && `SAME(in_ty_b[p]));
          assert (`SAME(in_toggle_b[p]) && `SAME(in_base_b[p]));
        end
      end

      // Candidate
      if (u_gated.candidate_valid) begin
        assert (`SAME(candidate_port) && `SAME(candidate_column) && `SAME(candidate_slot));
        assert (`SAME(candidate_above) && `SAME(candidate));
      end

      // Output stages
      if (!u_gated.state_updated) begin
        assert (u_gated.out_valid_a  == u_gated.status_valid);
        assert (u_gated.out_failed_a == u_gated.status_failed);
        assert (u_gated.out_toggle_a == u_gated.toggle);
      end
      if (!u_gated.out_updated) begin
        assert (u_gated.col_valid  == u_gated.out_valid_a);
        assert (u_gated.col_failed == u_gated.out_failed_a);
        assert (u_gated.ack_toggle == u_gated.out_toggle_a);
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
      assert (col_valid[0]     == col_valid[1]);
      assert (col_failed[0]    == col_failed[1]);
      assert (ack_toggle[0]    == ack_toggle[1]);
      assert (fill_start[0]    == fill_start[1]);
      assert (fill_port[0]     == fill_port[1]);
      assert (fill_slot[0]     == fill_slot[1]);
      assert (fill_pic[0]      == fill_pic[1]);
      assert (fill_strip[0]    == fill_strip[1]);
      assert (fill_ty[0]       == fill_ty[1]);
      assert (position_held[0] == position_held[1]);
      assert (position_pic[0]  == position_pic[1]);
      assert (position_tx[0]   == position_tx[1]);
      assert (position_ty[0]   == position_ty[1]);
    end
  end

endmodule
