.. ============================================================================
.. top_route_13.rst
.. Top layout with the register clock gates
.. ============================================================================

Top, register clock gates
=========================

The top was rebuilt from its floorplan on the RTL of commit 7501821, which
adds 16 register clock gates over 1,813 registers of the scoreboard, the
crossbar and the register bank (*Cliffrose-SWC: Specification*, section
5). The outline and the partitions' and macros' places are those of
top_route_12, and the partition is that of port_route_07 (its DEF, written
again by the flow after a simulation-only change of ``swc_clock_gate.sv``,
equals release 2.0's byte for byte). Synthesis gave 21,765 cells against
21,771, of which 16 are the new gates. Two layouts were made at 6 threads,
in under 9 minutes each from synthesis to GDS.

Layout A's sign-off (top_signoff_13) failed its crossing check. The
stitch had ended chain 51 on the first stage of the FIFO's write pointer
synchronizer, which then fed scan_out[51] besides its second stage:

.. code-block:: text

   fail synchroniser/u_ahb_regs.access_request: u_cdc_fifo.write_gray[6] to
   u_cdc_fifo.u_write_pointer_sync.stage_q[0][6]: stage 1 of 2 ... must feed one
   flip-flop of its own clock and nothing else, and feeds scan_out[51], ...

The stitch keeps a flop that matches SCAN_NOT_LAST off a chain's end. The
top's pattern ``*u_sync*stage_q?0?*`` matched none of its synchronizers,
whose instances are named u_write_pointer_sync, u_request_sync and so on,
so earlier layouts had avoided that end by the order of placement alone.
Layout B (commit c58a26b) uses ``*stage_q?0?*``, which takes the first
stage of every synchronizer and reset synchronizer of the top.

Layout B's lines at the slow corner are below.

.. code-block:: text

   SRAM clock gates off the tree: 36
   shift hold at global route: 0 cells added
   [INFO DRT-0199]   Number of violations = 0.
   shift hold: 0 cells added or resized
   func setup: 0 cells added or resized
   power recovery: 5070 cells to LVT, SLVT cells 5483 to 413, worst setup 55.06 to 55.06 ps, spent 0.00 ps

The project's checks on layout B gave the lines below.

.. code-block:: text

   PASS  timing flat func SS ... shift TT           (setup +9.35 ps, hold +5.51 ps)
   PASS  clocks partition func SS ... shift TT      (skew 21.2 ps, 23.8 in shift; insertion 219.3 ps)
   PASS  clocks flat func SS ... shift TT           (skew 59.95 ps; insertion 478.1 ps)
   PASS  channels between partitions at most 10.0 um
   PASS  slvt_share 0.89% of 46489 logic cells, at most 25.0%
   PASS  hold_buffers 450.51 um2 is 7.36% of 6123.21 um2, at most 10.0%
   SCAN PASS swc_top: 56 of 56 chains pass, 27405 scan flops, all on chains, 27405 marked flops checked in order

The figures against release 2.0 (layout C of top_route_12) are listed
below. The sign-off figures come from top_signoff_13.

==========================================  ===============  ===============  ===============
Figure                                      release 2.0      A                B
==========================================  ===============  ===============  ===============
Synthesized cells (sign-off)                21,729           21,765           21,765
Top cell area (um2, sign-off)               5,826.2          5,892.3          5,822.8
Workload power at TT (mW)                   119.08           117.80           117.68
Setup at SS, sign-off (ps)                  +41.5            +60.3            +49.6
Hold, sign-off (ps)                         +5.4             +5.6             +6.2
Flat setup / hold (ps)                      +9.37 / +5.51    not run          +9.35 / +5.51
Skew through hierarchy, flat (ps)           49.3             not run          59.95
Insertion, block pin to sink (ps)           482.9            not run          478.1
Hold buffers, share of cell area            8.08%            not read         7.36%
SLVT share                                  1.10%            not read         0.89%
Crossing check                              pass             fail             pass
==========================================  ===============  ===============  ===============

The skew through the hierarchy rose from 49.3 to 59.95 ps, between
``u_cdc_fifo.read_gray[4]`` and ``u_bank7.u_macro1.u_macro/clk``; this
was not traced to the new gates. Setup at SS rose by 8.1 ps and the hold
buffers fell by 0.72 points of the cell area; neither change was traced to
a cause either. The power by class is in run power_03.
