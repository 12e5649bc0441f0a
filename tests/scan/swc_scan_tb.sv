// ============================================================================
// swc_scan_tb.sv
// Scan shift through every chain of a routed netlist
// ============================================================================

module swc_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  // Every input bit is returned at its output once, and each chain is
  // checked over the whole sequence.
  localparam int SEQUENCE = LONGEST + 64;
  localparam int SHIFTS   = SEQUENCE + LONGEST;
  localparam int MATCH    = 64;
  localparam int SHOWN    = 20;

  // ---------------------------------------------------------------------------
  // Test clock and mode
  // ---------------------------------------------------------------------------
  // Shift mode: scan_en high, scan_clk at 100 MHz on every clock pin and
  // every reset held high.
  logic              scan_clk = 1'b0;
  logic              scan_en  = 1'b1;
  logic              reset_n  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 scan_clk = !scan_clk;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
`ifdef SCAN_TOP
  swc_top dut (
    .clk_swc       (scan_clk),
    .rst_swc_n     (reset_n),
    .clk_noc       (scan_clk),
    .rst_noc_n     (reset_n),
    .hclk          (scan_clk),
    .hresetn       (reset_n),
    .clk_core0     (scan_clk),
    .rst_core0_n   (reset_n),
    .c0_desc_valid (1'b0),
    .c0_desc       (48'd0),
    .c0_data_ready (1'b0),
    .clk_core1     (scan_clk),
    .rst_core1_n   (reset_n),
    .c1_desc_valid (1'b0),
    .c1_desc       (48'd0),
    .c1_data_ready (1'b0),
    .clk_core2     (scan_clk),
    .rst_core2_n   (reset_n),
    .c2_desc_valid (1'b0),
    .c2_desc       (48'd0),
    .c2_data_ready (1'b0),
    .clk_core3     (scan_clk),
    .rst_core3_n   (reset_n),
    .c3_desc_valid (1'b0),
    .c3_desc       (48'd0),
    .c3_data_ready (1'b0),
    .clk_core4     (scan_clk),
    .rst_core4_n   (reset_n),
    .c4_desc_valid (1'b0),
    .c4_desc       (48'd0),
    .c4_data_ready (1'b0),
    .clk_core5     (scan_clk),
    .rst_core5_n   (reset_n),
    .c5_desc_valid (1'b0),
    .c5_desc       (48'd0),
    .c5_data_ready (1'b0),
    .clk_core6     (scan_clk),
    .rst_core6_n   (reset_n),
    .c6_desc_valid (1'b0),
    .c6_desc       (48'd0),
    .c6_data_ready (1'b0),
    .clk_core7     (scan_clk),
    .rst_core7_n   (reset_n),
    .c7_desc_valid (1'b0),
    .c7_desc       (48'd0),
    .c7_data_ready (1'b0),
    .axi_arready   (1'b0),
    .axi_rvalid    (1'b0),
    .axi_rdata     (128'd0),
    .axi_rid       (2'd0),
    .axi_rresp     (2'd0),
    .axi_rlast     (1'b0),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  swc_port dut (
    .clk_core        (scan_clk),
    .clk_swc         (scan_clk),
    .rst_core_n      (reset_n),
    .rst_swc_n       (reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .core_desc_valid (1'b0),
    .core_desc       (48'd0),
    .core_data_ready (1'b0),
    .xb_turn         (3'd0),
    .xb_rsp_valid    (1'b0),
    .xb_rsp_grant    (1'b0),
    .xb_rsp_tag      (5'd0),
    .xb_rsp_data     (64'd0),
    .sb_col_valid    (6'd0),
    .sb_col_failed   (6'd0),
    .sb_ack_toggle   (1'b0)
  );
`endif

  // ---------------------------------------------------------------------------
  // Sequences and responses
  // ---------------------------------------------------------------------------
  bit   stimulus [CHAINS][SEQUENCE];
  logic response [CHAINS][SHIFTS];
  logic [SHIFTS-1:0] mark_seen [MARKS];

  // The response after shift k is sampled before the next rising edge, so a
  // chain of n flops returns input bit j at shift j + n.
  task automatic run_shift();
    foreach (stimulus[chain, bit_index])
      stimulus[chain][bit_index] = 1'($urandom_range(1));
    #1;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      foreach (mark_seen[mark])
        mark_seen[mark][shift] = mark_output[mark];
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][shift] = scan_out[chain];
        scan_in[chain] = shift < SEQUENCE ? stimulus[chain][shift] : 1'b0;
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Chain checks
  // ---------------------------------------------------------------------------
  // True when scan_out[chain] carries the sequence of scan_in[source] after
  // delay flops, inverted if invert is set, over at least MATCH shifts.
  function automatic bit returns(int chain, int source, int delay, bit invert);
    int last = delay + SEQUENCE < SHIFTS ? delay + SEQUENCE : SHIFTS;
    if (last - delay < MATCH)
      return 1'b0;
    for (int shift = delay; shift < last; shift++)
      if (response[chain][shift] !== (stimulus[source][shift - delay] ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string polarity(bit invert);
    return invert ? "inverting" : "non-inverting";
  endfunction

  // Where the response of a failing chain comes from, its own input first.
  function automatic string diagnose(int chain);
    for (int offset = 0; offset < CHAINS; offset++) begin
      int source = (chain + offset) % CHAINS;
      for (int delay = 0; delay <= SHIFTS - MATCH; delay++)
        for (int invert = 0; invert < 2; invert++)
          if (returns(chain, source, delay, 1'(invert))) begin
            if (source != chain)
              return $sformatf("scan_out[%0d] carries the sequence of scan_in[%0d] after %0d flops",
                               chain, source, delay);
            if (delay != chain_length[chain])
              return $sformatf("the sequence returns after %0d flops, not the recorded %0d (%s)",
                               delay, chain_length[chain], polarity(1'(invert)));
            return $sformatf("the sequence returns after %0d flops but %s, where the netlist gives %s",
                             delay, polarity(1'(invert)), polarity(chain_inverts[chain]));
          end
    end
    return $sformatf("no input sequence returns at scan_out[%0d]", chain);
  endfunction

  function automatic string check_chain(int chain);
    int length  = chain_length[chain];
    int unknown = 0;
    int first   = -1;
    int wrong   = 0;
    string verdict;
    for (int shift = length; shift < length + SEQUENCE; shift++) begin
      if ($isunknown(response[chain][shift])) begin
        unknown++;
        if (first < 0)
          first = shift;
      end
      else if (response[chain][shift] !== (stimulus[chain][shift - length] ^ chain_inverts[chain]))
        wrong++;
    end
    if (unknown == SEQUENCE)
      verdict = $sformatf("scan_out[%0d] is unknown after the flush, first at shift %0d, %0d of %0d bits",
                          chain, first, unknown, SEQUENCE);
    else if (unknown != 0)
      verdict = $sformatf("scan_out[%0d] is unknown after the flush, first at shift %0d, %0d of %0d bits, %s",
                          chain, first, unknown, SEQUENCE, diagnose(chain));
    else if (wrong != 0)
      verdict = $sformatf("%0d of %0d bits wrong, %s", wrong, SEQUENCE, diagnose(chain));
    return verdict;
  endfunction

  // ---------------------------------------------------------------------------
  // Flop order checks
  // ---------------------------------------------------------------------------
  // The flop at position p (0 next to scan_in) holds, after k edges, the bit
  // shifted in at k - 1 - p. Zeros follow the sequence.
  function automatic bit shifted(int chain, int shift);
    return shift < SEQUENCE ? stimulus[chain][shift] : 1'b0;
  endfunction

  // True when a marked flop holds the bits of scan_in[source] as the flop at
  // position delay would, inverted if invert is set, over at least MATCH
  // samples.
  function automatic bit holds(int mark, int source, int delay, bit invert);
    if (SHIFTS - delay - 1 < MATCH)
      return 1'b0;
    for (int shift = delay + 1; shift < SHIFTS; shift++)
      if (mark_seen[mark][shift] !== (shifted(source, shift - 1 - delay) ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  // Where a marked flop really sits, its own chain first.
  function automatic string place(int mark);
    int    chain    = mark_chain[mark];
    int    position = mark_position[mark];
    int    unknown  = 0;
    string flop;
    flop = $sformatf("the flop that the stitching order puts at position %0d (%s)", position, mark_flop[mark]);
    for (int offset = 0; offset < CHAINS; offset++) begin
      int source = (chain + offset) % CHAINS;
      for (int delay = 0; delay < SHIFTS - MATCH; delay++)
        for (int invert = 0; invert < 2; invert++)
          if (holds(mark, source, delay, 1'(invert))) begin
            if (source != chain)
              return $sformatf("%s sits at position %0d of the chain of scan_in[%0d]", flop, delay, source);
            if (delay != position)
              return $sformatf("%s sits at position %0d", flop, delay);
            return $sformatf("%s holds its bits %s, where the netlist gives %s", flop,
                             polarity(1'(invert)), polarity(mark_inverts[mark]));
          end
    end
    for (int shift = position + 1; shift < SHIFTS; shift++)
      if ($isunknown(mark_seen[mark][shift]))
        unknown++;
    if (unknown != 0)
      return $sformatf("%s is unknown in %0d of %0d samples", flop, unknown, SHIFTS - position - 1);
    return $sformatf("%s holds no shifted sequence", flop);
  endfunction

  function automatic string check_marks(int chain, output int checked);
    int wrong = 0;
    int first = -1;
    checked = 0;
    for (int mark = 0; mark < MARKS; mark++) begin
      if (mark_chain[mark] != chain)
        continue;
      checked++;
      if (!holds(mark, chain, mark_position[mark], mark_inverts[mark])) begin
        wrong++;
        if (first < 0)
          first = mark;
      end
    end
    if (checked == 0)
      return "no flop of the chain is marked";
    if (wrong == 0)
      return "";
    return $sformatf("%0d of %0d marked flops off their stitched position, first %s", wrong, checked, place(first));
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int failed = 0;
  int marked = 0;

  // +flip_polarity=N expects the opposite polarity on chain N, which shows
  // that the polarity check can fail.
  initial begin
    string verdict;
    string order;
    string flops;
    int    flipped;
    int    checked;

    if ($value$plusargs("flip_polarity=%d", flipped))
      chain_inverts[flipped] = !chain_inverts[flipped];
    $display("Shift of %0d bits through %0d chains of %s, %0d shifts", SEQUENCE, CHAINS, LEVEL, SHIFTS);
    run_shift();

    // One line per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      verdict = check_chain(chain);
      order   = check_marks(chain, checked);
      if (order != "")
        verdict = verdict == "" ? order : {verdict, "; ", order};
      if (chain_fault[chain] != "")
        verdict = verdict == "" ? {"netlist: ", chain_fault[chain]}
                                : {verdict, "; netlist: ", chain_fault[chain]};
      marked += checked;
      if (verdict == "")
        $display("CHAIN PASS %0d %s %s: %0d flops and %0d inverters, %s, %0d bits returned, %0d marked flops in order",
                 chain, chain_domain[chain], chain_route[chain], chain_length[chain], chain_inverters[chain],
                 polarity(chain_inverts[chain]), SEQUENCE, checked);
      else begin
        failed++;
        $display("CHAIN FAIL %0d %s %s: %s", chain, chain_domain[chain], chain_route[chain], verdict);
      end
    end

    // Scan flops against the chains
    $display("Scan flops: %0d in the netlist, %0d on the recorded chains, %0d traced, %0d other flops",
             SCAN_FLOPS, RECORDED, TRACED, NON_SCAN);
    for (int index = 0; index < UNCHAINED && index < SHOWN; index++)
      $display("FLOP ON NO CHAIN %s", unchained[index]);
    if (UNCHAINED > SHOWN)
      $display("FLOP ON NO CHAIN and %0d more", UNCHAINED - SHOWN);
    flops = RECORDED == SCAN_FLOPS && UNCHAINED == 0
            ? $sformatf("%0d scan flops, all on chains", SCAN_FLOPS)
            : $sformatf("%0d scan flops, %0d on the recorded chains, %0d on no chain",
                        SCAN_FLOPS, RECORDED, UNCHAINED);

    // Summary
    if (failed == 0 && RECORDED == SCAN_FLOPS && UNCHAINED == 0)
      $display("SCAN PASS %s: %0d of %0d chains pass, %s, %0d marked flops checked in order",
               LEVEL, CHAINS, CHAINS, flops, marked);
    else begin
      $display("SCAN FAIL %s: %0d of %0d chains fail, %s, %0d marked flops checked",
               LEVEL, failed, CHAINS, flops, marked);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
