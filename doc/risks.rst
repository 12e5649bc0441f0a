.. ============================================================================
.. risks.rst
.. Known risks of the cache answered from the routed layouts
.. ============================================================================

===========================
Cliffrose-SWC: Known Risks
===========================

The cache has three known risks from its requirements: the clk_core to
clk_swc paths inside each partition, the shift-mode paths between the four
clock trees at the top, and the five-cycle request loop whose stage 2 also
carries the hold buffers of the macro inputs. The tables below answer each
with figures from the final routed layouts port_route_07 and top_route_10
and their sign-off runs port_signoff_07 and top_signoff_10. The
hold-buffer figures come from ``make hold-classes`` and the slacks from
``make margins``, which reads sign-off's constraints and parasitics, both
in run margins_03.

The main figures are listed below against those of the previous layouts
port_route_06 and top_route_09 (run margins_02). The cells of the routed
shift-mode repair are counted in the flow's logs (runs top_route_09 and
top_route_10).

==============================================  ========================  ========================
Figure                                          port_route_06, top_09     port_route_07, top_10
==============================================  ========================  ========================
Partition hold buffers, all                     995, 83.02 um2 (4.14%)    1,152, 89.46 um2 (4.46%)
Partition hold buffers, crossings               452, 39.98 um2 (1.99%)    578, 44.61 um2 (2.22%)
Partition clk_core to clk_swc, hold at FF       +14.8 ps                  +15.2 ps
Partition clk_swc to clk_core, hold at FF       +7.3 ps                   +14.3 ps
Top hold buffers, all                           6.78%                     7.63% (6,033)
Top hold buffers, scan and shift mode           1.92% (1,627)             2.46% (2,212)
Top hold buffers, partition pins                2.59% (1,987)             2.74% (2,071)
Top hold buffers, macro inputs                  0.75% (568)               0.96% (736)
Top shift-mode hold cells, routed repair        697                       1,597
Partition outputs to the crossbar, SS setup     +3.1 ps                   +19.5 ps
Top macro inputs, SS setup                      +68.1 ps                  +70.5 ps
==============================================  ========================  ========================

The partition's clk_swc to clk_core hold at
FF rose from +7.3 to +14.3 ps on sign-off's parasitics (7.3 to 15.1 ps
timed alone on the flow's extraction, run port_route_07), because the
layout now repairs that crossing against 66 ps of hold uncertainty where
sign-off holds 60 ps. The top's hold-buffer share rose from 6.78% to 7.63%
of its 10% limit, and its routed shift-mode repair took 1,597 cells where
top_route_09 took 697. The rise in shift-mode cells was not traced. The
partition's outputs to the crossbar have +19.5 ps of setup at SS, where
they had +3.1 ps, and its thinnest setup is now a scan output (+7.4 ps).

In the partition routed at 62.36% of its 3,217 um2 core, the crossing
buffers take 1.39 points of that utilization.

1. clk_core to clk_swc in the partition
=======================================

clk_swc reaches 34 macro clock pins and the crossbar before it enters a
partition, while clk_core enters directly, so every path between the two
trees inside a partition is a hold path at the fast corner. Its hold
buffers land in a partition that is routed near 62%. The layout repairs
the clk_swc to clk_core direction against 66 ps of hold uncertainty, 6 ps
beyond sign-off's 60 ps, so that flat timing inside the top leaves room for
5 ps of late clk_coreN at the block pins (run port_route_07).

The hold buffers of one partition (port_route_07, margins_03) are listed
below by the worst hold path through each, with the share of the core area
(3,217.22 um2) that they take. The partition is routed at 62.36%.

===============================  =======  ========  ===========  ===================
Path                             Buffers  Area um2  Utilization  Worst hold, func FF
===============================  =======  ========  ===========  ===================
clk_core to clk_swc              46       3.62      0.11 points  +15.2 ps
clk_swc to clk_core              532      41.00     1.27 points  +14.3 ps
Both crossings                   578      44.61     1.39 points
Every hold buffer                1152     89.46     2.78 points  +2.6 ps
===============================  =======  ========  ===========  ===================

