// ============================================================================
// strip_miter.sv
// Address walk and reorder buffer against the strip reset mutant
// ============================================================================

module strip_miter
  import swc_pkg::*;
(
  input logic                  rst_n,
  input logic                  retire_rst_n,
  input logic                  scan_en,

  input logic                  start_valid,
  input logic                  start_error,
  input logic [6:0]            start_x,
  input logic [6:0]            start_y,
  input logic [1:0]            start_width,
  input logic [5:0]            start_height_m1,
  input logic [2:0]            slot_base,
  input logic [2:0]            strip_base,

  input logic [TURN_BITS-1:0]  xb_turn,
  input logic                  xb_rsp_valid,
  input logic                  xb_rsp_grant,
  input logic [TAG_BITS-1:0]   xb_rsp_tag,
  input logic [WORD_BITS-1:0]  xb_rsp_data,

  input logic [1:0]            retire_count
);

  logic clk_swc;
  logic clk_core;

  port_clocks u_clocks (
    .clk_swc  (clk_swc),
    .clk_core (clk_core)
  );

  // --------------------------------------------------------------------------
  // Walk and reorder buffer, original and mutant
  // --------------------------------------------------------------------------
  // Every input that the port's control and front half drive is left free,
  // as are the turn, the grant, the read data and scan_en.
  logic                  start_ready  [2];
  logic                  idle         [2];
  logic                  item_valid   [2];
  logic                  item_error   [2];
  logic [BANK_BITS-1:0]  item_bank    [2];
  logic [LOCAL_BITS-1:0] item_addr    [2];
  logic                  item_ready   [2];
  logic                  quiet        [2];
  logic                  req_valid    [2];
  logic [BANK_BITS-1:0]  req_bank     [2];
  logic [LOCAL_BITS-1:0] req_addr     [2];
  logic [TAG_BITS-1:0]   req_tag      [2];
  logic [WORD_BITS-1:0]  word         [2][3];
  logic [2:0]            word_ready   [2];
  logic                  first_error  [2];

  swc_agu u_agu_original (
    .clk             (clk_swc),
    .rst_n           (rst_n),
    .start_valid     (start_valid),
    .start_error     (start_error),
    .start_x         (start_x),
    .start_y         (start_y),
    .start_width     (start_width),
    .start_height_m1 (start_height_m1),
    .slot_base       (slot_base),
    .strip_base      (strip_base),
    .start_ready     (start_ready[0]),
    .item_valid      (item_valid[0]),
    .item_error      (item_error[0]),
    .item_bank       (item_bank[0]),
    .item_addr       (item_addr[0]),
    .item_ready      (item_ready[0]),
    .idle            (idle[0])
  );

  swc_agu_mutant u_agu_mutant (
    .clk             (clk_swc),
    .rst_n           (rst_n),
    .start_valid     (start_valid),
    .start_error     (start_error),
    .start_x         (start_x),
    .start_y         (start_y),
    .start_width     (start_width),
    .start_height_m1 (start_height_m1),
    .slot_base       (slot_base),
    .strip_base      (strip_base),
    .start_ready     (start_ready[1]),
    .item_valid      (item_valid[1]),
    .item_error      (item_error[1]),
    .item_bank       (item_bank[1]),
    .item_addr       (item_addr[1]),
    .item_ready      (item_ready[1]),
    .idle            (idle[1])
  );

  for (genvar c = 0; c < 2; c++) begin : g_rob
    swc_rob u_rob (
      .clk_swc      (clk_swc),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .alloc_valid  (item_valid[c]),
      .alloc_error  (item_error[c]),
      .alloc_bank   (item_bank[c]),
      .alloc_addr   (item_addr[c]),
      .alloc_ready  (item_ready[c]),
      .quiet        (quiet[c]),
      .xb_turn      (xb_turn),
      .xb_req_valid (req_valid[c]),
      .xb_req_bank  (req_bank[c]),
      .xb_req_addr  (req_addr[c]),
      .xb_req_tag   (req_tag[c]),
      .xb_rsp_valid (xb_rsp_valid),
      .xb_rsp_grant (xb_rsp_grant),
      .xb_rsp_tag   (xb_rsp_tag),
      .xb_rsp_data  (xb_rsp_data),
      .clk_core     (clk_core),
      .retire_rst_n (retire_rst_n),
      .retire_count (retire_count),
      .word         (word[c]),
      .word_ready   (word_ready[c]),
      .first_error  (first_error[c])
    );
  end

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------
  // Every request gets exactly one response, captured five clk_swc cycles
  // after it leaves the request register, so it is on the xb_rsp_* pins in
  // the fourth cycle after (Ports, Registers and Timing, section 1.2;
  // Specification, section 4.2). The back half stays in reset long enough
  // to drop every response in flight (Specification, section 13), so no
  // request from before a reset is answered after it. One bad case lets any
  // response arrive, the other answers requests from before a reset after
  // it.
  logic                flight_valid [4];
  logic [TAG_BITS-1:0] flight_tag   [4];

  always_ff @(posedge clk_swc) begin
    flight_valid[0] <= req_valid[0];
    for (int k = 1; k < 4; k++) begin
      flight_valid[k] <= flight_valid[k-1];
    end
`ifndef KEEP_FLIGHT_IN_RESET
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        flight_valid[k] <= 1'b0;
      end
    end
`endif
  end

  always_ff @(posedge clk_swc) begin
    flight_tag[0] <= req_tag[0];
    for (int k = 1; k < 4; k++) begin
      flight_tag[k] <= flight_tag[k-1];
    end
  end

