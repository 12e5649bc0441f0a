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
with figures from the final routed layouts port_route_07 and top_route_11
and their sign-off runs port_signoff_07 and top_signoff_11. The
hold-buffer figures come from ``make hold-classes`` and the slacks from
``make margins``, which reads sign-off's constraints and parasitics, in
runs margins_03 (partition) and margins_04 (top).

The main figures are listed below against those of the previous layouts
port_route_06 and top_route_09 (run margins_02) and top_route_10 (run
margins_03). The cells of the routed shift-mode repair are counted in the
flow's logs (runs top_route_09 to top_route_11).

==============================================  ======================  ======================  ======================
Figure                                          port_route_06, top_09   port_route_07, top_10   port_route_07, top_11
==============================================  ======================  ======================  ======================
Partition hold buffers, all                     995, 83.02 um2 (4.14%)  1,152, 89.46 (4.46%)    1,152, 89.46 (4.46%)
Partition hold buffers, crossings               452, 39.98 um2 (1.99%)  578, 44.61 (2.22%)      578, 44.61 (2.22%)
Partition clk_core to clk_swc, hold at FF       +14.8 ps                +15.2 ps                +15.2 ps
Partition clk_swc to clk_core, hold at FF       +7.3 ps                 +14.3 ps                +14.3 ps
Top hold buffers, all                           6.78%                   7.63% (6,033)           6.43% (4,635)
Top hold buffers, scan and shift mode           1.92% (1,627)           2.46% (2,212)           1.22% (868)
Top hold buffers, partition pins                2.59% (1,987)           2.74% (2,071)           2.79% (2,028)
Top hold buffers, macro inputs                  0.75% (568)             0.96% (736)             0.95% (722)
Top shift-mode hold cells, routed repair        697                     1,597                   0
Partition outputs to the crossbar, SS setup     +3.1 ps                 +19.5 ps                +19.5 ps
Top macro inputs, SS setup                      +68.1 ps                +70.5 ps                +98.3 ps
==============================================  ======================  ======================  ======================

