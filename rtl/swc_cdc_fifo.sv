// ============================================================================
// swc_cdc_fifo.sv
// Refill beat FIFO from clk_noc to clk_swc
// ============================================================================

module swc_cdc_fifo
  import swc_pkg::*;
(
  input  logic                 scan_en,

  // Write side, clk_noc
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 write_valid,
  input  logic [BEAT_BITS-1:0] write_data,
  output logic [6:0]           write_read_count,

  // Read side, clk_swc
  input  logic                 read_clk,
  input  logic                 read_rst_n,
  input  logic                 read_pop,
  output logic [BEAT_BITS-1:0] read_data,
  output logic                 read_not_empty,
  output logic                 read_ready
);

  function automatic logic [6:0] gray_of(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] binary_of(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [6:0] write_pointer;
  logic [6:0] write_gray;
  logic [6:0] write_gray_synced;
  logic [6:0] read_pointer;
  logic [6:0] read_gray;
  logic [6:0] read_gray_synced;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 7'd1;
      write_gray    <= gray_of(write_pointer + 7'd1);
    end
  end

  swc_sync #(.WIDTH(7)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign write_read_count = binary_of(read_gray_synced);

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  // The read side starts only once the write pointer is seen at zero, so a
  // reset of either side never leaves a stale pointer behind.
  swc_sync #(.WIDTH(7)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_ready <= 1'b0;
    end else if (write_gray_synced == '0) begin
      read_ready <= 1'b1;
    end
  end

  assign read_not_empty = read_ready && (write_gray_synced != read_gray);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_pop) begin
      read_pointer <= read_pointer + 7'd1;
      read_gray    <= gray_of(read_pointer + 7'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  swc_sram_64x64_2clk u_storage_low (
    .test_enable   (scan_en),
    .write_clk     (write_clk),
    .write_enable  (write_valid),
    .write_address (write_pointer[5:0]),
    .write_data    (write_data[WORD_BITS-1:0]),
    .read_clk      (read_clk),
    .read_enable   (read_pop),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data[WORD_BITS-1:0])
  );

  swc_sram_64x64_2clk u_storage_high (
    .test_enable   (scan_en),
    .write_clk     (write_clk),
    .write_enable  (write_valid),
    .write_address (write_pointer[5:0]),
    .write_data    (write_data[BEAT_BITS-1:WORD_BITS]),
    .read_clk      (read_clk),
    .read_enable   (read_pop),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data[BEAT_BITS-1:WORD_BITS])
  );

endmodule
