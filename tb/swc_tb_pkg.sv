// ============================================================================
// swc_tb_pkg.sv
// Testbench constants, memory image and shared state
// ============================================================================

package swc_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int NUM_PORTS    = 8;
  localparam int AREA_COLUMNS = 6;
  localparam int AREA_WIDTH   = 96;
  localparam int AREA_HEIGHT  = 80;
  localparam int NUM_PICTURES = 4;
  localparam int QUEUE_LIMIT  = 4;
  localparam int BURST_LIMIT  = 4;

  // Reads granted but not yet delivered as a row, per port: the reorder
  // buffer's entries and a row of at most three words
  localparam int REORDER_ENTRIES = 28;
  localparam int READS_IN_FLIGHT = REORDER_ENTRIES + 3;

  // Highest READ_PEAK: eight reads a cycle over a window of 32 cycles
  localparam int PEAK_WINDOW = 32;
  localparam int PEAK_LIMIT  = 8 * PEAK_WINDOW;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_ERR_COLUMN   = 12'h00C;
  localparam logic [11:0] REG_STRIP_PITCH  = 12'h010;
  localparam logic [11:0] REG_REFILL_COUNT = 12'h014;
  localparam logic [11:0] REG_READ_COUNT   = 12'h018;
  localparam logic [11:0] REG_READ_PEAK    = 12'h01C;
  localparam logic [11:0] REG_PIC_BASE_LO  = 12'h020;
  localparam logic [11:0] REG_PIC_BASE_HI  = 12'h024;
  localparam logic [11:0] REG_POSITION     = 12'h080;

  localparam logic [31:0] ID_VALUE         = 32'h5357_4302;

  localparam logic [31:0] MASK_CTRL        = 32'h0000_0001;
  localparam logic [31:0] MASK_STRIP_PITCH = 32'h00FF_FF00;
  localparam logic [31:0] MASK_BASE_LO     = 32'hFFFF_FF00;
  localparam logic [31:0] MASK_BASE_HI     = 32'h0000_00FF;

  localparam logic [31:0] STATUS_AXI_ERROR   = 32'h0000_0001;
  localparam logic [31:0] STATUS_REFILL_BUSY = 32'h0000_0002;

  // --------------------------------------------------------------------------
  // Reset lengths in ns
  // --------------------------------------------------------------------------
  localparam real RESET_CORE_NS = 8.0;
  localparam real RESET_SWC_NS  = 8.0;
  localparam real RESET_NOC_NS  = 8.0;
  localparam real RESET_AHB_NS  = 20.0;

  // Inputs change this long after the edge that launches them
  localparam real DRIVE_DELAY_NS = 0.1;

  // A reset asserted from an edge moves this far off it first. With the
  // clocks' periods and phases no edge of another clock lands there either.
  localparam real RESET_SKEW_NS = 0.011;

  // --------------------------------------------------------------------------
  // Descriptor kinds and generator modes
  // --------------------------------------------------------------------------
  localparam logic [1:0] KIND_BLOCK    = 2'd0;
  localparam logic [1:0] KIND_POSITION = 2'd1;

  localparam int MODE_QUEUE    = 0;
  localparam int MODE_WORKLOAD = 1;
  localparam int MODE_RANDOM   = 2;

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------
  int unsigned error_count = 0;
  int unsigned error_kinds [string];

  localparam int KIND_PRINT_LIMIT = 3;

  // A kind is the message with every word that holds a digit replaced by #
  function automatic string error_kind(string message);
    string kind;
    string word;
    bit    digit;
    kind  = "";
    word  = "";
    digit = 0;
    for (int i = 0; i <= message.len(); i++) begin
      if (i == message.len() || message[i] == " ") begin
        kind  = {kind, digit ? "#" : word, (i == message.len()) ? "" : " "};
        word  = "";
        digit = 0;
      end
      else begin
        word = {word, string'(message[i])};
        if (message[i] inside {["0":"9"]})
          digit = 1;
      end
    end
    return kind;
  endfunction

  // Messages wait here for print_errors, which the top calls every 10 ns,
  // so the work per failure stays out of the many calling sites.
  string       error_messages [$];
  realtime     error_times    [$];

  function automatic void report_error(string message);
    error_count++;
    error_messages.push_back(message);
    error_times.push_back($realtime);
  endfunction

  function automatic void print_errors();
    string kind;
    while (error_messages.size() > 0) begin
      kind = error_kind(error_messages[0]);
      if (error_kinds.exists(kind))
        error_kinds[kind]++;
      else
        error_kinds[kind] = 1;
      if (error_kinds[kind] <= KIND_PRINT_LIMIT)
        $display("%t CHECK FAIL %s", error_times[0], error_messages[0]);
      void'(error_messages.pop_front());
      void'(error_times.pop_front());
    end
  endfunction

  function automatic void report_summary();
    print_errors();
    foreach (error_kinds[kind])
      if (error_kinds[kind] > KIND_PRINT_LIMIT)
        $display("CHECK SUMMARY %0d failures like: %s", error_kinds[kind], kind);
  endfunction

  // --------------------------------------------------------------------------
  // Run configuration, written by the test sequence
  // --------------------------------------------------------------------------
  int unsigned seed = 1;

  // Register shadow that the reference model reads
  logic [39:0] picture_base [NUM_PICTURES];
  logic [31:0] strip_pitch = 32'd0;

  // Core agents
  logic [47:0] send_queue [NUM_PORTS][$];
  int          generator_mode   [NUM_PORTS];
  int          generator_blocks [NUM_PORTS];
  int          ready_percent    [NUM_PORTS];
  int          outstanding      [NUM_PORTS];
  int unsigned blocks_done      [NUM_PORTS];
  int unsigned error_beats      [NUM_PORTS];
  int unsigned beats_taken      [NUM_PORTS];
  bit          offering         [NUM_PORTS];
  int unsigned reads_accepted   [NUM_PORTS];
  int unsigned stale_beats      [NUM_PORTS];

  // Last position accepted on each channel, and beat times while logged
  int          held_pic         [NUM_PORTS];
  int          held_tx          [NUM_PORTS];
  int          held_ty          [NUM_PORTS];
  bit          beat_log_on      [NUM_PORTS];
  realtime     beat_times       [NUM_PORTS][$];

  // Mix of the random generator, in percent of descriptors
  int          random_position_percent = 3;
  int          random_reserved_percent = 3;
  int          random_outside_percent  = 6;

  // Columns that the test expects to fail. An entry holds for blocks that
  // follow the given position descriptor of its port, counted from 1.
  typedef struct {
    int tag;
    int position;
  } failed_column_t;

  failed_column_t failed_columns     [NUM_PORTS][$];
  int unsigned    positions_accepted [NUM_PORTS];

  // Reads that delivered rows needed, for the figures
  longint unsigned port_reads_total = 0;

  // AXI slave model
  int          axi_arready_percent = 100;
  int          axi_rvalid_percent  = 100;
  int          axi_latency_min     = 20;
  int          axi_latency_max     = 40;
  int          axi_interleave_percent = 0;
  logic [39:0] axi_error_addresses [$];
  int          axi_error_beats     [$];
  bit          axi_hold_request    = 0;
  bit          axi_hold_new        = 0;
  bit          axi_release_request = 0;
  int          axi_outstanding     = 0;
  int          axi_stale           = 0;
  int          axi_held            = 0;
  int unsigned axi_bursts_issued   = 0;
  int unsigned axi_beats_delivered = 0;
  int          axi_current_beat    = 0;
  int unsigned axi_errors_injected = 0;
  int unsigned axi_poisoned_beats  = 0;
  int unsigned axi_dropped_bursts  = 0;
  int unsigned axi_noc_resets      = 0;
  int unsigned axi_beats_in_swc_reset = 0;

  // Bursts of the current epoch returned in full, by address
  bit          axi_returned_bursts [longint];

  // Every value that a picture base has had, for columns fetched before a change
  logic [39:0] base_history [NUM_PICTURES][$];

  // First burst address and time of every column fetch
  logic [39:0] axi_column_address [$];
  realtime     axi_column_time    [$];

  // AHB master
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
  } ahb_request_t;

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          aborted;
  } ahb_response_t;

  ahb_request_t  ahb_requests  [$];
  ahb_response_t ahb_responses [$];
  int unsigned   ahb_completed = 0;

  // --------------------------------------------------------------------------
  // Memory image
  // --------------------------------------------------------------------------
  // Every 32-bit word of the address space holds a hash of its address, so
  // expected data need no stored image and a wrong address shows as wrong data.
  function automatic logic [31:0] image_word(logic [39:0] address);
    logic [63:0] x;
    x = {26'd0, address[39:2]} ^ 64'h0000_0005_DEEC_E66D;
    x = x * 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 32);
    return x[31:0];
  endfunction

  function automatic logic [127:0] image_beat(logic [39:0] address);
    logic [127:0] beat;
    for (int i = 0; i < 4; i++)
      beat[32*i +: 32] = image_word({address[39:4], 4'd0} + 40'(4 * i));
    return beat;
  endfunction

  function automatic logic [7:0] image_byte(logic [39:0] address);
    logic [31:0] word;
    word = image_word(address);
    return word[8*address[1:0] +: 8];
  endfunction

  // --------------------------------------------------------------------------
  // Picture layout
  // --------------------------------------------------------------------------
  function automatic logic [39:0] column_address_from(logic [39:0] base, int strip, int ty);
    return base + 40'(strip) * 40'(strip_pitch) + 40'(64 * ty * 16);
  endfunction

  function automatic logic [39:0] column_address(int pic, int strip, int ty);
    return column_address_from(picture_base[pic], strip, ty);
  endfunction

  function automatic void set_picture_base(int pic, logic [39:0] base);
    picture_base[pic] = base;
    base_history[pic].push_back(base);
  endfunction

  // A column counts as fetched once all five of its bursts have returned
  function automatic bit column_returned(int pic, int strip, int ty);
    for (int i = 0; i < base_history[pic].size(); i++) begin
      bit all;
      all = 1;
      for (int b = 0; b < 5; b++)
        if (!axi_returned_bursts.exists(longint'(column_address_from(base_history[pic][i], strip, ty) + 40'(256 * b))))
          all = 0;
      if (all)
        return 1;
    end
    return 0;
  endfunction

  // Sample at area coordinates (ax, ay) of position (pic, tx, ty)
  function automatic logic [7:0] area_sample_from(logic [39:0] base, int tx, int ty, int ax, int ay);
    logic [39:0] address;
    address = base
            + 40'(4 * tx + ax / 16) * 40'(strip_pitch)
            + 40'(64 * ty + ay) * 40'd16
            + 40'(ax % 16);
    return image_byte(address);
  endfunction

  function automatic logic [7:0] area_sample(int pic, int tx, int ty, int ax, int ay);
    return area_sample_from(picture_base[pic], tx, ty, ax, ay);
  endfunction

  function automatic int column_tag(int pic, int strip, int ty);
    return (pic << 16) | (ty << 9) | strip;
  endfunction

  function automatic int width_of(logic [1:0] code);
    return 8 << code;
  endfunction

  function automatic int beats_per_row(int width);
    return (width < 16) ? 1 : width / 16;
  endfunction

  function automatic int row_reads(int ax, int width);
    return ((ax % 8) + width + 7) / 8;
  endfunction

  // --------------------------------------------------------------------------
  // Descriptors
  // --------------------------------------------------------------------------
  function automatic logic [47:0] block_descriptor(int ax, int ay, int width, int height,
                                                   logic [23:0] reserved = '0);
    logic [47:0] d;
    logic [1:0]  code;
    code = (width <= 8) ? 2'd0 : (width <= 16) ? 2'd1 : (width <= 32) ? 2'd2 : 2'd3;
    d         = '0;
    d[47:46]  = KIND_BLOCK;
    d[45:22]  = reserved;
    d[21:16]  = 6'(height - 1);
    d[15:14]  = code;
    d[13:7]   = 7'(ay);
    d[6:0]    = 7'(ax);
    return d;
  endfunction

  function automatic logic [47:0] position_descriptor(int pic, int tx, int ty,
                                                      logic [29:0] reserved = '0);
    logic [47:0] d;
    d         = '0;
    d[47:46]  = KIND_POSITION;
    d[45:16]  = reserved;
    d[15:14]  = 2'(pic);
    d[13:7]   = 7'(ty);
    d[6:0]    = 7'(tx);
    return d;
  endfunction

  function automatic logic [47:0] reserved_descriptor(logic [1:0] kind, logic [45:0] body);
    return {kind, body};
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return ($urandom % 100) < percent;
  endfunction

endpackage
