// ============================================================================
// swc_scoreboard.sv
// Column slot tags, port positions and refill selection
// ============================================================================

module swc_scoreboard
  import swc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Ports
  input  logic [NUM_PORTS-1:0]                   pos_valid,
  input  logic [NUM_PORTS-1:0][1:0]              pos_pic,
  input  logic [NUM_PORTS-1:0][6:0]              pos_tx,
  input  logic [NUM_PORTS-1:0][6:0]              pos_ty,
  input  logic [NUM_PORTS-1:0]                   pos_toggle,
  input  logic [NUM_PORTS-1:0]                   port_reset,
  output logic [NUM_PORTS-1:0][AREA_COLUMNS-1:0] col_valid,
  output logic [NUM_PORTS-1:0][AREA_COLUMNS-1:0] col_failed,
  output logic [NUM_PORTS-1:0]                   ack_toggle,

  // Refill
  input  logic                                   fill_ready,
  input  logic                                   fill_active,
  input  logic                                   fill_done,
  input  logic                                   fill_failed,
  input  logic [2:0]                             done_port,
  input  logic [2:0]                             done_slot,
  output logic                                   fill_start,
  output logic [2:0]                             fill_port,
  output logic [2:0]                             fill_slot,
  output logic [1:0]                             fill_pic,
  output logic [8:0]                             fill_strip,
  output logic [6:0]                             fill_ty,

  // Position registers
  output logic [NUM_PORTS-1:0]                   position_held,
  output logic [NUM_PORTS-1:0][1:0]              position_pic,
  output logic [NUM_PORTS-1:0][6:0]              position_tx,
  output logic [NUM_PORTS-1:0][6:0]              position_ty
);

  typedef enum logic [2:0] {
    EMPTY   = 3'd0,
    QUEUED  = 3'd1,
    FILLING = 3'd2,
    VALID   = 3'd3,
    FAILED  = 3'd4
  } slot_state_t;

  localparam int SLOTS = AREA_COLUMNS;

  // --------------------------------------------------------------------------
  // Input stages
  // --------------------------------------------------------------------------
  logic [NUM_PORTS-1:0]      in_valid_a;
  logic [NUM_PORTS-1:0][1:0] in_pic_a;
  logic [NUM_PORTS-1:0][6:0] in_tx_a;
  logic [NUM_PORTS-1:0][6:0] in_ty_a;
  logic [NUM_PORTS-1:0]      in_toggle_a;
  logic [NUM_PORTS-1:0]      in_reset_a;
  logic [NUM_PORTS-1:0]      in_valid_b;
  logic [NUM_PORTS-1:0][1:0] in_pic_b;
  logic [NUM_PORTS-1:0][6:0] in_tx_b;
  logic [NUM_PORTS-1:0][6:0] in_ty_b;
  logic [NUM_PORTS-1:0]      in_toggle_b;
  logic [NUM_PORTS-1:0]      in_reset_b;
  logic [NUM_PORTS-1:0][2:0] in_base_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_a <= '0;
      in_reset_a <= '0;
      in_valid_b <= '0;
      in_reset_b <= '0;
    end else begin
      in_valid_a <= pos_valid;
      in_reset_a <= port_reset;
      in_valid_b <= in_valid_a;
      in_reset_b <= in_reset_a;
    end
  end

  // The position fields are read only beside their valid, so each stage
  // loads them only in a cycle in which some port's valid enters it.
  logic stage_a_clk;
  logic stage_b_clk;

  swc_clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (pos_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clk)
  );

  swc_clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      (in_valid_a != '0),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    in_pic_a    <= pos_pic;
    in_tx_a     <= pos_tx;
    in_ty_a     <= pos_ty;
    in_toggle_a <= pos_toggle;
  end

  always_ff @(posedge stage_b_clk) begin
    in_pic_b    <= in_pic_a;
    in_tx_b     <= in_tx_a;
    in_ty_b     <= in_ty_a;
    in_toggle_b <= in_toggle_a;

    // Slot of area column 0, (4tx) mod 6
    for (int p = 0; p < NUM_PORTS; p++) begin
      case (in_tx_a[p] % 7'd3)
        7'd1:    in_base_b[p] <= 3'd4;
        7'd2:    in_base_b[p] <= 3'd2;
        default: in_base_b[p] <= 3'd0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Port positions and slots
  // --------------------------------------------------------------------------
  logic [NUM_PORTS-1:0]                   toggle;
  logic [NUM_PORTS-1:0][2:0]              slot_base;
  slot_state_t [NUM_PORTS-1:0][SLOTS-1:0] slot_state;

  // Slot tags
  // A new position keeps each slot whose column it shares and retags all the
  // others, so every slot of a port always holds a column of the port's last
  // position. The tag of slot c is therefore derived from that position
  // (pic, ty and strip 4tx + k) rather than stored. Area column k sits in
  // slot (4tx + k) mod 6.
  function automatic logic [2:0] column_of(input logic [2:0] slot, input logic [2:0] base);
    logic [3:0] difference;
    difference = {1'b0, slot} + 4'd6 - {1'b0, base};
    return (difference >= 4'd6) ? 3'(difference - 4'd6) : difference[2:0];
  endfunction

  function automatic logic [8:0] strip_of(input logic [6:0] tx,
                                          input logic [6:0] tx_next,
                                          input logic [2:0] column);
    return {column[2] ? tx_next : tx, column[1:0]};
  endfunction

  logic [NUM_PORTS-1:0][6:0]            new_tx_next;
  logic [NUM_PORTS-1:0][6:0]            held_tx_next;
  logic [NUM_PORTS-1:0][SLOTS-1:0]      new_keep;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      new_tx_next[p]  = in_tx_b[p] + 7'd1;
      held_tx_next[p] = position_tx[p] + 7'd1;
      for (int c = 0; c < SLOTS; c++) begin
        logic [8:0] new_strip;
        logic [8:0] held_strip;
        new_strip      = strip_of(in_tx_b[p], new_tx_next[p], column_of(3'(c), in_base_b[p]));
        held_strip     = strip_of(position_tx[p], held_tx_next[p], column_of(3'(c), slot_base[p]));
        new_keep[p][c] = (slot_state[p][c] == VALID || slot_state[p][c] == FILLING)
                      && position_pic[p] == in_pic_b[p]
                      && position_ty[p] == in_ty_b[p]
                      && held_strip == new_strip;
      end
    end
  end

  // Refill selection
  // Round-robin over the ports with a queued column, area order inside a
  // port. The choice is registered as a candidate and granted in the next
  // cycle if its slot is still queued. No candidate is taken from a cycle
  // with a port event or a finished fetch, and no grant is made in one, so
  // the candidate always reflects the current area order. A port reset is
  // an event only in the cycle before it takes effect, so that a port held
  // in reset does not stop the refills of the others.
  logic [NUM_PORTS-1:0][SLOTS-1:0][2:0] area_slot;
  logic [NUM_PORTS-1:0][SLOTS-1:0]      queued_in_order;
  logic [NUM_PORTS-1:0][SLOTS-1:0]      queued;
  logic [NUM_PORTS-1:0][2:0]            first_column;
  logic [NUM_PORTS-1:0]                 port_queued;
  logic [NUM_PORTS-1:0]                 port_priority;
  logic [NUM_PORTS-1:0]                 port_masked;
  logic [NUM_PORTS-1:0]                 port_choice;
  logic                                 quiet;
  logic [2:0]                           choice_port;
  logic [2:0]                           choice_column;
  logic                                 candidate_valid;
  logic [NUM_PORTS-1:0][SLOTS-1:0]      candidate;
  logic [NUM_PORTS-1:0]                 candidate_above;
  logic [2:0]                           candidate_port;
  logic [2:0]                           candidate_column;
  logic [2:0]                           candidate_slot;
  logic                                 select;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < SLOTS; k++) begin
        logic [3:0] sum;
        sum             = {1'b0, slot_base[p]} + 4'(k);
        area_slot[p][k] = (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int c = 0; c < SLOTS; c++) begin
        queued[p][c] = slot_state[p][c] == QUEUED;
      end
      for (int k = 0; k < SLOTS; k++) begin
        queued_in_order[p][k] = queued[p][area_slot[p][k]];
      end
      first_column[p] = '0;
      for (int k = SLOTS - 1; k >= 0; k--) begin
        if (queued_in_order[p][k]) begin
          first_column[p] = 3'(k);
        end
      end
      port_queued[p] = queued_in_order[p] != '0;
    end
  end

  assign port_masked = port_queued & port_priority;
  assign port_choice = (port_masked != '0) ? (port_masked & (~port_masked + 1'b1))
                                           : (port_queued & (~port_queued + 1'b1));
  assign quiet       = in_valid_b == '0 && (in_reset_a & ~in_reset_b) == '0 && !fill_done;

  always_comb begin
    choice_port = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (port_choice[p]) begin
        choice_port = 3'(p);
      end
    end
    choice_column = first_column[choice_port];
  end

  // Candidate
  // Its fields are read only while candidate_valid is set, so they load
  // only with it.
  logic candidate_next;
  logic candidate_clk;

  assign candidate_next = quiet && port_queued != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= candidate_next;
    end
  end

  swc_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate_next),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_port   <= choice_port;
    candidate_column <= choice_column;
    candidate_slot   <= area_slot[choice_port][choice_column];
    for (int p = 0; p < NUM_PORTS; p++) begin
      candidate_above[p] <= p > int'(choice_port);
      for (int c = 0; c < SLOTS; c++) begin
        candidate[p][c] <= port_choice[p] && area_slot[p][choice_column] == 3'(c);
      end
    end
  end

  // Grant
  assign select = candidate_valid && quiet && fill_ready && !fill_start
               && (candidate & queued) != '0;

  // Slot and position update
  // The slot states, positions and priority change only on a port event, a
  // grant, a finished fetch or a fetch that the refill path dropped, so
  // their clock is gated on these events, each a superset of its own update.
  logic any_filling;
  logic state_update;
  logic state_clk;

  always_comb begin
    any_filling = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int c = 0; c < SLOTS; c++) begin
        any_filling = any_filling || slot_state[p][c] == FILLING;
      end
    end
  end

  assign state_update = !rst_n || in_reset_b != '0 || in_valid_b != '0 || select || fill_done
                     || (any_filling && !fill_active && !fill_start);

  swc_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_update),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

`ifndef SYNTHESIS
  // State gate events
  // Out of reset the gate may open only in a cycle with an event that can
  // change the state registers. The events are counted here apart from the
  // enable's own terms, so a term that opens the gate in vain fails.
  int filling_slots;

  always @(posedge clk) begin
    if (rst_n && state_update) begin
      filling_slots = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int c = 0; c < SLOTS; c++) begin
          if (slot_state[p][c] == FILLING) begin
            filling_slots = filling_slots + 1;
          end
        end
      end
      assert (in_reset_b != '0 || in_valid_b != '0 || select || fill_done
              || (filling_slots > 0 && !fill_active && !fill_start))
        else $error("state gate opened in a cycle without a state event");
    end
  end
`endif

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int c = 0; c < SLOTS; c++) begin
          slot_state[p][c] <= EMPTY;
        end
      end
      position_held <= '0;
      toggle        <= '0;
      port_priority <= '1;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int c = 0; c < SLOTS; c++) begin
          logic        filling_here;
          slot_state_t refilled;
          filling_here = slot_state[p][c] == FILLING;
          refilled     = slot_state[p][c];
          if (filling_here && fill_done && done_port == 3'(p) && done_slot == 3'(c)) begin
            refilled = fill_failed ? FAILED : VALID;
          end else if (filling_here && !fill_active && !fill_start && !fill_done) begin
            // The refill path was reset under the fetch
            refilled = position_held[p] ? QUEUED : EMPTY;
          end
          // A reset empties every column of the port, so that no tag of
          // its last picture outlives the position that POSITION[N] shows
          if (in_reset_b[p]) begin
            slot_state[p][c] <= EMPTY;
          end else if (in_valid_b[p] && !new_keep[p][c]) begin
            slot_state[p][c] <= QUEUED;
          end else if (select && candidate[p][c]) begin
            slot_state[p][c] <= FILLING;
          end else begin
            slot_state[p][c] <= refilled;
          end
        end
        if (in_reset_b[p]) begin
          position_held[p] <= 1'b0;
          toggle[p]        <= 1'b0;
        end else if (in_valid_b[p]) begin
          position_held[p] <= 1'b1;
          toggle[p]        <= in_toggle_b[p];
        end
      end
      if (select) begin
        port_priority <= candidate_above;
      end
    end
  end

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      position_pic <= '0;
      position_tx  <= '0;
      position_ty  <= '0;
      slot_base    <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!in_reset_b[p] && in_valid_b[p]) begin
          position_pic[p] <= in_pic_b[p];
          position_tx[p]  <= in_tx_b[p];
          position_ty[p]  <= in_ty_b[p];
          slot_base[p]    <= in_base_b[p];
        end
      end
    end
  end

  // Chosen column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_start <= 1'b0;
    end else begin
      fill_start <= select;
    end
  end

  logic [2:0] fill_column;

  always_ff @(posedge state_clk) begin
    if (select) begin
      fill_port   <= candidate_port;
      fill_slot   <= candidate_slot;
      fill_column <= candidate_column;
    end
  end

  // Tag of the chosen column, taken by the refill in the cycle of fill_start
  assign fill_pic   = position_pic[fill_port];
  assign fill_ty    = position_ty[fill_port];
  assign fill_strip = strip_of(position_tx[fill_port], held_tx_next[fill_port], fill_column);

  // --------------------------------------------------------------------------
  // Output stages
  // --------------------------------------------------------------------------
  logic [NUM_PORTS-1:0][AREA_COLUMNS-1:0] status_valid;
  logic [NUM_PORTS-1:0][AREA_COLUMNS-1:0] status_failed;
  logic [NUM_PORTS-1:0][AREA_COLUMNS-1:0] out_valid_a;
  logic [NUM_PORTS-1:0][AREA_COLUMNS-1:0] out_failed_a;
  logic [NUM_PORTS-1:0]                   out_toggle_a;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < AREA_COLUMNS; k++) begin
        status_valid[p][k]  = position_held[p] && slot_state[p][area_slot[p][k]] == VALID;
        status_failed[p][k] = position_held[p] && slot_state[p][area_slot[p][k]] == FAILED;
      end
    end
  end

  // The status follows the state registers alone, so each output stage
  // loads only in the cycle after the stage ahead of it could change.
  logic state_updated;
  logic out_updated;
  logic out_a_clk;
  logic out_b_clk;

  always_ff @(posedge clk) begin
    state_updated <= state_update;
    out_updated   <= state_updated;
  end

  swc_clock_gate u_out_a_gate (
    .clk         (clk),
    .enable      (!rst_n || state_updated),
    .test_enable (scan_en),
    .gated_clk   (out_a_clk)
  );

  swc_clock_gate u_out_b_gate (
    .clk         (clk),
    .enable      (!rst_n || out_updated),
    .test_enable (scan_en),
    .gated_clk   (out_b_clk)
  );

  always_ff @(posedge out_a_clk) begin
    if (!rst_n) begin
      out_valid_a  <= '0;
      out_failed_a <= '0;
      out_toggle_a <= '0;
    end else begin
      out_valid_a  <= status_valid;
      out_failed_a <= status_failed;
      out_toggle_a <= toggle;
    end
  end

  always_ff @(posedge out_b_clk) begin
    if (!rst_n) begin
      col_valid    <= '0;
      col_failed   <= '0;
      ack_toggle   <= '0;
    end else begin
      col_valid    <= out_valid_a;
      col_failed   <= out_failed_a;
      ack_toggle   <= out_toggle_a;
    end
  end

endmodule
