// ============================================================================
// swc_axi_rd.sv
// AXI4 read master for column refill
// ============================================================================

module swc_axi_rd
  import swc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 refill_rst_n,
  input  logic                 epoch_rst_n,

  // AXI4 read address and data
  output logic                 axi_arvalid,
  input  logic                 axi_arready,
  output logic [39:0]          axi_araddr,
  output logic [1:0]           axi_arid,
  input  logic                 axi_rvalid,
  output logic                 axi_rready,
  input  logic [BEAT_BITS-1:0] axi_rdata,
  input  logic [1:0]           axi_rid,
  input  logic [1:0]           axi_rresp,
  input  logic                 axi_rlast,

  // Column request from the clk_swc side
  input  logic                 column_request,
  input  logic [31:0]          column_address,
  output logic                 column_ack,
  output logic                 column_ack_error,

  // FIFO write side
  input  logic [6:0]           fifo_read_count,
  output logic                 fifo_write,
  output logic [BEAT_BITS-1:0] fifo_write_data
);

  localparam int         BURSTS        = COLUMN_ROWS / 16;
  localparam logic [6:0] CREDIT_LIMIT  = 7'd48;
  localparam logic [6:0] LAST_BEAT     = 7'(COLUMN_ROWS - 1);

  // --------------------------------------------------------------------------
  // Request crossing
  // --------------------------------------------------------------------------
  logic request_synced;

  swc_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (refill_rst_n),
    .d     (column_request),
    .q     (request_synced)
  );

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------
  // Cleared with the burst counts, so a last beat taken just before rst_swc_n
  // still counts its burst down.
  logic                 rready_q;
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat_data;
  logic [1:0]           beat_id;
  logic [1:0]           beat_resp;
  logic                 beat_last;

  // Only rst_noc_n, which resets the interconnect port too, withdraws rready.
  // Under rst_swc_n alone the interconnect keeps running, and a ready that
  // fell asynchronously there could lose a last beat to the counts, so beats
  // are still taken, counted down and dropped.
  assign axi_rready = rready_q && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!epoch_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid && axi_rready) begin
      beat_data <= axi_rdata;
      beat_id   <= axi_rid;
      beat_resp <= axi_rresp;
      beat_last <= axi_rlast;
    end
  end

  // --------------------------------------------------------------------------
  // Epochs
  // --------------------------------------------------------------------------
  // Outstanding bursts are counted per epoch and survive rst_swc_n alone.
  // After it the epoch moves on to a value with no burst in flight, and beats
  // of every other epoch are taken and dropped. rst_noc_n clears the counts
  // and the epoch, because the interconnect is reset with it and never
  // returns the bursts that were outstanding.
  logic             arvalid_q;
  logic             address_accept;
  logic [3:0][2:0]  outstanding;
  logic [1:0]       epoch;
  logic             hunting;

  assign axi_arvalid    = arvalid_q && rst_n;
  assign address_accept = axi_arvalid && axi_arready;

  always_ff @(posedge clk) begin
    if (!epoch_rst_n) begin
      outstanding <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        logic up;
        logic down;
        up   = address_accept && axi_arid == 2'(e);
        down = beat_valid && beat_last && beat_id == 2'(e);
        if (up && !down) begin
          outstanding[e] <= outstanding[e] + 3'd1;
        end else if (down && !up) begin
          outstanding[e] <= outstanding[e] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!epoch_rst_n) begin
      epoch   <= '0;
      hunting <= 1'b1;
    end else if (!refill_rst_n) begin
      hunting <= 1'b1;
    end else if (hunting && !arvalid_q) begin
      if (outstanding[epoch] == '0) begin
        hunting <= 1'b0;
      end else begin
        epoch <= epoch + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column fetch
  // --------------------------------------------------------------------------
  // A burst is issued only while the FIFO has room for it and every burst
  // already issued, so the read data channel never waits on the FIFO.
  logic        fetching;
  logic [2:0]  bursts_issued;
  logic [31:0] burst_address;
  logic [6:0]  issued_beats;
  logic [6:0]  reserved_beats;
  logic [6:0]  beats_kept;
  logic        column_error;
  logic        issue;
  logic        keep;

  assign reserved_beats = issued_beats - fifo_read_count;
  assign issue          = refill_rst_n && fetching && !hunting && !arvalid_q
                       && bursts_issued != 3'(BURSTS) && reserved_beats <= CREDIT_LIMIT;
  assign keep           = beat_valid && fetching && !hunting && beat_id == epoch;
  assign fifo_write      = keep;
  assign fifo_write_data = beat_data;

  always_ff @(posedge clk) begin
    if (!refill_rst_n) begin
      fetching         <= 1'b0;
      column_ack       <= 1'b0;
      column_ack_error <= 1'b0;
      column_error     <= 1'b0;
      bursts_issued    <= '0;
      beats_kept       <= '0;
      issued_beats     <= '0;
    end else begin
      if (!fetching && !column_ack && request_synced) begin
        fetching      <= 1'b1;
        column_error  <= 1'b0;
        bursts_issued <= '0;
        beats_kept    <= '0;
      end
      if (issue) begin
        bursts_issued <= bursts_issued + 3'd1;
        issued_beats  <= issued_beats + 7'd16;
      end
      if (keep) begin
        beats_kept <= beats_kept + 7'd1;
        if (beat_resp != 2'b00) begin
          column_error <= 1'b1;
        end
        if (beats_kept == LAST_BEAT) begin
          fetching         <= 1'b0;
          column_ack       <= 1'b1;
          column_ack_error <= column_error || beat_resp != 2'b00;
        end
      end
      if (column_ack && !request_synced) begin
        column_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!fetching && !column_ack && request_synced) begin
      burst_address <= column_address;
    end else if (issue) begin
      burst_address <= burst_address + 32'd1;
    end
  end

  // Address channel
  // Only the clk_noc reset withdraws an address. One presented when rst_swc_n
  // arrives stays until accepted, as AXI requires, and counts in its epoch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
    end else if (issue) begin
      arvalid_q <= 1'b1;
    end else if (axi_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      axi_araddr <= {burst_address, 8'h00};
      axi_arid   <= epoch;
    end
  end

endmodule
