.. ============================================================================
.. top_route_15.rst
.. Top layout of release 2.1
.. ============================================================================

Top, release 2.1
================

The route stage of layout B of top_route_13 was run again with the drive
recovery of top_route_14 after the threshold recovery (commit 614a893),
at 8 threads in 5 minutes. The stages up to the global route are those of
top_route_13 B. The clean release build of commit 1017113, made at 8
threads throughout, wrote the same DEFs for both levels (run release_06).

.. code-block:: text

   power recovery: 5070 cells to LVT, SLVT cells 5483 to 413, worst setup 55.06 to 55.06 ps, spent 0.00 ps
   size recovery: worst setup 55.06 ps at SS, worst hold 5.86 ps at FF, 0 limit violations, cell area 6123.21 um2
   size recovery: above 150 ps, 10631 cells stepped down, 85 taken back, worst setup 55.06 ps, hold at FF 5.86 ps
   size recovery: above 100 ps, 6638 cells stepped down, 0 taken back, worst setup 55.06 ps, hold at FF 5.86 ps
   size recovery: above 80 ps, 3203 cells stepped down, 5 taken back, worst setup 55.06 ps, hold at FF 5.86 ps
   size recovery: above 65 ps, 1621 cells stepped down, 111 taken back, worst setup 55.06 ps, hold at FF 5.86 ps
   size recovery: above 55 ps, 982 cells stepped down, 982 taken back, worst setup 55.06 ps, hold at FF 5.86 ps
   size recovery: 13423 cells legalized, 21579 nets routed again in 11 s, worst setup 52.85 ps, hold at FF 5.85 ps
   size recovery: 138 cells taken back after routing, worst setup 52.85 ps, hold at FF 5.99 ps
   size recovery: 3 cells added or resized by setup repair, worst setup 55.32 ps, hold at FF 5.99 ps
   size recovery: 13288 cells resized (10629 buffers, 1548 inverters, 1111 logic), cell area 6123.21 to 5775.74 um2,
     worst setup 55.06 to 55.32 ps, hold at FF 5.86 to 5.99 ps, limit violations 0 to 0, routed in 12 s, spent -0.26 ps

A cell may step down in more than one band, so the bands' counts add up
to more than the cells resized. The 55 ps band was taken back whole: no
single step under the floor could be found within the reach.

The project's checks on the layout gave the lines below.

.. code-block:: text

   PASS  timing flat func SS ... shift TT           (setup +9.35 ps, hold +5.51 ps)
   PASS  clocks partition func SS ... shift TT      (skew 21.2 ps, 23.8 in shift; insertion 219.3 ps)
   PASS  clocks flat func SS ... shift TT           (skew 61.8 ps; insertion 480.1 ps)
   PASS  channels between partitions at most 10.0 um
   PASS  slvt_share 0.89% of 46489 logic cells, at most 25.0%
   PASS  scan_chains 56 chains, 27405 flops, at most 700 a chain, as recorded
   PASS  hold_buffers 404.35 um2 is 7.00% of 5775.74 um2, at most 10.0%

The figures against release 2.0 and top_route_13 B are listed below. The
sign-off figures come from top_signoff_13.

==========================================  ===============  ===============  ===============
Figure                                      release 2.0      top_route_13 B   top_route_15
==========================================  ===============  ===============  ===============
Workload power at TT (mW)                   119.08           117.68           116.57
Top cell area (um2, sign-off)               5,826.2          5,822.8          5,475.4
Setup at SS, func, sign-off (ps)            +41.5            +49.6            +54.6
Setup at SS, shift, sign-off (ps)           +151.4           not read         +358.7
Hold, sign-off (ps)                         +5.4             +6.2             +6.2
Flat setup / hold (ps)                      +9.37 / +5.51    +9.35 / +5.51    +9.35 / +5.51
Skew through hierarchy, flat (ps)           49.3             59.95            61.8
Insertion, block pin to sink (ps)           482.9            478.1            480.1
Hold buffers, share of cell area            8.08%            7.36%            7.00%
SLVT share                                  1.10%            0.89%            0.89%
==========================================  ===============  ===============  ===============

The worst setup at sign-off lies on ``u_xbar.request_bank[15]`` to
``u_bank1.u_macro1.u_macro/addr_in[0]``, and the worst hold on
``u_xbar.request_valid[4]`` to the scan input of
``u_xbar.request_bank[18]`` at FF. The drive recovery spends the slack of
paths above the floor. By class its cost is given in run margins_06.
