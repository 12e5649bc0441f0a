// ============================================================================
// swc_refill.sv
// Column fetch control and FIFO drain into the banks
// ============================================================================

module swc_refill
  import swc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Scoreboard
  input  logic                       fill_start,
  input  logic [2:0]                 fill_port,
  input  logic [2:0]                 fill_slot,
  input  logic [1:0]                 fill_pic,
  input  logic [8:0]                 fill_strip,
  input  logic [6:0]                 fill_ty,
  output logic                       fill_ready,
  output logic                       fill_active,
  output logic                       fill_done,
  output logic                       fill_failed,
  output logic [2:0]                 done_port,
  output logic [2:0]                 done_slot,

  // Registers
  input  logic                       refill_enable,
  input  logic [3:0][31:0]           pic_base,
  input  logic [15:0]                strip_pitch,
  input  logic                       settings_update,
  output logic                       refill_busy,
  output logic [1:0]                 column_pic,
  output logic [8:0]                 column_strip,
  output logic [6:0]                 column_ty,

  // Column request to the clk_noc side
  output logic                       column_request,
  output logic [31:0]                column_address,
  input  logic                       column_ack,
  input  logic                       column_ack_error,

  // FIFO read side
  input  logic                       fifo_ready,
  input  logic                       fifo_not_empty,
  input  logic [BEAT_BITS-1:0]       fifo_data,
  output logic                       fifo_pop,

  // Bank write register, one word for the even banks and one for the odd
  output logic [NUM_BANKS-1:0][1:0]  write_macros,
  output logic [7:0]                 write_addr_even,
  output logic [7:0]                 write_addr_odd,
  output logic [WORD_BITS-1:0]       write_data_even,
  output logic [WORD_BITS-1:0]       write_data_odd
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    ADDRESS = 2'd1,
    FETCH   = 2'd2
  } refill_state_t;

  // --------------------------------------------------------------------------
  // Acknowledge crossing
  // --------------------------------------------------------------------------
  logic ack_synced;

  swc_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (column_ack),
    .q     (ack_synced)
  );

  // --------------------------------------------------------------------------
  // Column control
  // --------------------------------------------------------------------------
  // The address in 256-byte units is PIC_BASE + strip * STRIP_PITCH + 4 * ty;
  // the product is built by shift and add, one strip bit a cycle, after the
  // cycle that loads the base.
  refill_state_t state;
  logic [8:0]    multiplier;
  logic [24:0]   multiplicand;
  logic [3:0]    step;
  logic          base_load;
  logic [6:0]    pop_row;
  logic          ack_seen;
  logic          ack_error;
  logic          drain_valid;
  logic [6:0]    drain_row;
  logic          write_valid;
  logic          rows_done;
  logic          fetch_complete;

  assign rows_done      = pop_row == 7'(COLUMN_ROWS);
  assign fifo_pop       = state == FETCH && fifo_not_empty && !rows_done;
  assign fetch_complete = state == FETCH && rows_done && ack_seen && !drain_valid && !write_valid;
  assign fill_ready     = state == IDLE && refill_enable && fifo_ready && !ack_synced;
  assign refill_busy    = state != IDLE || ack_synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      fill_active    <= 1'b0;
      fill_done      <= 1'b0;
      fill_failed    <= 1'b0;
      column_request <= 1'b0;
      ack_seen       <= 1'b0;
      ack_error      <= 1'b0;
      pop_row        <= '0;
      step           <= '0;
      base_load      <= 1'b0;
    end else begin
      fill_done <= 1'b0;
      case (state)
        IDLE: begin
          if (fill_start) begin
            state       <= ADDRESS;
            fill_active <= 1'b1;
            step        <= '0;
            base_load   <= 1'b1;
          end
        end
        ADDRESS: begin
          step      <= step + 4'd1;
          base_load <= 1'b0;
          if (step == 4'd9) begin
            state          <= FETCH;
            column_request <= 1'b1;
            ack_seen       <= 1'b0;
            pop_row        <= '0;
          end
        end
        FETCH: begin
          if (fifo_pop) begin
            pop_row <= pop_row + 7'd1;
          end
          if (ack_synced && !ack_seen) begin
            ack_seen  <= 1'b1;
            ack_error <= column_ack_error;
          end
          if (fetch_complete) begin
            state          <= IDLE;
            fill_active    <= 1'b0;
            fill_done      <= 1'b1;
            fill_failed    <= ack_error;
            column_request <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Column tag and address
  // The tag is taken first and the base added in the next cycle, to keep the
  // scoreboard's tag select and the base adder in different cycles.
  always_ff @(posedge clk) begin
    if (state == IDLE && fill_start) begin
      done_port    <= fill_port;
      done_slot    <= fill_slot;
      column_pic   <= fill_pic;
      column_strip <= fill_strip;
      column_ty    <= fill_ty;
    end
  end

  // Register copy for the address
  // hresetn or a register write can change the registers between the grant
  // and the cycle that loads the base. The address is therefore computed
  // from a copy that follows the registers one cycle behind and holds in the
  // cycle of fill_start, so it keeps the values of the grant cycle.
  logic                copy_stale;
  logic                copy_load;
  logic                copy_clk;
  logic [3:0][31:0]    base_copy;
  logic [15:0]         pitch_copy;

  assign copy_load = copy_stale && !fill_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_stale <= 1'b1;
    end else begin
      copy_stale <= settings_update || (copy_stale && !copy_load);
    end
  end

  swc_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    base_copy  <= pic_base;
    pitch_copy <= strip_pitch;
  end

  logic [31:0] address_term;
  logic [31:0] address_addend;

  assign address_term   = base_load ? base_copy[column_pic] : column_address;
  assign address_addend = base_load ? {23'd0, column_ty, 2'b00}
                              : {7'd0, multiplicand & {25{multiplier[0]}}};

  always_ff @(posedge clk) begin
    if (state == ADDRESS) begin
      column_address <= address_term + address_addend;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ADDRESS && base_load) begin
      multiplier   <= column_strip;
      multiplicand <= {9'd0, pitch_copy};
    end else if (state == ADDRESS) begin
      multiplier   <= multiplier >> 1;
      multiplicand <= multiplicand << 1;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO drain
  // --------------------------------------------------------------------------
  // The FIFO answers a pop on the next edge; the row travels beside it and
  // both land in the bank write register one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      drain_valid <= fifo_pop;
      write_valid <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      drain_row <= pop_row;
    end
  end

  // The two words of a beat always lie in banks of opposite parity, so the
  // beat is sorted here once and each bank sees only the word of its parity.
  logic [BANK_BITS-1:0]  bank_low;
  logic [BANK_BITS-1:0]  bank_high;
  logic [LOCAL_BITS-1:0] addr_low;
  logic [LOCAL_BITS-1:0] addr_high;
  logic                  low_odd;

  assign bank_low  = swc_bank_of(column_strip[2:0], drain_row, 1'b0);
  assign bank_high = swc_bank_of(column_strip[2:0], drain_row, 1'b1);
  assign addr_low  = swc_addr_of(done_slot, drain_row, 1'b0);
  assign addr_high = swc_addr_of(done_slot, drain_row, 1'b1);
  assign low_odd   = bank_low[0];

  // The two written banks and their macro are decoded here, off the bank's
  // grant path. Ports 0 to 3 live in macro 0, ports 4 to 7 in macro 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_macros <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic hit;
        hit                = drain_valid && (bank_low == 4'(b) || bank_high == 4'(b));
        write_macros[b][0] <= hit && !done_port[2];
        write_macros[b][1] <= hit && done_port[2];
      end
    end
  end

  logic write_clk;

  swc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (drain_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr_even <= {done_port[1:0], low_odd ? addr_high : addr_low};
    write_addr_odd  <= {done_port[1:0], low_odd ? addr_low : addr_high};
    write_data_even <= low_odd ? fifo_data[BEAT_BITS-1:WORD_BITS] : fifo_data[WORD_BITS-1:0];
    write_data_odd  <= low_odd ? fifo_data[WORD_BITS-1:0] : fifo_data[BEAT_BITS-1:WORD_BITS];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (drain_valid) begin
      assert (bank_low[0] != bank_high[0])
        else $error("refill words of row %0d share bank parity", drain_row);
    end
  end
`endif

endmodule
