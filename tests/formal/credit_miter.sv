// ============================================================================
// credit_miter.sv
// AXI master against its read count mutant
// ============================================================================

module credit_miter (
  input logic         clk_swc,
  input logic         clk_noc,
  input logic         rst_swc_n,
  input logic         rst_noc_n,

  input logic         axi_arready,
  input logic         axi_rvalid,
  input logic [127:0] axi_rdata,
  input logic [1:0]   axi_rid,
  input logic [1:0]   axi_rresp,
  input logic         axi_rlast,

  input logic         column_request,
  input logic [31:0]  column_address,
  input logic         pop_wanted
);

  logic [2:0] swc_reset_noc_edges;
  logic [2:0] swc_reset_swc_edges;
  logic [2:0] noc_reset_noc_edges;
  logic [2:0] noc_reset_swc_edges;

  clock_rules u_clock_rules (
    .clk_swc             (clk_swc),
    .clk_noc             (clk_noc),
    .rst_swc_n           (rst_swc_n),
    .rst_noc_n           (rst_noc_n),
    .swc_reset_noc_edges (swc_reset_noc_edges),
    .swc_reset_swc_edges (swc_reset_swc_edges),
    .noc_reset_noc_edges (noc_reset_noc_edges),
    .noc_reset_swc_edges (noc_reset_swc_edges)
  );

  // --------------------------------------------------------------------------
  // Resets as the top makes them
  // --------------------------------------------------------------------------
  logic swc_rst_n;
  logic swc_noc_reset_sync_n;
  logic noc_rst_sync_n;
  logic noc_swc_reset_sync_n;
  logic refill_swc_rst_n;
  logic refill_noc_rst_n;

  swc_reset_sync u_reset_swc     (.clk(clk_swc), .rst_in_n(rst_swc_n), .rst_out_n(swc_rst_n));
  swc_reset_sync u_reset_swc_noc (.clk(clk_swc), .rst_in_n(rst_noc_n), .rst_out_n(swc_noc_reset_sync_n));
  swc_reset_sync u_reset_noc     (.clk(clk_noc), .rst_in_n(rst_noc_n), .rst_out_n(noc_rst_sync_n));
  swc_reset_sync u_reset_noc_swc (.clk(clk_noc), .rst_in_n(rst_swc_n), .rst_out_n(noc_swc_reset_sync_n));

  assign refill_swc_rst_n = swc_rst_n && swc_noc_reset_sync_n;
  assign refill_noc_rst_n = noc_rst_sync_n && noc_swc_reset_sync_n;

  // --------------------------------------------------------------------------
  // Master and mutant
  // --------------------------------------------------------------------------
  // The column request and address from the refill read side are left free.
  logic         arvalid      [2];
  logic [39:0]  araddr       [2];
  logic [1:0]   arid         [2];
  logic         rready       [2];
  logic         column_ack   [2];
  logic         column_error [2];
  logic         fifo_write   [2];
  logic [127:0] fifo_data    [2];
  logic [6:0]   fifo_read_count;

  swc_axi_rd u_original (
    .clk              (clk_noc),
    .rst_n            (noc_rst_sync_n),
    .refill_rst_n     (refill_noc_rst_n),
    .epoch_rst_n      (noc_rst_sync_n),
    .axi_arvalid      (arvalid[0]),
    .axi_arready      (axi_arready),
    .axi_araddr       (araddr[0]),
    .axi_arid         (arid[0]),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (rready[0]),
    .axi_rdata        (axi_rdata),
    .axi_rid          (axi_rid),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .column_request   (column_request),
    .column_address   (column_address),
    .column_ack       (column_ack[0]),
    .column_ack_error (column_error[0]),
    .fifo_read_count  (fifo_read_count),
    .fifo_write       (fifo_write[0]),
    .fifo_write_data  (fifo_data[0])
  );

  swc_axi_rd_mutant u_mutant (
    .clk              (clk_noc),
    .rst_n            (noc_rst_sync_n),
    .refill_rst_n     (refill_noc_rst_n),
    .epoch_rst_n      (noc_rst_sync_n),
    .axi_arvalid      (arvalid[1]),
    .axi_arready      (axi_arready),
    .axi_araddr       (araddr[1]),
    .axi_arid         (arid[1]),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (rready[1]),
    .axi_rdata        (axi_rdata),
    .axi_rid          (axi_rid),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .column_request   (column_request),
    .column_address   (column_address),
    .column_ack       (column_ack[1]),
    .column_ack_error (column_error[1]),
    .fifo_read_count  (fifo_read_count),
    .fifo_write       (fifo_write[1]),
    .fifo_write_data  (fifo_data[1])
  );

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------
  // One FIFO serves both masters and is written by the original. Until the
  // first cycle in which the two masters' outputs differ, it holds exactly
  // what a FIFO of the mutant's own would hold, so the first difference is
  // seen here as well. The refill read side pops only while the FIFO shows
  // a beat (fifo_pop in swc_refill), which the pop below repeats.
  logic         read_not_empty;
  logic         read_ready;
  logic [127:0] read_data;

  swc_cdc_fifo u_fifo (
    .scan_en          (1'b0),
    .write_clk        (clk_noc),
    .write_rst_n      (refill_noc_rst_n),
    .write_valid      (fifo_write[0]),
    .write_data       (fifo_data[0]),
    .write_read_count (fifo_read_count),
    .read_clk         (clk_swc),
    .read_rst_n       (refill_swc_rst_n),
    .read_pop         (pop_wanted && read_not_empty),
    .read_data        (read_data),
    .read_not_empty   (read_not_empty),
    .read_ready       (read_ready)
  );

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------
  // Per ID, the bursts accepted and not yet ended, and the beat reached in
  // the oldest of them. The interconnect port is reset with rst_noc_n and
  // never returns a burst outstanding at its assertion (Ports, Registers and
  // Timing, section 8.2).
  logic [3:0] bursts [4];
  logic [3:0] beat   [4];
  logic       address_taken;
  logic       beat_taken;

  assign address_taken = arvalid[0] && axi_arready;
  assign beat_taken    = axi_rvalid && rready[0];

  always_ff @(posedge clk_noc or negedge rst_noc_n) begin
    if (!rst_noc_n) begin
      for (int id = 0; id < 4; id++) begin
        bursts[id] <= '0;
        beat[id]   <= '0;
      end
    end else begin
      for (int id = 0; id < 4; id++) begin
        logic up;
        logic down;
        up   = address_taken && arid[0] == 2'(id);
        down = beat_taken && axi_rlast && axi_rid == 2'(id);
        if (up && !down) begin
          bursts[id] <= bursts[id] + 4'd1;
        end else if (down && !up) begin
          bursts[id] <= bursts[id] - 4'd1;
        end
        if (beat_taken && axi_rid == 2'(id)) begin
          beat[id] <= axi_rlast ? 4'd0 : beat[id] + 4'd1;
        end
      end
    end
  end

  // Read data only for an accepted burst of its ID (AXI4 read transaction
  // dependencies), with the IDs interleaved freely, and every burst exactly
  // 16 beats long with axi_rlast on the sixteenth (Ports, Registers and
  // Timing, section 8.2). The bad case drops the burst length.
  always_comb begin
    if (axi_rvalid) begin
      assume (bursts[axi_rid] != 4'd0);
`ifndef DROP_BURST_LENGTH
      assume (axi_rlast == (beat[axi_rid] == 4'd15));
`endif
    end
  end

  // The bad case searches a long trace, so it holds the inputs that only
  // carry data, and keeps the column requested and the FIFO drained.
`ifdef FIXED_SCHEDULE
  always_comb begin
    assume (axi_rdata == '0 && axi_rresp == '0 && column_address == '0);
    assume (column_request && pop_wanted);
  end
`endif

  // The reach case shows that the rules above leave whole bursts through
  // the FIFO and further bursts issued on the credit they return.
`ifdef REACH
  always_comb begin
    cover (beat_taken && axi_rlast && u_fifo.read_pointer != '0);
    cover (u_original.issue && fifo_read_count >= 7'd16);
  end
`endif

  // --------------------------------------------------------------------------
  // Invariant
  // --------------------------------------------------------------------------
  // The mutant can differ only where the beats reserved (issued beats less
  // the read count) would read 120. The pointers form a chain from the read
  // count through the read pointer and the write pointer to the issued
  // beats, each at or ahead of the one before, and the whole chain spans at
  // most 64 beats, so the beats reserved never exceed 64. The chain holds
  // while either side of the refill path is out of reset, because a side in
  // reset has been cleared before the other side leaves reset. The issued
  // beats cover every beat of the current epoch still to arrive. The lemmas
  // below make the claim inductive.
`ifndef CLAIM_ONLY
  function automatic logic [6:0] binary_of(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic logic [9:0] wide(input logic [6:0] value);
    return {3'd0, value};
  endfunction

  logic [6:0] issued;
  logic [6:0] written;
  logic [6:0] write_seen;
  logic [6:0] write_seen_early;
  logic [6:0] read;
  logic [6:0] read_seen;
  logic [6:0] read_seen_early;
  logic [9:0] chain;
  logic       noc_side_clear;
  logic       swc_side_clear;
  logic [1:0] epoch;
  logic [6:0] beats_owed;
  logic       counts_live;

  assign issued           = u_original.issued_beats;
  assign written          = u_fifo.write_pointer;
  assign write_seen_early = binary_of(u_fifo.u_write_pointer_sync.stage_q[0]);
  assign write_seen       = binary_of(u_fifo.u_write_pointer_sync.stage_q[1]);
  assign read             = u_fifo.read_pointer;
  assign read_seen_early  = binary_of(u_fifo.u_read_pointer_sync.stage_q[0]);
  assign read_seen        = binary_of(u_fifo.u_read_pointer_sync.stage_q[1]);

  assign chain = wide(read_seen_early - read_seen) + wide(read - read_seen_early) +
                 wide(write_seen - read) + wide(write_seen_early - write_seen) +
                 wide(written - write_seen_early) + wide(issued - written);

  assign noc_side_clear = issued == '0 && written == '0 && u_fifo.write_gray == '0 &&
                          u_fifo.u_read_pointer_sync.stage_q[0] == '0 &&
                          u_fifo.u_read_pointer_sync.stage_q[1] == '0;
  assign swc_side_clear = read == '0 && u_fifo.read_gray == '0 &&
                          u_fifo.u_write_pointer_sync.stage_q[0] == '0 &&
                          u_fifo.u_write_pointer_sync.stage_q[1] == '0;

  assign epoch       = u_original.epoch;
  assign beats_owed  = 7'({3'd0, bursts[epoch]} << 4) - 7'(beat[epoch]) +
                       ((u_original.arvalid_q && u_original.axi_arid == epoch) ? 7'd16 : 7'd0) +
                       ((u_original.beat_valid && u_original.beat_id == epoch) ? 7'd1 : 7'd0);
  assign counts_live = rst_noc_n || noc_reset_noc_edges != '0;

  always_comb begin
    // Synchronizers never hold 2'b10
    assert (u_reset_swc.stage_q     != 2'b10);
    assert (u_reset_swc_noc.stage_q != 2'b10);
    assert (u_reset_noc.stage_q     != 2'b10);
    assert (u_reset_noc_swc.stage_q != 2'b10);

    // Gray pointers
    assert (u_fifo.write_gray == (written ^ (written >> 1)));
    assert (u_fifo.read_gray  == (read ^ (read >> 1)));

    // Sides cleared in reset
    if (!rst_swc_n && swc_reset_noc_edges != '0) assert (noc_side_clear);
    if (!rst_swc_n && swc_reset_swc_edges != '0) assert (swc_side_clear);
    if (!rst_noc_n && noc_reset_noc_edges != '0) assert (noc_side_clear);
    if (!rst_noc_n && noc_reset_swc_edges != '0) assert (swc_side_clear);
    if (rst_swc_n && u_reset_noc_swc.stage_q != 2'b11) assert (noc_side_clear);
    if (rst_swc_n && u_reset_swc.stage_q     != 2'b11) assert (swc_side_clear);
    if (rst_noc_n && u_reset_noc.stage_q     != 2'b11) assert (noc_side_clear);
    if (rst_noc_n && u_reset_swc_noc.stage_q != 2'b11) assert (swc_side_clear);

    // Issued beats count whole bursts
    assert (issued[3:0] == 4'd0);

    // Pointer chain
    if (refill_noc_rst_n || refill_swc_rst_n) assert (chain <= 10'd64);

    // Epoch counts and interconnect cleared in rst_noc_n
    if (!rst_noc_n || u_reset_noc.stage_q != 2'b11) begin
      for (int id = 0; id < 4; id++) begin
        assert (bursts[id] == '0 && beat[id] == '0);
      end
    end
    if ((!rst_noc_n && noc_reset_noc_edges != '0) || (rst_noc_n && u_reset_noc.stage_q != 2'b11)) begin
      assert (u_original.outstanding == '0 && !u_original.beat_valid && u_original.hunting);
      assert (!u_original.arvalid_q && !u_original.rready_q);
    end

    // Nothing issued or written while the master looks for a free epoch
    if (u_original.hunting) assert (issued == '0 && written == '0);

    // Burst counts of the master against the interconnect
    for (int id = 0; id < 4; id++) begin
      assert (5'(bursts[id]) + ((u_original.arvalid_q && u_original.axi_arid == 2'(id)) ? 5'd1 : 5'd0) <= 5'd4);
      if (bursts[id] == '0) assert (beat[id] == '0);
      if (counts_live) begin
        assert (u_original.outstanding[id] ==
                3'(bursts[id]) + ((u_original.beat_valid && u_original.beat_last &&
                                   u_original.beat_id == 2'(id)) ? 3'd1 : 3'd0));
        if (u_original.beat_valid && !u_original.beat_last && u_original.beat_id == 2'(id)) begin
          assert (bursts[id] != '0);
        end
      end
    end

    // Issued beats cover the beats owed
    if (refill_noc_rst_n && !u_original.hunting) assert (issued - written >= beats_owed);

    // The mutant holds the same state
    assert (u_mutant.u_request_sync.stage_q[0] == u_original.u_request_sync.stage_q[0]);
    assert (u_mutant.u_request_sync.stage_q[1] == u_original.u_request_sync.stage_q[1]);
    assert (u_mutant.rready_q == u_original.rready_q && u_mutant.beat_valid == u_original.beat_valid);
    assert (u_mutant.beat_data == u_original.beat_data && u_mutant.beat_id == u_original.beat_id);
    assert (u_mutant.beat_resp == u_original.beat_resp && u_mutant.beat_last == u_original.beat_last);
    assert (u_mutant.outstanding == u_original.outstanding && u_mutant.epoch == u_original.epoch);
    assert (u_mutant.hunting == u_original.hunting && u_mutant.arvalid_q == u_original.arvalid_q);
    assert (u_mutant.fetching == u_original.fetching && u_mutant.column_error == u_original.column_error);
    assert (u_mutant.bursts_issued == u_original.bursts_issued);
    assert (u_mutant.beats_kept == u_original.beats_kept);
    assert (u_mutant.issued_beats == u_original.issued_beats);
    assert (u_mutant.burst_address == u_original.burst_address);
  end
`endif

  // --------------------------------------------------------------------------
  // Claim
  // --------------------------------------------------------------------------
  always_comb begin
    assert (arvalid[0]      == arvalid[1]);
    assert (araddr[0]       == araddr[1]);
    assert (arid[0]         == arid[1]);
    assert (rready[0]       == rready[1]);
    assert (column_ack[0]   == column_ack[1]);
    assert (column_error[0] == column_error[1]);
    assert (fifo_write[0]   == fifo_write[1]);
    assert (fifo_data[0]    == fifo_data[1]);
  end

endmodule
