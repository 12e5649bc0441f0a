// ============================================================================
// swc_axi_slave.sv
// AXI4 read slave with memory image and protocol checks
// ============================================================================

module swc_axi_slave
  import swc_tb_pkg::*;
(
  input  logic         clk_noc,
  input  logic         rst_noc_n,
  input  logic         rst_swc_n,
  input  logic         checks_armed,

  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [1:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,

  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Outstanding bursts
  // --------------------------------------------------------------------------
  typedef struct {
    logic [39:0] address;
    logic [1:0]  id;
    bit          stale;
    bit          poisoned;
    bit          held;
    int          error_beat;
    int          start_cycle;
    int          beats_sent;
  } burst_t;

  burst_t bursts [$];
  int     current    = -1;
  int     cycle      = 0;
  int     armed_edges = 0;
  int     running_edges = 0;

  bit          presented_at_fall = 0;
  logic [39:0] presented_address = '0;

  // Bursts of the column being fetched, for the address order check
  int          column_bursts = 0;
  logic [39:0] column_start  = '0;

  bit          ar_stalled = 0;
  logic [61:0] ar_held    = '0;
  logic [61:0] ar_last    = '0;

  // Protocol monitor: bursts accepted and beats returned per ID
  int          monitor_bursts [4] = '{default: 0};
  int          monitor_beats  [4] = '{default: 0};
  bit          r_stalled = 0;
  logic [132:0] r_held   = '0;

  initial begin
    arready = 1'b0;
    rvalid  = 1'b0;
    rdata   = '0;
    rid     = '0;
    rresp   = '0;
    rlast   = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // The interconnect port is reset together with rst_noc_n, so the model
  // drops every burst at once and returns nothing issued before it.
  always @(negedge rst_noc_n) begin
    axi_dropped_bursts += bursts.size();
    axi_noc_resets++;
    bursts.delete();
    current           = -1;
    arready           = 1'b0;
    rvalid            = 1'b0;
    rlast             = 1'b0;
    column_bursts     = 0;
    presented_at_fall = 0;
    ar_stalled        = 0;
    r_stalled         = 0;
    foreach (monitor_bursts[i]) begin
      monitor_bursts[i] = 0;
      monitor_beats[i]  = 0;
    end
    update_counts();
  end

  // Beats still owed when rst_swc_n falls belong to a fetch that the design
  // must abandon. They are delivered inverted, so any beat that the design
  // keeps shows as a data mismatch at a core port.
  function automatic void mark_stale();
    foreach (bursts[i]) begin
      bursts[i].stale    = 1;
      bursts[i].poisoned = 1;
    end
  endfunction

  // Under rst_swc_n alone an address already presented stays until taken
  always @(negedge rst_swc_n) begin
    mark_stale();
    column_bursts     = 0;
    presented_at_fall = (arvalid === 1'b1);
    presented_address = araddr;
  end

  // axi_rready may fall only with rst_noc_n
  always @(negedge rready)
    if (checks_armed && rst_noc_n === 1'b1)
      report_error($sformatf("AXI: axi_rready fell while rst_noc_n is high (rst_swc_n %b)", rst_swc_n));

  function automatic void update_counts();
    axi_outstanding = bursts.size();
    axi_stale       = 0;
    axi_held        = 0;
    foreach (bursts[i]) begin
      if (bursts[i].stale)
        axi_stale++;
      if (bursts[i].held)
        axi_held++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Address channel
  // --------------------------------------------------------------------------
  function automatic void take_address();
    burst_t b;
    int     fresh;
    bit     in_reset;
    bit     old_epoch;

    if (arlen !== 8'd15 || arsize !== 3'd4 || arburst !== 2'd1)
      report_error($sformatf("AXI: burst shape arlen %0d arsize %0d arburst %0d, expected 15, 4, INCR",
                             arlen, arsize, arburst));
    if (arcache !== 4'b0011 || arprot !== 3'b000)
      report_error($sformatf("AXI: arcache %b arprot %b, expected 0011 and 000", arcache, arprot));
    if (araddr[7:0] !== 8'd0)
      report_error($sformatf("AXI: araddr %h is not 256-byte aligned", araddr));

    // The address presented when rst_swc_n fell opens a burst of the old epoch
    old_epoch = presented_at_fall && araddr == presented_address && rst_noc_n;
    in_reset  = !rst_noc_n || !rst_swc_n;
    if (in_reset && !old_epoch)
      report_error($sformatf("AXI: burst %h issued while rst_noc_n %0b rst_swc_n %0b",
                             araddr, rst_noc_n, rst_swc_n));
    presented_at_fall = 0;
    in_reset          = in_reset || old_epoch;

    fresh = 0;
    foreach (bursts[i]) begin
      if (!bursts[i].stale)
        fresh++;
      else if (bursts[i].id == arid && !in_reset)
        report_error($sformatf("AXI: burst %h reuses arid %0d of a burst issued before a reset that is still outstanding",
                               araddr, arid));
    end
    if (fresh >= BURST_LIMIT)
      report_error($sformatf("AXI: burst %h makes %0d outstanding", araddr, fresh + 1));

    // Five bursts of a column in address order
    if (in_reset)
      column_bursts = 0;
    else if (column_bursts == 0) begin
      column_start = araddr;
      axi_column_address.push_back(araddr);
      axi_column_time.push_back($realtime);
    end
    else if (araddr !== column_start + 40'(256 * column_bursts))
      report_error($sformatf("AXI: burst %0d of the column at %h has address %h", column_bursts,
                             column_start, araddr));
    if (!in_reset)
      column_bursts = (column_bursts + 1) % 5;

    b = '{default: 0};
    b.address     = araddr;
    b.id          = arid;
    b.error_beat  = -1;
    b.start_cycle = cycle + random_range(axi_latency_min, axi_latency_max);
    b.poisoned    = in_reset;
    b.stale       = in_reset;
    b.held        = axi_hold_new;
    foreach (axi_error_addresses[i])
      if (araddr == axi_error_addresses[i]) begin
        b.error_beat = axi_error_beats[i];
        axi_error_addresses.delete(i);
        axi_error_beats.delete(i);
        axi_errors_injected++;
        break;
      end
    bursts.push_back(b);
    axi_bursts_issued++;
  endfunction

  // --------------------------------------------------------------------------
  // Data channel
  // --------------------------------------------------------------------------
  // Oldest burst that may return now, one of another ID than avoid if any
  function automatic int next_burst(int avoid);
    int first;
    first = -1;
    foreach (bursts[i]) begin
      bit blocked;
      if (bursts[i].held || bursts[i].start_cycle > cycle)
        continue;
      blocked = 0;
      for (int j = 0; j < i; j++)
        if (bursts[j].id == bursts[i].id)
          blocked = 1;
      if (blocked)
        continue;
      if (avoid < 0 || bursts[i].id != bursts[avoid].id)
        return i;
      if (first < 0)
        first = i;
    end
    return first;
  endfunction

  function automatic void present(int index);
    burst_t b;
    b      = bursts[index];
    rvalid = 1'b1;
    rid    = b.id;
    rdata  = image_beat(b.address + 40'(16 * b.beats_sent));
    if (b.poisoned)
      rdata = ~rdata;
    rresp  = (b.beats_sent == b.error_beat) ? 2'b10 : 2'b00;
    rlast  = (b.beats_sent == 15);
  endfunction

  // --------------------------------------------------------------------------
  // Clock edge
  // --------------------------------------------------------------------------
  initial begin
    int unsigned s;
    if (!$value$plusargs("seed=%d", s))
      s = 1;
    void'($urandom(s * 977 + 11));
    forever begin
      @(posedge clk_noc);
      sample_edge();
      #(DRIVE_DELAY_NS);
      drive_edge();
    end
  end

  bit ar_taken;
  bit r_taken;

  task automatic sample_edge();
    logic [61:0] ar_payload;

    cycle++;
    armed_edges = (checks_armed && rst_noc_n && rst_swc_n) ? armed_edges + 1 : armed_edges;
    ar_taken   = (arvalid === 1'b1) && arready;
    r_taken    = rvalid && (rready === 1'b1);
    ar_payload = {araddr, arid, arlen, arsize, arburst, arcache, arprot};
    running_edges = rst_noc_n ? running_edges + 1 : 0;

    // Nothing is checked or taken while the interconnect port is in reset
    if (!rst_noc_n) begin
      ar_last = ar_payload;
      return;
    end

    if (!checks_armed) begin
      ar_last = ar_payload;
      return;
    end

    if (armed_edges > 8 && ($isunknown(arvalid) || $isunknown(rready)))
      report_error("AXI: axi_arvalid or axi_rready unknown after reset");

    // axi_rready is 1 whenever rst_noc_n has been released, rst_swc_n or not
    if (running_edges > 4 && rready !== 1'b1)
      report_error($sformatf("AXI: axi_rready is %b %0d clk_noc cycles after rst_noc_n, rst_swc_n %b, %0d bursts outstanding (%0d older epochs)",
                             rready, running_edges - 1, rst_swc_n, bursts.size(), axi_stale));

    // No new address while rst_swc_n is asserted
    if (!rst_swc_n && arvalid === 1'b1 && !presented_at_fall && !ar_taken)
      report_error($sformatf("AXI: address %h presented while rst_swc_n is asserted", araddr));
    if (arvalid !== 1'b1)
      presented_at_fall = 0;

    // Address held until accepted, also under rst_swc_n alone
    if (ar_stalled) begin
      if (arvalid !== 1'b1)
        report_error("AXI: axi_arvalid fell before axi_arready");
      else if (ar_payload !== ar_held)
        report_error($sformatf("AXI: address channel changed while stalled, araddr %h arid %0d to %h %0d",
                               ar_held[61:22], ar_held[21:20], araddr, arid));
    end
    ar_stalled = (arvalid === 1'b1) && !arready;
    ar_held    = ar_payload;

    // Between addresses the address channel holds the last one presented
    if (arvalid !== 1'b1 && ar_payload !== ar_last)
      report_error($sformatf("AXI: address channel changed with axi_arvalid low, araddr %h arid %0d to %h %0d",
                             ar_last[61:22], ar_last[21:20], araddr, arid));
    ar_last = ar_payload;

    // Read data held until taken, in burst order per ID
    if (r_stalled && (rvalid !== 1'b1 || {rdata, rid, rresp, rlast} !== r_held))
      report_error("AXI: model changed a read beat before axi_rready");
    r_stalled = rvalid && (rready !== 1'b1);
    r_held    = {rdata, rid, rresp, rlast};
    if (ar_taken)
      monitor_bursts[arid]++;
    if (r_taken) begin
      if (monitor_bursts[rid] == 0)
        report_error($sformatf("AXI: read beat of ID %0d with no burst of it outstanding", rid));
      monitor_beats[rid]++;
      if (rlast !== (monitor_beats[rid] == 16))
        report_error($sformatf("AXI: rlast %b on beat %0d of a burst of ID %0d", rlast, monitor_beats[rid], rid));
      if (rlast) begin
        monitor_bursts[rid] = (monitor_bursts[rid] > 0) ? monitor_bursts[rid] - 1 : 0;
        monitor_beats[rid]  = 0;
      end
      if (!rst_swc_n)
        axi_beats_in_swc_reset++;
    end

    if (ar_taken)
      take_address();

    if (r_taken && current >= 0) begin
      bursts[current].beats_sent++;
      axi_beats_delivered++;
      if (bursts[current].poisoned)
        axi_poisoned_beats++;
      axi_current_beat = bursts[current].beats_sent;
      if (bursts[current].beats_sent == 16) begin
        if (!bursts[current].stale)
          axi_returned_bursts[longint'(bursts[current].address)] = 1;
        bursts.delete(current);
        current = -1;
      end
    end

    // Holds the bursts of the current epoch, but for the one returning
    if (axi_hold_request) begin
      axi_hold_request = 0;
      foreach (bursts[i])
        if (i != current && !bursts[i].stale)
          bursts[i].held = 1;
    end
    if (axi_release_request) begin
      axi_release_request = 0;
      foreach (bursts[i])
        bursts[i].held = 0;
    end
    update_counts();
  endtask

  task automatic drive_edge();
    if (!rst_noc_n) begin
      arready = 1'b0;
      rvalid  = 1'b0;
      rlast   = 1'b0;
      return;
    end
    arready = random_percent(axi_arready_percent);

    if (rvalid && !r_taken && current >= 0) begin
      present(current);
      return;
    end

    rvalid = 1'b0;
    rlast  = 1'b0;
    if (current < 0)
      current = next_burst(-1);
    else if (random_percent(axi_interleave_percent))
      current = next_burst(current);
    if (current >= 0 && random_percent(axi_rvalid_percent))
      present(current);
  endtask

endmodule
