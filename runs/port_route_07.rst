Partition, layout with hold margin on the clk_swc to clk_core crossing
======================================================================

The released partition (port_route_06) had 7.3 ps of clk_swc to clk_core
hold at FF on its own constraints. Timed flat inside the top with the built
clock trees, the same paths read 3.3 ps (u_port2, run release_01), so the
block pins could take only 3.3 ps of late clk_coreN against the 5 ps that
the integration notes offer. The layout now repairs this crossing against
66 ps of hold uncertainty where sign-off holds 60 ps, in the layout role of
the constraints only. Every other margin and the outline are unchanged.

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 6 -repair_tns 100 -verbose
   [INFO RSZ-0032] Inserted 925 hold buffers.
   corner slow read as sign-off setup 7.43 hold 21.03 outputs setup 7.43 scan_out[2] ...
   corner fast read as sign-off setup 86.06 hold 3.45 outputs setup 86.06 sb_pos_pic[0] hold 3.45 scan_out[3]
   [INFO DRT-0199]   Number of violations = 0.

The worst clk_swc to clk_core hold paths at FF, timed alone in OpenSTA on
the flow's extraction and the committed constraints, are counted below by
slack (224 endpoints in all).

=====================  ===============  ===============
Endpoints below        port_route_06    port_route_07
=====================  ===============  ===============
10 ps                  10               0
12 ps                  37               0
16 ps                  88               6
Worst                  7.31 ps          15.13 ps
=====================  ===============  ===============

The figures against port_route_06 are listed below. Sign-off's figures
come from run port_signoff_07.

==========================================  ===============  ===============
Figure                                      port_route_06    port_route_07
==========================================  ===============  ===============
Hold buffers at the tree                    797              925
Sign-off setup, SS (ps)                     +3.1             +7.4
Sign-off hold, worst (ps)                   +3.0 (shift FF)  +0.6 (shift FF)
Routed utilization                          62.30%           62.36%
Logic cells                                 11,161           11,280
Hold buffers, share of cell area            4.14%            4.46%
SLVT share of cells                         1.7%             1.30%
Router violations                           0                0
==========================================  ===============  ===============

The thinnest hold is now the shift-mode output from
``u_ctl.sb_port_reset`` to its pin at FF, +0.57 ps at sign-off. The
output hook reads the functional constraints only, so it does not see
shift-mode outputs. In port_route_06 the thinnest was the shift-mode output
sb_pos_ty[0] at +3.0 ps. Utilization stays nearest 62% at this outline
(63.44% with two rows fewer, 61.32% with two more).
