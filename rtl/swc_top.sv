// ============================================================================
// swc_top.sv
// Shared search-window cache, top level
// ============================================================================

module swc_top
  import swc_pkg::*;
(
  // Clocks and resets
  input  logic         clk_swc,
  input  logic         rst_swc_n,
  input  logic         clk_noc,
  input  logic         rst_noc_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         clk_core0,
  input  logic         rst_core0_n,
  input  logic         clk_core1,
  input  logic         rst_core1_n,
  input  logic         clk_core2,
  input  logic         rst_core2_n,
  input  logic         clk_core3,
  input  logic         rst_core3_n,
  input  logic         clk_core4,
  input  logic         rst_core4_n,
  input  logic         clk_core5,
  input  logic         rst_core5_n,
  input  logic         clk_core6,
  input  logic         rst_core6_n,
  input  logic         clk_core7,
  input  logic         rst_core7_n,

  // Core 0
  input  logic         c0_desc_valid,
  output logic         c0_desc_ready,
  input  logic [47:0]  c0_desc,
  output logic         c0_data_valid,
  input  logic         c0_data_ready,
  output logic [127:0] c0_data,
  output logic         c0_data_last,
  output logic         c0_data_error,
  output logic [5:0]   c0_area_ready,
  // Core 1
  input  logic         c1_desc_valid,
  output logic         c1_desc_ready,
  input  logic [47:0]  c1_desc,
  output logic         c1_data_valid,
  input  logic         c1_data_ready,
  output logic [127:0] c1_data,
  output logic         c1_data_last,
  output logic         c1_data_error,
  output logic [5:0]   c1_area_ready,
  // Core 2
  input  logic         c2_desc_valid,
  output logic         c2_desc_ready,
  input  logic [47:0]  c2_desc,
  output logic         c2_data_valid,
  input  logic         c2_data_ready,
  output logic [127:0] c2_data,
  output logic         c2_data_last,
  output logic         c2_data_error,
  output logic [5:0]   c2_area_ready,
  // Core 3
  input  logic         c3_desc_valid,
  output logic         c3_desc_ready,
  input  logic [47:0]  c3_desc,
  output logic         c3_data_valid,
  input  logic         c3_data_ready,
  output logic [127:0] c3_data,
  output logic         c3_data_last,
  output logic         c3_data_error,
  output logic [5:0]   c3_area_ready,
  // Core 4
  input  logic         c4_desc_valid,
  output logic         c4_desc_ready,
  input  logic [47:0]  c4_desc,
  output logic         c4_data_valid,
  input  logic         c4_data_ready,
  output logic [127:0] c4_data,
  output logic         c4_data_last,
  output logic         c4_data_error,
  output logic [5:0]   c4_area_ready,
  // Core 5
  input  logic         c5_desc_valid,
  output logic         c5_desc_ready,
  input  logic [47:0]  c5_desc,
  output logic         c5_data_valid,
  input  logic         c5_data_ready,
  output logic [127:0] c5_data,
  output logic         c5_data_last,
  output logic         c5_data_error,
  output logic [5:0]   c5_area_ready,
  // Core 6
  input  logic         c6_desc_valid,
  output logic         c6_desc_ready,
  input  logic [47:0]  c6_desc,
  output logic         c6_data_valid,
  input  logic         c6_data_ready,
  output logic [127:0] c6_data,
  output logic         c6_data_last,
  output logic         c6_data_error,
  output logic [5:0]   c6_area_ready,
  // Core 7
  input  logic         c7_desc_valid,
  output logic         c7_desc_ready,
  input  logic [47:0]  c7_desc,
  output logic         c7_data_valid,
  input  logic         c7_data_ready,
  output logic [127:0] c7_data,
  output logic         c7_data_last,
  output logic         c7_data_error,
  output logic [5:0]   c7_area_ready,

  // AXI4 read
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [1:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // AHB-Lite
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // Scan
  input  logic         scan_en,
  input  logic [55:0]  scan_in,
  output logic [55:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // One synchronizer per domain and one per copy that another domain needs.
  // A reset of either side of the refill path resets both sides. The AXI
  // master's epoch and burst counts clear on rst_noc_n alone, which the SoC
  // asserts together with the interconnect port's own reset.
  logic swc_hreset_sync_n;
  logic swc_noc_reset_sync_n;
  logic noc_rst_sync_n;
  logic noc_swc_reset_sync_n;
  logic ahb_rst_sync_n;
  logic ahb_swc_reset_sync_n;
  logic swc_rst_n;
  logic refill_swc_rst_n;
  logic refill_noc_rst_n;
  logic epoch_rst_n;

  swc_reset_sync #(.STAGES(2)) u_reset_swc (
    .clk       (clk_swc),
    .rst_in_n  (rst_swc_n),
    .rst_out_n (swc_rst_n)
  );

  swc_reset_sync #(.STAGES(2)) u_reset_swc_hresetn (
    .clk       (clk_swc),
    .rst_in_n  (hresetn),
    .rst_out_n (swc_hreset_sync_n)
  );

  swc_reset_sync #(.STAGES(2)) u_reset_swc_noc (
    .clk       (clk_swc),
    .rst_in_n  (rst_noc_n),
    .rst_out_n (swc_noc_reset_sync_n)
  );

  swc_reset_sync #(.STAGES(2)) u_reset_noc (
    .clk       (clk_noc),
    .rst_in_n  (rst_noc_n),
    .rst_out_n (noc_rst_sync_n)
  );

  swc_reset_sync #(.STAGES(2)) u_reset_noc_swc (
    .clk       (clk_noc),
    .rst_in_n  (rst_swc_n),
    .rst_out_n (noc_swc_reset_sync_n)
  );

  swc_reset_sync #(.STAGES(2)) u_reset_hclk (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .rst_out_n (ahb_rst_sync_n)
  );

  swc_reset_sync #(.STAGES(2)) u_reset_hclk_swc (
    .clk       (hclk),
    .rst_in_n  (rst_swc_n),
    .rst_out_n (ahb_swc_reset_sync_n)
  );

  assign refill_swc_rst_n = swc_rst_n && swc_noc_reset_sync_n;
  assign refill_noc_rst_n = noc_rst_sync_n && noc_swc_reset_sync_n;
  assign epoch_rst_n      = noc_rst_sync_n;

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------
  logic [NUM_PORTS-1:0]                   port_req_valid;
  logic [NUM_PORTS-1:0][BANK_BITS-1:0]    port_req_bank;
  logic [NUM_PORTS-1:0][LOCAL_BITS-1:0]   port_req_addr;
  logic [NUM_PORTS-1:0][TAG_BITS-1:0]     port_req_tag;
  logic [NUM_PORTS-1:0]                   port_rsp_valid;
  logic [NUM_PORTS-1:0]                   port_rsp_grant;
  logic [NUM_PORTS-1:0][TAG_BITS-1:0]     port_rsp_tag;
  logic [NUM_PORTS-1:0][WORD_BITS-1:0]    port_rsp_data;
  logic [NUM_PORTS-1:0][TURN_BITS-1:0]    port_turn;
  logic [NUM_PORTS-1:0]                   pos_valid;
  logic [NUM_PORTS-1:0][1:0]              pos_pic;
  logic [NUM_PORTS-1:0][6:0]              pos_tx;
  logic [NUM_PORTS-1:0][6:0]              pos_ty;
  logic [NUM_PORTS-1:0]                   pos_toggle;
  logic [NUM_PORTS-1:0]                   port_reset;
  logic [NUM_PORTS-1:0][AREA_COLUMNS-1:0] col_valid;
  logic [NUM_PORTS-1:0][AREA_COLUMNS-1:0] col_failed;
  logic [NUM_PORTS-1:0]                   ack_toggle;

  swc_port u_port0 (
    .clk_core        (clk_core0),
    .clk_swc         (clk_swc),
    .rst_core_n      (rst_core0_n),
    .rst_swc_n       (rst_swc_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:0]),
    .scan_out        (scan_out[5:0]),
    .core_desc_valid (c0_desc_valid),
    .core_desc_ready (c0_desc_ready),
    .core_desc       (c0_desc),
    .core_data_valid (c0_data_valid),
    .core_data_ready (c0_data_ready),
    .core_data       (c0_data),
    .core_data_last  (c0_data_last),
    .core_data_error (c0_data_error),
    .core_area_ready (c0_area_ready),
    .xb_req_valid    (port_req_valid[0]),
    .xb_req_bank     (port_req_bank[0]),
    .xb_req_addr     (port_req_addr[0]),
    .xb_req_tag      (port_req_tag[0]),
    .xb_rsp_valid    (port_rsp_valid[0]),
    .xb_rsp_grant    (port_rsp_grant[0]),
    .xb_rsp_tag      (port_rsp_tag[0]),
    .xb_rsp_data     (port_rsp_data[0]),
    .xb_turn         (port_turn[0]),
    .sb_pos_valid    (pos_valid[0]),
    .sb_pos_pic      (pos_pic[0]),
    .sb_pos_tx       (pos_tx[0]),
    .sb_pos_ty       (pos_ty[0]),
    .sb_pos_toggle   (pos_toggle[0]),
    .sb_port_reset   (port_reset[0]),
    .sb_col_valid    (col_valid[0]),
    .sb_col_failed   (col_failed[0]),
    .sb_ack_toggle   (ack_toggle[0])
  );

  swc_port u_port1 (
    .clk_core        (clk_core1),
    .clk_swc         (clk_swc),
    .rst_core_n      (rst_core1_n),
    .rst_swc_n       (rst_swc_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:6]),
    .scan_out        (scan_out[11:6]),
    .core_desc_valid (c1_desc_valid),
    .core_desc_ready (c1_desc_ready),
    .core_desc       (c1_desc),
    .core_data_valid (c1_data_valid),
    .core_data_ready (c1_data_ready),
    .core_data       (c1_data),
    .core_data_last  (c1_data_last),
    .core_data_error (c1_data_error),
    .core_area_ready (c1_area_ready),
    .xb_req_valid    (port_req_valid[1]),
    .xb_req_bank     (port_req_bank[1]),
    .xb_req_addr     (port_req_addr[1]),
    .xb_req_tag      (port_req_tag[1]),
    .xb_rsp_valid    (port_rsp_valid[1]),
    .xb_rsp_grant    (port_rsp_grant[1]),
    .xb_rsp_tag      (port_rsp_tag[1]),
    .xb_rsp_data     (port_rsp_data[1]),
    .xb_turn         (port_turn[1]),
    .sb_pos_valid    (pos_valid[1]),
    .sb_pos_pic      (pos_pic[1]),
    .sb_pos_tx       (pos_tx[1]),
    .sb_pos_ty       (pos_ty[1]),
    .sb_pos_toggle   (pos_toggle[1]),
    .sb_port_reset   (port_reset[1]),
    .sb_col_valid    (col_valid[1]),
    .sb_col_failed   (col_failed[1]),
    .sb_ack_toggle   (ack_toggle[1])
  );

  swc_port u_port2 (
    .clk_core        (clk_core2),
    .clk_swc         (clk_swc),
    .rst_core_n      (rst_core2_n),
    .rst_swc_n       (rst_swc_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[17:12]),
    .scan_out        (scan_out[17:12]),
    .core_desc_valid (c2_desc_valid),
    .core_desc_ready (c2_desc_ready),
    .core_desc       (c2_desc),
    .core_data_valid (c2_data_valid),
    .core_data_ready (c2_data_ready),
    .core_data       (c2_data),
    .core_data_last  (c2_data_last),
    .core_data_error (c2_data_error),
    .core_area_ready (c2_area_ready),
    .xb_req_valid    (port_req_valid[2]),
    .xb_req_bank     (port_req_bank[2]),
    .xb_req_addr     (port_req_addr[2]),
    .xb_req_tag      (port_req_tag[2]),
    .xb_rsp_valid    (port_rsp_valid[2]),
    .xb_rsp_grant    (port_rsp_grant[2]),
    .xb_rsp_tag      (port_rsp_tag[2]),
    .xb_rsp_data     (port_rsp_data[2]),
    .xb_turn         (port_turn[2]),
    .sb_pos_valid    (pos_valid[2]),
    .sb_pos_pic      (pos_pic[2]),
    .sb_pos_tx       (pos_tx[2]),
    .sb_pos_ty       (pos_ty[2]),
    .sb_pos_toggle   (pos_toggle[2]),
    .sb_port_reset   (port_reset[2]),
    .sb_col_valid    (col_valid[2]),
    .sb_col_failed   (col_failed[2]),
    .sb_ack_toggle   (ack_toggle[2])
  );

  swc_port u_port3 (
    .clk_core        (clk_core3),
    .clk_swc         (clk_swc),
    .rst_core_n      (rst_core3_n),
    .rst_swc_n       (rst_swc_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:18]),
    .scan_out        (scan_out[23:18]),
    .core_desc_valid (c3_desc_valid),
    .core_desc_ready (c3_desc_ready),
    .core_desc       (c3_desc),
    .core_data_valid (c3_data_valid),
    .core_data_ready (c3_data_ready),
    .core_data       (c3_data),
    .core_data_last  (c3_data_last),
    .core_data_error (c3_data_error),
    .core_area_ready (c3_area_ready),
    .xb_req_valid    (port_req_valid[3]),
    .xb_req_bank     (port_req_bank[3]),
    .xb_req_addr     (port_req_addr[3]),
    .xb_req_tag      (port_req_tag[3]),
    .xb_rsp_valid    (port_rsp_valid[3]),
    .xb_rsp_grant    (port_rsp_grant[3]),
    .xb_rsp_tag      (port_rsp_tag[3]),
    .xb_rsp_data     (port_rsp_data[3]),
    .xb_turn         (port_turn[3]),
    .sb_pos_valid    (pos_valid[3]),
    .sb_pos_pic      (pos_pic[3]),
    .sb_pos_tx       (pos_tx[3]),
    .sb_pos_ty       (pos_ty[3]),
    .sb_pos_toggle   (pos_toggle[3]),
    .sb_port_reset   (port_reset[3]),
    .sb_col_valid    (col_valid[3]),
    .sb_col_failed   (col_failed[3]),
    .sb_ack_toggle   (ack_toggle[3])
  );

  swc_port u_port4 (
    .clk_core        (clk_core4),
    .clk_swc         (clk_swc),
    .rst_core_n      (rst_core4_n),
    .rst_swc_n       (rst_swc_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[29:24]),
    .scan_out        (scan_out[29:24]),
    .core_desc_valid (c4_desc_valid),
    .core_desc_ready (c4_desc_ready),
    .core_desc       (c4_desc),
    .core_data_valid (c4_data_valid),
    .core_data_ready (c4_data_ready),
    .core_data       (c4_data),
    .core_data_last  (c4_data_last),
    .core_data_error (c4_data_error),
    .core_area_ready (c4_area_ready),
    .xb_req_valid    (port_req_valid[4]),
    .xb_req_bank     (port_req_bank[4]),
    .xb_req_addr     (port_req_addr[4]),
    .xb_req_tag      (port_req_tag[4]),
    .xb_rsp_valid    (port_rsp_valid[4]),
    .xb_rsp_grant    (port_rsp_grant[4]),
    .xb_rsp_tag      (port_rsp_tag[4]),
    .xb_rsp_data     (port_rsp_data[4]),
    .xb_turn         (port_turn[4]),
    .sb_pos_valid    (pos_valid[4]),
    .sb_pos_pic      (pos_pic[4]),
    .sb_pos_tx       (pos_tx[4]),
    .sb_pos_ty       (pos_ty[4]),
    .sb_pos_toggle   (pos_toggle[4]),
    .sb_port_reset   (port_reset[4]),
    .sb_col_valid    (col_valid[4]),
    .sb_col_failed   (col_failed[4]),
    .sb_ack_toggle   (ack_toggle[4])
  );

  swc_port u_port5 (
    .clk_core        (clk_core5),
    .clk_swc         (clk_swc),
    .rst_core_n      (rst_core5_n),
    .rst_swc_n       (rst_swc_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[35:30]),
    .scan_out        (scan_out[35:30]),
    .core_desc_valid (c5_desc_valid),
    .core_desc_ready (c5_desc_ready),
    .core_desc       (c5_desc),
    .core_data_valid (c5_data_valid),
    .core_data_ready (c5_data_ready),
    .core_data       (c5_data),
    .core_data_last  (c5_data_last),
    .core_data_error (c5_data_error),
    .core_area_ready (c5_area_ready),
    .xb_req_valid    (port_req_valid[5]),
    .xb_req_bank     (port_req_bank[5]),
    .xb_req_addr     (port_req_addr[5]),
    .xb_req_tag      (port_req_tag[5]),
    .xb_rsp_valid    (port_rsp_valid[5]),
    .xb_rsp_grant    (port_rsp_grant[5]),
    .xb_rsp_tag      (port_rsp_tag[5]),
    .xb_rsp_data     (port_rsp_data[5]),
    .xb_turn         (port_turn[5]),
    .sb_pos_valid    (pos_valid[5]),
    .sb_pos_pic      (pos_pic[5]),
    .sb_pos_tx       (pos_tx[5]),
    .sb_pos_ty       (pos_ty[5]),
    .sb_pos_toggle   (pos_toggle[5]),
    .sb_port_reset   (port_reset[5]),
    .sb_col_valid    (col_valid[5]),
    .sb_col_failed   (col_failed[5]),
    .sb_ack_toggle   (ack_toggle[5])
  );

  swc_port u_port6 (
    .clk_core        (clk_core6),
    .clk_swc         (clk_swc),
    .rst_core_n      (rst_core6_n),
    .rst_swc_n       (rst_swc_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[41:36]),
    .scan_out        (scan_out[41:36]),
    .core_desc_valid (c6_desc_valid),
    .core_desc_ready (c6_desc_ready),
    .core_desc       (c6_desc),
    .core_data_valid (c6_data_valid),
    .core_data_ready (c6_data_ready),
    .core_data       (c6_data),
    .core_data_last  (c6_data_last),
    .core_data_error (c6_data_error),
    .core_area_ready (c6_area_ready),
    .xb_req_valid    (port_req_valid[6]),
    .xb_req_bank     (port_req_bank[6]),
    .xb_req_addr     (port_req_addr[6]),
    .xb_req_tag      (port_req_tag[6]),
    .xb_rsp_valid    (port_rsp_valid[6]),
    .xb_rsp_grant    (port_rsp_grant[6]),
    .xb_rsp_tag      (port_rsp_tag[6]),
    .xb_rsp_data     (port_rsp_data[6]),
    .xb_turn         (port_turn[6]),
    .sb_pos_valid    (pos_valid[6]),
    .sb_pos_pic      (pos_pic[6]),
    .sb_pos_tx       (pos_tx[6]),
    .sb_pos_ty       (pos_ty[6]),
    .sb_pos_toggle   (pos_toggle[6]),
    .sb_port_reset   (port_reset[6]),
    .sb_col_valid    (col_valid[6]),
    .sb_col_failed   (col_failed[6]),
    .sb_ack_toggle   (ack_toggle[6])
  );

  swc_port u_port7 (
    .clk_core        (clk_core7),
    .clk_swc         (clk_swc),
    .rst_core_n      (rst_core7_n),
    .rst_swc_n       (rst_swc_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:42]),
    .scan_out        (scan_out[47:42]),
    .core_desc_valid (c7_desc_valid),
    .core_desc_ready (c7_desc_ready),
    .core_desc       (c7_desc),
    .core_data_valid (c7_data_valid),
    .core_data_ready (c7_data_ready),
    .core_data       (c7_data),
    .core_data_last  (c7_data_last),
    .core_data_error (c7_data_error),
    .core_area_ready (c7_area_ready),
    .xb_req_valid    (port_req_valid[7]),
    .xb_req_bank     (port_req_bank[7]),
    .xb_req_addr     (port_req_addr[7]),
    .xb_req_tag      (port_req_tag[7]),
    .xb_rsp_valid    (port_rsp_valid[7]),
    .xb_rsp_grant    (port_rsp_grant[7]),
    .xb_rsp_tag      (port_rsp_tag[7]),
    .xb_rsp_data     (port_rsp_data[7]),
    .xb_turn         (port_turn[7]),
    .sb_pos_valid    (pos_valid[7]),
    .sb_pos_pic      (pos_pic[7]),
    .sb_pos_tx       (pos_tx[7]),
    .sb_pos_ty       (pos_ty[7]),
    .sb_pos_toggle   (pos_toggle[7]),
    .sb_port_reset   (port_reset[7]),
    .sb_col_valid    (col_valid[7]),
    .sb_col_failed   (col_failed[7]),
    .sb_ack_toggle   (ack_toggle[7])
  );

  // Chains of the top, tied off until they are stitched
  assign scan_out[55:48] = '0;

  // --------------------------------------------------------------------------
  // Crossbar and banks
  // --------------------------------------------------------------------------
  logic [NUM_PORTS-1:0]                  request_valid;
  logic [NUM_PORTS-1:0][BANK_BITS-1:0]   request_bank;
  logic [NUM_PORTS-1:0][LOCAL_BITS-1:0]  request_addr;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]   bank_grant;
  logic [NUM_BANKS-1:0][WORD_BITS-1:0]   bank_data;
  logic [NUM_BANKS-1:0][1:0]             write_macros;
  logic [7:0]                            write_addr_even;
  logic [7:0]                            write_addr_odd;
  logic [WORD_BITS-1:0]                  write_data_even;
  logic [WORD_BITS-1:0]                  write_data_odd;
  logic [3:0]                            granted_reads;

  swc_xbar u_xbar (
    .clk            (clk_swc),
    .rst_n          (swc_rst_n),
    .scan_en        (scan_en),
    .port_req_valid (port_req_valid),
    .port_req_bank  (port_req_bank),
    .port_req_addr  (port_req_addr),
    .port_req_tag   (port_req_tag),
    .port_rsp_valid (port_rsp_valid),
    .port_rsp_grant (port_rsp_grant),
    .port_rsp_tag   (port_rsp_tag),
    .port_rsp_data  (port_rsp_data),
    .port_turn      (port_turn),
    .request_valid  (request_valid),
    .request_bank   (request_bank),
    .request_addr   (request_addr),
    .bank_grant     (bank_grant),
    .bank_data      (bank_data),
    .granted_reads  (granted_reads)
  );

  swc_bank #(.BANK_INDEX(0)) u_bank0 (
    .clk             (clk_swc),
    .rst_n           (swc_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_addr    (request_addr),
    .write_macro     (write_macros[0]),
    .write_addr      (write_addr_even),
    .write_data      (write_data_even),
    .grant           (bank_grant[0]),
    .read_data       (bank_data[0])
  );

  swc_bank #(.BANK_INDEX(1)) u_bank1 (
    .clk             (clk_swc),
    .rst_n           (swc_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_addr    (request_addr),
    .write_macro     (write_macros[1]),
    .write_addr      (write_addr_odd),
    .write_data      (write_data_odd),
    .grant           (bank_grant[1]),
    .read_data       (bank_data[1])
  );

  swc_bank #(.BANK_INDEX(2)) u_bank2 (
    .clk             (clk_swc),
    .rst_n           (swc_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_addr    (request_addr),
    .write_macro     (write_macros[2]),
    .write_addr      (write_addr_even),
    .write_data      (write_data_even),
    .grant           (bank_grant[2]),
    .read_data       (bank_data[2])
  );

  swc_bank #(.BANK_INDEX(3)) u_bank3 (
    .clk             (clk_swc),
    .rst_n           (swc_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_addr    (request_addr),
    .write_macro     (write_macros[3]),
    .write_addr      (write_addr_odd),
    .write_data      (write_data_odd),
    .grant           (bank_grant[3]),
    .read_data       (bank_data[3])
  );

  swc_bank #(.BANK_INDEX(4)) u_bank4 (
    .clk             (clk_swc),
    .rst_n           (swc_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_addr    (request_addr),
    .write_macro     (write_macros[4]),
    .write_addr      (write_addr_even),
    .write_data      (write_data_even),
    .grant           (bank_grant[4]),
    .read_data       (bank_data[4])
  );

  swc_bank #(.BANK_INDEX(5)) u_bank5 (
    .clk             (clk_swc),
    .rst_n           (swc_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_addr    (request_addr),
    .write_macro     (write_macros[5]),
    .write_addr      (write_addr_odd),
    .write_data      (write_data_odd),
    .grant           (bank_grant[5]),
    .read_data       (bank_data[5])
  );

  swc_bank #(.BANK_INDEX(6)) u_bank6 (
    .clk             (clk_swc),
    .rst_n           (swc_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_addr    (request_addr),
    .write_macro     (write_macros[6]),
    .write_addr      (write_addr_even),
    .write_data      (write_data_even),
    .grant           (bank_grant[6]),
    .read_data       (bank_data[6])
  );

  swc_bank #(.BANK_INDEX(7)) u_bank7 (
    .clk             (clk_swc),
    .rst_n           (swc_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_addr    (request_addr),
    .write_macro     (write_macros[7]),
    .write_addr      (write_addr_odd),
    .write_data      (write_data_odd),
    .grant           (bank_grant[7]),
    .read_data       (bank_data[7])
  );

  swc_bank #(.BANK_INDEX(8)) u_bank8 (
    .clk             (clk_swc),
    .rst_n           (swc_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_addr    (request_addr),
    .write_macro     (write_macros[8]),
    .write_addr      (write_addr_even),
    .write_data      (write_data_even),
    .grant           (bank_grant[8]),
    .read_data       (bank_data[8])
  );

  swc_bank #(.BANK_INDEX(9)) u_bank9 (
    .clk             (clk_swc),
    .rst_n           (swc_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_addr    (request_addr),
    .write_macro     (write_macros[9]),
    .write_addr      (write_addr_odd),
    .write_data      (write_data_odd),
    .grant           (bank_grant[9]),
    .read_data       (bank_data[9])
  );

  swc_bank #(.BANK_INDEX(10)) u_bank10 (
    .clk             (clk_swc),
    .rst_n           (swc_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_addr    (request_addr),
    .write_macro     (write_macros[10]),
    .write_addr      (write_addr_even),
    .write_data      (write_data_even),
    .grant           (bank_grant[10]),
    .read_data       (bank_data[10])
  );

  swc_bank #(.BANK_INDEX(11)) u_bank11 (
    .clk             (clk_swc),
    .rst_n           (swc_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_addr    (request_addr),
    .write_macro     (write_macros[11]),
    .write_addr      (write_addr_odd),
    .write_data      (write_data_odd),
    .grant           (bank_grant[11]),
    .read_data       (bank_data[11])
  );

  swc_bank #(.BANK_INDEX(12)) u_bank12 (
    .clk             (clk_swc),
    .rst_n           (swc_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_addr    (request_addr),
    .write_macro     (write_macros[12]),
    .write_addr      (write_addr_even),
    .write_data      (write_data_even),
    .grant           (bank_grant[12]),
    .read_data       (bank_data[12])
  );

  swc_bank #(.BANK_INDEX(13)) u_bank13 (
    .clk             (clk_swc),
    .rst_n           (swc_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_addr    (request_addr),
    .write_macro     (write_macros[13]),
    .write_addr      (write_addr_odd),
    .write_data      (write_data_odd),
    .grant           (bank_grant[13]),
    .read_data       (bank_data[13])
  );

  swc_bank #(.BANK_INDEX(14)) u_bank14 (
    .clk             (clk_swc),
    .rst_n           (swc_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_addr    (request_addr),
    .write_macro     (write_macros[14]),
    .write_addr      (write_addr_even),
    .write_data      (write_data_even),
    .grant           (bank_grant[14]),
    .read_data       (bank_data[14])
  );

  swc_bank #(.BANK_INDEX(15)) u_bank15 (
    .clk             (clk_swc),
    .rst_n           (swc_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_addr    (request_addr),
    .write_macro     (write_macros[15]),
    .write_addr      (write_addr_odd),
    .write_data      (write_data_odd),
    .grant           (bank_grant[15]),
    .read_data       (bank_data[15])
  );

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  logic                                  fill_ready;
  logic                                  fill_active;
  logic                                  fill_done;
  logic                                  fill_failed;
  logic [2:0]                            done_port;
  logic [2:0]                            done_slot;
  logic                                  fill_start;
  logic [2:0]                            fill_port;
  logic [2:0]                            fill_slot;
  logic [1:0]                            fill_pic;
  logic [8:0]                            fill_strip;
  logic [6:0]                            fill_ty;
  logic [NUM_PORTS-1:0]                  position_held;
  logic [NUM_PORTS-1:0][1:0]             position_pic;
  logic [NUM_PORTS-1:0][6:0]             position_tx;
  logic [NUM_PORTS-1:0][6:0]             position_ty;

  swc_scoreboard u_scoreboard (
    .clk           (clk_swc),
    .rst_n         (swc_rst_n),
    .scan_en       (scan_en),
    .pos_valid     (pos_valid),
    .pos_pic       (pos_pic),
    .pos_tx        (pos_tx),
    .pos_ty        (pos_ty),
    .pos_toggle    (pos_toggle),
    .port_reset    (port_reset),
    .col_valid     (col_valid),
    .col_failed    (col_failed),
    .ack_toggle    (ack_toggle),
    .fill_ready    (fill_ready),
    .fill_active   (fill_active),
    .fill_done     (fill_done),
    .fill_failed   (fill_failed),
    .done_port     (done_port),
    .done_slot     (done_slot),
    .fill_start    (fill_start),
    .fill_port     (fill_port),
    .fill_slot     (fill_slot),
    .fill_pic      (fill_pic),
    .fill_strip    (fill_strip),
    .fill_ty       (fill_ty),
    .position_held (position_held),
    .position_pic  (position_pic),
    .position_tx   (position_tx),
    .position_ty   (position_ty)
  );

  // --------------------------------------------------------------------------
  // Refill path
  // --------------------------------------------------------------------------
  logic                 refill_enable;
  logic [15:0]          strip_pitch;
  logic [3:0][31:0]     pic_base;
  logic                 settings_update;
  logic                 refill_busy;
  logic [1:0]           column_pic;
  logic [8:0]           column_strip;
  logic [6:0]           column_ty;
  logic                 column_request;
  logic [31:0]          column_address;
  logic                 column_ack;
  logic                 column_ack_error;
  logic                 fifo_ready;
  logic                 fifo_not_empty;
  logic [BEAT_BITS-1:0] fifo_data;
  logic                 fifo_pop;
  logic [6:0]           fifo_read_count;
  logic                 fifo_write;
  logic [BEAT_BITS-1:0] fifo_write_data;

  swc_refill u_refill (
    .clk              (clk_swc),
    .rst_n            (refill_swc_rst_n),
    .scan_en          (scan_en),
    .fill_start       (fill_start),
    .fill_port        (fill_port),
    .fill_slot        (fill_slot),
    .fill_pic         (fill_pic),
    .fill_strip       (fill_strip),
    .fill_ty          (fill_ty),
    .fill_ready       (fill_ready),
    .fill_active      (fill_active),
    .fill_done        (fill_done),
    .fill_failed      (fill_failed),
    .done_port        (done_port),
    .done_slot        (done_slot),
    .refill_enable    (refill_enable),
    .pic_base         (pic_base),
    .strip_pitch      (strip_pitch),
    .settings_update  (settings_update),
    .refill_busy      (refill_busy),
    .column_pic       (column_pic),
    .column_strip     (column_strip),
    .column_ty        (column_ty),
    .column_request   (column_request),
    .column_address   (column_address),
    .column_ack       (column_ack),
    .column_ack_error (column_ack_error),
    .fifo_ready       (fifo_ready),
    .fifo_not_empty   (fifo_not_empty),
    .fifo_data        (fifo_data),
    .fifo_pop         (fifo_pop),
    .write_macros     (write_macros),
    .write_addr_even  (write_addr_even),
    .write_addr_odd   (write_addr_odd),
    .write_data_even  (write_data_even),
    .write_data_odd   (write_data_odd)
  );

  swc_cdc_fifo u_cdc_fifo (
    .scan_en          (scan_en),
    .write_clk        (clk_noc),
    .write_rst_n      (refill_noc_rst_n),
    .write_valid      (fifo_write),
    .write_data       (fifo_write_data),
    .write_read_count (fifo_read_count),
    .read_clk         (clk_swc),
    .read_rst_n       (refill_swc_rst_n),
    .read_pop         (fifo_pop),
    .read_data        (fifo_data),
    .read_not_empty   (fifo_not_empty),
    .read_ready       (fifo_ready)
  );

  swc_axi_rd u_axi_rd (
    .clk              (clk_noc),
    .rst_n            (noc_rst_sync_n),
    .refill_rst_n     (refill_noc_rst_n),
    .epoch_rst_n      (epoch_rst_n),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rid          (axi_rid),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .column_request   (column_request),
    .column_address   (column_address),
    .column_ack       (column_ack),
    .column_ack_error (column_ack_error),
    .fifo_read_count  (fifo_read_count),
    .fifo_write       (fifo_write),
    .fifo_write_data  (fifo_write_data)
  );

  // Fixed burst shape: 16 beats of 16 bytes, incrementing, normal non-cacheable bufferable
  assign axi_arlen   = 8'd15;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot  = 3'b000;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic        access_request;
  logic [9:0]  access_index;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;

  swc_ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .rst_n          (ahb_rst_sync_n),
    .swc_rst_n      (ahb_swc_reset_sync_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .access_request (access_request),
    .access_index   (access_index),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata)
  );

  swc_reg_bank u_reg_bank (
    .clk            (clk_swc),
    .rst_n          (swc_hreset_sync_n),
    .swc_rst_n      (swc_rst_n),
    .scan_en        (scan_en),
    .access_request (access_request),
    .access_index   (access_index),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .refill_enable  (refill_enable),
    .strip_pitch    (strip_pitch),
    .pic_base       (pic_base),
    .settings_update (settings_update),
    .refill_busy    (refill_busy),
    .column_done    (fill_done),
    .column_failed  (fill_failed),
    .column_port    (done_port),
    .column_pic     (column_pic),
    .column_strip   (column_strip),
    .column_ty      (column_ty),
    .granted_reads  (granted_reads),
    .position_held  (position_held),
    .position_pic   (position_pic),
    .position_tx    (position_tx),
    .position_ty    (position_ty)
  );

endmodule