`ifndef DROP_CROSSBAR_RULE
  always_comb begin
    if (rst_n) begin
      assume (xb_rsp_valid == flight_valid[3]);
      if (xb_rsp_valid) begin
        assume (xb_rsp_tag == flight_tag[3]);
      end
    end
  end
`endif

  // The reach case shows that the rule above leaves reads denied, issued
  // again, granted and ready to retire.
`ifdef REACH
  always_comb begin
    cover (g_rob[0].u_rob.rsp_valid_q && !g_rob[0].u_rob.rsp_grant_q);
    cover (g_rob[0].u_rob.fill && g_rob[0].u_rob.outstanding_q > 5'd1);
    cover (word_ready[0][0] && !first_error[0]);
  end
`endif

  // --------------------------------------------------------------------------
  // Invariant
  // --------------------------------------------------------------------------
  // The two copies hold the same state but for the strip register and the
  // item bank until the first walk after a reset, and the bank of entries
  // allocated as error items in that time. Such entries never wait, win or
  // have a request in flight, so their bank is never issued. The lemmas
  // below make the claim inductive.
`ifndef CLAIM_ONLY
  // A walk seen since the last reset
  logic walked;

  always_ff @(posedge clk_swc) begin
    walked <= rst_n && (walked || u_agu_original.walking_q);
  end

  `define SAME(name) (u_agu_original.name == u_agu_mutant.name)
  `define SAME_ROB(name) (g_rob[0].u_rob.name == g_rob[1].u_rob.name)

  always_comb begin
    // Walk state
    assert (`SAME(walking_q) && `SAME(row_q) && `SAME(rows_left_q) && `SAME(words_left_q));
    assert (`SAME(slot_q) && `SAME(half_q) && `SAME(row_words_m1_q) && `SAME(row_slot_q));
    assert (`SAME(row_strip_q) && `SAME(row_half_q) && `SAME(item_valid) && `SAME(item_error));
    assert (`SAME(item_addr));
    assert (`SAME(strip_q) || (u_agu_original.strip_q == 3'd0 && u_agu_mutant.strip_q == 3'd2 &&
                               !u_agu_original.walking_q && !walked));
    assert (`SAME(item_bank) || !walked);
    assert (!(u_agu_original.item_valid && !u_agu_original.item_error) || walked);

    // Reorder buffer state
    assert (`SAME_ROB(alloc_index_q) && `SAME_ROB(alloc_lap_q) && `SAME_ROB(room_q));
    assert (`SAME_ROB(rsp_valid_q) && `SAME_ROB(rsp_grant_q) && `SAME_ROB(rsp_tag_q));
    assert (`SAME_ROB(rsp_data_q) && `SAME_ROB(outstanding_q) && `SAME_ROB(turn_q));
    assert (`SAME_ROB(pending_q) && `SAME_ROB(filled_q) && `SAME_ROB(lap_q) && `SAME_ROB(error_q));
    assert (`SAME_ROB(winner_q) && `SAME_ROB(winner_valid_q));
    assert (`SAME_ROB(xb_req_valid) && `SAME_ROB(xb_req_bank) && `SAME_ROB(xb_req_addr));
    assert (`SAME_ROB(xb_req_tag));
    assert (`SAME_ROB(filled_core_q) && `SAME_ROB(lap_core_q) && `SAME_ROB(error_core_q));
    for (int k = 0; k < 3; k++) begin
      assert (`SAME_ROB(retire_index_q[k]) && `SAME_ROB(retire_lap_q[k]));
    end

    // One winner at most
    assert ((g_rob[0].u_rob.winner_q & (g_rob[0].u_rob.winner_q - 1'b1)) == '0);
    assert (g_rob[0].u_rob.winner_valid_q == |g_rob[0].u_rob.winner_q);

    // Nothing waits or flies before the first walk
    if (!walked) begin
      assert (g_rob[0].u_rob.pending_q == '0 && g_rob[0].u_rob.winner_q == '0);
      assert (!g_rob[0].u_rob.xb_req_valid && !g_rob[0].u_rob.rsp_valid_q);
      for (int k = 0; k < 4; k++) begin
        assert (!flight_valid[k]);
      end
    end

    // Entries, and those whose bank differs
    for (int i = 0; i < REORDER_DEPTH; i++) begin
      assert (`SAME_ROB(addr_q[i]) && `SAME_ROB(data_q[i]));
      if (!`SAME_ROB(bank_q[i])) begin
        assert (!g_rob[0].u_rob.pending_q[i] && !g_rob[0].u_rob.winner_q[i]);
        assert (!(g_rob[0].u_rob.xb_req_valid && g_rob[0].u_rob.xb_req_tag == TAG_BITS'(i)));
        assert (!(g_rob[0].u_rob.rsp_valid_q && g_rob[0].u_rob.rsp_tag_q == TAG_BITS'(i)));
        for (int k = 0; k < 4; k++) begin
          assert (!(flight_valid[k] && flight_tag[k] == TAG_BITS'(i)));
        end
      end
    end
  end

  `undef SAME
  `undef SAME_ROB
`endif

  // --------------------------------------------------------------------------
  // Claim
  // --------------------------------------------------------------------------
  always_comb begin
    assert (start_ready[0] == start_ready[1]);
    assert (idle[0]        == idle[1]);
    assert (quiet[0]       == quiet[1]);
    assert (req_valid[0]   == req_valid[1]);
    assert (req_bank[0]    == req_bank[1]);
    assert (req_addr[0]    == req_addr[1]);
    assert (req_tag[0]     == req_tag[1]);
    assert (word[0][0]     == word[1][0]);
    assert (word[0][1]     == word[1][1]);
    assert (word[0][2]     == word[1][2]);
    assert (word_ready[0]  == word_ready[1]);
    assert (first_error[0] == first_error[1]);
  end

endmodule
