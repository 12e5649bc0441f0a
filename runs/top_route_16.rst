.. ============================================================================
.. top_route_16.rst
.. Top layout of release 2.2
.. ============================================================================

Top, release 2.2
================

The top was laid out again from synthesis with the refill's register copy
(commit 5b76c64) and with the core budgets counted from the partition's
registers (commit 5dfa467), at 8 threads in 10 minutes. The floorplan,
the scripts and the partition's views are those of release 2.1. Synthesis
gave 21,918 cells at sign-off's count, 153 more than release 2.1, and
4,412 registers, 145 more (the copy's 144 and its load flag). The route stage logged the
recoveries as below.

.. code-block:: text

   recovery step start, shift: setup 203.77 ps, hold 0.31 ps
   recovery step start, func: setup 30.77 ps, hold 0.31 ps
   power recovery: 6947 cells to LVT, SLVT cells 7998 to 1051, worst setup 30.77 to 30.77 ps, spent 0.00 ps
   recovery step threshold, shift: setup 112.14 ps, hold 2.70 ps
   size recovery: 11573 cells resized (9137 buffers, 1538 inverters, 898 logic), cell area 6375.72 to 6066.94 um2,
     worst setup 30.77 to 30.78 ps, hold at FF 2.70 to 1.77 ps, limit violations 0 to 0, routed in 32 s, spent -0.01 ps
   recovery step drive, shift: setup 69.02 ps, hold 1.77 ps
   recovery step drive, func: setup 27.44 ps, hold 1.77 ps

The layout's worst functional setup at SS is 30.8 ps by the flow's reading
and 46.5 ps at sign-off, against 55.1 and 54.6 ps on release 2.1. The core
inputs now reach their registers 202.1 ps later at SS by the constraints,
and the worst setup path of the sign-off lies on
``u_bank7.read_data[57]`` to ``u_xbar.port_rsp_data[249]``, so the
tighter core budgets did not set it. The project's checks on the layout
gave the lines below.

.. code-block:: text

   PASS  timing flat func SS ... shift TT           (setup +9.35 ps, hold +1.85 ps at FF)
   PASS  clocks partition func SS ... shift TT      (skew 21.2 ps, 23.8 in shift; insertion 219.3 ps)
   PASS  clocks flat func SS ... shift TT           (skew 68.2 ps, 76.6 in shift; insertion 473.9 ps)
   PASS  channels between partitions at most 10.0 um
   PASS  slvt_share 2.09% of 50362 logic cells, at most 25.0%
   PASS  scan_chains 56 chains, 27550 flops, at most 700 a chain, as recorded
   PASS  hold_buffers 486.69 um2 is 8.02% of 6066.94 um2, at most 10.0%
   SCAN PASS swc_top: 56 of 56 chains pass, 27550 scan flops, all on chains, 27550 marked flops checked in order

The figures against release 2.1 are listed below. The sign-off figures
come from top_signoff_15.

==========================================  ===============  ===============
Figure                                      top_route_15     top_route_16
==========================================  ===============  ===============
Synthesized cells (sign-off's count)        21,765           21,918
Workload power at TT (mW)                   116.57           117.49
Top cell area (um2, sign-off)               5,475.4          5,766.6
Setup at SS, func, sign-off (ps)            +54.6            +46.5
Setup at SS, shift, sign-off (ps)           +358.7           +76.2
Hold, sign-off (ps)                         +6.2             +3.5
Flat setup / hold (ps)                      +9.35 / +5.51    +9.35 / +1.85
Skew through hierarchy, flat (ps)           61.8             68.2
Insertion, block pin to sink (ps)           480.1            473.9
clk_coreN after clk_swc at u_portN (ps)     4.0 to 23.0      6.3 to 19.1
Hold buffers, share of cell area            7.00%            8.02%
SLVT share                                  0.89%            2.09%
==========================================  ===============  ===============

The power figures differ in workload too: release 2.2's comes from the
100,000-cycle window. The tree builder put 1,943 and 277 hold buffers in
at the clock tree stage. The rise of the hold-buffer share, the SLVT
share and the skew, and the fall of flat hold and of the shift mode's
setup, were not traced path by path. The shift mode's worst path is the
reset bound of rst_swc_n to ``u_port3/rst_swc_n``, which the recoveries
spend without a floor in that mode.
