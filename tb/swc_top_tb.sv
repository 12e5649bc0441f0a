// ============================================================================
// swc_top_tb.sv
// Self-checking top-level testbench of the search-window cache
// ============================================================================

module swc_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import swc_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real  swc_period  = 1.0;
  real  core_period = 2.0;
  real  noc_period  = 1.876;
  real  ahb_period  = 5.0;

  logic       clk_swc  = 1'b0;
  logic [7:0] clk_core = 8'h00;
  logic       clk_noc  = 1'b0;
  logic       hclk     = 1'b0;

  // Each clk_coreN toggles on the same statement as the rising clk_swc, so
  // the two are edge-aligned with no delta cycle between them.
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      swc_period = period;
    core_period = 2.0 * swc_period;
    forever begin
      #(swc_period / 2.0);
      clk_swc = 1'b1;
      clk_core = ~clk_core;
      #(swc_period / 2.0);
      clk_swc = 1'b0;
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
  // Cycle count
  // --------------------------------------------------------------------------
  longint unsigned swc_cycle_count = 0;

  always @(posedge clk_swc)
    swc_cycle_count++;

  // --------------------------------------------------------------------------
  // Waits
  // --------------------------------------------------------------------------
  task automatic swc_cycles(int count);
    repeat (count) @(posedge clk_swc);
  endtask

  function automatic bit port_idle(int p);
    if (send_queue[p].size() != 0 || offering[p] || outstanding[p] != 0)
      return 0;
    if (generator_mode[p] == MODE_WORKLOAD)
      return 0;
    if (generator_mode[p] == MODE_RANDOM && generator_blocks[p] != 0)
      return 0;
    return 1;
  endfunction

  task automatic wait_idle(logic [7:0] ports, int limit, string what);
    int cycles;
    bit idle;
    cycles = 0;
    forever begin
      idle = 1;
      for (int p = 0; p < 8; p++)
        if (ports[p] && !port_idle(p))
          idle = 0;
      if (idle)
        return;
      if (cycles >= limit) begin
        for (int p = 0; p < 8; p++)
          if (ports[p] && !port_idle(p))
            report_error($sformatf("%s: port %0d not idle after %0d cycles (%0d blocks outstanding, %0d queued, area_ready %b)",
                                   what, p, limit, outstanding[p], send_queue[p].size(), area_ready[p]));
        return;
      end
      @(posedge clk_swc);
      cycles++;
    end
  endtask

  task automatic wait_area(int p, logic [5:0] mask, int limit, string what);
    int cycles;
    cycles = 0;
    while ((area_ready[p] & mask) !== mask) begin
      if (cycles >= limit) begin
        report_error($sformatf("%s: port %0d area_ready %b, columns %b not valid after %0d cycles",
                               what, p, area_ready[p], mask, limit));
        return;
      end
      @(posedge clk_swc);
      cycles++;
    end
  endtask

  // After a move the area bits show the old area until the port has sent
  // the new position, which follows the return of every earlier read.
  task automatic wait_moved_area(int p, logic [5:0] mask, int limit, string what);
    wait_idle(8'(1 << p), limit, what);
    swc_cycles(60);
    wait_area(p, mask, limit, what);
  endtask

  // First cycle in which every area is valid at once
  task automatic wait_all_areas(int limit, string what);
    int  cycles;
    bit  all;
    cycles = 0;
    forever begin
      all = 1;
      for (int p = 0; p < 8; p++)
        if (area_ready[p] !== 6'h3F)
          all = 0;
      if (all)
        return;
      if (cycles >= limit) begin
        report_error($sformatf("%s: areas not all valid after %0d cycles", what, limit));
        return;
      end
      @(posedge clk_swc);
      cycles++;
    end
  endtask

  task automatic wait_areas(logic [7:0] ports, int limit, string what);
    for (int p = 0; p < 8; p++)
      if (ports[p])
        wait_area(p, 6'h3F, limit, what);
  endtask

  // Waits until the AXI model has a fresh burst part returned
  task automatic wait_burst_beat(int beat, int fresh, int limit, string what);
    int cycles;
    cycles = 0;
    while (!(axi_current_beat == beat && axi_outstanding - axi_stale >= fresh)) begin
      if (cycles >= limit) begin
        report_error($sformatf("%s: no burst with %0d beats returned and %0d outstanding after %0d cycles",
                               what, beat, fresh, limit));
        return;
      end
      @(posedge clk_noc);
      cycles++;
    end
  endtask

  task automatic wait_bursts(int unsigned count, int limit, string what);
    int cycles;
    cycles = 0;
    while (axi_bursts_issued < count) begin
      if (cycles >= limit) begin
        report_error($sformatf("%s: %0d bursts issued, expected %0d within %0d cycles",
                               what, axi_bursts_issued, count, limit));
        return;
      end
      @(posedge clk_swc);
      cycles++;
    end
  endtask

  // Waits until bursts of the current epoch are outstanding at the AXI model
  task automatic wait_fresh_bursts(int count, int limit, string what);
    int cycles;
    cycles = 0;
    while (axi_outstanding - axi_stale < count) begin
      if (cycles >= limit) begin
        report_error($sformatf("%s: %0d bursts of the current epoch outstanding, expected %0d within %0d cycles",
                               what, axi_outstanding - axi_stale, count, limit));
        return;
      end
      @(posedge clk_noc);
      cycles++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Descriptors
  // --------------------------------------------------------------------------
  task automatic send(int p, logic [47:0] d);
    send_queue[p].push_back(d);
  endtask

  task automatic send_position(int p, int pic, int tx, int ty);
    send(p, position_descriptor(pic, tx, ty));
  endtask

  // Four blocks that cover the whole area
  task automatic read_area(int p);
    send(p, block_descriptor(0,  0,  64, 64));
    send(p, block_descriptor(64, 0,  32, 64));
    send(p, block_descriptor(0,  64, 64, 16));
    send(p, block_descriptor(64, 64, 32, 16));
  endtask

  // Bank reads of read_area: rows of 8 and 4 words, 80 rows each
  localparam int AREA_READS = 80 * (8 + 4);

  task automatic start_traffic(logic [7:0] ports, int blocks);
    for (int p = 0; p < 8; p++)
      if (ports[p]) begin
        generator_blocks[p] = blocks;
        generator_mode[p]   = MODE_RANDOM;
      end
  endtask

  task automatic area_traffic_only();
    random_position_percent = 0;
    random_reserved_percent = 0;
    random_outside_percent  = 0;
  endtask

  // --------------------------------------------------------------------------
  // AHB accesses
  // --------------------------------------------------------------------------
  task automatic ahb_access(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] value,
                            output ahb_response_t response);
    ahb_request_t request;
    int           cycles;
    request.write   = write;
    request.address = address;
    request.size    = size;
    request.data    = value;
    ahb_requests.push_back(request);
    cycles = 0;
    while (ahb_responses.size() == 0) begin
      @(posedge hclk);
      cycles++;
      if (cycles > 400) begin
        report_error($sformatf("AHB: access to %h not complete after 400 hclk cycles", address));
        ahb_requests.delete();
        response         = '{default: 0};
        response.aborted = 1;
        return;
      end
    end
    response = ahb_responses.pop_front();
  endtask

  // Queues accesses back to back and collects their responses
  task automatic ahb_push(bit write, logic [11:0] address, logic [31:0] value);
    ahb_requests.push_back('{write: write, address: address, size: 3'd2, data: value});
  endtask

  task automatic ahb_collect(int count, output ahb_response_t responses [$]);
    int cycles;
    cycles = 0;
    responses.delete();
    while (ahb_responses.size() < count && cycles < 400) begin
      @(posedge hclk);
      cycles++;
    end
    if (ahb_responses.size() < count)
      report_error($sformatf("AHB: %0d of %0d accesses complete after 400 hclk cycles",
                             ahb_responses.size(), count));
    while (ahb_responses.size() > 0)
      responses.push_back(ahb_responses.pop_front());
    while (responses.size() < count)
      responses.push_back('{data: 32'd0, error: 1'b0, aborted: 1'b1});
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] value, bit expect_error = 0);
    ahb_response_t response;
    ahb_access(1, address, 3'd2, value, response);
    if (response.aborted)
      report_error($sformatf("AHB: write to %h aborted", address));
    else if (response.error != expect_error)
      report_error($sformatf("AHB: write to %h gave %s, expected %s", address,
                             response.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] value, input bit expect_error = 0);
    ahb_response_t response;
    ahb_access(0, address, 3'd2, 32'd0, response);
    value = response.data;
    if (response.aborted)
      report_error($sformatf("AHB: read of %h aborted", address));
    else if (response.error != expect_error)
      report_error($sformatf("AHB: read of %h gave %s, expected %s", address,
                             response.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] want, string what,
                            logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (want & mask))
      report_error($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address,
                             value, want, mask));
  endtask

  task automatic ahb_status_busy_read(output bit busy);
    logic [31:0] value;
    ahb_read(REG_STATUS, value);
    busy = (value & STATUS_REFILL_BUSY) != 0;
  endtask

  task automatic wait_refill_idle(string what);
    bit busy;
    busy = 1;
    for (int i = 0; i < 200 && busy; i++) begin
      swc_cycles(20);
      ahb_status_busy_read(busy);
    end
    if (busy)
      report_error($sformatf("%s: STATUS.REFILL_BUSY still 1", what));
  endtask

  function automatic logic [31:0] position_value(int pic, int tx, int ty);
    return {1'b1, 15'd0, 2'(pic), 7'(ty), 7'(tx)};
  endfunction

  function automatic logic [31:0] error_column_value(int p, int pic, int strip, int ty);
    return {1'b1, 10'd0, 3'(p), 2'(pic), 7'(ty), 9'(strip)};
  endfunction

  // Marks a column of the next position that port p is sent as failing
  task automatic expect_failed_column(int p, int pic, int strip, int ty);
    failed_columns[p].push_back('{tag: column_tag(pic, strip, ty), position: int'(positions_accepted[p]) + 1});
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  task automatic set_layout(bit random_bases);
    strip_pitch = 32'd69 << 8;
    for (int i = 0; i < NUM_PICTURES; i++)
      if (random_bases)
        set_picture_base(i, {8'($urandom), 24'($urandom), 8'h00});
      else
        set_picture_base(i, 40'h01_0000_0000 + 40'(i) * 40'h00_4000_0000);
  endtask

  task automatic program_registers(bit enable);
    ahb_write(REG_STRIP_PITCH, strip_pitch);
    for (int i = 0; i < NUM_PICTURES; i++) begin
      ahb_write(REG_PIC_BASE_LO + 12'(8 * i), picture_base[i][31:0]);
      ahb_write(REG_PIC_BASE_HI + 12'(8 * i), {24'd0, picture_base[i][39:32]});
    end
    ahb_write(REG_CTRL, {31'd0, enable});
  endtask

  task automatic expect_defaults(string what);
    ahb_expect(REG_ID,           ID_VALUE, what);
    ahb_expect(REG_CTRL,         32'd0,    what);
    ahb_expect(REG_STATUS,       32'd0,    what, STATUS_AXI_ERROR);
    ahb_expect(REG_ERR_COLUMN,   32'd0,    what);
    ahb_expect(REG_STRIP_PITCH,  32'd0,    what);
    for (int i = 0; i < NUM_PICTURES; i++) begin
      ahb_expect(REG_PIC_BASE_LO + 12'(8 * i), 32'd0, what);
      ahb_expect(REG_PIC_BASE_HI + 12'(8 * i), 32'd0, what);
    end
  endtask

  task automatic expect_programmed(string what);
    ahb_expect(REG_STRIP_PITCH, strip_pitch, what);
    for (int i = 0; i < NUM_PICTURES; i++) begin
      ahb_expect(REG_PIC_BASE_LO + 12'(8 * i), picture_base[i][31:0] & MASK_BASE_LO, what);
      ahb_expect(REG_PIC_BASE_HI + 12'(8 * i), {24'd0, picture_base[i][39:32]}, what);
    end
  endtask

  // READ_COUNT once every read has returned, and a READ_PEAK within what
  // the reading ports can issue at one read a cycle each
  task automatic expect_read_count(int reads, int ports, string what);
    logic [31:0] peak;
    ahb_expect(REG_READ_COUNT, 32'(reads), what);
    ahb_read(REG_READ_PEAK, peak);
    if (peak == 0 || peak > ports * PEAK_WINDOW)
      report_error($sformatf("%s: READ_PEAK %0d after %0d reads by %0d ports", what, peak, reads, ports));
  endtask

  task automatic expect_read_counters_clear(string what);
    ahb_expect(REG_READ_COUNT, 32'd0, what);
    ahb_expect(REG_READ_PEAK, 32'd0, what);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic power_on();
    for (int p = 0; p < 8; p++) begin
      ready_percent[p]    = 100;
      generator_mode[p]   = MODE_QUEUE;
      generator_blocks[p] = 0;
      outstanding[p]      = 0;
      blocks_done[p]      = 0;
      error_beats[p]      = 0;
      beats_taken[p]      = 0;
      stale_beats[p]      = 0;
      offering[p]         = 0;
      positions_accepted[p] = 0;
    end
    for (int i = 0; i < NUM_PICTURES; i++) begin
      picture_base[i] = '0;
      base_history[i].delete();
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
    swc_cycles(20);
  endtask

  task automatic pulse_swc_reset(real length = RESET_SWC_NS);
    #(RESET_SKEW_NS);
    rst_swc_n = 1'b0;
    #(length);
    rst_swc_n = 1'b1;
  endtask

  task automatic pulse_noc_reset(real length = RESET_NOC_NS);
    #(RESET_SKEW_NS);
    rst_noc_n = 1'b0;
    #(length);
    rst_noc_n = 1'b1;
  endtask

  task automatic pulse_ahb_reset(real length = RESET_AHB_NS);
    #(RESET_SKEW_NS);
    hresetn = 1'b0;
    #(length);
    hresetn = 1'b1;
  endtask

  task automatic pulse_core_reset(int p, real length = RESET_CORE_NS);
    #(RESET_SKEW_NS);
    rst_core_n[p] = 1'b0;
    #(length);
    rst_core_n[p] = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Start of every run
  // --------------------------------------------------------------------------
  task automatic standard_start(bit random_bases, logic [7:0] ports);
    set_layout(random_bases);
    program_registers(1);
    for (int p = 0; p < 8; p++)
      if (ports[p])
        send_position(p, p % NUM_PICTURES, 10 + p, p + 1);
    wait_areas(ports, 20000, "initial fill");
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================
  // The first fill serves the ports in turn, and each port in area order
  task automatic check_refill_order();
    int fetched [8];
    int port;
    int column;
    foreach (fetched[p])
      fetched[p] = 0;
    for (int i = 0; i < 8 * AREA_COLUMNS && i < axi_column_address.size(); i++) begin
      port = -1;
      for (int p = 0; p < 8; p++)
        for (int k = 0; k < AREA_COLUMNS; k++)
          if (axi_column_address[i] == column_address(0, 4 * (16 - 2 * p) + k, p + 1)) begin
            port   = p;
            column = k;
          end
      if (port < 0) begin
        report_error($sformatf("workload: column fetch at %h belongs to no area", axi_column_address[i]));
        continue;
      end
      if (column != fetched[port])
        report_error($sformatf("workload: port %0d fetched area column %0d as its column %0d",
                               port, column, fetched[port]));
      for (int q = 0; q < 8; q++)
        if (fetched[q] < fetched[port] - 1 && fetched[q] < AREA_COLUMNS)
          report_error($sformatf("workload: port %0d fetched its column %0d while port %0d had %0d",
                                 port, fetched[port], q, fetched[q]));
      fetched[port]++;
    end
  endtask

  // One read of READ_COUNT, with the delivered-row count and the cycle on
  // either side of it, since the register samples somewhere in between
  typedef struct {
    logic [31:0]     count;
    longint unsigned rows_before;
    longint unsigned rows_after;
    longint unsigned cycle;
  } count_sample_t;

  task automatic sample_read_count(output count_sample_t sample);
    sample.rows_before = port_reads_total;
    ahb_read(REG_READ_COUNT, sample.count);
    sample.rows_after  = port_reads_total;
    sample.cycle       = swc_cycle_count;
  endtask

  localparam int WORKLOAD_WINDOW_CYCLES = 100000;

  task automatic test_workload();
    count_sample_t   first;
    count_sample_t   last;
    logic [31:0]     peak;
    logic [31:0]     total;
    longint          reads;
    longint          cycles;
    longint          rows_low;
    longint          rows_high;
    longint          rate;
    longint          slack;

    set_layout(0);
    program_registers(1);
    axi_latency_min = 50;
    axi_latency_max = 56;
    for (int p = 0; p < 8; p++) begin
      send_position(p, 0, 16 - 2 * p, p + 1);
      generator_mode[p] = MODE_WORKLOAD;
    end
    wait_all_areas(30000, "workload fill");
    check_refill_order();

    // Measurement window, bounded by two reads of READ_COUNT. Both reads
    // start at the same phase of clk_swc and hclk, so they sample the
    // register exactly the window's length apart.
    fork
      sample_read_count(first);
      swc_cycles(WORKLOAD_WINDOW_CYCLES);
    join
    sample_read_count(last);
    ahb_read(REG_READ_PEAK, peak);

    reads  = longint'(last.count - first.count);
    cycles = longint'(last.cycle - first.cycle);
    rate   = (reads * 1000 + cycles / 2) / cycles;
    $display("FIGURE port_reads_per_kcycle %0d", rate);
    $display("FIGURE peak_port_reads %0d", (peak + PEAK_WINDOW / 2) / PEAK_WINDOW);
    $display("workload: READ_COUNT rose by %0d in %0d clk_swc cycles, READ_PEAK %0d, %0d bursts",
             reads, cycles, peak, axi_bursts_issued);

    if (peak > PEAK_LIMIT)
      report_error($sformatf("workload: READ_PEAK %0d, at most %0d reads fit in %0d cycles", peak, PEAK_LIMIT,
                             PEAK_WINDOW));
    if (rate > 8000)
      report_error($sformatf("workload: %0d reads per 1000 cycles, eight ports issue at most 8000", rate));

    // The busiest aligned window holds at least the mean of the whole ones
    if (longint'(peak) * cycles < (reads - 2 * PEAK_LIMIT) * PEAK_WINDOW)
      report_error($sformatf("workload: READ_PEAK %0d below the mean of %0d reads in %0d cycles", peak, reads,
                             cycles));

    // Cross-check against the reads that the delivered rows needed, which
    // trail the grants by the reads in flight at either edge of the window
    rows_low  = longint'(last.rows_before - first.rows_after);
    rows_high = longint'(last.rows_after - first.rows_before);
    slack     = 2 * NUM_PORTS * READS_IN_FLIGHT;
    $display("workload: delivered rows needed %0d to %0d reads in the window (cross-check)", rows_low, rows_high);
    if (reads + slack < rows_low || reads > rows_high + slack)
      report_error($sformatf("workload: READ_COUNT rose by %0d, delivered rows needed %0d to %0d reads", reads,
                             rows_low, rows_high));

    for (int p = 0; p < 8; p++)
      generator_mode[p] = MODE_QUEUE;
    wait_idle(8'hFF, 4000, "workload drain");

    // With nothing in flight the register counts exactly the rows' reads
    swc_cycles(20);
    ahb_read(REG_READ_COUNT, total);
    if (total !== 32'(port_reads_total))
      report_error($sformatf("workload: READ_COUNT %0d after the drain, delivered rows needed %0d", total,
                             port_reads_total));
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  task automatic test_random();
    set_layout(1);
    program_registers(1);
    axi_arready_percent = 60;
    axi_rvalid_percent  = 70;
    axi_latency_min     = 2;
    axi_latency_max     = 60;
    axi_interleave_percent  = 30;
    random_position_percent = 3;
    random_reserved_percent = 4;
    random_outside_percent  = 6;

    for (int p = 0; p < 8; p++) begin
      ready_percent[p] = random_range(30, 100);
      if (p % 2 == 0) begin
        send(p, block_descriptor(random_range(0, 80), random_range(0, 60), 16, random_range(1, 8)));
        send(p, reserved_descriptor(2'd3, {$urandom, 14'($urandom)}));
      end
      send(p, position_descriptor(random_range(0, 3), random_range(0, 119), random_range(0, 100),
                                  30'($urandom)));
    end
    start_traffic(8'hFF, 28);

    for (int step = 0; step < 8; step++) begin
      swc_cycles(1500);
      for (int p = 0; p < 8; p++)
        ready_percent[p] = random_range(20, 100);
      axi_arready_percent = random_range(20, 100);
      axi_rvalid_percent  = random_range(30, 100);
    end
    wait_idle(8'hFF, 40000, "random traffic");

    // Blocks that are not served, between blocks of one to three words
    for (int p = 0; p < 8; p++) begin
      ready_percent[p] = 100;
      for (int i = 0; i < 40; i++) begin
        send(p, block_descriptor(8 * (i % 3) + 1, i % 60, (i % 3 == 2) ? 16 : 8, 1 + i % 2));
        send(p, block_descriptor(90, 0, 16, 1));
      end
    end
    wait_idle(8'hFF, 20000, "error blocks between short blocks");
  endtask

  // ==========================================================================
  // Bank conflicts
  // ==========================================================================
  task automatic check_fairness(int unsigned base [8], int blocks, string what);
    int unsigned least;
    int          leader;
    int          cycles;
    leader = -1;
    cycles = 0;
    while (leader < 0 && cycles < 20000) begin
      @(posedge clk_swc);
      cycles++;
      for (int p = 0; p < 8; p++)
        if (blocks_done[p] - base[p] >= blocks)
          leader = p;
    end
    least = blocks;
    for (int p = 0; p < 8; p++)
      if (blocks_done[p] - base[p] < least)
        least = blocks_done[p] - base[p];
    if (least < blocks / 2)
      report_error($sformatf("%s: port %0d finished %0d blocks while another port had only %0d",
                             what, leader, blocks, least));
  endtask

  // A port issues only its oldest pending read whose bank matches its turn,
  // so the beats of a stream of one-word blocks into one bank come exactly
  // one turn period apart, whatever the reorder buffer's pointers are.
  task automatic check_turn_spacing(logic [7:0] ports, int beats, string what);
    real gap;
    int  wrong;
    for (int p = 0; p < 8; p++) begin
      if (!ports[p])
        continue;
      if (beat_times[p].size() != beats)
        report_error($sformatf("%s: port %0d logged %0d beats, expected %0d", what, p,
                               beat_times[p].size(), beats));
      wrong = 0;
      for (int i = 1; i < beat_times[p].size(); i++) begin
        gap = (beat_times[p][i] - beat_times[p][i-1]) / swc_period;
        if (gap < 7.99 || gap > 8.01) begin
          if (wrong == 0)
            report_error($sformatf("%s: port %0d beat %0d came %0.1f clk_swc cycles after the one before, expected 8",
                                   what, p, i, gap));
          wrong++;
        end
      end
      if (wrong > 1)
        report_error($sformatf("%s: port %0d has %0d beats off the turn period", what, p, wrong));
      beat_log_on[p] = 0;
      beat_times[p].delete();
    end
  endtask

  // Issue goes by age alone, so the same reads under the same refill writes
  // return every beat in the same cycle wherever the pointers of the reorder
  // buffer and the descriptor queue stand. In each trial port 0 moves one CTU
  // on, and its refill writes deny reads of ports 1 to 3 in macro 0. A single
  // row of 64 samples at ax = 1 reads banks b to b + 8, so bank class b gets
  // two of every nine reads, backs up and fills the reorder buffer.
  //
  // Each trial starts on a multiple of 3752 clk_swc cycles, which is 469 turn
  // periods and 2000 clk_noc periods, so that the turns and the refill beats
  // fall alike in every trial whatever the earlier phases took. The next trial
  // moves one CTU further, which puts the refill writes 8 banks on, and reads
  // 8 rows further down, which puts the reads 8 banks on as well.
  localparam int POINTER_TRIAL_CYCLES = 3752;
  localparam int POINTER_TRIALS       = 2;
  localparam int POINTER_ROWS         = 56;
  localparam int POINTER_FIRST_ENTRY  = 0;
  localparam int POINTER_STEP         = 1;

  // Reads that bring a port's pointers to the given entry, counting one entry
  // for each read since power-on (no error block is sent before the trials)
  function automatic int reads_to_entry(int p, int entry);
    return (entry + REORDER_ENTRIES - int'(reads_accepted[p] % REORDER_ENTRIES)) % REORDER_ENTRIES;
  endfunction

  task automatic check_pointer_independence();
    realtime         start;
    realtime         reference [8][$];
    longint unsigned slot;
    int unsigned     beats_before;
    int              cycles;
    int              beat;
    int              pad;

    if (swc_period != 1.0 || noc_period != 1.876) begin
      report_error($sformatf("pointer trials: clk_swc %0.3f ns and clk_noc %0.3f ns, the trial spacing needs 1.0 and 1.876",
                             swc_period, noc_period));
      return;
    end
    for (int p = 0; p < 8; p++)
      ready_percent[p] = 100;
    axi_latency_min = 30;
    axi_latency_max = 30;

    // Port 0 starts at tx 6 with no refill running
    send_position(0, 0, 6, 1);
    wait_moved_area(0, 6'h3F, 8000, "pointer trials: start position");
    wait_refill_idle("pointer trials: start");
    slot = swc_cycle_count / POINTER_TRIAL_CYCLES + 1;

    for (int trial = 0; trial < POINTER_TRIALS; trial++) begin
      // Pointers of ports 1 to 3 to this trial's entry
      for (int p = 1; p < 4; p++) begin
        pad = reads_to_entry(p, POINTER_FIRST_ENTRY + trial * POINTER_STEP);
        if (pad != 0)
          send(p, block_descriptor(0, 0, 8, pad));
      end
      wait_idle(8'hFF, 4000, "pointer trials: pointer position");
      if (swc_cycle_count >= slot * POINTER_TRIAL_CYCLES)
        report_error($sformatf("pointer trials: trial %0d not ready by cycle %0d", trial,
                               slot * POINTER_TRIAL_CYCLES));
      while (swc_cycle_count < slot * POINTER_TRIAL_CYCLES)
        @(posedge clk_swc);
      slot++;
      start = $realtime;

      // The reads start with the first beat of port 0's fetch
      beats_before = axi_beats_delivered;
      send_position(0, 0, 7 + trial, 1);
      cycles = 0;
      while (axi_beats_delivered == beats_before && cycles < 2000) begin
        @(posedge clk_swc);
        cycles++;
      end
      if (axi_beats_delivered == beats_before)
        report_error("pointer trials: no refill beat within 2000 cycles of the move");
      for (int p = 1; p < 4; p++) begin
        beat_log_on[p] = 1;
        repeat (POINTER_ROWS)
          send(p, block_descriptor(1, 8 * trial, 64, 1));
      end
      wait_idle(8'hFF, 8000, "pointer trials: reads");
      wait_area(0, 6'h3F, 8000, "pointer trials: move");

      // Same beat times in every trial
      for (int p = 1; p < 4; p++) begin
        if (beat_times[p].size() != 4 * POINTER_ROWS)
          report_error($sformatf("pointer trials: port %0d logged %0d beats in trial %0d, expected %0d", p,
                                 beat_times[p].size(), trial, 4 * POINTER_ROWS));
        if (trial == 0) begin
          foreach (beat_times[p][i])
            reference[p].push_back(beat_times[p][i] - start);
        end
        else begin
          beat = -1;
          foreach (beat_times[p][i])
            if (beat < 0 && (i >= reference[p].size() || beat_times[p][i] - start > reference[p][i] + 0.001
                             || beat_times[p][i] - start < reference[p][i] - 0.001))
              beat = i;
          if (beat >= 0)
            report_error($sformatf("pointer trials: port %0d beat %0d came %0.1f ns after the start in trial %0d, %0.1f ns in trial 0",
                                   p, beat, beat_times[p][beat] - start, trial,
                                   (beat < reference[p].size()) ? reference[p][beat] : -1.0));
        end
        beat_log_on[p] = 0;
        beat_times[p].delete();
      end
      $display("pointer trials: trial %0d from %0t at entry %0d, %0d refill beats, reads done at %0t", trial,
               start, POINTER_FIRST_ENTRY + trial * POINTER_STEP, axi_beats_delivered - beats_before, $realtime);
    end
  endtask

  localparam int ONE_BANK_BLOCKS = 72;

  task automatic test_conflicts();
    int unsigned base [8];
    logic [47:0] pair_blocks [$];

    set_layout(0);
    program_registers(1);
    for (int p = 0; p < 8; p++)
      send_position(p, p % 2, 5, p + 1);
    wait_areas(8'hFF, 20000, "conflict fill");

    // Every port reads one word of one bank, long enough for the reorder
    // buffer to fill and its allocation pointer to pass every entry
    foreach (base[p])
      base[p] = blocks_done[p];
    for (int p = 0; p < 8; p++) begin
      beat_log_on[p] = 1;
      repeat (ONE_BANK_BLOCKS)
        send(p, block_descriptor(16, 10, 8, 1));
    end
    check_fairness(base, ONE_BANK_BLOCKS, "one bank, eight ports");
    wait_idle(8'hFF, 12000, "one bank, eight ports");
    check_turn_spacing(8'hFF, ONE_BANK_BLOCKS, "one bank, eight ports");

    // Eight ports walk the same blocks in lockstep
    foreach (base[p])
      base[p] = blocks_done[p];
    for (int p = 0; p < 8; p++)
      repeat (6) begin
        send(p, block_descriptor(24, 8, 16, 16));
        send(p, block_descriptor(40, 0, 8, 64));
      end
    check_fairness(base, 12, "lockstep walks");
    wait_idle(8'hFF, 12000, "lockstep walks");

    // Pairs of ports in lockstep, each pair its own blocks
    for (int q = 0; q < 4; q++) begin
      pair_blocks.delete();
      repeat (10) begin
        int width;
        int height;
        width  = 8 << random_range(0, 3);
        height = random_range(1, 24);
        pair_blocks.push_back(block_descriptor(random_range(0, AREA_WIDTH - width),
                                               random_range(0, AREA_HEIGHT - height), width, height));
      end
      foreach (pair_blocks[i]) begin
        send(2 * q,     pair_blocks[i]);
        send(2 * q + 1, pair_blocks[i]);
      end
    end
    wait_idle(8'hFF, 16000, "pairs in lockstep");

    // Rows of three words alternate banks on consecutive cycles
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < 12; i++)
        send(p, block_descriptor(7 + 16 * (i % 5), 3 * i + p, 16, 1));
    wait_idle(8'hFF, 8000, "rows of three words");

    // Refill writes into both macros beside reads of both
    area_traffic_only();
    start_traffic(8'hEE, 30);
    send_position(0, 0, 6, 1);
    send_position(4, 0, 6, 5);
    read_area(0);
    read_area(4);
    wait_idle(8'hFF, 20000, "refill writes beside reads");

    // One bank under return back-pressure
    for (int p = 0; p < 8; p++) begin
      ready_percent[p] = 40;
      repeat (16)
        send(p, block_descriptor(0, 0, 8, 2));
    end
    wait_idle(8'hFF, 8000, "one bank with back-pressure");

    // The same reads and refill writes at two reorder-buffer positions
    check_pointer_independence();
  endtask

  // ==========================================================================
  // Refill
  // ==========================================================================
  task automatic test_refill();
    logic [39:0] old_base;
    logic [39:0] new_base;
    realtime     written_time;
    int          written;
    int          first_column;
    logic [31:0] value;
    bit          busy_seen;
    int          fail_strip;
    int          fail_ty;
    int          txs [4];

    set_layout(0);
    program_registers(0);

    // Port 2 column 3 fails on one beat of its third burst
    for (int p = 0; p < 4; p++)
      txs[p] = 6 + 2 * p;
    fail_strip = 4 * txs[2] + 3;
    fail_ty    = 4;
    axi_error_addresses.push_back(column_address(0, fail_strip, fail_ty) + 40'd512);
    axi_error_beats.push_back(5);
    expect_failed_column(2, 0, fail_strip, fail_ty);

    // Refill disabled: positions only queue their columns
    for (int p = 0; p < 4; p++) begin
      send_position(p, 0, txs[p], p + 2);
      send(p, block_descriptor(0, 0, 16, 4));
    end
    swc_cycles(600);
    if (axi_bursts_issued != 0)
      report_error($sformatf("refill: %0d bursts issued with CTRL.REFILL_EN clear", axi_bursts_issued));
    for (int p = 0; p < 4; p++)
      if (area_ready[p] !== 6'h00)
        report_error($sformatf("refill: port %0d area_ready %b with refill disabled", p, area_ready[p]));

    send(2, block_descriptor(48, 0, 16, 16));
    send(2, block_descriptor(40, 10, 16, 8));
    send(2, block_descriptor(0, 0, 32, 32));
    send(2, block_descriptor(64, 40, 32, 40));

    // Refill under AXI back-pressure
    axi_arready_percent = 30;
    axi_rvalid_percent  = 50;
    axi_latency_min     = 10;
    axi_latency_max     = 100;
    ahb_write(REG_CTRL, 32'd1);
    busy_seen = 0;
    for (int i = 0; i < 20 && !busy_seen; i++) begin
      ahb_read(REG_STATUS, value);
      busy_seen = (value & STATUS_REFILL_BUSY) != 0;
    end
    if (!busy_seen)
      report_error("refill: STATUS.REFILL_BUSY never read as 1 during the first fill");

    for (int p = 0; p < 4; p++)
      if (p != 2)
        wait_area(p, 6'h3F, 40000, "refill under back-pressure");
    wait_area(2, 6'h37, 40000, "refill with a failed column");
    wait_idle(8'h0F, 4000, "reads after the first fill");
    swc_cycles(100);
    if (area_ready[2][3] !== 1'b0)
      report_error("refill: area_ready shows the failed column as valid");
    if (axi_errors_injected != 1)
      report_error("refill: the error response was not injected");

    // Status and error column
    ahb_expect(REG_STATUS, STATUS_AXI_ERROR, "refill: STATUS after the error");
    ahb_expect(REG_ERR_COLUMN, error_column_value(2, 0, fail_strip, fail_ty), "refill: ERR_COLUMN");
    ahb_write(REG_STATUS, 32'd0);
    ahb_expect(REG_STATUS, STATUS_AXI_ERROR, "refill: STATUS after writing 0", STATUS_AXI_ERROR);
    ahb_write(REG_STATUS, STATUS_AXI_ERROR);
    ahb_expect(REG_STATUS, 32'd0, "refill: STATUS after clearing AXI_ERROR", STATUS_AXI_ERROR);
    ahb_expect(REG_ERR_COLUMN, 32'd0, "refill: ERR_COLUMN after clearing AXI_ERROR");

    // The failed column keeps answering with one error beat
    send(2, block_descriptor(56, 20, 8, 30));
    send(2, block_descriptor(32, 20, 32, 30));
    send(2, block_descriptor(0, 60, 8, 20));
    wait_idle(8'h04, 4000, "reads of a failed column");
    ahb_expect(REG_REFILL_COUNT, 32'd24, "refill: REFILL_COUNT counts the failed column");

    // The same position again fetches the failed column once more
    send_position(2, 0, txs[2], 4);
    send(2, block_descriptor(48, 0, 16, 16));
    send(2, block_descriptor(40, 10, 16, 8));
    wait_idle(8'h04, 8000, "refill: reads after the position is sent again");
    wait_area(2, 6'h3F, 2000, "refill: failed column fetched again");
    ahb_expect(REG_REFILL_COUNT, 32'd25, "refill: REFILL_COUNT after the fetch again");

    // A base written during a fetch applies from the next column on
    written = 0;
    first_column = axi_column_address.size();
    old_base = picture_base[2];
    new_base = old_base + 40'h00_0200_0000;
    send_position(3, 2, 40, 9);
    wait_bursts(axi_bursts_issued + 2, 4000, "refill: fetch before the base write");
    ahb_write(REG_PIC_BASE_LO + 12'd16, new_base[31:0]);
    ahb_write(REG_PIC_BASE_HI + 12'd16, {24'd0, new_base[39:32]});
    written_time = $realtime;
    base_history[2].push_back(new_base);
    wait_moved_area(3, 6'h3F, 20000, "refill: fetch across the base write");
    for (int i = first_column; i < axi_column_address.size(); i++) begin
      bit matches_old;
      bit matches_new;
      matches_old = 0;
      matches_new = 0;
      for (int k = 0; k < AREA_COLUMNS; k++) begin
        if (axi_column_address[i] == column_address_from(old_base, 160 + k, 9))
          matches_old = 1;
        if (axi_column_address[i] == column_address_from(new_base, 160 + k, 9))
          matches_new = 1;
      end
      if (!matches_old && !matches_new)
        report_error($sformatf("refill: column fetch at %h uses neither PIC_BASE[2] value", axi_column_address[i]));
      if (matches_old && axi_column_time[i] > written_time + 50.0)
        report_error($sformatf("refill: column fetch at %h started %0.1f ns after the base write with the old base",
                               axi_column_address[i], axi_column_time[i] - written_time));
      if (matches_new)
        written++;
    end
    if (written == 0)
      report_error("refill: no column was fetched from the new PIC_BASE[2]");
    set_picture_base(2, new_base);
    send_position(3, 2, 42, 9);
    read_area(3);
    wait_idle(8'h08, 20000, "refill: reads from the new base");

    // Refill beside reads on the other ports
    axi_arready_percent = 70;
    axi_rvalid_percent  = 80;
    area_traffic_only();
    for (int p = 0; p < 8; p++)
      ready_percent[p] = 80;
    start_traffic(8'h0A, 40);
    send_position(0, 0, txs[0] + 1, 2);
    read_area(0);
    send_position(2, 0, txs[2] + 2, 4);
    read_area(2);
    wait_idle(8'h0F, 40000, "refill beside reads");
    wait_areas(8'h0F, 2000, "areas after the moves");
    ahb_expect(REG_STATUS, 32'd0, "refill: STATUS after the moves");
    ahb_expect(REG_REFILL_COUNT, 32'd47, "refill: REFILL_COUNT after the moves");

    // Port 1 changes row while its first column fails, which must leave
    // ERR_COLUMN on the column fetched and not on the port's new position
    fail_strip = 48;
    axi_error_addresses.push_back(column_address(0, fail_strip, 3) + 40'd1024);
    axi_error_beats.push_back(15);
    send_position(1, 0, 12, 3);
    send_position(1, 0, 12, 6);
    value = 32'd0;
    for (int i = 0; i < 20 && value !== position_value(0, 12, 6); i++)
      ahb_read(REG_POSITION + 12'd4, value);
    ahb_read(REG_STATUS, value);
    if ((value & STATUS_AXI_ERROR) != 0 || axi_errors_injected != 1)
      report_error("refill: row change during a failing fetch not set up (fetch over before the new position)");
    wait_refill_idle("refill: failing fetch under a row change");
    if (axi_errors_injected != 2)
      report_error("refill: the error response under a row change was not injected");
    ahb_expect(REG_STATUS, STATUS_AXI_ERROR, "refill: STATUS after a failing fetch under a row change",
               STATUS_AXI_ERROR);
    ahb_expect(REG_ERR_COLUMN, error_column_value(1, 0, fail_strip, 3),
               "refill: ERR_COLUMN after a row change during the fetch");
    ahb_write(REG_STATUS, STATUS_AXI_ERROR);
    wait_area(1, 6'h3F, 20000, "refill: area of the new row");
    send(1, block_descriptor(40, 60, 32, 20));
    wait_idle(8'h02, 8000, "refill: reads of the new row");
    ahb_expect(REG_STATUS, 32'd0, "refill: STATUS at the end");
    ahb_expect(REG_REFILL_COUNT, 32'd54, "refill: REFILL_COUNT at the end");
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================
  task automatic test_ahb();
    logic [31:0]   value;
    logic [31:0]   pattern;
    ahb_response_t response;
    ahb_response_t responses [$];
    logic [11:0]   unmapped [8];
    logic [39:0]   new_base;
    int            fail_strip;

    // Reset values
    expect_defaults("ahb: reset value");
    ahb_expect(REG_STATUS, 32'd0, "ahb: reset value");
    ahb_expect(REG_REFILL_COUNT, 32'd0, "ahb: reset value");
    ahb_expect(REG_READ_COUNT, 32'd0, "ahb: reset value");
    ahb_expect(REG_READ_PEAK, 32'd0, "ahb: reset value");
    for (int n = 0; n < 8; n++)
      ahb_expect(REG_POSITION + 12'(4 * n), 32'd0, "ahb: reset value");

    // Read and write masks
    for (int round = 0; round < 3; round++) begin
      pattern = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'h0000_0000 : $urandom;
      ahb_write(REG_STRIP_PITCH, pattern);
      ahb_expect(REG_STRIP_PITCH, pattern & MASK_STRIP_PITCH, "ahb: STRIP_PITCH mask");
      for (int i = 0; i < NUM_PICTURES; i++) begin
        ahb_write(REG_PIC_BASE_LO + 12'(8 * i), pattern ^ 32'(i));
        ahb_write(REG_PIC_BASE_HI + 12'(8 * i), ~pattern);
      end
      for (int i = 0; i < NUM_PICTURES; i++) begin
        ahb_expect(REG_PIC_BASE_LO + 12'(8 * i), (pattern ^ 32'(i)) & MASK_BASE_LO, "ahb: PIC_BASE_LO mask");
        ahb_expect(REG_PIC_BASE_HI + 12'(8 * i), ~pattern & MASK_BASE_HI, "ahb: PIC_BASE_HI mask");
      end
      ahb_write(REG_CTRL, pattern & ~MASK_CTRL);
      ahb_expect(REG_CTRL, 32'd0, "ahb: CTRL mask");
    end

    // Writes to read-only registers are taken and ignored
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_ERR_COLUMN, 32'hFFFF_FFFF);
    ahb_write(REG_REFILL_COUNT, 32'hFFFF_FFFF);
    ahb_write(REG_READ_COUNT, 32'hFFFF_FFFF);
    ahb_write(REG_READ_PEAK, 32'hFFFF_FFFF);
    ahb_write(REG_POSITION + 12'd4, 32'hFFFF_FFFF);
    ahb_write(REG_STATUS, STATUS_REFILL_BUSY);
    ahb_expect(REG_STATUS, 32'd0, "ahb: STATUS after a write to REFILL_BUSY");
    ahb_expect(REG_ID, ID_VALUE, "ahb: ID after a write");
    ahb_expect(REG_ERR_COLUMN, 32'd0, "ahb: ERR_COLUMN after a write");
    ahb_expect(REG_REFILL_COUNT, 32'd0, "ahb: REFILL_COUNT after a write");
    ahb_expect(REG_READ_COUNT, 32'd0, "ahb: READ_COUNT after a write");
    ahb_expect(REG_READ_PEAK, 32'd0, "ahb: READ_PEAK after a write");
    ahb_expect(REG_POSITION + 12'd4, 32'd0, "ahb: POSITION[1] after a write");

    // Unmapped offsets and wrong sizes end with ERROR
    unmapped = '{12'h040, 12'h044, 12'h060, 12'h07C, 12'h0A0, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      ahb_read(unmapped[i], value, 1);
      ahb_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    ahb_read(12'h001, value, 1);
    ahb_read(12'h006, value, 1);
    ahb_write(12'h005, 32'h0000_0001, 1);
    ahb_write(12'h013, 32'hFFFF_FFFF, 1);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_access(0, REG_ID, 3'(size), 32'd0, response);
        if (!response.error)
          report_error($sformatf("ahb: read of ID with hsize %0d gave OKAY", size));
        ahb_access(1, REG_CTRL, 3'(size), 32'd1, response);
        if (!response.error)
          report_error($sformatf("ahb: write of CTRL with hsize %0d gave OKAY", size));
      end
    ahb_expect(REG_CTRL, 32'd0, "ahb: CTRL after refused writes");

    // Back-to-back reads
    for (int i = 0; i < 12; i++)
      ahb_expect(REG_ID, ID_VALUE, "ahb: repeated ID read");

    // Accesses queued with no idle cycle between them, each address phase
    // waiting out the one before
    ahb_push(0, REG_ID, 32'd0);
    ahb_push(1, REG_STRIP_PITCH, 32'h0012_3400);
    ahb_push(0, REG_STRIP_PITCH, 32'd0);
    ahb_push(0, REG_ID, 32'd0);
    ahb_collect(4, responses);
    foreach (responses[i])
      if (responses[i].error || responses[i].aborted)
        report_error($sformatf("ahb: queued access %0d gave error %0b aborted %0b", i,
                               responses[i].error, responses[i].aborted));
    if (responses[0].data !== ID_VALUE || responses[3].data !== ID_VALUE)
      report_error($sformatf("ahb: queued reads of ID gave %h and %h", responses[0].data, responses[3].data));
    if (responses[2].data !== 32'h0012_3400)
      report_error($sformatf("ahb: queued read after a write gave %h, expected 00123400", responses[2].data));

    // A register write during a refill
    set_layout(0);
    program_registers(1);
    send_position(0, 0, 9, 3);
    wait_bursts(2, 4000, "ahb: first fill");
    new_base = picture_base[1] + 40'h00_0123_4500;
    ahb_write(REG_PIC_BASE_LO + 12'd8, new_base[31:0]);
    ahb_write(REG_PIC_BASE_HI + 12'd8, {24'd0, new_base[39:32]});
    set_picture_base(1, new_base);
    ahb_write(REG_CTRL, 32'd1);
    ahb_expect(REG_STATUS, STATUS_REFILL_BUSY, "ahb: STATUS during a refill");
    wait_area(0, 6'h3F, 8000, "ahb: fill of port 0");
    read_area(0);
    wait_idle(8'h01, 8000, "ahb: reads of port 0");
    swc_cycles(50);
    ahb_expect(REG_REFILL_COUNT, 32'd6, "ahb: REFILL_COUNT after one area");
    expect_read_count(AREA_READS, 1, "ahb: one area read");
    ahb_expect(REG_STATUS, 32'd0, "ahb: STATUS after the fill");
    ahb_expect(REG_POSITION, position_value(0, 9, 3), "ahb: POSITION[0]");

    send_position(1, 1, 20, 7);
    wait_moved_area(1, 6'h3F, 8000, "ahb: fill of port 1 from the new base");
    read_area(1);
    wait_idle(8'h02, 8000, "ahb: reads of port 1");
    ahb_expect(REG_REFILL_COUNT, 32'd12, "ahb: REFILL_COUNT after two areas");
    expect_read_count(2 * AREA_READS, 1, "ahb: two areas read");
    ahb_expect(REG_POSITION + 12'd4, position_value(1, 20, 7), "ahb: POSITION[1]");
    for (int n = 2; n < 8; n++)
      ahb_expect(REG_POSITION + 12'(4 * n), 32'd0, "ahb: POSITION of a port with none");

    // W1C on an error status; ERR_COLUMN keeps the first of two failures
    fail_strip = 4 * 22;
    axi_error_addresses.push_back(column_address(1, fail_strip, 7));
    axi_error_beats.push_back(0);
    axi_error_addresses.push_back(column_address(1, fail_strip + 4, 7) + 40'd1024);
    axi_error_beats.push_back(15);
    expect_failed_column(1, 1, fail_strip, 7);
    expect_failed_column(1, 1, fail_strip + 4, 7);
    send_position(1, 1, 22, 7);
    wait_moved_area(1, 6'h2E, 8000, "ahb: fill with two failed columns");
    wait_refill_idle("ahb: refill with a failed column");
    ahb_expect(REG_STATUS, STATUS_AXI_ERROR, "ahb: STATUS after an error response");
    ahb_expect(REG_ERR_COLUMN, error_column_value(1, 1, fail_strip, 7), "ahb: ERR_COLUMN");
    ahb_write(REG_STATUS, 32'hFFFF_FFFE);
    ahb_expect(REG_STATUS, STATUS_AXI_ERROR, "ahb: STATUS after writing 0 to AXI_ERROR");
    ahb_write(REG_STATUS, 32'h0000_0001);
    ahb_expect(REG_STATUS, 32'd0, "ahb: STATUS after W1C");
    ahb_expect(REG_ERR_COLUMN, 32'd0, "ahb: ERR_COLUMN after W1C");
    ahb_expect(REG_REFILL_COUNT, 32'd18, "ahb: REFILL_COUNT after two failed columns");
    if (area_ready[1] !== 6'h2E)
      report_error($sformatf("ahb: port 1 area_ready %b with columns 0 and 4 failed", area_ready[1]));
    send(1, block_descriptor(0, 0, 16, 16));
    send(1, block_descriptor(16, 0, 16, 16));
    send(1, block_descriptor(56, 0, 16, 16));
    send(1, block_descriptor(80, 0, 16, 16));
    wait_idle(8'h02, 4000, "ahb: reads beside a failed column");
    expect_programmed("ahb: programmed registers at the end");
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================
  task automatic core_reset_with_restart(int p, bit block_first, int pic, int tx, int ty);
    #(RESET_SKEW_NS);
    rst_core_n[p] = 1'b0;
    #(RESET_CORE_NS / 2.0);
    if (block_first)
      send(p, block_descriptor(8, 8, 16, 8));
    send_position(p, pic, tx, ty);
    #(RESET_CORE_NS / 2.0);
    if (area_ready[p] !== 6'h00)
      report_error($sformatf("reset_core: port %0d area_ready %b in reset", p, area_ready[p]));
    rst_core_n[p] = 1'b1;
  endtask

  task automatic test_reset_core();
    int unsigned errors_before;
    standard_start(0, 8'hFF);
    area_traffic_only();
    for (int p = 0; p < 8; p++)
      ready_percent[p] = 70;
    start_traffic(8'hFF, 60);
    swc_cycles(400);

    // Port 2 alone, then a block before any position
    errors_before = error_beats[2];
    core_reset_with_restart(2, 1, 2, 12, 3);
    swc_cycles(300);
    if (error_beats[2] == errors_before)
      report_error("reset_core: block before any position after rst_core2_n gave no error beat");

    // Ports 5 and 6 overlapping, port 5 back at its old position, which is
    // fetched again
    fork
      core_reset_with_restart(5, 0, 5 % NUM_PICTURES, 15, 6);
      begin
        #3.0;
        core_reset_with_restart(6, 1, 0, 40, 9);
      end
    join
    start_traffic(8'h64, 30);
    swc_cycles(300);

    // Port 7 twice in quick succession
    core_reset_with_restart(7, 0, 3, 17, 8);
    swc_cycles(3);
    core_reset_with_restart(7, 1, 3, 17, 8);
    start_traffic(8'h80, 30);

    // Every port once, with its own traffic in flight
    start_traffic(8'hFF, 30);
    for (int p = 0; p < 8; p++) begin
      swc_cycles(random_range(60, 200));
      core_reset_with_restart(p, p % 2, p % NUM_PICTURES, 10 + p, p + 1);
    end
    start_traffic(8'hFF, 20);

    wait_idle(8'hFF, 30000, "traffic after core resets");
    for (int p = 0; p < 8; p++)
      read_area(p);
    wait_idle(8'hFF, 12000, "area reads after core resets");
    ahb_expect(REG_POSITION + 12'd28, position_value(3, 17, 8), "reset_core: POSITION[7] after two resets");

    // Port 0 left without a position
    pulse_core_reset(0);
    swc_cycles(40);
    ahb_expect(REG_POSITION, 32'd0, "reset_core: POSITION[0] after rst_core0_n");
    if (area_ready[0] !== 6'h00)
      report_error($sformatf("reset_core: port 0 area_ready %b with no position", area_ready[0]));
    errors_before = error_beats[0];
    send(0, block_descriptor(0, 0, 16, 16));
    wait_idle(8'h01, 2000, "reset_core: block with no position");
    if (error_beats[0] != errors_before + 1)
      report_error("reset_core: block with no position gave no error beat");
  endtask

  // ==========================================================================
  // clk_swc reset alone
  // ==========================================================================
  task automatic test_reset_swc();
    int unsigned   errors_before [8];
    int unsigned   swc_beats;
    int unsigned   issued;
    int            cycles;
    ahb_response_t response;
    ahb_response_t responses [$];

    standard_start(0, 8'hFF);

    // Mid-block with descriptors queued
    for (int p = 0; p < 8; p++) begin
      ready_percent[p] = 40;
      repeat (4)
        send(p, block_descriptor(8 * p, 4, 32, 32));
    end
    while (beats_taken[0] < 5)
      @(posedge clk_swc);
    for (int p = 0; p < 8; p++) begin
      errors_before[p] = error_beats[p];
      repeat (2)
        send(p, block_descriptor(16, 16, 16, 16));
    end
    pulse_swc_reset();
    for (int p = 0; p < 8; p++)
      ready_percent[p] = 100;
    wait_idle(8'hFF, 30000, "blocks after rst_swc_n");
    for (int p = 0; p < 8; p++)
      if (error_beats[p] == errors_before[p])
        report_error($sformatf("reset_swc: port %0d ended no block with an error beat", p));
    for (int p = 0; p < 8; p++)
      ahb_expect(REG_POSITION + 12'(4 * p), position_value(p % NUM_PICTURES, 10 + p, p + 1),
                 "reset_swc: position sent again");
    ahb_expect(REG_CTRL, 32'd1, "reset_swc: CTRL kept");
    expect_programmed("reset_swc: registers kept");
    for (int p = 0; p < 8; p++)
      read_area(p);
    wait_idle(8'hFF, 20000, "area reads after rst_swc_n");
    ahb_expect(REG_REFILL_COUNT, 32'd48, "reset_swc: REFILL_COUNT after the fetch again");

    // Four pulses during refills, each with beats returning. axi_rready
    // stays 1, and the beats are taken and dropped while rst_swc_n is low.
    axi_latency_min = 30;
    axi_latency_max = 60;
    swc_beats = axi_beats_in_swc_reset;
    send_position(1, 1, 12, 2);
    for (int pulse = 0; pulse < 4; pulse++) begin
      wait_burst_beat(8, 2, 4000, "reset_swc: refill");
      pulse_swc_reset();
      if (axi_stale == 0)
        report_error($sformatf("reset_swc: no burst outstanding at rst_swc_n pulse %0d", pulse + 1));
    end
    if (axi_beats_in_swc_reset == swc_beats)
      report_error("reset_swc: no read beat taken while rst_swc_n was asserted");

    // An address stalled when rst_swc_n falls stays until it is accepted
    axi_arready_percent = 0;
    cycles = 0;
    do begin
      @(posedge clk_noc);
      #(DRIVE_DELAY_NS + 0.01);
      cycles++;
    end while (axi_arvalid !== 1'b1 && cycles < 4000);
    if (axi_arvalid !== 1'b1)
      report_error("reset_swc: stalled address case not set up (no address presented)");
    pulse_swc_reset();
    swc_cycles(20);
    if (axi_arvalid !== 1'b1)
      report_error("reset_swc: address stalled at rst_swc_n withdrawn before axi_arready");
    axi_arready_percent = 100;

    // Bursts held across three pulses leave only one free epoch, and
    // across a fourth none, so the master must wait until they return
    for (int pulse = 0; pulse < 4; pulse++) begin
      wait_fresh_bursts(2, 4000, "reset_swc: bursts of a new epoch");
      axi_hold_request = 1;
      @(posedge clk_noc);
      @(posedge clk_noc);
      pulse_swc_reset();
    end
    swc_cycles(20);
    expect_read_counters_clear("reset_swc: read counters after rst_swc_n");
    issued = axi_bursts_issued;
    swc_cycles(400);
    if (axi_bursts_issued != issued)
      report_error($sformatf("reset_swc: %0d bursts issued while every epoch had a burst held",
                             axi_bursts_issued - issued));
    if (axi_held < 4)
      report_error($sformatf("reset_swc: %0d bursts held, expected one or more in each of four epochs", axi_held));
    axi_release_request = 1;
    for (int p = 0; p < 8; p++)
      read_area(p);
    wait_idle(8'hFF, 30000, "area reads after rst_swc_n pulses during refills");
    ahb_expect(REG_REFILL_COUNT, 32'd48, "reset_swc: REFILL_COUNT after pulses during refills");
    expect_read_count(NUM_PORTS * AREA_READS, NUM_PORTS, "reset_swc: area reads after rst_swc_n");

    // Long reset: accesses end with ERROR and change nothing. The address
    // phase on the second hclk edge after release still ends with ERROR.
    #(RESET_SKEW_NS);
    rst_swc_n = 1'b0;
    #15.0;
    ahb_access(0, REG_ID, 3'd2, 32'd0, response);
    if (!response.error)
      report_error("reset_swc: AHB read during rst_swc_n gave OKAY");
    ahb_access(1, REG_PIC_BASE_LO + 12'd24, 3'd2, 32'h0000_5500, response);
    if (!response.error)
      report_error("reset_swc: AHB write during rst_swc_n gave OKAY");
    send(3, block_descriptor(0, 0, 16, 16));
    @(posedge hclk);
    #(ahb_period - 0.3);
    rst_swc_n = 1'b1;
    ahb_push(0, REG_ID, 32'd0);
    ahb_push(0, REG_ID, 32'd0);
    ahb_collect(2, responses);
    if (!responses[0].error || responses[0].aborted)
      report_error("reset_swc: address phase on the second hclk edge after rst_swc_n did not end with ERROR");
    if (responses[1].error || responses[1].aborted || responses[1].data !== ID_VALUE)
      report_error($sformatf("reset_swc: access after the ERROR gave %h error %0b", responses[1].data,
                             responses[1].error));
    ahb_expect(REG_PIC_BASE_LO + 12'd24, picture_base[3][31:0] & MASK_BASE_LO,
               "reset_swc: write during rst_swc_n has no effect");
    wait_idle(8'hFF, 30000, "blocks after a long rst_swc_n");
    for (int p = 0; p < 8; p++)
      read_area(p);
    wait_idle(8'hFF, 30000, "area reads after a long rst_swc_n");
  endtask

  // ==========================================================================
  // clk_noc reset alone
  // ==========================================================================
  // Asserts rst_noc_n, then rst_swc_n, and releases them in the given order
  task automatic overlap_noc_swc_reset(bit noc_first);
    #(RESET_SKEW_NS);
    rst_noc_n = 1'b0;
    #3.0;
    rst_swc_n = 1'b0;
    #(RESET_SWC_NS);
    if (noc_first) begin
      rst_noc_n = 1'b1;
      #3.0;
      rst_swc_n = 1'b1;
    end
    else begin
      rst_swc_n = 1'b1;
      #3.0;
      rst_noc_n = 1'b1;
    end
  endtask

  task automatic test_reset_noc();
    int unsigned dropped;

    standard_start(0, 8'h0F);
    area_traffic_only();
    start_traffic(8'h0D, 40);
    axi_latency_min        = 30;
    axi_latency_max        = 50;
    axi_interleave_percent = 50;

    // Five pulses alone, each with bursts outstanding that the interconnect
    // drops, and each followed by a whole area of port 1
    for (int pulse = 0; pulse < 5; pulse++) begin
      dropped = axi_dropped_bursts;
      send_position(1, 1, 13 + 2 * pulse, 2);
      wait_fresh_bursts(2, 4000, "reset_noc: refill before rst_noc_n");
      pulse_noc_reset();
      if (axi_dropped_bursts == dropped)
        report_error($sformatf("reset_noc: no burst outstanding at rst_noc_n pulse %0d", pulse + 1));
      read_area(1);
      wait_moved_area(1, 6'h3F, 8000, $sformatf("reset_noc: area after rst_noc_n pulse %0d", pulse + 1));
      wait_idle(8'h02, 8000, $sformatf("reset_noc: reads after rst_noc_n pulse %0d", pulse + 1));
    end
    wait_idle(8'h0F, 20000, "reset_noc: traffic after five pulses");
    ahb_expect(REG_REFILL_COUNT, 32'd54, "reset_noc: REFILL_COUNT leaves out fetches stopped by rst_noc_n");

    // Overlapped by rst_swc_n, released in either order
    for (int order = 0; order < 2; order++) begin
      dropped = axi_dropped_bursts;
      start_traffic(8'h0D, 20);
      send_position(2, 2, 14 + 2 * order, 3);
      wait_fresh_bursts(2, 4000, "reset_noc: refill before the overlapped resets");
      overlap_noc_swc_reset(order == 0);
      if (axi_dropped_bursts == dropped)
        report_error($sformatf("reset_noc: no burst outstanding at the overlapped resets, %s released first",
                               order == 0 ? "rst_noc_n" : "rst_swc_n"));
      wait_idle(8'h0F, 30000, "reset_noc: traffic after the overlapped resets");
      for (int p = 0; p < 4; p++)
        read_area(p);
      wait_idle(8'h0F, 30000, "reset_noc: area reads after the overlapped resets");
    end
    ahb_expect(REG_REFILL_COUNT, 32'd24, "reset_noc: REFILL_COUNT after the overlapped resets");

    // rst_noc_n under the fetch of a column whose port was reset meanwhile.
    // The port holds no position, so the column is left EMPTY and fetched
    // again for the port's next position.
    send_position(3, 3, 30, 5);
    wait_bursts(axi_bursts_issued + 2, 4000, "reset_noc: fetch before the port reset");
    pulse_core_reset(3);
    swc_cycles(20);
    if (axi_outstanding == axi_stale)
      report_error("reset_noc: port reset case not set up (no burst of the fetch outstanding)");
    pulse_noc_reset();
    send_position(3, 3, 30, 5);
    read_area(3);
    wait_idle(8'h08, 20000, "reset_noc: area reads after the port reset and rst_noc_n");
  endtask

  // ==========================================================================
  // hresetn alone
  // ==========================================================================
  task automatic test_reset_ahb();
    ahb_response_t responses [$];
    int unsigned   issued;
    standard_start(0, 8'h03);
    area_traffic_only();
    start_traffic(8'h03, 60);

    // Mid-access, then accesses from the first cycle after release: the
    // first address phase is ignored and the next one is served
    ahb_push(0, REG_STATUS, 32'd0);
    swc_cycles(random_range(2, 12));
    #(RESET_SKEW_NS);
    hresetn = 1'b0;
    #(RESET_AHB_NS / 2.0);
    ahb_responses.delete();
    ahb_requests.delete();
    ahb_push(1, REG_PIC_BASE_LO,        32'h0000_AA00);
    ahb_push(1, REG_PIC_BASE_LO + 12'd8, 32'h0000_BB00);
    #(RESET_AHB_NS / 2.0);
    @(posedge hclk);
    #(ahb_period - 0.3);
    hresetn = 1'b1;
    ahb_collect(2, responses);
    foreach (responses[i])
      if (responses[i].error || responses[i].aborted)
        report_error($sformatf("reset_ahb: access %0d after hresetn gave error %0b aborted %0b",
                               i, responses[i].error, responses[i].aborted));
    ahb_expect(REG_PIC_BASE_LO, 32'd0, "reset_ahb: address phase on the second edge after hresetn");
    ahb_expect(REG_PIC_BASE_LO + 12'd8, 32'h0000_BB00, "reset_ahb: address phase on the third edge after hresetn");
    ahb_write(REG_PIC_BASE_LO + 12'd8, 32'd0);
    expect_defaults("reset_ahb: after hresetn");
    ahb_expect(REG_REFILL_COUNT, 32'd0, "reset_ahb: REFILL_COUNT after hresetn");

    // Refill stays off until the registers are written again
    issued = axi_bursts_issued;
    send_position(0, 0, 11, 1);
    read_area(0);
    swc_cycles(600);
    if (axi_bursts_issued != issued)
      report_error("reset_ahb: bursts issued with the registers at their defaults");
    program_registers(1);
    wait_idle(8'h03, 20000, "reads after hresetn");

    // hresetn during a refill: the column in progress finishes, no new one starts
    send_position(1, 1, 12, 2);
    read_area(1);
    wait_bursts(axi_bursts_issued + 1, 4000, "reset_ahb: refill");
    issued = axi_bursts_issued;
    pulse_ahb_reset();
    swc_cycles(800);
    if (axi_bursts_issued > issued + 5)
      report_error($sformatf("reset_ahb: %0d bursts issued after hresetn, at most the rest of one column expected",
                             axi_bursts_issued - issued));
    program_registers(1);
    wait_idle(8'h03, 20000, "reads after hresetn during a refill");

    // The read counters clear with hresetn and count again
    pulse_ahb_reset();
    expect_read_counters_clear("reset_ahb: read counters after hresetn");
    program_registers(1);
    read_area(0);
    wait_idle(8'h01, 8000, "reset_ahb: area read after hresetn");
    expect_read_count(AREA_READS, 1, "reset_ahb: area read after hresetn");
  endtask

  // ==========================================================================
  // hresetn across the start of a column fetch
  // ==========================================================================
  // Addresses taken on the AR channel while the log is on
  bit          ar_log_on = 0;
  logic [39:0] ar_addresses [$];
  realtime     ar_times     [$];

  always @(posedge clk_noc)
    if (ar_log_on && rst_noc_n && axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      ar_addresses.push_back(axi_araddr);
      ar_times.push_back($realtime);
    end

  // The position is accepted FETCH_LEAD_NS after the reference edge, so that
  // hresetn can also fall before it. The grid of offsets passes through
  // 8.6 ns, where the fetch is granted in the last clk_swc cycles before the
  // registers clear.
  localparam real FETCH_LEAD_NS         = 20.0;
  localparam real FETCH_SWEEP_BEFORE_NS = 45.0;
  localparam real FETCH_SWEEP_AFTER_NS  = 2.5;
  localparam real FETCH_SWEEP_STEP_NS   = 0.75;
  localparam real FETCH_GRID_NS         = 8.6;
  localparam int  FETCH_QUIET_CYCLES    = 100;

  // Every column of the area fetched once, five bursts in address order
  task automatic expect_area_bursts(int pic, int tx, int ty, string what);
    int seen [AREA_COLUMNS];
    int column;
    foreach (seen[k])
      seen[k] = 0;
    if (ar_addresses.size() != 5 * AREA_COLUMNS)
      report_error($sformatf("%s: %0d bursts for the area, expected %0d", what, ar_addresses.size(),
                             5 * AREA_COLUMNS));
    for (int i = 0; i + 4 < ar_addresses.size(); i += 5) begin
      column = -1;
      for (int k = 0; k < AREA_COLUMNS; k++)
        if (ar_addresses[i] == column_address(pic, 4 * tx + k, ty))
          column = k;
      if (column < 0) begin
        report_error($sformatf("%s: column fetch at %h belongs to no column of the area", what, ar_addresses[i]));
        continue;
      end
      seen[column]++;
      for (int b = 1; b < 5; b++)
        if (ar_addresses[i + b] !== ar_addresses[i] + 40'(256 * b))
          report_error($sformatf("%s: burst %0d of the column at %h has address %h", what, b, ar_addresses[i],
                                 ar_addresses[i + b]));
    end
    foreach (seen[k])
      if (seen[k] != 1)
        report_error($sformatf("%s: area column %0d fetched %0d times", what, k, seen[k]));
  endtask

  // Port p takes a position whose six columns are all new, and hresetn falls
  // offset ns after the clk_coreN edge that accepts it (t0), unless reset is
  // 0. first_ar returns the time from t0 to the first AR address before
  // refill was enabled again, or -1 when no fetch started.
  task automatic fetch_reset_step(int p, int pic, int tx, int ty, bit reset, real offset, output real first_ar);
    string       what;
    realtime     accepted;
    int unsigned taken;
    int unsigned done;
    int          bursts;
    logic [39:0] want;

    what = reset ? $sformatf("reset_ahb_fetch: hresetn at t0 + %0.2f ns, port %0d position (%0d,%0d,%0d)", offset,
                             p, pic, tx, ty)
                 : $sformatf("reset_ahb_fetch: no reset, port %0d position (%0d,%0d,%0d)", p, pic, tx, ty);
    ar_addresses.delete();
    ar_times.delete();
    ar_log_on = 1;
    taken     = positions_accepted[p];

    @(posedge clk_core[p]);
    accepted = $realtime + FETCH_LEAD_NS;
    fork
      if (reset) begin
        #(FETCH_LEAD_NS + offset);
        pulse_ahb_reset();
      end
      begin
        repeat (int'(FETCH_LEAD_NS / core_period) - 1)
          @(posedge clk_core[p]);
        send_position(p, pic, tx, ty);
        @(posedge clk_core[p]);
        #(DRIVE_DELAY_NS / 2.0);
        if (positions_accepted[p] != taken + 1 || $realtime - DRIVE_DELAY_NS / 2.0 - accepted > 0.001
            || accepted - $realtime + DRIVE_DELAY_NS / 2.0 > 0.001)
          report_error($sformatf("%s: case not set up (position not accepted at t0)", what));
      end
    join

    if (reset) begin
      // The first address phase after hresetn is ignored
      repeat (3)
        @(posedge hclk);

      // Column 0 is served only if its fetch started, column 1 waits for refill
      done = blocks_done[p];
      send(p, block_descriptor(0, 0, 16, 64));
      send(p, block_descriptor(0, 64, 16, AREA_HEIGHT - 64));
      send(p, block_descriptor(16, 0, 16, 2));
      wait_refill_idle(what);
      swc_cycles(FETCH_QUIET_CYCLES);
      for (int i = 0; i < 400 && ar_addresses.size() > 0 && blocks_done[p] - done < 2; i++)
        @(posedge clk_swc);
      swc_cycles(20);
      bursts   = ar_addresses.size();
      first_ar = (bursts > 0) ? ar_times[0] - accepted : -1.0;

      if (bursts != 0 && bursts != 5)
        report_error($sformatf("%s: %0d bursts before refill was enabled again, expected none or the 5 of one column",
                               what, bursts));
      for (int b = 0; b < bursts && b < 5; b++) begin
        want = column_address(pic, 4 * tx, ty) + 40'(256 * b);
        if (ar_addresses[b] !== want)
          report_error($sformatf("%s: burst %0d at %h, expected %h from PIC_BASE[%0d] %h and STRIP_PITCH %0d as they stood before the reset",
                                 what, b, ar_addresses[b], want, pic, picture_base[pic], strip_pitch));
      end
      if (area_ready[p] !== ((bursts > 0) ? 6'h01 : 6'h00))
        report_error($sformatf("%s: area_ready %b with refill disabled after %0d bursts", what, area_ready[p],
                               bursts));
      if (blocks_done[p] - done != ((bursts > 0) ? 2 : 0))
        report_error($sformatf("%s: %0d blocks served with refill disabled after %0d bursts", what,
                               blocks_done[p] - done, bursts));
      ahb_expect(REG_CTRL, 32'd0, what);
      ahb_expect(REG_STRIP_PITCH, 32'd0, what);
      ahb_expect(REG_PIC_BASE_LO + 12'(8 * pic), 32'd0, what);
      program_registers(1);
    end

    read_columns(p);
    wait_idle(8'(1 << p), 8000, what);
    wait_area(p, 6'h3F, 4000, what);
    wait_refill_idle(what);
    ar_log_on = 0;
    if (!reset)
      first_ar = (ar_times.size() > 0) ? ar_times[0] - accepted : -1.0;
    expect_area_bursts(pic, tx, ty, what);
    if (reset)
      ahb_expect(REG_REFILL_COUNT, 32'(AREA_COLUMNS), what);
  endtask

  task automatic test_reset_ahb_fetch();
    real delay;
    real offset;
    real first_ar;
    int  first_step;
    int  last_step;
    int  fetches;
    int  before_reset;
    int  failed;
    int  p;
    int unsigned errors;

    set_layout(0);
    program_registers(1);
    axi_latency_min = 3;
    axi_latency_max = 6;
    wait_refill_idle("reset_ahb_fetch: start");

    // First AR address after t0 with no reset
    fetch_reset_step(7, 2, 87, 100, 0, 0.0, delay);
    $display("reset_ahb_fetch: first AR address at t0 + %0.3f ns with no reset", delay);

    // Offsets from before the grant to just after the first AR address
    first_step   = int'($ceil((delay - FETCH_SWEEP_BEFORE_NS - FETCH_GRID_NS) / FETCH_SWEEP_STEP_NS));
    last_step    = int'($floor((delay + FETCH_SWEEP_AFTER_NS - FETCH_GRID_NS) / FETCH_SWEEP_STEP_NS));
    fetches      = 0;
    before_reset = 0;
    failed       = 0;
    for (int j = first_step; j <= last_step; j++) begin
      offset = FETCH_GRID_NS + FETCH_SWEEP_STEP_NS * j;
      p      = (7 + j + 64) % 8;
      errors = error_count;
      fetch_reset_step(p, (2 + j + 64) % 4, 87 + 13 * ((j + 63) % 3), 23 + (j + 64) % 64, 1, offset, first_ar);
      if (error_count != errors)
        failed++;
      if (first_ar >= 0.0) begin
        fetches++;
        if (first_ar < offset)
          before_reset++;
        $display("reset_ahb_fetch: hresetn at t0 + %0.2f ns, port %0d: fetch with first AR address at t0 + %0.3f ns, %0d check failures",
                 offset, p, first_ar, error_count - errors);
      end
      else
        $display("reset_ahb_fetch: hresetn at t0 + %0.2f ns, port %0d: no fetch, %0d check failures", offset, p,
                 error_count - errors);
      if (j == first_step && first_ar >= 0.0)
        report_error("reset_ahb_fetch: case not set up (a fetch started with the earliest hresetn)");
    end
    if (fetches == 0 || before_reset == 0)
      report_error($sformatf("reset_ahb_fetch: case not set up (%0d steps with a fetch, %0d with the first AR address before hresetn)",
                             fetches, before_reset));
    $display("reset_ahb_fetch: %0d steps from t0 + %0.2f to t0 + %0.2f ns, %0d with a fetch, %0d failing",
             last_step - first_step + 1, FETCH_GRID_NS + FETCH_SWEEP_STEP_NS * first_step,
             FETCH_GRID_NS + FETCH_SWEEP_STEP_NS * last_step, fetches, failed);
  endtask

  // ==========================================================================
  // Every reset together
  // ==========================================================================
  task automatic test_reset_all();
    set_layout(1);
    program_registers(1);
    axi_arready_percent = 70;
    axi_rvalid_percent  = 80;
    axi_latency_min     = 5;
    axi_latency_max     = 60;
    for (int p = 0; p < 8; p++) begin
      ready_percent[p] = random_range(40, 100);
      send_position(p, random_range(0, 3), random_range(0, 119), random_range(0, 100));
    end
    start_traffic(8'hFF, 1000);
    swc_cycles(random_range(1500, 3000));

    // Minimum lengths from one instant
    fork
      pulse_swc_reset();
      pulse_noc_reset();
      pulse_ahb_reset();
      begin
        #(RESET_SKEW_NS);
        rst_core_n = 8'h00;
        for (int p = 0; p < 8; p++) begin
          generator_mode[p]   = MODE_QUEUE;
          generator_blocks[p] = 0;
          ready_percent[p]    = 100;
        end
        #(RESET_CORE_NS);
        rst_core_n = 8'hFF;
      end
    join
    #(RESET_CORE_NS);

    expect_defaults("reset_all");
    ahb_expect(REG_REFILL_COUNT, 32'd0, "reset_all");
    expect_read_counters_clear("reset_all");
    for (int n = 0; n < 8; n++)
      ahb_expect(REG_POSITION + 12'(4 * n), 32'd0, "reset_all");

    set_layout(1);
    program_registers(1);
    for (int p = 0; p < 8; p++) begin
      send_position(p, p % NUM_PICTURES, 20 + 3 * p, 2 * p);
      read_area(p);
    end
    wait_idle(8'hFF, 40000, "area reads after all resets");
    ahb_expect(REG_REFILL_COUNT, 32'd48, "reset_all: columns fetched after reset");
    expect_read_count(NUM_PORTS * AREA_READS, NUM_PORTS, "reset_all: area reads after reset");
    ahb_expect(REG_STATUS, 32'd0, "reset_all: STATUS at the end");
  endtask

  // ==========================================================================
  // Resets at clock edges and across transfers between clocks
  // ==========================================================================
  // Asserts a reset just before the next rising edge of a clock
  task automatic before_edge(real period);
    #(period - DRIVE_DELAY_NS - 0.05);
  endtask

  // Waits until the AXI model has just driven an address or a read beat
  // that the design is ready for, so it completes at the next clk_noc edge
  task automatic wait_handshake(bit address, string what);
    int cycles;
    cycles = 0;
    forever begin
      @(posedge clk_noc);
      #(DRIVE_DELAY_NS + 0.01);
      if (address ? (axi_arvalid === 1'b1 && axi_arready === 1'b1)
                  : (axi_rvalid === 1'b1 && axi_rready === 1'b1))
        return;
      if (++cycles >= 4000) begin
        report_error($sformatf("%s: no %s offered within 4000 cycles", what, address ? "address" : "read beat"));
        return;
      end
    end
  endtask

  // The phases run from just after the drive to 20 ps before the edge
  task automatic noc_reset_phases(bit address, int p, int tx);
    real span;
    span = noc_period - DRIVE_DELAY_NS - 0.03 - RESET_SKEW_NS;
    send_position(p, p, tx, p + 2);
    for (int step = 0; step < 5; step++) begin
      wait_handshake(address, "reset_phase: rst_noc_n sweep");
      #(span * step / 4.0);
      pulse_noc_reset();
    end
  endtask

  task automatic test_reset_phase_edges();
    // rst_core0_n with a descriptor offered
    wait_idle(8'h01, 4000, "reset_phase: port 0 idle");
    @(posedge clk_core[0]);
    send(0, block_descriptor(0, 0, 16, 16));
    #(DRIVE_DELAY_NS);
    before_edge(core_period);
    if (desc_valid[0] !== 1'b1 || desc_ready[0] !== 1'b1)
      report_error("reset_phase: rst_core0_n case not set up (valid or ready low)");
    pulse_core_reset(0);
    send_position(0, 0, 10, 1);
    read_area(0);

    // rst_core1_n with a return beat offered
    ready_percent[1] = 0;
    send(1, block_descriptor(0, 0, 16, 4));
    do
      @(posedge clk_core[1]);
    while (data_valid[1] !== 1'b1);
    ready_percent[1] = 100;
    #(DRIVE_DELAY_NS);
    before_edge(core_period);
    if (data_valid[1] !== 1'b1 || data_ready[1] !== 1'b1)
      report_error("reset_phase: rst_core1_n case not set up (data valid or ready low)");
    pulse_core_reset(1);
    send_position(1, 1, 11, 2);
    read_area(1);

    // rst_swc_n with a descriptor offered
    wait_idle(8'h0F, 12000, "reset_phase: ports idle");
    @(posedge clk_core[2]);
    send(2, block_descriptor(16, 16, 16, 16));
    #(DRIVE_DELAY_NS);
    before_edge(core_period);
    if (desc_valid[2] !== 1'b1 || desc_ready[2] !== 1'b1)
      report_error("reset_phase: rst_swc_n case not set up (valid or ready low)");
    pulse_swc_reset();
    wait_idle(8'h0F, 20000, "reset_phase: reads after rst_swc_n at an edge");

    // rst_noc_n at five phases of a clk_noc cycle with an address offered,
    // then with a read beat offered, then rst_swc_n with a read beat offered
    noc_reset_phases(1, 2, 21);
    noc_reset_phases(0, 3, 20);
    wait_handshake(0, "reset_phase: read beat before rst_swc_n");
    #(noc_period - 2 * DRIVE_DELAY_NS - 0.06);
    pulse_swc_reset();
    read_area(2);
    read_area(3);
    wait_idle(8'h0F, 20000, "reset_phase: reads after rst_noc_n and rst_swc_n at an edge");

    // hresetn with an address phase offered
    @(posedge hclk);
    ahb_requests.push_back('{write: 0, address: REG_ID, size: 3'd2, data: 32'd0});
    #(DRIVE_DELAY_NS);
    before_edge(ahb_period);
    if (htrans !== 2'b10 || hreadyout !== 1'b1)
      report_error("reset_phase: hresetn case not set up (no address phase or hreadyout low)");
    pulse_ahb_reset();
    ahb_responses.delete();
    program_registers(1);
  endtask

  // Sweeps a reset over every clk_swc cycle of one AHB access
  task automatic sweep_ahb_access(bit swc_side);
    ahb_response_t response;
    logic [31:0]   value;
    logic [31:0]   previous;
    logic [31:0]   next;
    real           start_time;
    int            length;
    logic [11:0]   target;

    target = REG_PIC_BASE_LO + 12'd24;

    // Length of one undisturbed access in clk_swc cycles
    @(posedge hclk);
    start_time = $realtime;
    ahb_access(0, REG_ID, 3'd2, 32'd0, response);
    length = int'(($realtime - start_time) / swc_period) + 4;
    ahb_read(target, previous);

    for (int offset = 0; offset <= length; offset++) begin
      next = {24'(offset + (swc_side ? 24'h100 : 24'h200)), 8'h00};
      @(posedge hclk);
      fork
        ahb_access(1, target, 3'd2, next, response);
        begin
          swc_cycles(offset);
          #(swc_period * 0.3);
          if (swc_side)
            pulse_swc_reset();
          else
            pulse_ahb_reset();
        end
      join

      if (swc_side) begin
        ahb_access(0, target, 3'd2, 32'd0, response);
        if (response.error)
          ahb_access(0, target, 3'd2, 32'd0, response);
        value = response.data;
        if (response.error || response.aborted)
          report_error($sformatf("reset_phase: register reads fail after rst_swc_n at offset %0d", offset));
        else if (value !== next && value !== previous)
          report_error($sformatf("reset_phase: rst_swc_n at offset %0d of a write left %h, expected %h or %h",
                                 offset, value, next, previous));
        previous = value;
      end
      else begin
        // The first address phase after hresetn is ignored
        ahb_access(1, target, 3'd2, 32'h0000_DD00, response);
        if (response.error || response.aborted)
          report_error($sformatf("reset_phase: first access after hresetn at offset %0d gave error %0b",
                                 offset, response.error));
        ahb_expect(target, 32'd0, $sformatf("reset_phase: write ignored after hresetn at offset %0d", offset));
        ahb_write(target, 32'd0);
        ahb_expect(REG_CTRL, 32'd0, $sformatf("reset_phase: CTRL after hresetn at offset %0d", offset));
      end
    end
  endtask

  // Sweeps a reset over every clk_swc cycle of one refill burst
  task automatic sweep_refill_burst(bit swc_side);
    int unsigned issued;
    int          tx;
    axi_latency_min     = 3;
    axi_latency_max     = 3;
    axi_arready_percent = 100;
    axi_rvalid_percent  = 100;
    tx = swc_side ? 30 : 50;

    for (int offset = 0; offset <= 44; offset++) begin
      if (offset % 10 == 0) begin
        tx += 2;
        send_position(3, 3, tx, 6);
      end
      issued = axi_bursts_issued;
      wait_bursts(issued + 1, 20000, "reset_phase: burst of the sweep");
      swc_cycles(offset);
      #(swc_period * 0.3);
      if (swc_side)
        pulse_swc_reset();
      else
        pulse_noc_reset();
    end
    read_area(3);
    wait_idle(8'h08, 30000, "reset_phase: area reads after the sweep");
  endtask

  task automatic test_reset_phase();
    standard_start(0, 8'h0F);
    test_reset_phase_edges();
    sweep_ahb_access(0);
    sweep_ahb_access(1);
    program_registers(1);
    sweep_refill_burst(0);
    sweep_refill_burst(1);
    for (int p = 0; p < 4; p++)
      read_area(p);
    wait_idle(8'h0F, 20000, "reset_phase: final reads");
  endtask

  // ==========================================================================
  // Position changes
  // ==========================================================================
  // Moves port p and checks how many columns the move fetched
  task automatic expect_refills(int p, int pic, int tx, int ty, int columns, string what);
    logic [31:0] count_before;
    logic [31:0] count_after;
    ahb_read(REG_REFILL_COUNT, count_before);
    send_position(p, pic, tx, ty);
    read_area(p);
    wait_moved_area(p, 6'h3F, 20000, what);
    wait_refill_idle(what);
    ahb_read(REG_REFILL_COUNT, count_after);
    if (count_after - count_before != 32'(columns))
      report_error($sformatf("%s: %0d columns fetched, expected %0d", what, count_after - count_before, columns));
  endtask

  // The position held by each given port is sent again. Every column is
  // VALID with the same tag, so none may be queued: no column fetch starts,
  // and area_ready is back at 6'b111111 once the scoreboard has answered.
  // The port shows no column while it waits for the echo, which comes back
  // over the two-stage link within seven cycles (the RTL shows 6 clk_swc
  // cycles of 0), so a gap of up to 12 is allowed. Every port is checked at
  // a tx of 1 modulo 3, a slot rotation that the moves of port 2 leave out.
  localparam int ECHO_GAP_CYCLES = 12;

  task automatic expect_position_kept(logic [7:0] ports, string what);
    int fetches;
    int low [8];
    wait_areas(ports, 8000, what);
    wait_refill_idle(what);
    fetches = axi_column_address.size();
    foreach (low[p])
      low[p] = 0;
    for (int p = 0; p < 8; p++)
      if (ports[p])
        send_position(p, held_pic[p], held_tx[p], held_ty[p]);
    repeat (200) begin
      @(posedge clk_swc);
      for (int p = 0; p < 8; p++)
        if (ports[p] && area_ready[p] !== 6'h3F)
          low[p]++;
    end
    for (int p = 0; p < 8; p++)
      if (ports[p]) begin
        if (area_ready[p] !== 6'h3F)
          report_error($sformatf("%s: port %0d area_ready %b after position (%0d,%0d,%0d) was sent again",
                                 what, p, area_ready[p], held_pic[p], held_tx[p], held_ty[p]));
        else if (low[p] > ECHO_GAP_CYCLES)
          report_error($sformatf("%s: port %0d area_ready below 6'b111111 for %0d clk_swc cycles, at most %0d expected",
                                 what, p, low[p], ECHO_GAP_CYCLES));
      end
    if (axi_column_address.size() != fetches)
      report_error($sformatf("%s: %0d column fetches after positions were sent again", what,
                             axi_column_address.size() - fetches));
  endtask

  task automatic test_position();
    int unsigned base [8];
    int unsigned done [8];

    set_layout(0);
    program_registers(1);

    // Reads queued on both sides of two position changes
    send_position(0, 0, 10, 2);
    wait_area(0, 6'h3F, 8000, "position: first area");
    expect_position_kept(8'h01, "position: port 0 sent again");
    ready_percent[0] = 0;
    send(0, block_descriptor(0, 0, 16, 16));
    send(0, block_descriptor(20, 30, 32, 20));
    send(0, block_descriptor(48, 60, 16, 20));
    send(0, block_descriptor(72, 8, 8, 40));
    send_position(0, 0, 11, 2);
    send(0, block_descriptor(0, 0, 16, 16));
    send(0, block_descriptor(40, 30, 32, 20));
    send(0, block_descriptor(16, 70, 16, 10));
    send_position(0, 1, 3, 5);
    send(0, block_descriptor(0, 0, 64, 8));
    send(0, block_descriptor(88, 72, 8, 8));
    swc_cycles(300);
    ready_percent[0] = 100;
    wait_idle(8'h01, 20000, "position: reads around position changes");

    // Columns kept and fetched on moves forward, back, to the same place
    // and to another picture
    expect_refills(2, 0, 30, 6, 6, "position: first area");
    expect_refills(2, 0, 31, 6, 4, "position: move forward");
    expect_refills(2, 0, 30, 6, 4, "position: move back");
    expect_refills(2, 0, 30, 6, 0, "position: same position again");
    expect_refills(2, 1, 30, 6, 6, "position: other picture");
    expect_refills(2, 1, 29, 6, 4, "position: move back again");
    expect_refills(2, 1, 31, 6, 6, "position: move forward by two");
    expect_position_kept(8'h04, "position: port 2 sent again");

    // Positions back to back: A, B, A, then a block in column 5
    send_position(1, 0, 12, 4);
    send_position(1, 0, 13, 4);
    send_position(1, 0, 12, 4);
    send(1, block_descriptor(80, 10, 16, 16));
    wait_idle(8'h02, 12000, "position: A, B, A from no position");
    send_position(1, 0, 13, 4);
    send_position(1, 0, 12, 4);
    send(1, block_descriptor(80, 30, 16, 16));
    send_position(1, 0, 13, 4);
    send_position(1, 0, 14, 4);
    send_position(1, 0, 13, 4);
    send(1, block_descriptor(84, 40, 8, 16));
    read_area(1);
    wait_idle(8'h02, 20000, "position: A, B, A with the area valid");
    expect_position_kept(8'h02, "position: port 1 sent again");

    // The same again with the returns flowing
    ready_percent[0] = 60;
    for (int i = 0; i < 6; i++) begin
      send(0, block_descriptor(random_range(0, 80), random_range(0, 64), 16, 16));
      send(0, block_descriptor(random_range(0, 80), random_range(0, 64), 16, 16));
      send_position(0, 1, 4 + i, 5);
    end
    read_area(0);
    wait_idle(8'h01, 30000, "position: moves with returns flowing");

    // Rows equal modulo 8, two ports at one position, one row of two pictures
    send_position(3, 0, 6, 2);
    send_position(4, 0, 6, 10);
    send_position(5, 2, 7, 3);
    send_position(6, 2, 7, 3);
    send_position(7, 3, 7, 3);
    wait_areas(8'hF8, 12000, "position: aliased areas");
    expect_position_kept(8'hE0, "position: ports 5 to 7 sent again");
    area_traffic_only();
    foreach (base[p])
      base[p] = blocks_done[p];
    start_traffic(8'hF8, 40);
    swc_cycles(1500);
    foreach (done[p])
      done[p] = blocks_done[p] - base[p];
    for (int p = 3; p < 8; p++)
      if (done[p] < 5)
        report_error($sformatf("position: aliased port %0d made %0d blocks in 1500 cycles", p, done[p]));
    for (int p = 3; p < 8; p++)
      send_position(p, p < 5 ? 0 : p < 7 ? 2 : 3, p < 5 ? 7 : 8, p == 3 ? 2 : p == 4 ? 10 : 3);
    start_traffic(8'hF8, 20);
    wait_idle(8'hF8, 30000, "position: aliased ports");
    for (int p = 3; p < 8; p++)
      read_area(p);
    wait_idle(8'hF8, 12000, "position: aliased area reads");
    expect_position_kept(8'h18, "position: ports 3 and 4 sent again");
  endtask

  // ==========================================================================
  // Picture retirement
  // ==========================================================================
  // Home positions of the retire cases. Port 3 leaves picture 2 in the first
  // case, so that pictures 0, 2 and 3 then have one user each and their
  // bases can be changed. Picture 1 keeps its base and is shared.
  localparam int RETIRE_PORT = 7;
  localparam int RETIRE_PIC  = 2;

  int retire_pic [8] = '{0, 1, 1, 2, 1, 1, 3, 2};
  int retire_tx  [8] = '{50, 51, 52, 53, 54, 55, 56, 30};
  int retire_ty  [8] = '{1, 2, 3, 4, 5, 6, 7, 4};

  // Three rows at the top and the bottom of every column
  task automatic read_columns(int p);
    send(p, block_descriptor(0,  0,  64, 3));
    send(p, block_descriptor(64, 0,  32, 3));
    send(p, block_descriptor(0,  77, 64, 3));
    send(p, block_descriptor(64, 77, 32, 3));
  endtask

  task automatic write_picture_base(int pic, logic [39:0] base);
    ahb_write(REG_PIC_BASE_LO + 12'(8 * pic), base[31:0]);
    ahb_write(REG_PIC_BASE_HI + 12'(8 * pic), {24'd0, base[39:32]});
    set_picture_base(pic, base);
  endtask

  task automatic read_refill_count(output int unsigned count);
    logic [31:0] value;
    ahb_read(REG_REFILL_COUNT, value);
    count = value;
  endtask

  // Step 2 of the retirement: POSITION[N] of every port until none is on pic
  task automatic wait_picture_unused(int pic, string what);
    logic [31:0] value;
    bit          used;
    used = 1;
    for (int round = 0; round < 40 && used; round++) begin
      used = 0;
      for (int n = 0; n < 8; n++) begin
        ahb_read(REG_POSITION + 12'(4 * n), value);
        if (value[31] && int'(value[15:14]) == pic)
          used = 1;
      end
    end
    if (used)
      report_error($sformatf("%s: a POSITION register still shows picture %0d after 40 rounds", what, pic));
  endtask

  // Every column of the area fetched from the current base since fetch index first
  task automatic expect_area_fetched(int p, int pic, int tx, int ty, int first, string what);
    for (int k = 0; k < AREA_COLUMNS; k++) begin
      bit found;
      found = 0;
      for (int i = first; i < axi_column_address.size(); i++)
        if (axi_column_address[i] == column_address(pic, 4 * tx + k, ty))
          found = 1;
      if (!found)
        report_error($sformatf("%s: port %0d column %0d not fetched again from PIC_BASE[%0d] %h", what, p, k, pic,
                               picture_base[pic]));
    end
  endtask

  task automatic expect_count_rise(int unsigned previous, int columns, string what);
    int unsigned after;
    read_refill_count(after);
    if (after - previous != columns)
      report_error($sformatf("%s: REFILL_COUNT rose by %0d, expected %0d", what, after - previous, columns));
  endtask

  task automatic expect_no_stale(int p, int unsigned previous, string what);
    if (stale_beats[p] != previous)
      report_error($sformatf("%s: port %0d returned samples of the retired picture (%0d beats)", what, p,
                             stale_beats[p] - previous));
  endtask

  // Waits until a column fetch has started after fetch index first
  task automatic wait_column_fetch(int first, int limit, string what);
    int cycles;
    cycles = 0;
    while (axi_column_address.size() <= first && cycles < limit) begin
      @(posedge clk_swc);
      cycles++;
    end
    if (axi_column_address.size() <= first)
      report_error($sformatf("%s: no column fetch within %0d cycles", what, limit));
  endtask

  // A position offered from the first cycle after the port's reset is taken
  // at the first edge with cN_desc_ready, the fifth after release
  task automatic expect_position_at_release(int p, int unsigned previous, string what, int edges = 6);
    repeat (edges)
      @(posedge clk_core[p]);
    #(DRIVE_DELAY_NS);
    if (positions_accepted[p] == previous)
      report_error($sformatf("%s: port %0d took no position in the %0d cycles after its reset", what, p, edges));
  endtask

  task automatic stop_traffic(logic [7:0] ports);
    for (int p = 0; p < 8; p++)
      if (ports[p])
        generator_blocks[p] = 0;
  endtask

  // Port 7 reads picture 2 and is then held in reset as a powered-down core.
  // Software retires picture 2 and gives it a new picture, and port 7 comes
  // back to the same position, which must read the new picture.
  task automatic retire_powered_down();
    logic [39:0] old_base;
    logic [39:0] new_base;
    int unsigned stale;
    int unsigned done [8];
    int          first;

    start_traffic(8'h7F, 100000);
    read_columns(RETIRE_PORT);
    wait_idle(8'h80, 8000, "retire: reads of the old picture");

    // Step 1: port 3 leaves picture 2, core 7 powers down
    foreach (done[p])
      done[p] = blocks_done[p];
    send_position(3, 1, retire_tx[3], retire_ty[3]);
    retire_pic[3] = 1;
    begin
      logic [31:0] value;
      value = 32'd0;
      for (int i = 0; i < 100 && value !== position_value(1, retire_tx[3], retire_ty[3]); i++)
        ahb_read(REG_POSITION + 12'd12, value);
      swc_cycles(60);
      wait_area(3, 6'h3F, 20000, "retire: port 3 off picture 2");
    end
    #(RESET_SKEW_NS);
    rst_core_n[RETIRE_PORT] = 1'b0;
    swc_cycles(40);

    // Steps 2 and 3
    wait_picture_unused(RETIRE_PIC, "retire");
    ahb_expect(REG_POSITION + 12'(4 * RETIRE_PORT), 32'd0, "retire: POSITION[7] of the core held in reset");
    old_base = picture_base[RETIRE_PIC];
    new_base = old_base + 40'h00_1234_5600;
    write_picture_base(RETIRE_PIC, new_base);
    swc_cycles(40);

    // Step 4
    stale = stale_beats[RETIRE_PORT];
    first = axi_column_address.size();
    rst_core_n[RETIRE_PORT] = 1'b1;
    send_position(RETIRE_PORT, RETIRE_PIC, retire_tx[RETIRE_PORT], retire_ty[RETIRE_PORT]);
    read_columns(RETIRE_PORT);
    read_area(RETIRE_PORT);
    wait_idle(8'h80, 20000, "retire: reads of port 7 after its release");
    if (stale_beats[RETIRE_PORT] != stale)
      report_error($sformatf("retire: port 7 returned samples of the retired picture (%0d beats)",
                             stale_beats[RETIRE_PORT] - stale));
    wait_area(RETIRE_PORT, 6'h3F, 4000, "retire: area of port 7 after its release");
    expect_area_fetched(RETIRE_PORT, RETIRE_PIC, retire_tx[RETIRE_PORT], retire_ty[RETIRE_PORT], first, "retire");
    for (int p = 0; p < 7; p++)
      if (blocks_done[p] == done[p] || generator_blocks[p] == 0)
        report_error($sformatf("retire: port %0d not reading while picture 2 was retired", p));
    stop_traffic(8'h7F);
    wait_idle(8'hFF, 20000, "retire: traffic beside the retirement");
  endtask

  // A port reset empties VALID columns, so the same position fetches all six
  task automatic retire_port_reset(bit traffic);
    string       what;
    int unsigned count;
    int unsigned stale;
    int unsigned taken;
    int          first;
    int          p;
    p    = 5;
    what = traffic ? "retire: rst_core5_n beside traffic" : "retire: rst_core5_n alone";
    if (traffic)
      start_traffic(8'hDF, 100000);
    wait_area(p, 6'h3F, 8000, what);
    wait_refill_idle(what);
    read_refill_count(count);
    first = axi_column_address.size();
    stale = stale_beats[p];
    taken = positions_accepted[p];

    #(RESET_SKEW_NS);
    rst_core_n[p] = 1'b0;
    #(RESET_CORE_NS / 2.0);
    send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
    #(RESET_CORE_NS / 2.0);
    if (area_ready[p] !== 6'h00)
      report_error($sformatf("%s: area_ready %b in reset", what, area_ready[p]));
    rst_core_n[p] = 1'b1;
    expect_position_at_release(p, taken, what);
    read_columns(p);
    wait_idle(8'h20, 8000, what);
    wait_refill_idle(what);
    expect_count_rise(count, 6, what);
    expect_area_fetched(p, retire_pic[p], retire_tx[p], retire_ty[p], first, what);
    expect_no_stale(p, stale, what);
    ahb_expect(REG_POSITION + 12'(4 * p), position_value(retire_pic[p], retire_tx[p], retire_ty[p]), what);
    if (traffic) begin
      stop_traffic(8'hDF);
      wait_idle(8'hFF, 20000, what);
    end
  endtask

  // Refill disabled, so the move leaves four columns QUEUED at the reset.
  // None of them is fetched, and the kept ones are emptied as well.
  task automatic retire_queued();
    string       what;
    logic [31:0] value;
    int unsigned count;
    int          first;
    int          p;
    p    = 2;
    what = "retire: rst_core2_n with columns QUEUED";
    wait_refill_idle(what);
    ahb_write(REG_CTRL, 32'd0);
    send_position(p, retire_pic[p], retire_tx[p] + 1, retire_ty[p]);
    value = 32'd0;
    for (int i = 0; i < 20 && value !== position_value(retire_pic[p], retire_tx[p] + 1, retire_ty[p]); i++)
      ahb_read(REG_POSITION + 12'(4 * p), value);
    if (value !== position_value(retire_pic[p], retire_tx[p] + 1, retire_ty[p]))
      report_error($sformatf("%s: case not set up (POSITION[2] reads %h)", what, value));
    read_refill_count(count);
    first = axi_column_address.size();

    pulse_core_reset(p);
    swc_cycles(20);
    ahb_write(REG_CTRL, 32'd1);
    swc_cycles(600);
    if (axi_column_address.size() != first)
      report_error($sformatf("%s: %0d columns fetched for a port with no position", what,
                             axi_column_address.size() - first));
    expect_count_rise(count, 0, what);
    if (area_ready[p] !== 6'h00)
      report_error($sformatf("%s: area_ready %b with no position", what, area_ready[p]));

    retire_tx[p]++;
    send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
    read_columns(p);
    wait_idle(8'h04, 8000, what);
    wait_refill_idle(what);
    expect_count_rise(count, 6, what);
    expect_area_fetched(p, retire_pic[p], retire_tx[p], retire_ty[p], first, what);
  endtask

  // Port 6 moves under slow bursts and is reset with its first column
  // FILLING. PIC_BASE[3] changes while that fetch runs, and the same position
  // is sent before it ends. The column must not come back with the old
  // picture, and all six columns are fetched again from the new base.
  task automatic retire_filling();
    string       what;
    logic [39:0] old_base;
    logic [39:0] new_base;
    int unsigned count;
    int unsigned stale;
    int          first;
    bit          busy;
    int          p;
    p    = 6;
    what = "retire: rst_core6_n with a column FILLING";
    wait_refill_idle(what);
    axi_latency_min = 150;
    axi_latency_max = 160;
    read_refill_count(count);
    first = axi_column_address.size();
    stale = stale_beats[p];
    old_base = picture_base[retire_pic[p]];
    new_base = old_base + 40'h00_0800_0000;

    retire_tx[p]++;
    send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
    wait_column_fetch(first, 4000, what);
    pulse_core_reset(p);
    write_picture_base(retire_pic[p], new_base);
    ahb_status_busy_read(busy);
    if (!busy || axi_column_address.size() != first + 1)
      report_error($sformatf("%s: case not set up (busy %0b, %0d fetches since the move)", what, busy,
                             axi_column_address.size() - first));
    send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
    read_columns(p);
    axi_latency_min = 20;
    axi_latency_max = 40;
    wait_idle(8'h40, 20000, what);
    wait_refill_idle(what);

    expect_no_stale(p, stale, what);
    expect_count_rise(count, 7, what);
    if (axi_column_address[first] != column_address_from(old_base, 4 * retire_tx[p] + 2, retire_ty[p]))
      report_error($sformatf("%s: first fetch at %h, expected column 2 from the old base", what,
                             axi_column_address[first]));
    expect_area_fetched(p, retire_pic[p], retire_tx[p], retire_ty[p], first + 1, what);
  endtask

  // An error response in the fetch of a port reset meanwhile is reported,
  // and the port's next position fetches the column and reads it
  task automatic retire_error();
    string       what;
    int unsigned count;
    int unsigned errors;
    int unsigned injected;
    int          first;
    int          strip;
    int          p;
    p    = 1;
    what = "retire: error response after rst_core1_n";
    wait_refill_idle(what);
    ahb_expect(REG_STATUS, 32'd0, what, STATUS_AXI_ERROR);
    axi_latency_min = 150;
    axi_latency_max = 160;
    read_refill_count(count);
    first    = axi_column_address.size();
    errors   = error_beats[p];
    injected = axi_errors_injected;

    retire_tx[p]++;
    strip = 4 * retire_tx[p] + 2;
    axi_error_addresses.push_back(column_address(retire_pic[p], strip, retire_ty[p]) + 40'd512);
    axi_error_beats.push_back(5);
    send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
    wait_column_fetch(first, 4000, what);
    pulse_core_reset(p);
    ahb_expect(REG_STATUS, STATUS_REFILL_BUSY, $sformatf("%s: case not set up", what));
    axi_latency_min = 20;
    axi_latency_max = 40;
    wait_refill_idle(what);
    if (axi_errors_injected != injected + 1 || axi_error_addresses.size() != 0)
      report_error($sformatf("%s: the error response was not injected", what));
    ahb_expect(REG_STATUS, STATUS_AXI_ERROR, what, STATUS_AXI_ERROR);
    ahb_expect(REG_ERR_COLUMN, error_column_value(p, retire_pic[p], strip, retire_ty[p]), what);
    ahb_write(REG_STATUS, STATUS_AXI_ERROR);
    expect_count_rise(count, 1, what);
    if (area_ready[p] !== 6'h00)
      report_error($sformatf("%s: area_ready %b with no position", what, area_ready[p]));

    send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
    send(p, block_descriptor(32, 0, 16, 16));
    send(p, block_descriptor(24, 40, 32, 40));
    read_columns(p);
    wait_idle(8'h02, 8000, what);
    wait_refill_idle(what);
    if (error_beats[p] != errors)
      report_error($sformatf("%s: %0d error beats after the position", what, error_beats[p] - errors));
    if (area_ready[p] !== 6'h3F)
      report_error($sformatf("%s: area_ready %b after the position", what, area_ready[p]));
    expect_count_rise(count, 7, what);
    ahb_expect(REG_STATUS, 32'd0, what, STATUS_AXI_ERROR);
  endtask

  // Port 7 is held in reset while ports 0 to 3 move. Their columns are
  // fetched in their turns, and port 7 takes none.
  task automatic retire_held_reset();
    string       what;
    int          first;
    int          own;
    int          cycles;
    bit          done;
    int unsigned taken;
    what = "retire: rst_core7_n held";
    wait_refill_idle(what);
    first = axi_column_address.size();
    retire_tx[7]++;
    send_position(7, retire_pic[7], retire_tx[7], retire_ty[7]);
    wait_column_fetch(first, 4000, what);
    #(RESET_SKEW_NS);
    rst_core_n[7] = 1'b0;

    for (int p = 0; p < 4; p++) begin
      retire_tx[p]++;
      send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
      read_columns(p);
    end
    swc_cycles(60);
    cycles = 0;
    done   = 0;
    while (!done && cycles < 8000) begin
      @(posedge clk_swc);
      cycles++;
      done = 1;
      for (int p = 0; p < 4; p++)
        if (!port_idle(p) || area_ready[p] !== 6'h3F)
          done = 0;
    end
    if (!done)
      report_error($sformatf("%s: refills of ports 0 to 3 stalled for %0d cycles while port 7 was held in reset",
                             what, cycles));
    swc_cycles(400);
    ahb_expect(REG_POSITION + 12'd28, 32'd0, what);
    if (area_ready[7] !== 6'h00)
      report_error($sformatf("%s: area_ready %b in reset", what, area_ready[7]));
    own = 0;
    for (int i = first; i < axi_column_address.size(); i++)
      for (int k = 0; k < AREA_COLUMNS; k++)
        if (axi_column_address[i] == column_address(retire_pic[7], 4 * retire_tx[7] + k, retire_ty[7]))
          own++;
    if (own > 1)
      report_error($sformatf("%s: port 7 had %0d columns fetched, at most the one FILLING at the reset", what, own));
    if (rst_core_n[7] !== 1'b0)
      report_error($sformatf("%s: case not set up (port 7 released early)", what));

    first = axi_column_address.size();
    taken = positions_accepted[7];
    send_position(7, retire_pic[7], retire_tx[7], retire_ty[7]);
    rst_core_n[7] = 1'b1;
    expect_position_at_release(7, taken, what);
    read_columns(7);
    wait_idle(8'h80, 8000, what);
    wait_area(7, 6'h3F, 4000, what);
    expect_area_fetched(7, retire_pic[7], retire_tx[7], retire_ty[7], first, what);
  endtask

  // rst_core0_n swept over the clk_swc cycles of a PIC_BASE_LO[0] write, up
  // to the return of its acknowledge, by which the write has landed. Each
  // pass swaps between two bases, and the sweep stops at its first failure,
  // since every later pass would only repeat it.
  task automatic retire_base_sweep();
    string         what;
    ahb_response_t response;
    logic [39:0]   bases [2];
    real           start_time;
    int            length;
    int            first;
    int unsigned   stale;
    int unsigned   failures;
    int            p;
    p        = 0;
    bases[0] = picture_base[retire_pic[p]];
    bases[1] = bases[0] + 40'h00_0000_4000;
    axi_latency_min = 3;
    axi_latency_max = 6;

    @(posedge hclk);
    start_time = $realtime;
    ahb_access(1, REG_PIC_BASE_LO + 12'(8 * retire_pic[p]), 3'd2, bases[0][31:0], response);
    length = int'(($realtime - start_time) / swc_period) - 10;

    failures = error_count;
    for (int offset = 0; offset <= length && error_count == failures; offset++) begin
      what  = $sformatf("retire: PIC_BASE_LO[0] write with rst_core0_n at offset %0d", offset);
      first = axi_column_address.size();
      stale = stale_beats[p];
      wait_area(p, 6'h3F, 8000, what);
      @(posedge hclk);
      fork
        ahb_write(REG_PIC_BASE_LO + 12'(8 * retire_pic[p]), bases[(offset + 1) % 2][31:0]);
        begin
          swc_cycles(offset);
          #(swc_period * 0.3);
          pulse_core_reset(p);
        end
      join
      set_picture_base(retire_pic[p], bases[(offset + 1) % 2]);
      send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
      read_columns(p);
      wait_idle(8'h01, 8000, what);
      expect_no_stale(p, stale, what);
      expect_area_fetched(p, retire_pic[p], retire_tx[p], retire_ty[p], first, what);
    end
    axi_latency_min = 20;
    axi_latency_max = 40;
  endtask

  // Port 6 moves within picture 3 under slow bursts and, while the first new
  // column is FILLING, moves on to picture 1. Software rewrites PIC_BASE[3]
  // once no port shows picture 3, and the core comes back to picture 3 before
  // that fetch ends. The end of the fetch must leave the column queued, so
  // all six columns are fetched from the new base. Ports 1 to 5 read picture
  // 1 meanwhile. Ports 0 and 7 stay idle, so that a fault that the earlier
  // cases left on their pictures cannot flood this case.
  task automatic retire_move_filling();
    string       what;
    logic [31:0] value;
    logic [39:0] old_base;
    logic [39:0] new_base;
    int unsigned stale;
    int unsigned done [8];
    int          first;
    int          pic;
    int          other;
    int          p;
    realtime     back;
    p     = 6;
    pic   = retire_pic[p];
    other = 1;
    what  = "retire: port 6 moved off picture 3 with a column FILLING";

    start_traffic(8'h3E, 100000);
    wait_area(p, 6'h3F, 8000, what);
    read_columns(p);
    wait_idle(8'h40, 8000, what);
    wait_refill_idle(what);
    foreach (done[n])
      done[n] = blocks_done[n];
    first    = axi_column_address.size();
    stale    = stale_beats[p];
    old_base = picture_base[pic];
    new_base = old_base + 40'h00_1000_0000;

    // Move to tx + 1, then to picture 1 with column 2 FILLING
    axi_latency_min = 400;
    axi_latency_max = 410;
    retire_tx[p]++;
    send_position(p, pic, retire_tx[p], retire_ty[p]);
    wait_column_fetch(first, 4000, what);
    send_position(p, other, retire_tx[p], retire_ty[p]);

    // Steps 2 and 3. POSITION[6] changes in the cycle that retags the
    // columns, so a fetch still running after it reads picture 1 was
    // running when the position arrived.
    value = 32'd0;
    for (int i = 0; i < 100 && value !== position_value(other, retire_tx[p], retire_ty[p]); i++)
      ahb_read(REG_POSITION + 12'(4 * p), value);
    if (value !== position_value(other, retire_tx[p], retire_ty[p]))
      report_error($sformatf("%s: POSITION[6] reads %h, not picture 1", what, value));
    if (axi_column_address.size() != first + 1 || axi_outstanding == 0)
      report_error($sformatf("%s: case not set up (column 2 no longer FILLING when POSITION[6] showed picture 1, %0d fetches since the move)",
                             what, axi_column_address.size() - first));
    wait_picture_unused(pic, what);
    write_picture_base(pic, new_base);

    // Step 4, before the fetch from the old base has ended
    send_position(p, pic, retire_tx[p], retire_ty[p]);
    read_columns(p);
    read_area(p);
    value = 32'd0;
    for (int i = 0; i < 100 && value !== position_value(pic, retire_tx[p], retire_ty[p]); i++)
      ahb_read(REG_POSITION + 12'(4 * p), value);
    back = $realtime;
    if (axi_column_address.size() != first + 1 || axi_outstanding == 0)
      report_error($sformatf("%s: case not set up (fetch from the old base ended before POSITION[6] showed picture 3 again, %0d fetches since the move)",
                             what, axi_column_address.size() - first));
    axi_latency_min = 20;
    axi_latency_max = 40;

    wait_idle(8'h40, 20000, what);
    wait_area(p, 6'h3F, 4000, what);
    wait_refill_idle(what);
    expect_no_stale(p, stale, what);
    if (axi_column_address[first] != column_address_from(old_base, 4 * retire_tx[p] + 2, retire_ty[p]))
      report_error($sformatf("%s: first fetch at %h, expected column 2 from the old base", what,
                             axi_column_address[first]));
    if (axi_column_address.size() != first + 7)
      report_error($sformatf("%s: %0d columns fetched after the one from the old base, expected 6", what,
                             axi_column_address.size() - first - 1));
    expect_area_fetched(p, pic, retire_tx[p], retire_ty[p], first + 1, what);
    if (axi_column_address.size() > first + 1)
      $display("%s: POSITION[6] showed picture 3 again %0.1f ns before the next column fetch started",
               what, axi_column_time[first + 1] - back);

    for (int n = 1; n < 6; n++)
      if (blocks_done[n] == done[n] || generator_blocks[n] == 0)
        report_error($sformatf("%s: port %0d not reading meanwhile", what, n));
    stop_traffic(8'h3E);
    wait_idle(8'hFF, 20000, what);
  endtask

  // rst_core0_n from the instant of other resets, with a column of port 0
  // FILLING. The position is offered from the first cycle after the port's
  // reset, but with rst_noc_n the port stays in reset for 400 ns first.
  // kind: 0 rst_swc_n, 1 rst_noc_n, 2 hresetn, 3 all three, 4 none.
  task automatic retire_with_resets(int kind);
    string       what;
    string       names [5];
    real         hold;
    int          edges;
    int          first;
    int unsigned count;
    int unsigned stale;
    int unsigned taken;
    int          p;
    names = '{"rst_swc_n", "rst_noc_n", "hresetn", "rst_swc_n, rst_noc_n and hresetn", "no other reset"};
    p     = 0;
    what  = $sformatf("retire: rst_core0_n with %s", names[kind]);
    hold  = (kind == 1) ? 400.0 : RESET_CORE_NS;
    edges = (kind == 0 || kind == 3) ? 40 : 6;
    wait_area(p, 6'h3F, 8000, what);
    wait_refill_idle(what);
    read_refill_count(count);
    first = axi_column_address.size();
    stale = stale_beats[p];

    retire_tx[p]++;
    send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
    wait_column_fetch(first, 4000, what);
    swc_cycles(30);
    if (axi_outstanding == 0)
      report_error($sformatf("%s: case not set up (no burst outstanding)", what));

    fork
      if (kind == 0 || kind == 3)
        pulse_swc_reset();
      if (kind == 1 || kind == 3)
        pulse_noc_reset();
      if (kind == 2 || kind == 3)
        pulse_ahb_reset();
      begin
        #(RESET_SKEW_NS);
        rst_core_n[p] = 1'b0;
        #(hold - RESET_CORE_NS / 2.0);

        // A fetch stopped by rst_noc_n is not fetched again for a port with no position
        if (kind == 1) begin
          if (axi_column_address.size() != first + 1)
            report_error($sformatf("%s: %0d column fetches during the port reset, expected only the one stopped",
                                   what, axi_column_address.size() - first));
          if (area_ready[p] !== 6'h00)
            report_error($sformatf("%s: area_ready %b in reset", what, area_ready[p]));
        end
        taken = positions_accepted[p];
        send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
        #(RESET_CORE_NS / 2.0);
        rst_core_n[p] = 1'b1;
        expect_position_at_release(p, taken, what, edges);
      end
    join
    if (kind == 1)
      expect_count_rise(count, 0, what);

    // After hresetn the picture takes a new base, as the registers are programmed again
    if (kind == 2 || kind == 3) begin
      repeat (3)
        @(posedge hclk);
      set_picture_base(retire_pic[p], picture_base[retire_pic[p]] + 40'h00_0040_0000);
      program_registers(1);
    end
    read_columns(p);
    wait_idle(8'h01, 12000, what);
    wait_area(p, 6'h3F, 8000, what);
    wait_refill_idle(what);
    expect_no_stale(p, stale, what);
    expect_area_fetched(p, retire_pic[p], retire_tx[p], retire_ty[p], first + 1, what);
    if (kind == 4)
      expect_count_rise(count, 7, what);
    if (kind == 1)
      expect_count_rise(count, 6, what);
    ahb_expect(REG_STATUS, 32'd0, what, STATUS_AXI_ERROR);
  endtask

  task automatic test_retire();
    for (int p = 0; p < 8; p++) begin
      ready_percent[p]    = 100;
      generator_mode[p]   = MODE_RANDOM;
      generator_blocks[p] = 0;
    end
    axi_arready_percent    = 100;
    axi_rvalid_percent     = 100;
    axi_latency_min        = 20;
    axi_latency_max        = 40;
    axi_interleave_percent = 0;
    area_traffic_only();
    wait_idle(8'hFF, 20000, "retire: start");
    ahb_expect(REG_ID, ID_VALUE, "retire: ID");

    for (int p = 0; p < 8; p++)
      send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
    wait_areas(8'hFF, 20000, "retire: home positions");

    retire_powered_down();
    retire_port_reset(0);
    retire_port_reset(1);
    retire_queued();
    retire_filling();
    retire_error();
    retire_held_reset();
    retire_base_sweep();
    retire_move_filling();

    // The other ports hold no position from here on, so that rst_swc_n
    // fetches the columns of port 0 alone
    for (int p = 1; p < 8; p++)
      pulse_core_reset(p);
    for (int kind = 4; kind >= 0; kind--) begin
        retire_with_resets(kind);
    end
    for (int n = 1; n < 8; n++)
      ahb_expect(REG_POSITION + 12'(4 * n), 32'd0, "retire: POSITION after the port resets");
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  string test_name   = "workload";
  real   watchdog_ns = 60000.0;

  task automatic finish_run();
    for (int p = 0; p < 8; p++)
      if (outstanding[p] != 0 || send_queue[p].size() != 0)
        report_error($sformatf("end: port %0d has %0d blocks outstanding and %0d descriptors queued",
                               p, outstanding[p], send_queue[p].size()));
    $display("%t end of %s: %0d blocks, %0d error beats, %0d bursts, %0d AHB accesses",
             $realtime, test_name, blocks_done.sum(), error_beats.sum(), axi_bursts_issued, ahb_completed);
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

  // Watchdog, also ends a run that keeps failing
  initial begin
    #1.0;
    while ($realtime < watchdog_ns && error_count < 2000)
      #100.0;
    if (error_count < 2000)
      report_error($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
    finish_run();
  end

  initial begin
    int unsigned s;
    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("seed=%d", s))
      seed = s;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    case (test_name)
      "workload":    watchdog_ns = 200000.0;
      "random":      watchdog_ns = 80000.0;
      "reset_phase": watchdog_ns = 100000.0;
      "reset_swc":   watchdog_ns = 80000.0;
      "reset_core":  watchdog_ns = 200000.0;
      "reset_ahb":   watchdog_ns = 300000.0;
      "reset_ahb_fetch": watchdog_ns = 300000.0;
      "retire":      watchdog_ns = 200000.0;
      default:       watchdog_ns = 60000.0;
    endcase

    power_on();
    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "conflicts":   test_conflicts();
      "refill":      test_refill();
      "ahb":         test_ahb();
      "reset_core":  begin
        test_reset_core();
        test_retire();
      end
      "retire":      begin
        set_layout(0);
        program_registers(1);
        test_retire();
      end
      "reset_swc":   test_reset_swc();
      "reset_noc":   test_reset_noc();
      "reset_ahb":   begin
        test_reset_ahb();
        test_reset_ahb_fetch();
      end
      "reset_ahb_fetch": test_reset_ahb_fetch();
      "reset_all":   test_reset_all();
      "reset_phase": test_reset_phase();
      "position":    test_position();
      default:       report_error($sformatf("unknown test %s", test_name));
    endcase
    swc_cycles(50);
    finish_run();
  end

endmodule
