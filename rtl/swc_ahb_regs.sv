// ============================================================================
// swc_ahb_regs.sv
// AHB-Lite front end of the register bank
// ============================================================================

module swc_ahb_regs (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        swc_rst_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Request to the clk_swc side
  output logic        access_request,
  output logic [9:0]  access_index,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    DATA  = 2'd1,
    WAIT  = 2'd2,
    ERROR = 2'd3
  } ahb_state_t;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  // Mapped words: 0x000-0x01C, PIC_BASE at 0x020-0x03C, POSITION at 0x080-0x09C
  logic [9:0] index;
  logic       mapped;
  logic       accept;
  logic       refuse;

  assign index  = haddr[11:2];
  assign mapped = (index <= 10'd7)
               || (index >= 10'd8 && index <= 10'd15)
               || (index >= 10'd32 && index <= 10'd39);
  assign accept = hsel && htrans[1] && hready;
  assign refuse = !mapped || haddr[1:0] != 2'b00 || hsize != 3'd2 || !swc_rst_n;

  // --------------------------------------------------------------------------
  // Acknowledge crossing
  // --------------------------------------------------------------------------
  logic ack_synced;

  swc_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (access_ack),
    .q     (ack_synced)
  );

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------
  // Each access raises the request, waits for the acknowledge and lowers the
  // request again; the next one starts only after the acknowledge has fallen.
  // A reset of clk_swc ends the access with ERROR whatever its phase.
  // AHB-Lite wants hreadyout high in reset, so both response outputs are
  // forced to OKAY without a clock from the assertion of the reset on.
  ahb_state_t state;
  logic       hreadyout_q;
  logic       hresp_q;

  assign hreadyout = hreadyout_q || !rst_n;
  assign hresp     = hresp_q && rst_n;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state          <= IDLE;
      hreadyout_q    <= 1'b1;
      hresp_q        <= 1'b0;
      access_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b0;
          if (accept && refuse) begin
            state       <= ERROR;
            hreadyout_q <= 1'b0;
            hresp_q     <= 1'b1;
          end else if (accept) begin
            state       <= DATA;
            hreadyout_q <= 1'b0;
          end
        end
        DATA: begin
          if (!swc_rst_n) begin
            state   <= ERROR;
            hresp_q <= 1'b1;
          end else if (!ack_synced) begin
            state          <= WAIT;
            access_request <= 1'b1;
          end
        end
        WAIT: begin
          if (ack_synced) begin
            state          <= IDLE;
            hreadyout_q    <= 1'b1;
            access_request <= 1'b0;
          end else if (!swc_rst_n) begin
            state          <= ERROR;
            hresp_q        <= 1'b1;
            access_request <= 1'b0;
          end
        end
        default: begin
          state       <= IDLE;
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b1;
        end
      endcase
    end
  end

  // Held access
  always_ff @(posedge hclk) begin
    if (state == IDLE && accept) begin
      access_index <= index;
      access_write <= hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == DATA) begin
      access_wdata <= hwdata;
    end
  end

  // Read data, taken under the synchronized acknowledge
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (state == WAIT && ack_synced) begin
      hrdata <= access_write ? 32'd0 : access_rdata;
    end
  end

endmodule
