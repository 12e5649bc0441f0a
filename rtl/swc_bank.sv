// ============================================================================
// swc_bank.sv
// Bank arbiter, address select, macros and output register
// ============================================================================

module swc_bank
  import swc_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Request registers of the ports
  input  logic [NUM_PORTS-1:0]                 request_valid,
  input  logic [NUM_PORTS-1:0][BANK_BITS-1:0]  request_bank,
  input  logic [NUM_PORTS-1:0][LOCAL_BITS-1:0] request_addr,

  // Refill write register: macro selects and the word of this bank's parity
  input  logic [1:0]                           write_macro,
  input  logic [7:0]                           write_addr,
  input  logic [WORD_BITS-1:0]                 write_data,

  // Registered grant and read data
  output logic [NUM_PORTS-1:0]                 grant,
  output logic [WORD_BITS-1:0]                 read_data
);

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------
  localparam logic [BANK_BITS-1:0] BANK_ID = BANK_INDEX[BANK_BITS-1:0];
  localparam int                   HALF    = NUM_PORTS / 2;

  logic [NUM_PORTS-1:0] request_hit;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      request_hit[p] = request_valid[p] && (request_bank[p] == BANK_ID);
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------------
  // A refill write takes its macro, so the ports of that half are left out.
  logic [NUM_PORTS-1:0] eligible;
  logic [NUM_PORTS-1:0] priority_mask;
  logic [NUM_PORTS-1:0] eligible_masked;
  logic [NUM_PORTS-1:0] first_masked;
  logic [NUM_PORTS-1:0] first_any;
  logic [NUM_PORTS-1:0] grant_next;
  logic [NUM_PORTS-1:0] mask_next;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      eligible[p] = request_hit[p] && !write_macro[p / HALF];
    end
  end

  assign eligible_masked = eligible & priority_mask;
  assign first_masked    = eligible_masked & (~eligible_masked + 1'b1);
  assign first_any       = eligible & (~eligible + 1'b1);
  assign grant_next      = (eligible_masked != '0) ? first_masked : first_any;

  // Ports above the granted one keep priority next time
  always_comb begin
    logic above;
    above = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      mask_next[p] = above;
      above        = above || grant_next[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (grant_next != '0) begin
      priority_mask <= mask_next;
    end
  end

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------
  // Ports 0 to 3 live in macro 0, ports 4 to 7 in macro 1; the macro address
  // is the port's index inside its half and its local address.
  logic [1:0]       read_macro;
  logic [1:0][7:0]  read_addr;
  logic [1:0]       chip_enable;
  logic [1:0][7:0]  macro_addr;
  logic [1:0][63:0] macro_data;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      read_macro[m] = 1'b0;
      read_addr[m]  = '0;
      for (int i = 0; i < HALF; i++) begin
        read_macro[m] = read_macro[m] || grant_next[m*HALF + i];
        read_addr[m]  = read_addr[m] | ({8{grant_next[m*HALF + i]}} & {2'(i), request_addr[m*HALF + i]});
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      chip_enable[m] = write_macro[m] || read_macro[m];
      macro_addr[m]  = write_macro[m] ? write_addr : read_addr[m];
    end
  end

  swc_sram_256x64 u_macro0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_macro[0]),
    .address      (macro_addr[0]),
    .write_data   (write_data),
    .read_data    (macro_data[0])
  );

  swc_sram_256x64 u_macro1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_macro[1]),
    .address      (macro_addr[1]),
    .write_data   (write_data),
    .read_data    (macro_data[1])
  );

  // --------------------------------------------------------------------------
  // Grant and read registers
  // --------------------------------------------------------------------------
  logic read_valid;
  logic read_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant      <= '0;
      read_valid <= 1'b0;
      read_high  <= 1'b0;
    end else begin
      grant      <= grant_next;
      read_valid <= read_macro[0] || read_macro[1];
      read_high  <= read_macro[1];
    end
  end

  // Output register
  // Loads only in the cycle after a read, because the macro output is
  // undefined after a write or an idle cycle.
  logic output_clk;

  swc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= read_high ? macro_data[1] : macro_data[0];
  end

endmodule
