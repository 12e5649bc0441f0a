// ============================================================================
// swc_top_refetch_tb.sv
// Column fetches stopped by rst_noc_n and fetched again
// ============================================================================

module swc_top_refetch_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import swc_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real  swc_period  = 1.0;
  real  noc_period  = 1.876;
  real  ahb_period  = 5.0;

  logic       clk_swc  = 1'b0;
  logic [7:0] clk_core = 8'h00;
  logic       clk_noc  = 1'b0;
  logic       hclk     = 1'b0;

  // Each clk_coreN toggles on the statement that raises clk_swc, so the two
  // stay edge aligned with no delta cycle between them.
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      swc_period = period;
    forever begin
      #(swc_period / 2.0);
      clk_swc  = 1'b1;
      clk_core = ~clk_core;
      #(swc_period / 2.0);
      clk_swc  = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever #(noc_period / 2.0) clk_noc = ~clk_noc;
  end

  initial begin
    #0.7;
    forever #(ahb_period / 2.0) hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic       rst_swc_n    = 1'b1;
  logic       rst_noc_n    = 1'b1;
  logic       hresetn      = 1'b1;
  logic [7:0] rst_core_n   = 8'hFF;
  logic       checks_armed = 1'b0;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic [7:0]   desc_valid;
  logic [7:0]   desc_ready;
  logic [47:0]  desc       [8];
  logic [7:0]   data_valid;
  logic [7:0]   data_ready;
  logic [127:0] data       [8];
  logic [7:0]   data_last;
  logic [7:0]   data_error;
  logic [5:0]   area_ready [8];

  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [1:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;

  logic         scan_en = 1'b0;
  logic [55:0]  scan_in = '0;
  logic [55:0]  scan_out;

  assign hready = hreadyout;

  swc_top dut (
    .clk_swc       (clk_swc),
    .rst_swc_n     (rst_swc_n),
    .clk_noc       (clk_noc),
    .rst_noc_n     (rst_noc_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .clk_core0     (clk_core[0]),
    .rst_core0_n   (rst_core_n[0]),
    .clk_core1     (clk_core[1]),
    .rst_core1_n   (rst_core_n[1]),
    .clk_core2     (clk_core[2]),
    .rst_core2_n   (rst_core_n[2]),
    .clk_core3     (clk_core[3]),
    .rst_core3_n   (rst_core_n[3]),
    .clk_core4     (clk_core[4]),
    .rst_core4_n   (rst_core_n[4]),
    .clk_core5     (clk_core[5]),
    .rst_core5_n   (rst_core_n[5]),
    .clk_core6     (clk_core[6]),
    .rst_core6_n   (rst_core_n[6]),
    .clk_core7     (clk_core[7]),
    .rst_core7_n   (rst_core_n[7]),
    .c0_desc_valid (desc_valid[0]),
    .c0_desc_ready (desc_ready[0]),
    .c0_desc       (desc[0]),
    .c0_data_valid (data_valid[0]),
    .c0_data_ready (data_ready[0]),
    .c0_data       (data[0]),
    .c0_data_last  (data_last[0]),
    .c0_data_error (data_error[0]),
    .c0_area_ready (area_ready[0]),
    .c1_desc_valid (desc_valid[1]),
    .c1_desc_ready (desc_ready[1]),
    .c1_desc       (desc[1]),
    .c1_data_valid (data_valid[1]),
    .c1_data_ready (data_ready[1]),
    .c1_data       (data[1]),
    .c1_data_last  (data_last[1]),
    .c1_data_error (data_error[1]),
    .c1_area_ready (area_ready[1]),
    .c2_desc_valid (desc_valid[2]),
    .c2_desc_ready (desc_ready[2]),
    .c2_desc       (desc[2]),
    .c2_data_valid (data_valid[2]),
    .c2_data_ready (data_ready[2]),
    .c2_data       (data[2]),
    .c2_data_last  (data_last[2]),
    .c2_data_error (data_error[2]),
    .c2_area_ready (area_ready[2]),
    .c3_desc_valid (desc_valid[3]),
    .c3_desc_ready (desc_ready[3]),
    .c3_desc       (desc[3]),
    .c3_data_valid (data_valid[3]),
    .c3_data_ready (data_ready[3]),
    .c3_data       (data[3]),
    .c3_data_last  (data_last[3]),
    .c3_data_error (data_error[3]),
    .c3_area_ready (area_ready[3]),
    .c4_desc_valid (desc_valid[4]),
    .c4_desc_ready (desc_ready[4]),
    .c4_desc       (desc[4]),
    .c4_data_valid (data_valid[4]),
    .c4_data_ready (data_ready[4]),
    .c4_data       (data[4]),
    .c4_data_last  (data_last[4]),
    .c4_data_error (data_error[4]),
    .c4_area_ready (area_ready[4]),
    .c5_desc_valid (desc_valid[5]),
    .c5_desc_ready (desc_ready[5]),
    .c5_desc       (desc[5]),
    .c5_data_valid (data_valid[5]),
    .c5_data_ready (data_ready[5]),
    .c5_data       (data[5]),
    .c5_data_last  (data_last[5]),
    .c5_data_error (data_error[5]),
    .c5_area_ready (area_ready[5]),
    .c6_desc_valid (desc_valid[6]),
    .c6_desc_ready (desc_ready[6]),
    .c6_desc       (desc[6]),
    .c6_data_valid (data_valid[6]),
    .c6_data_ready (data_ready[6]),
    .c6_data       (data[6]),
    .c6_data_last  (data_last[6]),
    .c6_data_error (data_error[6]),
    .c6_area_ready (area_ready[6]),
    .c7_desc_valid (desc_valid[7]),
    .c7_desc_ready (desc_ready[7]),
    .c7_desc       (desc[7]),
    .c7_data_valid (data_valid[7]),
    .c7_data_ready (data_ready[7]),
    .c7_data       (data[7]),
    .c7_data_last  (data_last[7]),
    .c7_data_error (data_error[7]),
    .c7_area_ready (area_ready[7]),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Agents
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < 8; p++) begin : g_core
    swc_core_agent #(.PORT(p)) u_core (
      .clk_core     (clk_core[p]),
      .rst_core_n   (rst_core_n[p]),
      .rst_swc_n    (rst_swc_n),
      .checks_armed (checks_armed),
      .desc_valid   (desc_valid[p]),
      .desc_ready   (desc_ready[p]),
      .desc         (desc[p]),
      .data_valid   (data_valid[p]),
      .data_ready   (data_ready[p]),
      .data         (data[p]),
      .data_last    (data_last[p]),
      .data_error   (data_error[p]),
      .area_ready   (area_ready[p])
    );
  end

  swc_axi_slave u_axi (
    .clk_noc      (clk_noc),
    .rst_noc_n    (rst_noc_n),
    .rst_swc_n    (rst_swc_n),
    .checks_armed (checks_armed),
    .arvalid      (axi_arvalid),
    .arready      (axi_arready),
    .araddr       (axi_araddr),
    .arid         (axi_arid),
    .arlen        (axi_arlen),
    .arsize       (axi_arsize),
    .arburst      (axi_arburst),
    .arcache      (axi_arcache),
    .arprot       (axi_arprot),
    .rvalid       (axi_rvalid),
    .rready       (axi_rready),
    .rdata        (axi_rdata),
    .rid          (axi_rid),
    .rresp        (axi_rresp),
    .rlast        (axi_rlast)
  );

  swc_ahb_master u_ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .checks_armed (checks_armed),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hresp        (hresp)
  );

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------
  real watchdog_ns = 100000.0;

  task automatic finish_run();
    for (int p = 0; p < 8; p++)
      if (outstanding[p] != 0 || send_queue[p].size() != 0)
        report_error($sformatf("end: port %0d has %0d blocks outstanding and %0d descriptors queued",
                               p, outstanding[p], send_queue[p].size()));
    $display("%t end of refetch: %0d blocks, %0d bursts, %0d dropped by rst_noc_n, %0d AHB accesses",
             $realtime, blocks_done.sum(), axi_bursts_issued, axi_dropped_bursts, ahb_completed);
    report_summary();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d check failures)", error_count);
    $finish;
  endtask

  initial
    forever begin
      #10.0;
      print_errors();
    end

  initial begin
    #1.0;
    while ($realtime < watchdog_ns)
      #100.0;
    report_error($sformatf("watchdog: refetch still running at %0.0f ns", $realtime));
    finish_run();
  end

  // A failed step leaves nothing that later steps could check
  task automatic stop_run(string message);
    report_error(message);
    finish_run();
    forever @(posedge clk_swc);
  endtask

  // --------------------------------------------------------------------------
  // AHB accesses
  // --------------------------------------------------------------------------
  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] value,
                            output logic [31:0] read_value);
    ahb_response_t response;
    int            cycles;
    ahb_requests.push_back('{write: write, address: address, size: 3'd2, data: value});
    cycles = 0;
    while (ahb_responses.size() == 0) begin
      @(posedge hclk);
      cycles++;
      if (cycles > 400)
        stop_run($sformatf("AHB: access to %h not complete after 400 hclk cycles", address));
    end
    response   = ahb_responses.pop_front();
    read_value = response.data;
    if (response.aborted || response.error)
      report_error($sformatf("AHB: %s of %h ended with %s", write ? "write" : "read", address,
                             response.aborted ? "an abort" : "ERROR"));
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] ignored;
    ahb_access(1, address, value, ignored);
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] want, string what);
    logic [31:0] value;
    ahb_access(0, address, 32'd0, value);
    if (value !== want)
      report_error($sformatf("%s: register %h reads %h, expected %h", what, address, value, want));
  endtask

  // --------------------------------------------------------------------------
  // Resets and set-up
  // --------------------------------------------------------------------------
  task automatic power_on();
    for (int p = 0; p < 8; p++) begin
      ready_percent[p]      = 100;
      generator_mode[p]     = MODE_QUEUE;
      generator_blocks[p]   = 0;
      outstanding[p]        = 0;
      positions_accepted[p] = 0;
    end

    #0.2;
    rst_swc_n  = 1'b0;
    rst_noc_n  = 1'b0;
    hresetn    = 1'b0;
    rst_core_n = 8'h00;
    #10.0;
    checks_armed = 1'b1;
    #30.0;
    rst_swc_n  = 1'b1;
    rst_noc_n  = 1'b1;
    hresetn    = 1'b1;
    rst_core_n = 8'hFF;
    repeat (20) @(posedge clk_swc);
  endtask

  task automatic pulse_noc_reset();
    #(RESET_SKEW_NS);
    rst_noc_n = 1'b0;
    #(RESET_NOC_NS);
    rst_noc_n = 1'b1;
  endtask

  task automatic pulse_core_reset(int p);
    #(RESET_SKEW_NS);
    rst_core_n[p] = 1'b0;
    #(RESET_CORE_NS);
    rst_core_n[p] = 1'b1;
  endtask

  task automatic program_registers();
    strip_pitch = 32'd69 << 8;
    for (int i = 0; i < NUM_PICTURES; i++)
      set_picture_base(i, 40'h01_0000_0000 + 40'(i) * 40'h00_4000_0000);
    ahb_write(REG_STRIP_PITCH, strip_pitch);
    for (int i = 0; i < NUM_PICTURES; i++) begin
      ahb_write(REG_PIC_BASE_LO + 12'(8 * i), picture_base[i][31:0]);
      ahb_write(REG_PIC_BASE_HI + 12'(8 * i), {24'd0, picture_base[i][39:32]});
    end
    ahb_write(REG_CTRL, 32'd1);
  endtask

  // --------------------------------------------------------------------------
  // Column fetches seen on AXI
  // --------------------------------------------------------------------------
  // Every wait samples just after a clk_noc edge, once the AXI model has
  // taken that edge's address and beat.
  localparam real SAMPLE_DELAY_NS = 0.05;

  // Column fetches already checked, of those the AXI model recorded
  int columns_seen = 0;

  // The start of a fetch must come within START_LIMIT clk_noc cycles of the
  // end of the previous one or of a reset, and a whole fetch within
  // FETCH_LIMIT cycles.
  localparam int START_LIMIT = 1000;
  localparam int FETCH_LIMIT = 2000;

  // Waits for the next column fetch and checks that it reads the given column
  task automatic expect_column_start(int p, int pic, int strip, int ty, int k, int limit, string what);
    logic [39:0] want;
    int          cycles;
    want   = column_address(pic, strip, ty);
    cycles = 0;
    while (axi_column_address.size() <= columns_seen) begin
      if (cycles >= limit)
        stop_run($sformatf("port %0d column %0d: %s did not start within %0d clk_noc cycles",
                           p, k, what, limit));
      @(posedge clk_noc);
      #(SAMPLE_DELAY_NS);
      cycles++;
    end
    if (axi_column_address[columns_seen] !== want) begin
      int found;
      found = -1;
      for (int j = 0; j < AREA_COLUMNS; j++)
        if (axi_column_address[columns_seen] == column_address(pic, strip - k + j, ty))
          found = j;
      if (found >= 0)
        stop_run($sformatf("port %0d column %0d: %s reads area column %0d (address %h), expected %h",
                           p, k, what, found, axi_column_address[columns_seen], want));
      else
        stop_run($sformatf("port %0d column %0d: %s reads %h, which is no column of the area, expected %h",
                           p, k, what, axi_column_address[columns_seen], want));
    end
    columns_seen++;
  endtask

  // Beats delivered since the fetch started, and bursts of it outstanding
  task automatic wait_in_flight(int p, int k, int beats, int unsigned beats_at_start);
    int cycles;
    cycles = 0;
    while (axi_beats_delivered - beats_at_start < beats || axi_outstanding - axi_stale == 0) begin
      if (axi_beats_delivered - beats_at_start >= 5 * 16)
        stop_run($sformatf("port %0d column %0d: fetch ended before %0d beats with bursts outstanding",
                           p, k, beats));
      if (cycles >= FETCH_LIMIT)
        stop_run($sformatf("port %0d column %0d: %0d of %0d beats after %0d clk_noc cycles",
                           p, k, axi_beats_delivered - beats_at_start, beats, FETCH_LIMIT));
      @(posedge clk_noc);
      #(SAMPLE_DELAY_NS);
      cycles++;
    end
  endtask

  // Bursts returned before a stop no longer count, so that the column shows
  // as fetched only once its fetch after the stop has returned.
  task automatic forget_column(int pic, int strip, int ty);
    for (int b = 0; b < 5; b++)
      axi_returned_bursts.delete(longint'(column_address(pic, strip, ty) + 40'(256 * b)));
  endtask

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  function automatic bit port_idle(int p);
    return send_queue[p].size() == 0 && !offering[p] && outstanding[p] == 0;
  endfunction

  task automatic wait_port_idle(int p, int limit);
    int cycles;
    cycles = 0;
    while (!port_idle(p)) begin
      if (cycles >= limit)
        stop_run($sformatf("port %0d: area read not done after %0d cycles (%0d blocks outstanding)",
                           p, limit, outstanding[p]));
      @(posedge clk_swc);
      cycles++;
    end
  endtask

  task automatic wait_area(int p, int limit);
    int cycles;
    cycles = 0;
    while (area_ready[p] !== 6'h3F) begin
      if (cycles >= limit)
        stop_run($sformatf("port %0d: area_ready %b after %0d cycles, expected 111111",
                           p, area_ready[p], limit));
      @(posedge clk_swc);
      cycles++;
    end
  endtask

  // Four blocks that cover the area
  task automatic read_area(int p);
    send_queue[p].push_back(block_descriptor(0,  0,  64, 64));
    send_queue[p].push_back(block_descriptor(64, 0,  32, 64));
    send_queue[p].push_back(block_descriptor(0,  64, 64, 16));
    send_queue[p].push_back(block_descriptor(64, 64, 32, 16));
  endtask

  // ==========================================================================
  // One stop in every column of every port
  // ==========================================================================
  // Port p's tx gives (4tx mod 6) = 0, 4 or 2 as p mod 3 is 0, 1 or 2, so
  // the area starts at another slot from port to port and every slot of
  // every port still has one stop.
  // The stop point moves through the fetch from port to port, from the
  // first burst's address up to the last burst's beats.
  task automatic refetch_port(int p);
    int          pic;
    int          tx;
    int          ty;
    int          strip;
    int          stop_beat;
    int unsigned beats_at_start;
    int unsigned dropped;
    string       stop_beats;

    pic        = p % NUM_PICTURES;
    stop_beats = "";
    tx         = 6 + 15 * p + p % 3;
    ty         = p + 1;
    send_queue[p].push_back(position_descriptor(pic, tx, ty));

    for (int k = 0; k < AREA_COLUMNS; k++) begin
      strip = 4 * tx + k;

      // First fetch of column k, after the whole of column k - 1
      expect_column_start(p, pic, strip, ty, k, (k == 0) ? FETCH_LIMIT : FETCH_LIMIT + START_LIMIT,
                          "first fetch");
      if (k > 0 && !column_returned(pic, strip - 1, ty))
        report_error($sformatf("port %0d column %0d: fetch started before the fetch of column %0d after rst_noc_n returned",
                               p, k, k - 1));
      beats_at_start = axi_beats_delivered;

      // Stop while bursts are outstanding
      stop_beat  = (16 * k + 7 * p) % 80;
      stop_beats = {stop_beats, (k == 0) ? "" : " ", $sformatf("%0d", stop_beat)};
      wait_in_flight(p, k, stop_beat, beats_at_start);
      dropped = axi_dropped_bursts;
      pulse_noc_reset();
      if (axi_dropped_bursts == dropped)
        report_error($sformatf("port %0d column %0d: no burst outstanding at rst_noc_n", p, k));
      forget_column(pic, strip, ty);

      // The next fetch is the same column
      expect_column_start(p, pic, strip, ty, k, START_LIMIT, "first fetch after rst_noc_n");
    end

    // All six columns fetched to their end and counted once each
    wait_area(p, FETCH_LIMIT);
    for (int k = 0; k < AREA_COLUMNS; k++)
      if (!column_returned(pic, 4 * tx + k, ty))
        report_error($sformatf("port %0d column %0d: area_ready shows it valid, but not all its bursts returned after rst_noc_n",
                               p, k));
    ahb_expect(REG_REFILL_COUNT, 32'(6 * (p + 1)),
               $sformatf("port %0d: REFILL_COUNT after %0d stopped fetches", p, 6 * (p + 1)));
    $display("%t port %0d: six columns stopped at beats %s and fetched again", $realtime, p, stop_beats);
    ahb_expect(REG_POSITION + 12'(4 * p), {1'b1, 15'd0, 2'(pic), 7'(ty), 7'(tx)},
               $sformatf("port %0d: POSITION", p));

    // Area read through the core port, checked against the memory image
    read_area(p);
    wait_port_idle(p, 20000);
    if (axi_column_address.size() != columns_seen)
      report_error($sformatf("port %0d: %0d more column fetches after the area was complete",
                             p, axi_column_address.size() - columns_seen));

    // The port then holds no position, so the next port's columns are alone
    pulse_core_reset(p);
    repeat (20) @(posedge clk_swc);
    ahb_expect(REG_POSITION + 12'(4 * p), 32'd0, $sformatf("port %0d: POSITION after rst_core%0d_n", p, p));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int unsigned s;
    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("seed=%d", s))
      seed = s;
    void'($urandom(seed));

    // Every burst returns 20 to 40 clk_noc cycles after its address, so a
    // stop at the first address still finds the whole column outstanding.
    axi_latency_min        = 20;
    axi_latency_max        = 40;
    axi_interleave_percent = 0;

    power_on();
    program_registers();
    for (int p = 0; p < NUM_PORTS; p++)
      refetch_port(p);
    ahb_expect(REG_STATUS, 32'd0, "end: STATUS");
    repeat (50) @(posedge clk_swc);
    finish_run();
  end

endmodule
