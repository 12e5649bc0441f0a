// ============================================================================
// swc_reg_bank.sv
// Control and status registers on clk_swc
// ============================================================================

module swc_reg_bank
  import swc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      swc_rst_n,
  input  logic                      scan_en,

  // Request from the hclk side
  input  logic                      access_request,
  input  logic [9:0]                access_index,
  input  logic                      access_write,
  input  logic [31:0]               access_wdata,
  output logic                      access_ack,
  output logic [31:0]               access_rdata,

  // Refill
  output logic                      refill_enable,
  output logic [15:0]               strip_pitch,
  output logic [3:0][31:0]          pic_base,
  output logic                      settings_update,
  input  logic                      refill_busy,
  input  logic                      column_done,
  input  logic                      column_failed,
  input  logic [2:0]                column_port,
  input  logic [1:0]                column_pic,
  input  logic [8:0]                column_strip,
  input  logic [6:0]                column_ty,

  // Bank reads granted in the cycle
  input  logic [3:0]                granted_reads,

  // Port positions
  input  logic [NUM_PORTS-1:0]      position_held,
  input  logic [NUM_PORTS-1:0][1:0] position_pic,
  input  logic [NUM_PORTS-1:0][6:0] position_tx,
  input  logic [NUM_PORTS-1:0][6:0] position_ty
);

  localparam logic [31:0] ID_VALUE = 32'h5357_4302;

  // Word indexes
  localparam logic [9:0] INDEX_ID           = 10'd0;
  localparam logic [9:0] INDEX_CTRL         = 10'd1;
  localparam logic [9:0] INDEX_STATUS       = 10'd2;
  localparam logic [9:0] INDEX_ERR_COLUMN   = 10'd3;
  localparam logic [9:0] INDEX_STRIP_PITCH  = 10'd4;
  localparam logic [9:0] INDEX_REFILL_COUNT = 10'd5;
  localparam logic [9:0] INDEX_READ_COUNT   = 10'd6;
  localparam logic [9:0] INDEX_READ_PEAK    = 10'd7;
  localparam logic [9:0] INDEX_PIC_BASE     = 10'd8;
  localparam logic [9:0] INDEX_POSITION     = 10'd32;

  // --------------------------------------------------------------------------
  // Request crossing
  // --------------------------------------------------------------------------
  // The handshake is held in reset by either reset. After a reset a request
  // that is still high is not served: it must fall first, because the hclk
  // side has already ended that access with ERROR.
  logic handshake_rst_n;
  logic request_synced;
  logic armed;
  logic captured;
  logic perform;
  logic [9:0]  index;
  logic        write;
  logic [31:0] wdata;

  assign handshake_rst_n = rst_n && swc_rst_n;
  assign perform         = captured;

  swc_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (access_request),
    .q     (request_synced)
  );

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      armed      <= 1'b0;
      captured   <= 1'b0;
      access_ack <= 1'b0;
    end else if (!request_synced) begin
      armed      <= 1'b1;
      captured   <= 1'b0;
      access_ack <= 1'b0;
    end else if (armed && !access_ack && !captured) begin
      captured <= 1'b1;
    end else if (captured) begin
      captured   <= 1'b0;
      access_ack <= 1'b1;
    end
  end

  // The access registers load only in the capture and the perform cycle of
  // an access.
  logic capture;
  logic access_clk;

  assign capture = armed && request_synced && !access_ack && !captured;

  swc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (capture || perform),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (capture) begin
      index <= access_index;
      write <= access_write;
      wdata <= access_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic        axi_error;
  logic        err_valid;
  logic [20:0] err_column;
  logic [31:0] refill_count;
  logic        write_ctrl;
  logic        write_status;
  logic        write_pitch;
  logic [3:0]  write_base_low;
  logic [3:0]  write_base_high;
  logic        new_error;

  assign write_ctrl   = perform && write && index == INDEX_CTRL;
  assign write_status = perform && write && index == INDEX_STATUS;
  assign write_pitch  = perform && write && index == INDEX_STRIP_PITCH;
  assign new_error    = column_done && column_failed;

  // The settings, the error capture and the fetch count change only in
  // reset, on a register write or at the end of a column.
  logic settings_clk;

  assign settings_update = !handshake_rst_n || (perform && write) || column_done;

  swc_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_update),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      write_base_low[p]  = perform && write && index == INDEX_PIC_BASE + 10'(2 * p);
      write_base_high[p] = perform && write && index == INDEX_PIC_BASE + 10'(2 * p + 1);
    end
  end

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      refill_enable <= 1'b0;
      strip_pitch   <= '0;
      pic_base      <= '0;
    end else begin
      if (write_ctrl) begin
        refill_enable <= wdata[0];
      end
      if (write_pitch) begin
        strip_pitch <= wdata[23:8];
      end
      for (int p = 0; p < 4; p++) begin
        if (write_base_low[p]) begin
          pic_base[p][23:0] <= wdata[31:8];
        end
        if (write_base_high[p]) begin
          pic_base[p][31:24] <= wdata[7:0];
        end
      end
    end
  end

  // Error capture
  // The first failed column after a clear is kept; a new failure in the
  // cycle of the clear is kept too.
  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      axi_error  <= 1'b0;
      err_valid  <= 1'b0;
      err_column <= '0;
    end else if (new_error && (!axi_error || (write_status && wdata[0]))) begin
      axi_error  <= 1'b1;
      err_valid  <= 1'b1;
      err_column <= {column_port, column_pic, column_ty, column_strip};
    end else if (write_status && wdata[0]) begin
      axi_error  <= 1'b0;
      err_valid  <= 1'b0;
      err_column <= '0;
    end
  end

  // Columns fetched since the last reset of either kind
  always_ff @(posedge settings_clk) begin
    if (!handshake_rst_n) begin
      refill_count <= '0;
    end else if (column_done) begin
      refill_count <= refill_count + 32'd1;
    end
  end

  // Granted reads and their peak
  // The peak is taken over aligned windows of 32 cycles, phased from the
  // release of rst_swc_n. A window counts once it is complete, so the one in
  // progress never shows.
  logic [31:0] read_count;
  logic [4:0]  window_phase;
  logic [8:0]  window_sum;
  logic [8:0]  window_total;
  logic [8:0]  read_peak;

  assign window_total = window_sum + 9'(granted_reads);

  always_ff @(posedge clk) begin
    if (!swc_rst_n) begin
      window_phase <= '0;
    end else begin
      window_phase <= window_phase + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      read_count <= '0;
      window_sum <= '0;
      read_peak  <= '0;
    end else begin
      read_count <= read_count + 32'(granted_reads);
      if (window_phase == 5'd31) begin
        window_sum <= '0;
        if (window_total > read_peak) begin
          read_peak <= window_total;
        end
      end else begin
        window_sum <= window_total;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (index)
      INDEX_ID:           read_value = ID_VALUE;
      INDEX_CTRL:         read_value = {31'd0, refill_enable};
      INDEX_STATUS:       read_value = {30'd0, refill_busy, axi_error};
      INDEX_ERR_COLUMN:   read_value = {err_valid, 10'd0, err_column};
      INDEX_STRIP_PITCH:  read_value = {8'd0, strip_pitch, 8'd0};
      INDEX_REFILL_COUNT: read_value = refill_count;
      INDEX_READ_COUNT:   read_value = read_count;
      INDEX_READ_PEAK:    read_value = {23'd0, read_peak};
      default: begin
        for (int p = 0; p < 4; p++) begin
          if (index == INDEX_PIC_BASE + 10'(2 * p)) begin
            read_value = {pic_base[p][23:0], 8'd0};
          end
          if (index == INDEX_PIC_BASE + 10'(2 * p + 1)) begin
            read_value = {24'd0, pic_base[p][31:24]};
          end
        end
        // A port without a position reads 0. The scoreboard keeps the old
        // fields after a port reset, because its slot tags derive from them.
        for (int n = 0; n < NUM_PORTS; n++) begin
          if (index == INDEX_POSITION + 10'(n)) begin
            read_value = position_held[n] ? {1'b1, 15'd0, position_pic[n], position_ty[n], position_tx[n]} : 32'd0;
          end
        end
      end
    endcase
  end

  always_ff @(posedge access_clk) begin
    if (perform) begin
      access_rdata <= read_value;
    end
  end

endmodule
