// ============================================================================
// unreached_miter.sv
// Scoreboard's dropped fetch of a port without a position
// ============================================================================

module unreached_miter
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
  // Scoreboard
  // --------------------------------------------------------------------------
  // The refill side is left free, so the claim holds whatever the refill
  // path does.
  logic [NUM_PORTS-1:0][AREA_COLUMNS-1:0] col_valid;
  logic [NUM_PORTS-1:0][AREA_COLUMNS-1:0] col_failed;
  logic [NUM_PORTS-1:0]                   ack_toggle;
  logic                                   fill_start;
  logic [2:0]                             fill_port;
  logic [2:0]                             fill_slot;
  logic [1:0]                             fill_pic;
  logic [8:0]                             fill_strip;
  logic [6:0]                             fill_ty;
  logic [NUM_PORTS-1:0]                   position_held;
  logic [NUM_PORTS-1:0][1:0]              position_pic;
  logic [NUM_PORTS-1:0][6:0]              position_tx;
  logic [NUM_PORTS-1:0][6:0]              position_ty;

`ifdef MUTANT
  swc_scoreboard_mutant u_scoreboard (
`else
  swc_scoreboard u_scoreboard (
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
    .col_valid     (col_valid),
    .col_failed    (col_failed),
    .ack_toggle    (ack_toggle),
    .fill_ready    (fill_ready),
    .fill_active   (fill_active),
    .fill_done     (fill_done),
    .fill_failed   (fill_failed),
    .done_port     (done_port),
    .done_slot     (done_slot),
    .fill_start    (fill_start),
    .fill_port     (fill_port),
    .fill_slot     (fill_slot),
    .fill_pic      (fill_pic),
    .fill_strip    (fill_strip),
    .fill_ty       (fill_ty),
    .position_held (position_held),
    .position_pic  (position_pic),
    .position_tx   (position_tx),
    .position_ty   (position_ty)
  );

  // The reach case shows a fetch dropped by the refill path and a column
  // left by a port reset.
`ifdef REACH
  always_comb begin
    if (settled && rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int c = 0; c < AREA_COLUMNS; c++) begin
          cover (u_scoreboard.slot_state[p][c] == 3'd2 && !fill_active && !fill_start && !fill_done);
          cover (u_scoreboard.slot_state[p][c] == 3'd2 && u_scoreboard.in_reset_b[p]);
        end
      end
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Invariant
  // --------------------------------------------------------------------------
  // Every slot that is not EMPTY belongs to a port that holds a position,
  // and a candidate names one slot at most.
`ifndef CLAIM_ONLY
  always_comb begin
    if (settled) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int c = 0; c < AREA_COLUMNS; c++) begin
          if (u_scoreboard.slot_state[p][c] != 3'd0) begin
            assert (position_held[p]);
          end
        end
      end
      if (u_scoreboard.candidate_valid) begin
        assert ($countones(u_scoreboard.candidate) <= 1);
      end
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Claim
  // --------------------------------------------------------------------------
  // The else arm of the dropped fetch, which empties the column, is never
  // taken: a FILLING column that the refill path drops always belongs to a
  // port with a position.
  always_comb begin
    if (settled && rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int c = 0; c < AREA_COLUMNS; c++) begin
          assert (!(u_scoreboard.slot_state[p][c] == 3'd2 && !fill_active && !fill_start && !fill_done
                    && !position_held[p]));
        end
      end
    end
  end

endmodule
