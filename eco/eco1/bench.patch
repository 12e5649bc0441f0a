diff -ruN a/tb/swc_core_agent.sv b/tb/swc_core_agent.sv
--- a/tb/swc_core_agent.sv
+++ b/tb/swc_core_agent.sv
@@ -159,7 +159,7 @@
     return 0;
   endfunction
 
-  function automatic logic [127:0] expected_beat(block_t b);
+  function automatic logic [127:0] expected_beat(block_t b, logic [39:0] base);
     logic [127:0] beat;
     int row;
     int column;
@@ -169,7 +169,7 @@
     column  = b.done % beats_per_row(b.width);
     samples = (b.width < 16) ? b.width : 16;
     for (int i = 0; i < samples; i++)
-      beat[8*i +: 8] = area_sample(b.pic, b.tx, b.ty, b.ax + 16 * column + i, b.ay + row);
+      beat[8*i +: 8] = area_sample_from(base, b.tx, b.ty, b.ax + 16 * column + i, b.ay + row);
     return beat;
   endfunction
 
@@ -224,10 +224,24 @@
       return;
     end
 
-    want = expected_beat(b);
-    if (data !== want)
-      report_error($sformatf("%s: block ax %0d ay %0d w %0d h %0d position (%0d,%0d,%0d) beat %0d: data %h, expected %h",
-                             name, b.ax, b.ay, b.width, b.height, b.pic, b.tx, b.ty, b.done, data, want));
+    want = expected_beat(b, picture_base[b.pic]);
+    if (data !== want) begin
+      int earlier;
+      earlier = -1;
+      for (int i = 0; i < base_history[b.pic].size(); i++)
+        if (earlier < 0 && base_history[b.pic][i] !== picture_base[b.pic]
+            && data === expected_beat(b, base_history[b.pic][i]))
+          earlier = i;
+      if (earlier >= 0) begin
+        stale_beats[PORT]++;
+        report_error($sformatf("%s: block ax %0d ay %0d w %0d h %0d position (%0d,%0d,%0d) beat %0d holds samples of the old PIC_BASE[%0d] %h, not of %h",
+                               name, b.ax, b.ay, b.width, b.height, b.pic, b.tx, b.ty, b.done, b.pic,
+                               base_history[b.pic][earlier], picture_base[b.pic]));
+      end
+      else
+        report_error($sformatf("%s: block ax %0d ay %0d w %0d h %0d position (%0d,%0d,%0d) beat %0d: data %h, expected %h",
+                               name, b.ax, b.ay, b.width, b.height, b.pic, b.tx, b.ty, b.done, data, want));
+    end
     if (data_last !== (b.done == b.beats - 1))
       report_error($sformatf("%s: block ax %0d ay %0d w %0d h %0d beat %0d of %0d: last %0b",
                              name, b.ax, b.ay, b.width, b.height, b.done, b.beats, data_last));
diff -ruN a/tb/swc_tb_pkg.sv b/tb/swc_tb_pkg.sv
--- a/tb/swc_tb_pkg.sv
+++ b/tb/swc_tb_pkg.sv
@@ -40,7 +40,7 @@
   localparam logic [11:0] REG_PIC_BASE_HI  = 12'h024;
   localparam logic [11:0] REG_POSITION     = 12'h080;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5357_4301;
+  localparam logic [31:0] ID_VALUE         = 32'h5357_4302;
 
   localparam logic [31:0] MASK_CTRL        = 32'h0000_0001;
   localparam logic [31:0] MASK_STRIP_PITCH = 32'h00FF_FF00;
@@ -159,6 +159,7 @@
   int unsigned beats_taken      [NUM_PORTS];
   bit          offering         [NUM_PORTS];
   int unsigned reads_accepted   [NUM_PORTS];
+  int unsigned stale_beats      [NUM_PORTS];
 
   // Last position accepted on each channel, and beat times while logged
   int          held_pic         [NUM_PORTS];
@@ -295,15 +296,19 @@
   endfunction
 
   // Sample at area coordinates (ax, ay) of position (pic, tx, ty)
-  function automatic logic [7:0] area_sample(int pic, int tx, int ty, int ax, int ay);
+  function automatic logic [7:0] area_sample_from(logic [39:0] base, int tx, int ty, int ax, int ay);
     logic [39:0] address;
-    address = picture_base[pic]
+    address = base
             + 40'(4 * tx + ax / 16) * 40'(strip_pitch)
             + 40'(64 * ty + ay) * 40'd16
             + 40'(ax % 16);
     return image_byte(address);
   endfunction
 
