// ============================================================================
// swc_core_agent.sv
// Core model: descriptor driver, return monitor and checker
// ============================================================================

module swc_core_agent
  import swc_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_swc_n,
  input  logic         checks_armed,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [47:0]  desc,

  input  logic         data_valid,
  output logic         data_ready,
  input  logic [127:0] data,
  input  logic         data_last,
  input  logic         data_error,
  input  logic [5:0]   area_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Expected blocks
  // --------------------------------------------------------------------------
  typedef struct {
    bit error;
    bit flushable;
    int pic;
    int tx;
    int ty;
    int ax;
    int ay;
    int width;
    int height;
    int beats;
    int done;
  } block_t;

  block_t expected [$];

  typedef struct {
    int pic;
    int tx;
    int ty;
  } position_t;

  position_t recent_positions [$];

  bit         has_position      = 0;
  int         position_pic      = 0;
  int         position_tx       = 0;
  int         position_ty       = 0;

  // Workload state. A position counts as outstanding until the next block ends.
  bit         position_counted  = 0;
  int         workload_tx       = 16 - 2 * PORT;
  int         blocks_to_move    = 0;
  bit         moving            = 0;
  int         move_cycles       = 0;

  string      name;

  // Edges since rst_swc_n fell and since rst_coreN_n rose, for the reset rules
  int         flush_edges       = 1000;
  int         positions_pending = 0;
  int         release_edges     = 1000;
  int         fall_edges        = 1000;
  bit         ready_seen        = 1;
  bit         grace_beat        = 0;
  logic [5:0] area_previous     = '0;

  // A block in progress may deliver the beat that it presents when rst_swc_n
  // falls, and further beats only within this many edges after it.
  localparam int FLUSH_GRACE_EDGES = 4;

  initial begin
    desc_valid     = 1'b0;
    desc           = '0;
    data_ready     = 1'b0;
    name           = $sformatf("port %0d", PORT);
    blocks_to_move = 2000 - 250 * PORT;
  end

  // --------------------------------------------------------------------------
  // Reference model of one accepted descriptor
  // --------------------------------------------------------------------------
  function automatic bit touches_failed(int pic, int tx, int ty, int ax, int width);
    for (int k = ax / 16; k <= (ax + width - 1) / 16; k++)
      for (int i = 0; i < failed_columns[PORT].size(); i++)
        if (failed_columns[PORT][i].tag == column_tag(pic, 4 * tx + k, ty)
            && failed_columns[PORT][i].position == int'(positions_accepted[PORT]))
          return 1;
    return 0;
  endfunction

  function automatic void accept(logic [47:0] d);
    block_t b;
    b = '{default: 0};
    foreach (expected[i])
      if (expected[i].flushable) begin
        report_error($sformatf("%s: descriptor accepted before the flush beats of rst_swc_n were taken", name));
        break;
      end
    case (d[47:46])
      KIND_POSITION: begin
        recent_positions.push_back('{int'(d[15:14]), int'(d[6:0]), int'(d[13:7])});
        if (recent_positions.size() > 4)
          void'(recent_positions.pop_front());
        position_counted = 1;
        positions_accepted[PORT]++;
        positions_pending++;
        has_position = 1;
        position_pic = int'(d[15:14]);
        position_ty  = int'(d[13:7]);
        position_tx  = int'(d[6:0]);
        held_pic[PORT] = position_pic;
        held_tx[PORT]  = position_tx;
        held_ty[PORT]  = position_ty;
        return;
      end
      KIND_BLOCK: begin
        b.ax     = int'(d[6:0]);
        b.ay     = int'(d[13:7]);
        b.width  = width_of(d[15:14]);
        b.height = int'(d[21:16]) + 1;
        b.pic    = position_pic;
        b.tx     = position_tx;
        b.ty     = position_ty;
        b.beats  = b.height * beats_per_row(b.width);
        b.error  = !has_position
                || (b.ax + b.width > AREA_WIDTH)
                || (b.ay + b.height > AREA_HEIGHT);
        if (!b.error)
          b.error = touches_failed(b.pic, b.tx, b.ty, b.ax, b.width);
      end
      default: b.error = 1;
    endcase
    if (b.error)
      b.beats = 1;
    else
      reads_accepted[PORT] += b.height * row_reads(b.ax, b.width);
    expected.push_back(b);
    outstanding[PORT]++;
  endfunction

  function automatic bit column_shown_fetched(int k);
    foreach (recent_positions[i])
      if (column_returned(recent_positions[i].pic, 4 * recent_positions[i].tx + k, recent_positions[i].ty))
        return 1;
    return 0;
  endfunction

  function automatic logic [127:0] expected_beat(block_t b, logic [39:0] base);
    logic [127:0] beat;
    int row;
    int column;
    int samples;
    beat    = '0;
    row     = b.done / beats_per_row(b.width);
    column  = b.done % beats_per_row(b.width);
    samples = (b.width < 16) ? b.width : 16;
    for (int i = 0; i < samples; i++)
      beat[8*i +: 8] = area_sample_from(base, b.tx, b.ty, b.ax + 16 * column + i, b.ay + row);
    return beat;
  endfunction

  function automatic void finish_block();
    position_counted = 0;
    void'(expected.pop_front());
    outstanding[PORT]--;
    blocks_done[PORT]++;
  endfunction

  function automatic void check_beat();
    block_t       b;
    logic [127:0] want;
    bit           row_end;

    beats_taken[PORT]++;
    if (beat_log_on[PORT])
      beat_times[PORT].push_back($realtime);
    if (expected.size() == 0) begin
      report_error($sformatf("%s: beat with no block outstanding (last %0b error %0b)",
                             name, data_last, data_error));
      return;
    end
    b = expected[0];

    if (b.error) begin
      error_beats[PORT]++;
      if (!data_error || !data_last || data != '0)
        report_error($sformatf("%s: expected one error beat (last 1 error 1 data 0), got last %0b error %0b data %h",
                               name, data_last, data_error, data));
      finish_block();
      return;
    end

    if (b.flushable && !data_error) begin
      if (grace_beat)
        grace_beat = 0;
      else if (flush_edges > FLUSH_GRACE_EDGES)
        report_error($sformatf("%s: block ax %0d ay %0d w %0d h %0d goes on %0d edges after rst_swc_n without an error beat",
                               name, b.ax, b.ay, b.width, b.height, flush_edges));
    end

    if (data_error) begin
      error_beats[PORT]++;
      if (!b.flushable)
        report_error($sformatf("%s: error beat for block ax %0d ay %0d w %0d h %0d at beat %0d, position (%0d,%0d,%0d)",
                               name, b.ax, b.ay, b.width, b.height, b.done, b.pic, b.tx, b.ty));
      else if (!data_last || data != '0)
        report_error($sformatf("%s: flushed block ends with last %0b data %h, expected last 1 data 0",
                               name, data_last, data));
      finish_block();
      return;
    end

    want = expected_beat(b, picture_base[b.pic]);
    if (data !== want) begin
      int earlier;
      earlier = -1;
      for (int i = 0; i < base_history[b.pic].size(); i++)
        if (earlier < 0 && base_history[b.pic][i] !== picture_base[b.pic]
            && data === expected_beat(b, base_history[b.pic][i]))
          earlier = i;
      if (earlier >= 0) begin
        stale_beats[PORT]++;
        report_error($sformatf("%s: block ax %0d ay %0d w %0d h %0d position (%0d,%0d,%0d) beat %0d holds samples of the old PIC_BASE[%0d] %h, not of %h",
                               name, b.ax, b.ay, b.width, b.height, b.pic, b.tx, b.ty, b.done, b.pic,
                               base_history[b.pic][earlier], picture_base[b.pic]));
      end
      else
        report_error($sformatf("%s: block ax %0d ay %0d w %0d h %0d position (%0d,%0d,%0d) beat %0d: data %h, expected %h",
                               name, b.ax, b.ay, b.width, b.height, b.pic, b.tx, b.ty, b.done, data, want));
    end
    if (data_last !== (b.done == b.beats - 1))
      report_error($sformatf("%s: block ax %0d ay %0d w %0d h %0d beat %0d of %0d: last %0b",
                             name, b.ax, b.ay, b.width, b.height, b.done, b.beats, data_last));

    row_end = (b.done % beats_per_row(b.width)) == beats_per_row(b.width) - 1;
    if (row_end)
      port_reads_total += longint'(row_reads(b.ax, b.width));

    expected[0].done++;
    if (expected[0].done == b.beats)
      finish_block();
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor generators
  // --------------------------------------------------------------------------
  function automatic logic [47:0] workload_descriptor(output bit found);
    logic [5:0] valid;
    int         ax;
    int         count;
    int         choices [$];
    found = 0;

    if (blocks_to_move == 0) begin
      blocks_to_move = 2000;
      moving         = 1;
      move_cycles    = 0;
      workload_tx++;
      found = 1;
      return position_descriptor(0, workload_tx, PORT + 1);
    end

    valid = area_ready;
    if (moving) begin
      if (valid != 6'h3F)
        moving = 0;
      else if (move_cycles > 2000)
        moving = 0;
      else
        valid = 6'h03;
    end

    for (ax = 0; ax <= 80; ax++) begin
      count = 1;
      for (int k = ax / 16; k <= (ax + 15) / 16; k++)
        if (!valid[k])
          count = 0;
      if (count != 0)
        choices.push_back(ax);
    end
    if (choices.size() == 0)
      return '0;

    found = 1;
    blocks_to_move--;
    ax = choices[$urandom % choices.size()];
    return block_descriptor(ax, random_range(0, 64), 16, 16);
  endfunction

  function automatic logic [47:0] random_descriptor();
    int          choice;
    int          width;
    int          height;
    logic [23:0] reserved;
    choice   = random_range(0, 99);
    reserved = 24'($urandom);

    if (choice < random_position_percent) begin
      if (has_position && random_percent(50))
        return position_descriptor(position_pic, (position_tx + 1) % 120, position_ty, 30'($urandom));
      return position_descriptor(random_range(0, 3), random_range(0, 119),
                                 random_range(0, 100), 30'($urandom));
    end
    choice -= random_position_percent;
    if (choice < random_reserved_percent)
      return reserved_descriptor(2'(random_range(2, 3)), {$urandom, 14'($urandom)});
    choice -= random_reserved_percent;

    width  = 8 << random_range(0, 3);
    height = random_percent(25) ? random_range(1, 64) : random_range(1, 12);
    // Outside the area, mostly just past its right or bottom edge
    if (choice < random_outside_percent) begin
      case (random_range(0, 2))
        0: return block_descriptor(random_range(AREA_WIDTH - width + 1, AREA_WIDTH - width + 8),
                                   random_range(0, AREA_HEIGHT - height), width, height, reserved);
        1: return block_descriptor(random_range(0, AREA_WIDTH - width),
                                   random_range(AREA_HEIGHT - height + 1, AREA_HEIGHT - height + 4),
                                   width, height, reserved);
        default: return block_descriptor(random_range(AREA_WIDTH - width + 1, 127),
                                         random_range(0, 127), width, height, reserved);
      endcase
    end
    return block_descriptor(random_range(0, AREA_WIDTH - width),
                            random_range(0, AREA_HEIGHT - height), width, height, reserved);
  endfunction

  // --------------------------------------------------------------------------
  // Resets seen by the core
  // --------------------------------------------------------------------------
  always @(negedge rst_core_n) begin
    expected.delete();
    recent_positions.delete();
    send_queue[PORT].delete();
    outstanding[PORT] = 0;
    has_position      = 0;
    position_counted  = 0;
    moving            = 0;
  end

  // Every column is fetched again after rst_swc_n, failed ones included
  always @(negedge rst_swc_n) begin
    foreach (expected[i])
      expected[i].flushable = 1;
    failed_columns[PORT].delete();
    flush_edges = 0;
    grace_beat  = (data_valid === 1'b1);
  end

  // --------------------------------------------------------------------------
  // Descriptor channel
  // --------------------------------------------------------------------------
  bit          data_stalled = 0;
  logic [129:0] data_held   = '0;
  logic [129:0] data_previous = '0;
  int          armed_edges  = 0;

  initial begin
    int unsigned s;
    if (!$value$plusargs("seed=%d", s))
      s = 1;
    void'($urandom(s * 131 + PORT * 17 + 3));
    forever begin
      @(posedge clk_core);
      sample_edge();
      #(DRIVE_DELAY_NS);
      drive_edge();
    end
  end

  bit desc_taken;

  task automatic sample_edge();
    bit data_taken;

    armed_edges  = (checks_armed && rst_core_n) ? armed_edges + 1 : 0;
    desc_taken   = desc_valid && (desc_ready === 1'b1);
    data_taken   = (data_valid === 1'b1) && data_ready;

    // Handshakes while the domain is in reset
    if (checks_armed && desc_taken && (!rst_core_n || !rst_swc_n))
      report_error($sformatf("%s: descriptor accepted while rst_core_n %0b rst_swc_n %0b",
                             name, rst_core_n, rst_swc_n));
    if (checks_armed && data_taken && !rst_core_n)
      report_error($sformatf("%s: return beat taken while rst_core_n is asserted", name));

    // Known outputs once reset has acted
    if (armed_edges > 8) begin
      if ($isunknown(desc_ready) || $isunknown(data_valid) || $isunknown(area_ready))
        report_error($sformatf("%s: control output unknown after reset", name));
      if (data_valid === 1'b1 && ($isunknown(data_last) || $isunknown(data_error) || $isunknown(data)))
        report_error($sformatf("%s: return beat with unknown bits", name));
    end

    // Return channel holds a stalled beat
    if (armed_edges > 1 && data_stalled && rst_core_n) begin
      if (data_valid !== 1'b1)
        report_error($sformatf("%s: cN_data_valid fell before cN_data_ready", name));
      else if ({data_last, data_error, data} !== data_held)
        report_error($sformatf("%s: return beat changed while stalled", name));
    end
    data_stalled = rst_core_n && (data_valid === 1'b1) && !data_ready;
    data_held    = {data_last, data_error, data};

    // Between beats the return channel holds the last beat presented
    if (armed_edges > 4 && data_valid !== 1'b1 && {data_last, data_error, data} !== data_previous)
      report_error($sformatf("%s: return channel changed with cN_data_valid low, data %h to %h",
                             name, data_previous[127:0], data));
    data_previous = {data_last, data_error, data};

    // Ready after rst_coreN_n, and area bits that fall only where allowed
    flush_edges = rst_swc_n ? flush_edges + 1 : 0;
    fall_edges++;
    if (!rst_core_n) begin
      release_edges     = 0;
      ready_seen        = 0;
      positions_pending = 0;
      area_previous     = '0;
      return;
    end
    release_edges++;
    // cN_desc_ready rises on the fourth edge after release, first seen on the fifth
    if (desc_ready === 1'b1 && !ready_seen && checks_armed && release_edges != 5 && flush_edges > release_edges)
      report_error($sformatf("%s: cN_desc_ready rose on edge %0d after rst_coreN_n, expected on the fourth",
                             name, release_edges - 1));
    if (desc_ready === 1'b1)
      ready_seen = 1;
    if (checks_armed && release_edges == 6 && !ready_seen && flush_edges > 6)
      report_error($sformatf("%s: cN_desc_ready still 0 five cycles after rst_coreN_n", name));

    if (armed_edges > 8 && (area_previous & ~area_ready) != 6'h00) begin
      if (positions_pending > 0) begin
        positions_pending--;
        fall_edges = 0;
      end
      else if (fall_edges > 10 && flush_edges > 40)
        report_error($sformatf("%s: area_ready fell from %b to %b with no position or reset",
                               name, area_previous, area_ready));
    end
    // A bit rises only for a column whose bursts have all returned
    if (armed_edges > 8)
      for (int k = 0; k < AREA_COLUMNS; k++)
        if (area_ready[k] === 1'b1 && !area_previous[k] && !column_shown_fetched(k))
          report_error($sformatf("%s: area_ready[%0d] rose before any recent position's column %0d was fetched",
                                 name, k, k));
    area_previous = area_ready;

    if (desc_taken)
      accept(desc);
    if (data_taken && checks_armed)
      check_beat();
    if (moving)
      move_cycles++;
  endtask

  task automatic drive_edge();
    bit          found;
    logic [47:0] next;

    data_ready = rst_core_n && random_percent(ready_percent[PORT]);

    if (!rst_core_n) begin
      desc_valid      = 1'b0;
      offering[PORT]  = 0;
      return;
    end
    if (desc_valid && !desc_taken)
      return;

    desc_valid = 1'b0;
    found      = 0;
    next       = '0;
    if (send_queue[PORT].size() > 0) begin
      next  = send_queue[PORT].pop_front();
      found = 1;
    end
    else if (generator_mode[PORT] == MODE_WORKLOAD
             && outstanding[PORT] + int'(position_counted) < QUEUE_LIMIT)
      next = workload_descriptor(found);
    else if (generator_mode[PORT] == MODE_RANDOM && generator_blocks[PORT] > 0
             && outstanding[PORT] < QUEUE_LIMIT) begin
      next  = random_descriptor();
      found = 1;
      generator_blocks[PORT]--;
    end

    if (found) begin
      desc       = next;
      desc_valid = 1'b1;
    end
    offering[PORT] = found;
  endtask

endmodule
