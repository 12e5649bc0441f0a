// ============================================================================
// swc_xbar.sv
// Request registers, grant pipeline and read crossbar
// ============================================================================

module swc_xbar
  import swc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Partition side
  input  logic [NUM_PORTS-1:0]                 port_req_valid,
  input  logic [NUM_PORTS-1:0][BANK_BITS-1:0]  port_req_bank,
  input  logic [NUM_PORTS-1:0][LOCAL_BITS-1:0] port_req_addr,
  input  logic [NUM_PORTS-1:0][TAG_BITS-1:0]   port_req_tag,
  output logic [NUM_PORTS-1:0]                 port_rsp_valid,
  output logic [NUM_PORTS-1:0]                 port_rsp_grant,
  output logic [NUM_PORTS-1:0][TAG_BITS-1:0]   port_rsp_tag,
  output logic [NUM_PORTS-1:0][WORD_BITS-1:0]  port_rsp_data,
  output logic [NUM_PORTS-1:0][TURN_BITS-1:0]  port_turn,

  // Bank side
  output logic [NUM_PORTS-1:0]                 request_valid,
  output logic [NUM_PORTS-1:0][BANK_BITS-1:0]  request_bank,
  output logic [NUM_PORTS-1:0][LOCAL_BITS-1:0] request_addr,
  input  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]  bank_grant,
  input  logic [NUM_BANKS-1:0][WORD_BITS-1:0]  bank_data,

  // Bank reads granted in one cycle, for the read counters
  output logic [3:0]                           granted_reads
);

  // --------------------------------------------------------------------------
  // Issue turns
  // --------------------------------------------------------------------------
  // Port p's turn is (cycle + p) mod 8, so no two ports aim at banks with the
  // same low three bits in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_turn[p] <= TURN_BITS'(p);
      end
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_turn[p] <= port_turn[p] + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 1: request registers
  // --------------------------------------------------------------------------
  logic [NUM_PORTS-1:0][TAG_BITS-1:0] request_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= port_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_bank <= port_req_bank;
    request_addr <= port_req_addr;
    request_tag  <= port_req_tag;
  end

  // --------------------------------------------------------------------------
  // Cycles 2 and 3: grant pipeline
  // --------------------------------------------------------------------------
  logic [NUM_PORTS-1:0]                access_valid;
  logic [NUM_PORTS-1:0][BANK_BITS-1:0] access_bank;
  logic [NUM_PORTS-1:0][TAG_BITS-1:0]  access_tag;
  logic [NUM_PORTS-1:0]                select_valid;
  logic [NUM_PORTS-1:0]                select_grant;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] select_bank;
  logic [NUM_PORTS-1:0][TAG_BITS-1:0]  select_tag;
  logic [NUM_PORTS-1:0]                granted;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      granted[p] = access_valid[p] && bank_grant[access_bank[p]][p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= '0;
      select_valid <= '0;
      select_grant <= '0;
    end else begin
      access_valid <= request_valid;
      select_valid <= access_valid;
      select_grant <= granted;
    end
  end

  always_ff @(posedge clk) begin
    access_bank <= request_bank;
    access_tag  <= request_tag;
    select_tag  <= access_tag;
  end

  // --------------------------------------------------------------------------
  // Cycle 4: crossbar select into the response registers
  // --------------------------------------------------------------------------
  // The bank select is held one-hot, so the 16:1 select is a plain AND-OR.
  logic [NUM_PORTS-1:0][WORD_BITS-1:0] select_data;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      select_data[p] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        select_data[p] = select_data[p] | ({WORD_BITS{select_bank[p][b]}} & bank_data[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_rsp_valid <= '0;
      port_rsp_grant <= '0;
    end else begin
      port_rsp_valid <= select_valid;
      port_rsp_grant <= select_grant;
    end
  end

  always_ff @(posedge clk) begin
    port_rsp_tag <= select_tag;
  end

  // Bank select and response data
  // Both are zero while a port has no read in these stages, so each port's
  // registers load only from its access cycle up to the cycle after its
  // response, and in reset, and hold their zero in between.
  logic [NUM_PORTS-1:0] response_clk;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_response
    swc_clock_gate u_response_gate (
      .clk         (clk),
      .enable      (!rst_n || access_valid[p] || select_valid[p] || port_rsp_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (response_clk[p])
    );

    always_ff @(posedge response_clk[p]) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        select_bank[p][b] <= access_valid[p] && access_bank[p] == 4'(b);
      end
      port_rsp_data[p] <= select_data[p];
    end
  end

  // --------------------------------------------------------------------------
  // Granted reads
  // --------------------------------------------------------------------------
  logic [3:0] grant_count;

  always_comb begin
    grant_count = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      grant_count = grant_count + 4'(select_grant[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_reads <= '0;
    end else begin
      granted_reads <= grant_count;
    end
  end

endmodule