+  function automatic logic [7:0] area_sample(int pic, int tx, int ty, int ax, int ay);
+    return area_sample_from(picture_base[pic], tx, ty, ax, ay);
+  endfunction
+
   function automatic int column_tag(int pic, int strip, int ty);
     return (pic << 16) | (ty << 9) | strip;
   endfunction
diff -ruN a/tb/swc_top_tb.sv b/tb/swc_top_tb.sv
--- a/tb/swc_top_tb.sv
+++ b/tb/swc_top_tb.sv
@@ -640,6 +640,7 @@
       blocks_done[p]      = 0;
       error_beats[p]      = 0;
       beats_taken[p]      = 0;
+      stale_beats[p]      = 0;
       offering[p]         = 0;
       positions_accepted[p] = 0;
     end
@@ -1475,7 +1476,8 @@
     if (error_beats[2] == errors_before)
       report_error("reset_core: block before any position after rst_core2_n gave no error beat");
 
-    // Ports 5 and 6 overlapping, port 5 back at its old position
+    // Ports 5 and 6 overlapping, port 5 back at its old position, which is
+    // fetched again
     fork
       core_reset_with_restart(5, 0, 5 % NUM_PICTURES, 15, 6);
       begin
@@ -2202,6 +2204,684 @@
   endtask
 
   // ==========================================================================
