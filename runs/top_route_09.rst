Top, layout on the RTL of the AXI reset contract
================================================

The top was rebuilt from synthesis on the RTL with the fixes of review
findings T1, T3 and T4 (epoch counts cleared on rst_noc_n alone, axi_rready
withdrawn only by rst_noc_n, the READ_COUNT and READ_PEAK registers), around
partition port_route_06. Synthesis gave 21,579 cells against 21,412.

The first layout of this RTL (layouts_r12) left u_port5's clock replica
short. Its clk_swc path had moved east, so the replica had to grow to 2.5
times its wires, and the placement clamped two of its cells at the west end
of the pin strip, where the wire stopped growing. After the trim clk_core
reached u_port5 29.8 ps before clk_swc, the clock report failed its match
(33.2 ps against 25 ps) and flat timing read the partition's output to
scan_out[34] 8.9 ps short at SS. A replica step that would pass the strip's
end now turns back instead, so that the wire keeps its length. A round of
functional setup repair with a 15 ps margin was added to the routed ECO,
after the shift-mode hold round, for outputs that run far to a top port.

.. code-block:: text

   clock replica: u_port5 4 cells, wires x2.00, clk_core 14.9 ps after clk_swc
   clock replica: u_port5 trimmed, clk_core -9.5 ps after clk_swc
   shift hold: 697 cells added or resized
   func setup: 163 cells added or resized
   corner slow read as sign-off setup 66.08 hold 20.53

The project's checks on the routed top and partition all pass:

.. code-block:: text

   PASS  timing flat func SS ... shift TT           (setup +29.3 ps, hold +6.3 ps)
   PASS  clocks flat func SS ... shift TT
   PASS  hold_buffers 83.02 um2 is 4.14% of 2004.31 um2, at most 8.0%
   PASS  hold_buffers 407.58 um2 is 6.78% of 6008.32 um2, at most 10.0%
   PASS  channels between partitions at most 10.0 um
   SCAN PASS swc_top: 56 of 56 chains pass, 27403 scan flops, all on chains, 27403 marked flops checked in order

The figures against top_route_08 are listed below.

==========================================  ===============  ===============
Figure                                      top_route_08     top_route_09
==========================================  ===============  ===============
Flat setup / hold, worst (ps)               +29.5 / +6.2     +29.3 / +6.3
clk_coreN after clk_swc at u_portN, SS      5.5 to 15.6 ps   -12.2 to 17.5 ps
clk_coreN after clk_swc at registers, SS    20 to 29 ps      6.8 to 35.4 ps
Hold buffers, share of cell area            8.16%            6.78%
SLVT share of cells                         12.3%            13.0%
Router violations                           0                0
==========================================  ===============  ===============

The merged GDS is the flow's own. A stream made again from the routed DEF
without the regions layer 31/0 and without the doubled library cells was
tried on the first layout of this RTL. Sign-off's DRC deck failed it (LISD
and M1 rules, 3 of 34 items passed) and its LVS ran out of memory, so that
stream was dropped and the flow's GDS stays, with layer 31/0 listed open.
The flow's GDS of top_route_09 passes the same deck (run top_signoff_09).
The two streams were not judged on one layout, so the trial does not prove
which step of the new stream broke the rules.