The partition's clk_swc to clk_core hold at
FF rose from +7.3 to +14.3 ps on sign-off's parasitics (7.3 to 15.1 ps
timed alone on the flow's extraction, run port_route_07), because the
layout now repairs that crossing against 66 ps of hold uncertainty where
sign-off holds 60 ps. The top's routed shift-mode repair took 697 cells on
top_route_09 and 1,597 on top_route_10, where it found no end short of
hold and padded ends that met it narrowly. top_route_11 repairs shift-mode
hold at the global route and adds routed cells only where an end misses,
and none did, so its hold-buffer share fell to 6.43% of the 10% limit (run
timer_corr_02). The partition's outputs to the crossbar have +19.5 ps of
setup at SS, where they had +3.1 ps, and its thinnest setup is a scan
output (+7.4 ps).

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
1,483 buffers (125.93 um2, 2.06% of the top's standard-cell area) on
``core_desc``, ``core_desc_valid`` and ``core_data_ready`` ahead of the
partition pins, which stand outside the partitions (margins_04).

2. Shift-mode paths between the four trees
==========================================

In shift mode one scan clock drives the clk_swc, clk_noc, hclk and clk_coreN
trees, so the paths through the refill, AHB and macro-side logic see the
full spread between them, while in functional mode the clk_noc and hclk
crossings carry no hold check at all.

The worst shift-mode hold of the top before and after its three shift
repairs is listed below, as the flow's own log gave it in run
top_route_11. No database before the first shift repair is kept (the
repair runs in the post-tree hook, before ``4_cts.odb`` is written), so no
figure by tree pair exists before repair.

==================================  ===========  ==========  =======  =======
Repair                              Before       After       Buffers  Resized
==================================  ===========  ==========  =======  =======
After the tree, placement wires     -31.50 ps    +8.47 ps    253      40
Global route, guides                -18.32 ps    +5.31 ps    93       0
Routed, extracted wires             +5.48 ps     +5.48 ps    0        0
==================================  ===========  ==========  =======  =======

The first repair found 72 endpoints short of hold and the second 45. The
routed repair found none and, since it no longer pads ends that already
meet its margin, added nothing (run timer_corr_02).

The shift-mode hold at sign-off of each crossing between trees and the
buffers that serve shift-mode paths of each crossing are listed below
(top_route_11, margins_04).

========================  ========  ========  ========  =======  ========
Crossing                  SS        TT        FF        Buffers  Area um2
========================  ========  ========  ========  =======  ========
clk_noc to clk_swc        +107.3    +58.3     +29.9     17       1.47
clk_swc to clk_noc        +23.7     +17.3     +15.0     0        0
hclk to clk_swc           +220.9    +116.7    +55.8     244      21.17
clk_swc to hclk           +35.1     +42.1     +47.6     0        0
Macro inputs \*           +75.9     +37.2     +12.2
Scan chains, whole top    +18.3     +9.3      +5.0
========================  ========  ========  ========  =======  ========

The slacks are in ps. The macro row rests on the typical-only macro models
and is an estimate. Its worst path ends at the FIFO's write data on the
clk_noc tree. The crossings between trees took 261 buffers (22.64 um2,
0.37% of the top's standard-cell area), and 29 more serve shift-mode paths
between the ports and the trees. The thinnest crossing is clk_swc to
clk_noc at FF (+15.0 ps, the FIFO's read pointer into its synchronizer),
where top_route_10 had +24.5 ps. Inside the partition the two trees hold by
+65.2 ps (clk_core to clk_swc) and +64.3 ps (clk_swc to clk_core) in shift
at FF (port_route_07).

3. Request to data at the partition boundary
============================================

A request reaches its data at the partition boundary in five clk_swc
cycles without a bank conflict (``LATENCY`` = 5), one fewer than the six
that the requirements allow. The partition's RTL asserts the five cycles at
the response capture. The routed timing needed no sixth stage.

The setup slack at SS of each stage of the request loop is listed below
(margins_03 and margins_04).

======  ======================================  ===========  ==================
Stage   Path                                    Slack, SS    Run
======  ======================================  ===========  ==================
0       issue to the ``xb_req_*`` outputs       +19.5 ps     port_route_07
1       partition pin to the request register   +389.4 ps    top_route_11
2 \*    grant and address select to the macro   +98.3 ps     top_route_11
3 \*    SRAM read to the output register        +345.1 ps    top_route_11
5       crossbar to the partition pin           +545.7 ps    top_route_11
5       partition pin to the response register  +41.8 ps     port_route_07
======  ======================================  ===========  ==================

Stage 2 fits its cycle with +98.3 ps (``u_xbar.request_valid[3]`` to the
address of ``u_bank2.u_macro0``), against the 340 ps that the stage budget
estimated. Stage 3 is the least slack over every macro output, and its
worst path is the FIFO's read data into ``u_refill.write_data_odd``, so
every bank read has at least as much. Stage 4 (crossbar select) has no row
of its own and is no worse than the top's least setup over all paths,
+57.0 ps, which lies inside the register bank (``u_reg_bank.captured`` to
``u_reg_bank.wdata[8]``) outside the request loop. The last row is
the worst crossbar input of the partition, ``xb_turn[1]`` to
``u_rob.turn_q[1]``, and the response data have at least as much. The rows
marked with an asterisk rest on the typical-only macro models and are
estimates.

The hold buffers of stage 2 stand ahead of the macro inputs, so their delay
is taken from the setup slack beside the SRAM read, and no added stage can
return it. The top has 722 hold buffers (57.84 um2) on macro inputs
(margins_04). Among the macro-input paths that pass through a hold buffer,
the least setup slack at SS is +98.3 ps, on the thinnest stage-2 path
itself (``u_xbar.request_valid[3]`` to ``u_bank2.u_macro0``), and their
least hold at FF is +12.2 ps, on the FIFO's write data.

4. Limits of these figures
==========================

The figures are those of the final layouts port_route_07 and top_route_11.
The slacks equal sign-off's worst path of each session within 0.06 ps.
The hold-buffer classes time each buffer's worst hold path on the flow's
own extraction with the flow's constraints, as the repair saw them, not on
sign-off's parasitics. The top is read through the partitions' timing
views, so the clk_core to clk_swc figures come from the partition's own
layout. The split of the post-tree repair between functional and shift
mode is inferred from slack. Of the last 239 buffers of that stage, which
the shift repair added, 181 came out as shift and 58 as functional, so up
to about 60 buffers may sit in a neighbouring class (margins_03). The
split of the global route's repair, which times both modes on
top_route_11, is inferred the same way (margins_04).