+  // Picture retirement
+  // ==========================================================================
+  // Home positions of the retire cases. Port 3 leaves picture 2 in the first
+  // case, so that pictures 0, 2 and 3 then have one user each and their
+  // bases can be changed. Picture 1 keeps its base and is shared.
+  localparam int RETIRE_PORT = 7;
+  localparam int RETIRE_PIC  = 2;
+
+  int retire_pic [8] = '{0, 1, 1, 2, 1, 1, 3, 2};
+  int retire_tx  [8] = '{50, 51, 52, 53, 54, 55, 56, 30};
+  int retire_ty  [8] = '{1, 2, 3, 4, 5, 6, 7, 4};
+
+  // Three rows at the top and the bottom of every column
+  task automatic read_columns(int p);
+    send(p, block_descriptor(0,  0,  64, 3));
+    send(p, block_descriptor(64, 0,  32, 3));
+    send(p, block_descriptor(0,  77, 64, 3));
+    send(p, block_descriptor(64, 77, 32, 3));
+  endtask
+
+  task automatic write_picture_base(int pic, logic [39:0] base);
+    ahb_write(REG_PIC_BASE_LO + 12'(8 * pic), base[31:0]);
+    ahb_write(REG_PIC_BASE_HI + 12'(8 * pic), {24'd0, base[39:32]});
+    set_picture_base(pic, base);
+  endtask
+
+  task automatic read_refill_count(output int unsigned count);
+    logic [31:0] value;
+    ahb_read(REG_REFILL_COUNT, value);
+    count = value;
+  endtask
+
+  // Step 2 of the retirement: POSITION[N] of every port until none is on pic
+  task automatic wait_picture_unused(int pic, string what);
+    logic [31:0] value;
+    bit          used;
+    used = 1;
+    for (int round = 0; round < 40 && used; round++) begin
+      used = 0;
+      for (int n = 0; n < 8; n++) begin
+        ahb_read(REG_POSITION + 12'(4 * n), value);
+        if (value[31] && int'(value[15:14]) == pic)
+          used = 1;
+      end
+    end
+    if (used)
+      report_error($sformatf("%s: a POSITION register still shows picture %0d after 40 rounds", what, pic));
+  endtask
+
+  // Every column of the area fetched from the current base since fetch index first
+  task automatic expect_area_fetched(int p, int pic, int tx, int ty, int first, string what);
+    for (int k = 0; k < AREA_COLUMNS; k++) begin
+      bit found;
+      found = 0;
+      for (int i = first; i < axi_column_address.size(); i++)
+        if (axi_column_address[i] == column_address(pic, 4 * tx + k, ty))
+          found = 1;
+      if (!found)
+        report_error($sformatf("%s: port %0d column %0d not fetched again from PIC_BASE[%0d] %h", what, p, k, pic,
+                               picture_base[pic]));
+    end
+  endtask
+
+  task automatic expect_count_rise(int unsigned previous, int columns, string what);
+    int unsigned after;
+    read_refill_count(after);
+    if (after - previous != columns)
+      report_error($sformatf("%s: REFILL_COUNT rose by %0d, expected %0d", what, after - previous, columns));
+  endtask
+
+  task automatic expect_no_stale(int p, int unsigned previous, string what);
+    if (stale_beats[p] != previous)
+      report_error($sformatf("%s: port %0d returned samples of the retired picture (%0d beats)", what, p,
+                             stale_beats[p] - previous));
+  endtask
+
+  // Waits until a column fetch has started after fetch index first
+  task automatic wait_column_fetch(int first, int limit, string what);
+    int cycles;
+    cycles = 0;
+    while (axi_column_address.size() <= first && cycles < limit) begin
+      @(posedge clk_swc);
+      cycles++;
+    end
+    if (axi_column_address.size() <= first)
+      report_error($sformatf("%s: no column fetch within %0d cycles", what, limit));
+  endtask
+
+  // A position offered from the first cycle after the port's reset is taken
+  // at the first edge with cN_desc_ready, the fifth after release
+  task automatic expect_position_at_release(int p, int unsigned previous, string what, int edges = 6);
+    repeat (edges)
+      @(posedge clk_core[p]);
+    #(DRIVE_DELAY_NS);
+    if (positions_accepted[p] == previous)
+      report_error($sformatf("%s: port %0d took no position in the %0d cycles after its reset", what, p, edges));
+  endtask
+
+  task automatic stop_traffic(logic [7:0] ports);
+    for (int p = 0; p < 8; p++)
+      if (ports[p])
+        generator_blocks[p] = 0;
+  endtask
+
+  // Port 7 reads picture 2 and is then held in reset as a powered-down core.
+  // Software retires picture 2 and gives it a new picture, and port 7 comes
+  // back to the same position, which must read the new picture.
+  task automatic retire_powered_down();
+    logic [39:0] old_base;
+    logic [39:0] new_base;
+    int unsigned stale;
+    int unsigned done [8];
+    int          first;
+
+    start_traffic(8'h7F, 100000);
+    read_columns(RETIRE_PORT);
+    wait_idle(8'h80, 8000, "retire: reads of the old picture");
+
+    // Step 1: port 3 leaves picture 2, core 7 powers down
+    foreach (done[p])
+      done[p] = blocks_done[p];
+    send_position(3, 1, retire_tx[3], retire_ty[3]);
+    retire_pic[3] = 1;
+    begin
+      logic [31:0] value;
+      value = 32'd0;
+      for (int i = 0; i < 100 && value !== position_value(1, retire_tx[3], retire_ty[3]); i++)
+        ahb_read(REG_POSITION + 12'd12, value);
+      swc_cycles(60);
+      wait_area(3, 6'h3F, 20000, "retire: port 3 off picture 2");
+    end
+    #(RESET_SKEW_NS);
+    rst_core_n[RETIRE_PORT] = 1'b0;
+    swc_cycles(40);
+
+    // Steps 2 and 3
+    wait_picture_unused(RETIRE_PIC, "retire");
+    ahb_expect(REG_POSITION + 12'(4 * RETIRE_PORT), 32'd0, "retire: POSITION[7] of the core held in reset");
+    old_base = picture_base[RETIRE_PIC];
+    new_base = old_base + 40'h00_1234_5600;
+    write_picture_base(RETIRE_PIC, new_base);
+    swc_cycles(40);
+
+    // Step 4
+    stale = stale_beats[RETIRE_PORT];
+    first = axi_column_address.size();
+    rst_core_n[RETIRE_PORT] = 1'b1;
+    send_position(RETIRE_PORT, RETIRE_PIC, retire_tx[RETIRE_PORT], retire_ty[RETIRE_PORT]);
+    read_columns(RETIRE_PORT);
+    read_area(RETIRE_PORT);
+    wait_idle(8'h80, 20000, "retire: reads of port 7 after its release");
+    if (stale_beats[RETIRE_PORT] != stale)
+      report_error($sformatf("retire: port 7 returned samples of the retired picture (%0d beats)",
+                             stale_beats[RETIRE_PORT] - stale));
+    wait_area(RETIRE_PORT, 6'h3F, 4000, "retire: area of port 7 after its release");
+    expect_area_fetched(RETIRE_PORT, RETIRE_PIC, retire_tx[RETIRE_PORT], retire_ty[RETIRE_PORT], first, "retire");
+    for (int p = 0; p < 7; p++)
+      if (blocks_done[p] == done[p] || generator_blocks[p] == 0)
+        report_error($sformatf("retire: port %0d not reading while picture 2 was retired", p));
+    stop_traffic(8'h7F);
+    wait_idle(8'hFF, 20000, "retire: traffic beside the retirement");
+  endtask
+
+  // A port reset empties VALID columns, so the same position fetches all six
+  task automatic retire_port_reset(bit traffic);
+    string       what;
+    int unsigned count;
+    int unsigned stale;
+    int unsigned taken;
+    int          first;
+    int          p;
+    p    = 5;
+    what = traffic ? "retire: rst_core5_n beside traffic" : "retire: rst_core5_n alone";
+    if (traffic)
+      start_traffic(8'hDF, 100000);
+    wait_area(p, 6'h3F, 8000, what);
+    wait_refill_idle(what);
+    read_refill_count(count);
+    first = axi_column_address.size();
+    stale = stale_beats[p];
+    taken = positions_accepted[p];
+
+    #(RESET_SKEW_NS);
+    rst_core_n[p] = 1'b0;
+    #(RESET_CORE_NS / 2.0);
+    send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
+    #(RESET_CORE_NS / 2.0);
+    if (area_ready[p] !== 6'h00)
+      report_error($sformatf("%s: area_ready %b in reset", what, area_ready[p]));
+    rst_core_n[p] = 1'b1;
+    expect_position_at_release(p, taken, what);
+    read_columns(p);
+    wait_idle(8'h20, 8000, what);
+    wait_refill_idle(what);
+    expect_count_rise(count, 6, what);
+    expect_area_fetched(p, retire_pic[p], retire_tx[p], retire_ty[p], first, what);
+    expect_no_stale(p, stale, what);
+    ahb_expect(REG_POSITION + 12'(4 * p), position_value(retire_pic[p], retire_tx[p], retire_ty[p]), what);
+    if (traffic) begin
+      stop_traffic(8'hDF);
+      wait_idle(8'hFF, 20000, what);
+    end
+  endtask
+
+  // Refill disabled, so the move leaves four columns QUEUED at the reset.
+  // None of them is fetched, and the kept ones are emptied as well.
+  task automatic retire_queued();
+    string       what;
+    logic [31:0] value;
+    int unsigned count;
+    int          first;
+    int          p;
+    p    = 2;
+    what = "retire: rst_core2_n with columns QUEUED";
+    wait_refill_idle(what);
+    ahb_write(REG_CTRL, 32'd0);
+    send_position(p, retire_pic[p], retire_tx[p] + 1, retire_ty[p]);
+    value = 32'd0;
+    for (int i = 0; i < 20 && value !== position_value(retire_pic[p], retire_tx[p] + 1, retire_ty[p]); i++)
+      ahb_read(REG_POSITION + 12'(4 * p), value);
+    if (value !== position_value(retire_pic[p], retire_tx[p] + 1, retire_ty[p]))
+      report_error($sformatf("%s: case not set up (POSITION[2] reads %h)", what, value));
+    read_refill_count(count);
+    first = axi_column_address.size();
+
+    pulse_core_reset(p);
+    swc_cycles(20);
+    ahb_write(REG_CTRL, 32'd1);
+    swc_cycles(600);
+    if (axi_column_address.size() != first)
+      report_error($sformatf("%s: %0d columns fetched for a port with no position", what,
+                             axi_column_address.size() - first));
+    expect_count_rise(count, 0, what);
+    if (area_ready[p] !== 6'h00)
+      report_error($sformatf("%s: area_ready %b with no position", what, area_ready[p]));
+
+    retire_tx[p]++;
+    send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
+    read_columns(p);
+    wait_idle(8'h04, 8000, what);
+    wait_refill_idle(what);
+    expect_count_rise(count, 6, what);
+    expect_area_fetched(p, retire_pic[p], retire_tx[p], retire_ty[p], first, what);
+  endtask
+
+  // Port 6 moves under slow bursts and is reset with its first column
+  // FILLING. PIC_BASE[3] changes while that fetch runs, and the same position
+  // is sent before it ends. The column must not come back with the old
+  // picture, and all six columns are fetched again from the new base.
+  task automatic retire_filling();
+    string       what;
+    logic [39:0] old_base;
+    logic [39:0] new_base;
+    int unsigned count;
+    int unsigned stale;
+    int          first;
+    bit          busy;
+    int          p;
+    p    = 6;
+    what = "retire: rst_core6_n with a column FILLING";
+    wait_refill_idle(what);
+    axi_latency_min = 150;
+    axi_latency_max = 160;
+    read_refill_count(count);
+    first = axi_column_address.size();
+    stale = stale_beats[p];
+    old_base = picture_base[retire_pic[p]];
+    new_base = old_base + 40'h00_0800_0000;
+
+    retire_tx[p]++;
+    send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
+    wait_column_fetch(first, 4000, what);
+    pulse_core_reset(p);
+    write_picture_base(retire_pic[p], new_base);
+    ahb_status_busy_read(busy);
+    if (!busy || axi_column_address.size() != first + 1)
+      report_error($sformatf("%s: case not set up (busy %0b, %0d fetches since the move)", what, busy,
+                             axi_column_address.size() - first));
+    send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
+    read_columns(p);
+    axi_latency_min = 20;
+    axi_latency_max = 40;
+    wait_idle(8'h40, 20000, what);
+    wait_refill_idle(what);
+
+    expect_no_stale(p, stale, what);
+    expect_count_rise(count, 7, what);
+    if (axi_column_address[first] != column_address_from(old_base, 4 * retire_tx[p] + 2, retire_ty[p]))
+      report_error($sformatf("%s: first fetch at %h, expected column 2 from the old base", what,
+                             axi_column_address[first]));
+    expect_area_fetched(p, retire_pic[p], retire_tx[p], retire_ty[p], first + 1, what);
+  endtask
+
+  // An error response in the fetch of a port reset meanwhile is reported,
+  // and the port's next position fetches the column and reads it
+  task automatic retire_error();
+    string       what;
+    int unsigned count;
+    int unsigned errors;
+    int unsigned injected;
+    int          first;
+    int          strip;
+    int          p;
+    p    = 1;
+    what = "retire: error response after rst_core1_n";
+    wait_refill_idle(what);
+    ahb_expect(REG_STATUS, 32'd0, what, STATUS_AXI_ERROR);
+    axi_latency_min = 150;
+    axi_latency_max = 160;
+    read_refill_count(count);
+    first    = axi_column_address.size();
+    errors   = error_beats[p];
+    injected = axi_errors_injected;
+
+    retire_tx[p]++;
+    strip = 4 * retire_tx[p] + 2;
+    axi_error_addresses.push_back(column_address(retire_pic[p], strip, retire_ty[p]) + 40'd512);
+    axi_error_beats.push_back(5);
+    send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
+    wait_column_fetch(first, 4000, what);
+    pulse_core_reset(p);
+    ahb_expect(REG_STATUS, STATUS_REFILL_BUSY, $sformatf("%s: case not set up", what));
+    axi_latency_min = 20;
+    axi_latency_max = 40;
+    wait_refill_idle(what);
+    if (axi_errors_injected != injected + 1 || axi_error_addresses.size() != 0)
+      report_error($sformatf("%s: the error response was not injected", what));
+    ahb_expect(REG_STATUS, STATUS_AXI_ERROR, what, STATUS_AXI_ERROR);
+    ahb_expect(REG_ERR_COLUMN, error_column_value(p, retire_pic[p], strip, retire_ty[p]), what);
+    ahb_write(REG_STATUS, STATUS_AXI_ERROR);
+    expect_count_rise(count, 1, what);
+    if (area_ready[p] !== 6'h00)
+      report_error($sformatf("%s: area_ready %b with no position", what, area_ready[p]));
+
+    send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
+    send(p, block_descriptor(32, 0, 16, 16));
+    send(p, block_descriptor(24, 40, 32, 40));
+    read_columns(p);
+    wait_idle(8'h02, 8000, what);
+    wait_refill_idle(what);
+    if (error_beats[p] != errors)
+      report_error($sformatf("%s: %0d error beats after the position", what, error_beats[p] - errors));
+    if (area_ready[p] !== 6'h3F)
+      report_error($sformatf("%s: area_ready %b after the position", what, area_ready[p]));
+    expect_count_rise(count, 7, what);
+    ahb_expect(REG_STATUS, 32'd0, what, STATUS_AXI_ERROR);
+  endtask
+
+  // Port 7 is held in reset while ports 0 to 3 move. Their columns are
+  // fetched in their turns, and port 7 takes none.
+  task automatic retire_held_reset();
+    string       what;
+    int          first;
+    int          own;
+    int          cycles;
+    bit          done;
+    int unsigned taken;
+    what = "retire: rst_core7_n held";
+    wait_refill_idle(what);
+    first = axi_column_address.size();
+    retire_tx[7]++;
+    send_position(7, retire_pic[7], retire_tx[7], retire_ty[7]);
+    wait_column_fetch(first, 4000, what);
+    #(RESET_SKEW_NS);
+    rst_core_n[7] = 1'b0;
+
+    for (int p = 0; p < 4; p++) begin
+      retire_tx[p]++;
+      send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
+      read_columns(p);
+    end
+    swc_cycles(60);
+    cycles = 0;
+    done   = 0;
+    while (!done && cycles < 8000) begin
+      @(posedge clk_swc);
+      cycles++;
+      done = 1;
+      for (int p = 0; p < 4; p++)
+        if (!port_idle(p) || area_ready[p] !== 6'h3F)
+          done = 0;
+    end
+    if (!done)
+      report_error($sformatf("%s: refills of ports 0 to 3 stalled for %0d cycles while port 7 was held in reset",
+                             what, cycles));
+    swc_cycles(400);
+    ahb_expect(REG_POSITION + 12'd28, 32'd0, what);
+    if (area_ready[7] !== 6'h00)
+      report_error($sformatf("%s: area_ready %b in reset", what, area_ready[7]));
+    own = 0;
+    for (int i = first; i < axi_column_address.size(); i++)
+      for (int k = 0; k < AREA_COLUMNS; k++)
+        if (axi_column_address[i] == column_address(retire_pic[7], 4 * retire_tx[7] + k, retire_ty[7]))
+          own++;
+    if (own > 1)
+      report_error($sformatf("%s: port 7 had %0d columns fetched, at most the one FILLING at the reset", what, own));
+    if (rst_core_n[7] !== 1'b0)
+      report_error($sformatf("%s: case not set up (port 7 released early)", what));
+
+    first = axi_column_address.size();
+    taken = positions_accepted[7];
+    send_position(7, retire_pic[7], retire_tx[7], retire_ty[7]);
+    rst_core_n[7] = 1'b1;
+    expect_position_at_release(7, taken, what);
+    read_columns(7);
+    wait_idle(8'h80, 8000, what);
+    wait_area(7, 6'h3F, 4000, what);
+    expect_area_fetched(7, retire_pic[7], retire_tx[7], retire_ty[7], first, what);
+  endtask
+
+  // rst_core0_n swept over the clk_swc cycles of a PIC_BASE_LO[0] write, up
+  // to the return of its acknowledge, by which the write has landed. Each
+  // pass swaps between two bases, and the sweep stops at its first failure,
+  // since every later pass would only repeat it.
+  task automatic retire_base_sweep();
+    string         what;
+    ahb_response_t response;
+    logic [39:0]   bases [2];
+    real           start_time;
+    int            length;
+    int            first;
+    int unsigned   stale;
+    int unsigned   failures;
+    int            p;
+    p        = 0;
+    bases[0] = picture_base[retire_pic[p]];
+    bases[1] = bases[0] + 40'h00_0000_4000;
+    axi_latency_min = 3;
+    axi_latency_max = 6;
+
+    @(posedge hclk);
+    start_time = $realtime;
+    ahb_access(1, REG_PIC_BASE_LO + 12'(8 * retire_pic[p]), 3'd2, bases[0][31:0], response);
+    length = int'(($realtime - start_time) / swc_period) - 10;
+
+    failures = error_count;
+    for (int offset = 0; offset <= length && error_count == failures; offset++) begin
+      what  = $sformatf("retire: PIC_BASE_LO[0] write with rst_core0_n at offset %0d", offset);
+      first = axi_column_address.size();
+      stale = stale_beats[p];
+      wait_area(p, 6'h3F, 8000, what);
+      @(posedge hclk);
+      fork
+        ahb_write(REG_PIC_BASE_LO + 12'(8 * retire_pic[p]), bases[(offset + 1) % 2][31:0]);
+        begin
+          swc_cycles(offset);
+          #(swc_period * 0.3);
+          pulse_core_reset(p);
+        end
+      join
+      set_picture_base(retire_pic[p], bases[(offset + 1) % 2]);
+      send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
+      read_columns(p);
+      wait_idle(8'h01, 8000, what);
+      expect_no_stale(p, stale, what);
+      expect_area_fetched(p, retire_pic[p], retire_tx[p], retire_ty[p], first, what);
+    end
+    axi_latency_min = 20;
+    axi_latency_max = 40;
+  endtask
+
+  // Port 6 moves within picture 3 under slow bursts and, while the first new
+  // column is FILLING, moves on to picture 1. Software rewrites PIC_BASE[3]
+  // once no port shows picture 3, and the core comes back to picture 3 before
+  // that fetch ends. The end of the fetch must leave the column queued, so
+  // all six columns are fetched from the new base. Ports 1 to 5 read picture
+  // 1 meanwhile. Ports 0 and 7 stay idle, so that a fault that the earlier
+  // cases left on their pictures cannot flood this case.
+  task automatic retire_move_filling();
+    string       what;
+    logic [31:0] value;
+    logic [39:0] old_base;
+    logic [39:0] new_base;
+    int unsigned stale;
+    int unsigned done [8];
+    int          first;
+    int          pic;
+    int          other;
+    int          p;
+    realtime     back;
+    p     = 6;
+    pic   = retire_pic[p];
+    other = 1;
+    what  = "retire: port 6 moved off picture 3 with a column FILLING";
+
+    start_traffic(8'h3E, 100000);
+    wait_area(p, 6'h3F, 8000, what);
+    read_columns(p);
+    wait_idle(8'h40, 8000, what);
+    wait_refill_idle(what);
+    foreach (done[n])
+      done[n] = blocks_done[n];
+    first    = axi_column_address.size();
+    stale    = stale_beats[p];
+    old_base = picture_base[pic];
+    new_base = old_base + 40'h00_1000_0000;
+
+    // Move to tx + 1, then to picture 1 with column 2 FILLING
+    axi_latency_min = 400;
+    axi_latency_max = 410;
+    retire_tx[p]++;
+    send_position(p, pic, retire_tx[p], retire_ty[p]);
+    wait_column_fetch(first, 4000, what);
+    send_position(p, other, retire_tx[p], retire_ty[p]);
+
+    // Steps 2 and 3. POSITION[6] changes in the cycle that retags the
+    // columns, so a fetch still running after it reads picture 1 was
+    // running when the position arrived.
+    value = 32'd0;
+    for (int i = 0; i < 100 && value !== position_value(other, retire_tx[p], retire_ty[p]); i++)
+      ahb_read(REG_POSITION + 12'(4 * p), value);
+    if (value !== position_value(other, retire_tx[p], retire_ty[p]))
+      report_error($sformatf("%s: POSITION[6] reads %h, not picture 1", what, value));
+    if (axi_column_address.size() != first + 1 || axi_outstanding == 0)
+      report_error($sformatf("%s: case not set up (column 2 no longer FILLING when POSITION[6] showed picture 1, %0d fetches since the move)",
+                             what, axi_column_address.size() - first));
+    wait_picture_unused(pic, what);
+    write_picture_base(pic, new_base);
+
+    // Step 4, before the fetch from the old base has ended
+    send_position(p, pic, retire_tx[p], retire_ty[p]);
+    read_columns(p);
+    read_area(p);
+    value = 32'd0;
+    for (int i = 0; i < 100 && value !== position_value(pic, retire_tx[p], retire_ty[p]); i++)
+      ahb_read(REG_POSITION + 12'(4 * p), value);
+    back = $realtime;
+    if (axi_column_address.size() != first + 1 || axi_outstanding == 0)
+      report_error($sformatf("%s: case not set up (fetch from the old base ended before POSITION[6] showed picture 3 again, %0d fetches since the move)",
+                             what, axi_column_address.size() - first));
+    axi_latency_min = 20;
+    axi_latency_max = 40;
+
+    wait_idle(8'h40, 20000, what);
+    wait_area(p, 6'h3F, 4000, what);
+    wait_refill_idle(what);
+    expect_no_stale(p, stale, what);
+    if (axi_column_address[first] != column_address_from(old_base, 4 * retire_tx[p] + 2, retire_ty[p]))
+      report_error($sformatf("%s: first fetch at %h, expected column 2 from the old base", what,
+                             axi_column_address[first]));
+    if (axi_column_address.size() != first + 7)
+      report_error($sformatf("%s: %0d columns fetched after the one from the old base, expected 6", what,
+                             axi_column_address.size() - first - 1));
+    expect_area_fetched(p, pic, retire_tx[p], retire_ty[p], first + 1, what);
+    if (axi_column_address.size() > first + 1)
+      $display("%s: POSITION[6] showed picture 3 again %0.1f ns before the next column fetch started",
+               what, axi_column_time[first + 1] - back);
+
+    for (int n = 1; n < 6; n++)
+      if (blocks_done[n] == done[n] || generator_blocks[n] == 0)
+        report_error($sformatf("%s: port %0d not reading meanwhile", what, n));
+    stop_traffic(8'h3E);
+    wait_idle(8'hFF, 20000, what);
+  endtask
+
+  // rst_core0_n from the instant of other resets, with a column of port 0
+  // FILLING. The position is offered from the first cycle after the port's
+  // reset, but with rst_noc_n the port stays in reset for 400 ns first.
+  // kind: 0 rst_swc_n, 1 rst_noc_n, 2 hresetn, 3 all three, 4 none.
+  task automatic retire_with_resets(int kind);
+    string       what;
+    string       names [5];
+    real         hold;
+    int          edges;
+    int          first;
+    int unsigned count;
+    int unsigned stale;
+    int unsigned taken;
+    int          p;
+    names = '{"rst_swc_n", "rst_noc_n", "hresetn", "rst_swc_n, rst_noc_n and hresetn", "no other reset"};
+    p     = 0;
+    what  = $sformatf("retire: rst_core0_n with %s", names[kind]);
+    hold  = (kind == 1) ? 400.0 : RESET_CORE_NS;
+    edges = (kind == 0 || kind == 3) ? 40 : 6;
+    wait_area(p, 6'h3F, 8000, what);
+    wait_refill_idle(what);
+    read_refill_count(count);
+    first = axi_column_address.size();
+    stale = stale_beats[p];
+
+    retire_tx[p]++;
+    send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
+    wait_column_fetch(first, 4000, what);
+    swc_cycles(30);
+    if (axi_outstanding == 0)
+      report_error($sformatf("%s: case not set up (no burst outstanding)", what));
+
+    fork
+      if (kind == 0 || kind == 3)
+        pulse_swc_reset();
+      if (kind == 1 || kind == 3)
+        pulse_noc_reset();
+      if (kind == 2 || kind == 3)
+        pulse_ahb_reset();
+      begin
+        #(RESET_SKEW_NS);
+        rst_core_n[p] = 1'b0;
+        #(hold - RESET_CORE_NS / 2.0);
+
+        // A fetch stopped by rst_noc_n is not fetched again for a port with no position
+        if (kind == 1) begin
+          if (axi_column_address.size() != first + 1)
+            report_error($sformatf("%s: %0d column fetches during the port reset, expected only the one stopped",
+                                   what, axi_column_address.size() - first));
+          if (area_ready[p] !== 6'h00)
+            report_error($sformatf("%s: area_ready %b in reset", what, area_ready[p]));
+        end
+        taken = positions_accepted[p];
+        send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
+        #(RESET_CORE_NS / 2.0);
+        rst_core_n[p] = 1'b1;
+        expect_position_at_release(p, taken, what, edges);
+      end
+    join
+    if (kind == 1)
+      expect_count_rise(count, 0, what);
+
+    // After hresetn the picture takes a new base, as the registers are programmed again
+    if (kind == 2 || kind == 3) begin
+      repeat (3)
+        @(posedge hclk);
+      set_picture_base(retire_pic[p], picture_base[retire_pic[p]] + 40'h00_0040_0000);
+      program_registers(1);
+    end
+    read_columns(p);
+    wait_idle(8'h01, 12000, what);
+    wait_area(p, 6'h3F, 8000, what);
+    wait_refill_idle(what);
+    expect_no_stale(p, stale, what);
+    expect_area_fetched(p, retire_pic[p], retire_tx[p], retire_ty[p], first + 1, what);
+    if (kind == 4)
+      expect_count_rise(count, 7, what);
+    if (kind == 1)
+      expect_count_rise(count, 6, what);
+    ahb_expect(REG_STATUS, 32'd0, what, STATUS_AXI_ERROR);
+  endtask
+
+  task automatic test_retire();
+    for (int p = 0; p < 8; p++) begin
+      ready_percent[p]    = 100;
+      generator_mode[p]   = MODE_RANDOM;
+      generator_blocks[p] = 0;
+    end
+    axi_arready_percent    = 100;
+    axi_rvalid_percent     = 100;
+    axi_latency_min        = 20;
+    axi_latency_max        = 40;
+    axi_interleave_percent = 0;
+    area_traffic_only();
+    wait_idle(8'hFF, 20000, "retire: start");
+    ahb_expect(REG_ID, ID_VALUE, "retire: ID");
+
+    for (int p = 0; p < 8; p++)
+      send_position(p, retire_pic[p], retire_tx[p], retire_ty[p]);
+    wait_areas(8'hFF, 20000, "retire: home positions");
+
+    retire_powered_down();
+    retire_port_reset(0);
+    retire_port_reset(1);
+    retire_queued();
+    retire_filling();
+    retire_error();
+    retire_held_reset();
+    retire_base_sweep();
+    retire_move_filling();
+
+    // The other ports hold no position from here on, so that rst_swc_n
+    // fetches the columns of port 0 alone
+    for (int p = 1; p < 8; p++)
+      pulse_core_reset(p);
+    for (int kind = 4; kind >= 0; kind--) begin
+        retire_with_resets(kind);
+    end
+    for (int n = 1; n < 8; n++)
+      ahb_expect(REG_POSITION + 12'(4 * n), 32'd0, "retire: POSITION after the port resets");
+  endtask
+
+  // ==========================================================================
   // Run control
   // ==========================================================================
   string test_name   = "workload";
@@ -2252,6 +2932,8 @@
       "random":      watchdog_ns = 80000.0;
       "reset_phase": watchdog_ns = 100000.0;
       "reset_swc":   watchdog_ns = 80000.0;
+      "reset_core":  watchdog_ns = 200000.0;
+      "retire":      watchdog_ns = 200000.0;
       default:       watchdog_ns = 60000.0;
     endcase
 
@@ -2262,7 +2944,15 @@
       "conflicts":   test_conflicts();
       "refill":      test_refill();
       "ahb":         test_ahb();
-      "reset_core":  test_reset_core();
+      "reset_core":  begin
+        test_reset_core();
+        test_retire();
+      end
+      "retire":      begin
+        set_layout(0);
+        program_registers(1);
+        test_retire();
+      end
       "reset_swc":   test_reset_swc();
       "reset_noc":   test_reset_noc();
       "reset_ahb":   test_reset_ahb();