Most of the crossing buffers serve the clk_swc to clk_core direction: 473
stand between the reorder buffer's clk_swc state (``lap_q``, ``error_q``
and ``filled_q``) and its own clk_core copies, 48 inside the control unit
(7 of these on the removal check of a reset stage), 9 ahead of the align
registers and 2 ahead of the ingress retire register. In the other
direction 45 of the 46 serve the descriptor queue's read into the control
unit. Without the crossing buffers the partition would be routed at
60.98%. At the top the clk_coreN side of the core inputs costs another
1,526 buffers (124.89 um2, 2.04% of the top's standard-cell area) on
``core_desc``, ``core_desc_valid`` and ``core_data_ready`` ahead of the
partition pins, which stand outside the partitions (margins_03).

2. Shift-mode paths between the four trees
==========================================

In shift mode one scan clock drives the clk_swc, clk_noc, hclk and clk_coreN
trees, so the paths through the refill, AHB and macro-side logic see the
full spread between them, while in functional mode the clk_noc and hclk
crossings carry no hold check at all.

The worst shift-mode hold of the top before and after its two shift
repairs is listed below, as the flow's own log gave it in run
top_route_10. No database before the first shift repair is kept (the
repair runs in the post-tree hook, before ``4_cts.odb`` is written), so no
figure by tree pair exists before repair.

==================================  ===========  ==========  =======  =======
Repair                              Before       After       Buffers  Resized
==================================  ===========  ==========  =======  =======
After the tree, placement wires     -34.25 ps    +8.06 ps    239      27
Routed, extracted wires             +6.17 ps     +6.17 ps    1,454    143
==================================  ===========  ==========  =======  =======

The first repair found 68 endpoints short of hold. The routed repair found
none. It padded 1,457 endpoints that met hold narrowly with its buffers and
resized cells, 1,597 cells in all, where top_route_09 took 697. The cause
of that rise was not traced.

The shift-mode hold at sign-off of each crossing between trees and the
buffers that serve shift-mode paths of each crossing are listed below
(top_route_10, margins_03).

========================  ========  ========  ========  =======  ========
Crossing                  SS        TT        FF        Buffers  Area um2
========================  ========  ========  ========  =======  ========
clk_noc to clk_swc        +130.3    +75.6     +40.1     14       1.02
clk_swc to clk_noc        +51.1     +33.0     +24.5     1        0.06
hclk to clk_swc           +158.4    +74.6     +24.0     158      13.37
clk_swc to hclk           +63.2     +59.9     +59.8     33       1.92
Macro inputs \*           +90.2     +41.4     +13.7
Scan chains, whole top    +17.4     +10.4     +6.0
========================  ========  ========  ========  =======  ========

The slacks are in ps. The macro row rests on the typical-only macro models
and is an estimate. Its worst path ends at the FIFO's write address on the
clk_noc tree. The crossings between trees took 206 buffers (16.37 um2,
0.27% of the top's standard-cell area). The largest share of shift-mode
buffers went elsewhere: 1,243 of the routed repair's margin buffers
(75.79 um2) stand between the partitions' core outputs and the top's ports,
1,147 of them on the ``cN_data`` ports, 62 between the AXI inputs and the
clk_noc registers and 52 between clk_noc registers of ``u_axi_rd``. Inside
the partition the two trees hold by +65.2 ps (clk_core to clk_swc) and
+64.3 ps (clk_swc to clk_core) in shift at FF (port_route_07).

3. Request to data at the partition boundary
============================================

A request reaches its data at the partition boundary in five clk_swc
cycles without a bank conflict (``LATENCY`` = 5), one fewer than the six
that the requirements allow. The partition's RTL asserts the five cycles at
the response capture. The routed timing needed no sixth stage.

The setup slack at SS of each stage of the request loop is listed below
(margins_03).

======  ======================================  ===========  ==================
Stage   Path                                    Slack, SS    Run
======  ======================================  ===========  ==================
0       issue to the ``xb_req_*`` outputs       +19.5 ps     port_route_07
1       partition pin to the request register   +474.3 ps    top_route_10
2 \*    grant and address select to the macro   +70.5 ps     top_route_10
3 \*    SRAM read to the output register        +415.7 ps    top_route_10
5       crossbar to the partition pin           +536.8 ps    top_route_10
5       partition pin to the response register  +41.8 ps     port_route_07
======  ======================================  ===========  ==================

Stage 2 fits its cycle with +70.5 ps (``u_xbar.request_valid[0]`` to the
address of ``u_bank14.u_macro1``), against the 340 ps that the stage budget
estimated. Stage 3 is the least slack over every macro output, and its
worst path is the FIFO's read data into ``u_refill.write_data_odd``, so
every bank read has at least as much. Stage 4 (crossbar select) has no row
of its own and is no worse than the top's least setup over all paths,
+58.0 ps, which lies on the read counter (``u_xbar.granted_reads[0]`` to
``u_reg_bank.read_count[31]``) outside the request loop. The last row is
the worst crossbar input of the partition, ``xb_turn[1]`` to
``u_rob.turn_q[1]``, and the response data have at least as much. The rows
marked with an asterisk rest on the typical-only macro models and are
estimates.

The hold buffers of stage 2 stand ahead of the macro inputs, so their delay
is taken from the setup slack beside the SRAM read, and no added stage can
return it. The top has 736 hold buffers (58.87 um2) on macro inputs
(margins_03). Among the macro-input paths that pass through a hold buffer,
the least setup slack at SS is +70.9 ps (``u_xbar.request_valid[0]`` to
``u_bank7.u_macro0``), and their least hold at FF is +14.1 ps, on the
FIFO's write data. The thinnest stage-2 path (+70.5 ps) carries no hold
buffer.

4. Limits of these figures
==========================

The figures are those of the final layouts port_route_07 and top_route_10.
The slacks equal sign-off's worst path of each session within 0.06 ps.
The hold-buffer classes time each buffer's worst hold path on the flow's
own extraction with the flow's constraints, as the repair saw them, not on
sign-off's parasitics. The top is read through the partitions' timing
views, so the clk_core to clk_swc figures come from the partition's own
layout. The split of the post-tree repair between functional and shift
mode is inferred from slack. Of the last 239 buffers of that stage, which
the shift repair added, 181 came out as shift and 58 as functional, so up
to about 60 buffers may sit in a neighbouring class (margins_03).
