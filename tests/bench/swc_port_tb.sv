// ============================================================================
// swc_port_tb.sv
// Partition testbench for issue order, denies and replay
// ============================================================================

module swc_port_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH          = 28;
  localparam int LATENCY        = 5;
  localparam int PORT           = 0;
  localparam int AREA_WIDTH     = 96;
  localparam int AREA_HEIGHT    = 80;
  localparam real DRIVE_DELAY_NS = 0.1;

  // A deny driven in the cycle after edge d can first change the request
  // that the bench samples at edge d + DENY_SEEN_EDGES: capture, pending
  // flag, turn match, winner and request registers.
  localparam int DENY_SEEN_EDGES = 5;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  real  swc_period = 1.0;
  logic clk_swc    = 1'b0;
  logic clk_core   = 1'b0;
  logic rst_swc_n  = 1'b0;
  logic rst_core_n = 1'b0;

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

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [47:0]  desc       = '0;
  logic         data_valid;
  logic         data_ready = 1'b0;
  logic [127:0] data;
  logic         data_last;
  logic         data_error;
  logic [5:0]   area_ready;

  logic [2:0]   xb_turn       = '0;
  logic         xb_req_valid;
  logic [3:0]   xb_req_bank;
  logic [5:0]   xb_req_addr;
  logic [4:0]   xb_req_tag;
  logic         xb_rsp_valid  = 1'b0;
  logic         xb_rsp_grant  = 1'b0;
  logic [4:0]   xb_rsp_tag    = '0;
  logic [63:0]  xb_rsp_data   = '0;

  logic         sb_pos_valid;
  logic [1:0]   sb_pos_pic;
  logic [6:0]   sb_pos_tx;
  logic [6:0]   sb_pos_ty;
  logic         sb_pos_toggle;
  logic         sb_port_reset;
  logic [5:0]   sb_col_valid  = '0;
  logic [5:0]   sb_col_failed = '0;
  logic         sb_ack_toggle = 1'b0;

  logic [5:0]   scan_out;

  swc_port dut (
    .clk_core        (clk_core),
    .clk_swc         (clk_swc),
    .rst_core_n      (rst_core_n),
    .rst_swc_n       (rst_swc_n),
    .scan_en         (1'b0),
    .scan_in         (6'd0),
    .scan_out        (scan_out),
    .core_desc_valid (desc_valid),
    .core_desc_ready (desc_ready),
    .core_desc       (desc),
    .core_data_valid (data_valid),
    .core_data_ready (data_ready),
    .core_data       (data),
    .core_data_last  (data_last),
    .core_data_error (data_error),
    .core_area_ready (area_ready),
    .xb_turn         (xb_turn),
    .xb_req_valid    (xb_req_valid),
    .xb_req_bank     (xb_req_bank),
    .xb_req_addr     (xb_req_addr),
    .xb_req_tag      (xb_req_tag),
    .xb_rsp_valid    (xb_rsp_valid),
    .xb_rsp_grant    (xb_rsp_grant),
    .xb_rsp_tag      (xb_rsp_tag),
    .xb_rsp_data     (xb_rsp_data),
    .sb_pos_valid    (sb_pos_valid),
    .sb_pos_pic      (sb_pos_pic),
    .sb_pos_tx       (sb_pos_tx),
    .sb_pos_ty       (sb_pos_ty),
    .sb_pos_toggle   (sb_pos_toggle),
    .sb_port_reset   (sb_port_reset),
    .sb_col_valid    (sb_col_valid),
    .sb_col_failed   (sb_col_failed),
    .sb_ack_toggle   (sb_ack_toggle)
  );

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------
  int unsigned error_count = 0;
  int unsigned printed     = 0;

  function automatic void report_error(string message);
    error_count++;
    if (printed < 20) begin
      $display("%t CHECK FAIL %s", $realtime, message);
      printed++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Storage image and bank mapping
  // --------------------------------------------------------------------------
  // Every word of the port's share holds a hash of its bank and address
  function automatic logic [63:0] word_image(int bank, int addr);
    logic [63:0] x;
    x = 64'(bank * 64 + addr) ^ 64'h5DEE_CE66_D1CE_4E5B;
    x = x * 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 31);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    return x ^ (x >> 29);
  endfunction

  // Word of area word column aw and row r of position column tx
  function automatic void word_place(int tx, int aw, int r, output int bank, output int addr);
    int k;
    int h;
    int s;
    int c;
    k    = aw / 2;
    h    = aw % 2;
    s    = 4 * tx + k;
    c    = ((4 * tx) % 6 + k) % 6;
    bank = (3 * r + 2 * s + h) % 16;
    addr = (80 * (2 * c + h) + r) / 16;
  endfunction

  function automatic logic [7:0] area_sample(int tx, int ax, int ay);
    int          bank;
    int          addr;
    logic [63:0] word;
    word_place(tx, ax / 8, ay, bank, addr);
    word = word_image(bank, addr);
    return word[8 * (ax % 8) +: 8];
  endfunction

  // --------------------------------------------------------------------------
  // Expected work
  // --------------------------------------------------------------------------
  typedef struct {
    bit error;
    int tx;
    int ax;
    int ay;
    int width;
    int height;
    int beats;
    int done;
  } block_t;

  // One reorder-buffer entry per word, or per error block, in allocation order
  typedef struct {
    bit      error;
    int      bank;
    int      addr;
    bit      issued;
    bit      granted;
    longint  denied_edge;
  } entry_t;

  block_t      blocks  [$];
  entry_t      entries [$];
  longint      entry_base  = 0;
  logic [47:0] send_queue [$];

  bit          has_position = 0;
  int          position_tx  = 0;

  function automatic logic [47:0] block_descriptor(int ax, int ay, int width, int height);
    logic [1:0] code;
    code = (width <= 8) ? 2'd0 : (width <= 16) ? 2'd1 : (width <= 32) ? 2'd2 : 2'd3;
    return {2'b00, 24'd0, 6'(height - 1), code, 7'(ay), 7'(ax)};
  endfunction

  function automatic logic [47:0] position_descriptor(int pic, int tx, int ty);
    return {2'b01, 30'd0, 2'(pic), 7'(ty), 7'(tx)};
  endfunction

  function automatic void accept(logic [47:0] d);
    block_t b;
    entry_t e;
    int     words;
    b = '{default: 0};
    e = '{default: 0};
    if (d[47:46] == 2'b01) begin
      has_position = 1;
      position_tx  = int'(d[6:0]);
      return;
    end
    b.tx     = position_tx;
    b.ax     = int'(d[6:0]);
    b.ay     = int'(d[13:7]);
    b.width  = 8 << d[15:14];
    b.height = int'(d[21:16]) + 1;
    b.error  = d[47:46] != 2'b00 || !has_position
            || b.ax + b.width > AREA_WIDTH || b.ay + b.height > AREA_HEIGHT;
    b.beats  = b.error ? 1 : b.height * ((b.width < 16) ? 1 : b.width / 16);
    blocks.push_back(b);
    if (b.error) begin
      e.error = 1;
      entries.push_back(e);
      return;
    end
    words = ((b.ax % 8) + b.width + 7) / 8;
    for (int r = 0; r < b.height; r++)
      for (int j = 0; j < words; j++) begin
        e = '{default: 0};
        word_place(b.tx, b.ax / 8 + j, b.ay + r, e.bank, e.addr);
        e.denied_edge = -1;
        entries.push_back(e);
      end
  endfunction

  function automatic logic [127:0] expected_beat(block_t b);
    logic [127:0] beat;
    int           row;
    int           column;
    int           samples;
    beat    = '0;
    row     = b.done / ((b.width < 16) ? 1 : b.width / 16);
    column  = b.done % ((b.width < 16) ? 1 : b.width / 16);
    samples = (b.width < 16) ? b.width : 16;
    for (int i = 0; i < samples; i++)
      beat[8 * i +: 8] = area_sample(b.tx, b.ax + 16 * column + i, b.ay + row);
    return beat;
  endfunction

  // Entries leave the front of the list once granted, or at once for errors
  function automatic void retire_entries();
    while (entries.size() > 0 && (entries[0].error || entries[0].granted)) begin
      void'(entries.pop_front());
      entry_base++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------
  int ready_percent = 100;

  initial begin
    bit taken;
    forever begin
      @(posedge clk_core);
      taken = rst_core_n && desc_valid && desc_ready === 1'b1;
      if (taken)
        accept(desc);
      if (rst_core_n && data_valid === 1'b1 && data_ready)
        check_beat();
      #(DRIVE_DELAY_NS);
      data_ready = rst_core_n && ($urandom % 100) < ready_percent;
      if (!desc_valid || taken) begin
        desc_valid = 1'b0;
        if (rst_core_n && send_queue.size() > 0) begin
          desc       = send_queue.pop_front();
          desc_valid = 1'b1;
        end
      end
    end
  end

  function automatic void check_beat();
    block_t b;
    if (blocks.size() == 0) begin
      report_error("beat with no block outstanding");
      return;
    end
    b = blocks[0];
    if (b.error) begin
      if (!data_error || !data_last || data !== '0)
        report_error($sformatf("expected an error beat, got last %0b error %0b", data_last, data_error));
      void'(blocks.pop_front());
      return;
    end
    if (data_error)
      report_error($sformatf("error beat for block ax %0d ay %0d w %0d h %0d", b.ax, b.ay, b.width, b.height));
    else if (data !== expected_beat(b))
      report_error($sformatf("block ax %0d ay %0d w %0d h %0d beat %0d: data %h, expected %h",
                             b.ax, b.ay, b.width, b.height, b.done, data, expected_beat(b)));
    if (data_last !== (b.done == b.beats - 1))
      report_error($sformatf("block ax %0d ay %0d w %0d h %0d beat %0d of %0d: last %0b",
                             b.ax, b.ay, b.width, b.height, b.done, b.beats, data_last));
    blocks[0].done++;
    if (blocks[0].done == b.beats || data_error)
      void'(blocks.pop_front());
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard model
  // --------------------------------------------------------------------------
  // Every column is VALID once a position is held; the echo returns over two
  // stages each way.
  logic [3:0] echo_line  = '0;
  logic [3:0] held_line  = '0;
  logic       echo_state = 1'b0;
  logic       held_state = 1'b0;

  always @(posedge clk_swc) begin
    if (sb_port_reset === 1'b1) begin
      echo_state = 1'b0;
      held_state = 1'b0;
    end
    else if (sb_pos_valid === 1'b1) begin
      echo_state = sb_pos_toggle;
      held_state = 1'b1;
    end
    echo_line = {echo_line[2:0], echo_state};
    held_line = {held_line[2:0], held_state};
    #(DRIVE_DELAY_NS);
    sb_ack_toggle = echo_line[3];
    sb_col_valid  = held_line[3] ? 6'h3F : 6'h00;
  end

  // --------------------------------------------------------------------------
  // Crossbar model
  // --------------------------------------------------------------------------
  typedef struct {
    longint due;
    int     tag;
    int     bank;
    int     addr;
  } response_t;

  response_t in_flight [$];
  longint    edge_count   = 0;
  longint    turn_base    = 0;
  int        turn_offset  = -1;
  int        deny_percent = 0;
  bit        deny_all     = 0;
  int unsigned requests   = 0;
  int unsigned denies     = 0;

  // The oldest entry still waiting for its data that holds tag t
  function automatic int entry_of_tag(int tag);
    for (int i = 0; i < entries.size(); i++)
      if (!entries[i].error && !entries[i].granted && int'((entry_base + i) % DEPTH) == tag)
        return i;
    return -1;
  endfunction

  function automatic void check_request();
    int index;
    int offset;
    requests++;

    // Every request of a port hits the bank class of its turn
    offset = (int'(xb_req_bank) - int'((edge_count - turn_base + PORT) % 8) + 16) % 8;
    if (turn_offset < 0)
      turn_offset = offset;
    else if (offset != turn_offset)
      report_error($sformatf("request to bank %0d off its turn (offset %0d, first %0d)",
                             xb_req_bank, offset, turn_offset));

    index = entry_of_tag(int'(xb_req_tag));
    if (index < 0) begin
      report_error($sformatf("request with tag %0d, which holds no word", xb_req_tag));
      return;
    end
    if (entries[index].issued)
      report_error($sformatf("tag %0d requested again before its response", xb_req_tag));
    if (entries[index].bank != int'(xb_req_bank) || entries[index].addr != int'(xb_req_addr))
      report_error($sformatf("tag %0d requests bank %0d address %0d, expected bank %0d address %0d",
                             xb_req_tag, xb_req_bank, xb_req_addr, entries[index].bank, entries[index].addr));

    // Only the oldest pending entry of the turn's bank class may go
    for (int i = 0; i < index; i++)
      if (!entries[i].error && !entries[i].granted && !entries[i].issued
          && entries[i].bank % 8 == int'(xb_req_bank) % 8
          && entries[i].denied_edge + DENY_SEEN_EDGES <= edge_count) begin
        report_error($sformatf("tag %0d issued before the older pending tag %0d of the same bank class",
                               xb_req_tag, (entry_base + i) % DEPTH));
        break;
      end

    entries[index].issued = 1;
    in_flight.push_back('{due: edge_count + LATENCY - 2, tag: int'(xb_req_tag),
                          bank: int'(xb_req_bank), addr: int'(xb_req_addr)});
  endfunction

  always @(posedge clk_swc) begin
    response_t r;
    int        index;
    bit        grant;
    edge_count++;
    if (!rst_swc_n) begin
      in_flight.delete();
      turn_base = edge_count + 1;
    end
    else if (xb_req_valid === 1'b1)
      check_request();

    #(DRIVE_DELAY_NS);
    xb_turn      = 3'((edge_count - turn_base + 1 + PORT) % 8);
    xb_rsp_valid = 1'b0;
    xb_rsp_grant = 1'b0;
    if (in_flight.size() > 0 && in_flight[0].due == edge_count) begin
      r     = in_flight.pop_front();
      grant = !deny_all && ($urandom % 100) >= deny_percent;
      index = entry_of_tag(r.tag);
      xb_rsp_valid = 1'b1;
      xb_rsp_grant = grant;
      xb_rsp_tag   = 5'(r.tag);
      xb_rsp_data  = grant ? word_image(r.bank, r.addr) : ~word_image(r.bank, r.addr);
      if (index >= 0) begin
        entries[index].issued = 0;
        if (grant)
          entries[index].granted = 1;
        else begin
          entries[index].denied_edge = edge_count;
          denies++;
        end
      end
      retire_entries();
    end
  end

  // --------------------------------------------------------------------------
  // Outputs before the first descriptor
  // --------------------------------------------------------------------------
  // Between reset and the first descriptor the request, return and
  // scoreboard outputs hold their reset values, valid or not. core_data has
  // no reset and is left out.
  bit quiet_window = 1'b0;

  always @(posedge clk_swc)
    if (quiet_window) begin
      if ({xb_req_valid, xb_req_bank, xb_req_addr, xb_req_tag} !== '0)
        report_error($sformatf("request outputs valid %b bank %0d address %0d tag %0d before any descriptor",
                               xb_req_valid, xb_req_bank, xb_req_addr, xb_req_tag));
      if ({data_valid, data_last, data_error, area_ready} !== '0)
        report_error($sformatf("return outputs valid %b last %b error %b area %b before any descriptor",
                               data_valid, data_last, data_error, area_ready));
      if ({sb_pos_valid, sb_pos_pic, sb_pos_tx, sb_pos_ty, sb_pos_toggle} !== '0)
        report_error($sformatf("position outputs valid %b picture %0d tx %0d ty %0d toggle %b before any descriptor",
                               sb_pos_valid, sb_pos_pic, sb_pos_tx, sb_pos_ty, sb_pos_toggle));
    end

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------
  task automatic swc_cycles(int count);
    repeat (count) @(posedge clk_swc);
  endtask

  task automatic wait_idle(int limit, string what);
    int cycles;
    cycles = 0;
    while (send_queue.size() > 0 || desc_valid || blocks.size() > 0) begin
      if (cycles >= limit) begin
        report_error($sformatf("%s: %0d blocks outstanding after %0d cycles", what, blocks.size(), limit));
        return;
      end
      @(posedge clk_swc);
      cycles++;
    end
  endtask

  task automatic random_blocks(int count);
    int width;
    int height;
    repeat (count) begin
      width  = 8 << ($urandom % 4);
      height = 1 + $urandom % (($urandom % 4 == 0) ? 32 : 6);
      if ($urandom % 20 == 0)
        send_queue.push_back(block_descriptor(AREA_WIDTH - width + 1 + $urandom % 8, 0, width, height));
      else
        send_queue.push_back(block_descriptor($urandom % (AREA_WIDTH - width + 1),
                                              $urandom % (AREA_HEIGHT - height + 1), width, height));
    end
  endtask

  // The reorder buffer fills under denies of every read, then drains. Each
  // round allocates 69 entries, 13 past a multiple of DEPTH, so over DEPTH
  // rounds the buffer fills from every entry.
  task automatic fill_under_denies(int rounds);
    for (int round = 0; round < rounds; round++) begin
      send_queue.push_back(block_descriptor(0, round % 60, 8, 1));
      wait_idle(2000, "rotation block");
      deny_all = 1;
      send_queue.push_back(block_descriptor(8 * (round % 4), round % 16, 64, 4));
      send_queue.push_back(block_descriptor(1 + round % 7, 40 + round % 24, 64, 4));
      swc_cycles(60);
      deny_all = 0;
      wait_idle(4000, "drain after denies");
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    #1.0;
    while ($realtime < 60000.0 && error_count < 200)
      #100.0;
    report_error("watchdog: run still going");
    finish_run();
  end

  task automatic finish_run();
    $display("%t end: %0d requests, %0d denied, %0d entries left", $realtime, requests, denies, entries.size());
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d check failures)", error_count);
    $finish;
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    #20.3;
    rst_swc_n    = 1'b1;
    rst_core_n   = 1'b1;
    quiet_window = 1'b1;
    swc_cycles(20);
    quiet_window = 1'b0;

    // A block before any position gets one error beat
    send_queue.push_back(block_descriptor(0, 0, 16, 4));
    send_queue.push_back(position_descriptor(0, 5 + seed % 3, 1));
    wait_idle(2000, "first position");

    random_blocks(40);
    wait_idle(20000, "blocks without denies");

    deny_percent = 30;
    random_blocks(40);
    wait_idle(30000, "blocks with denies");

    fill_under_denies(DEPTH);

    ready_percent = 40;
    random_blocks(30);
    wait_idle(30000, "blocks with denies and back-pressure");
    deny_percent  = 0;
    ready_percent = 100;

    if (entries.size() != 0)
      report_error($sformatf("%0d entries never returned", entries.size()));
    swc_cycles(20);
    finish_run();
  end

endmodule
