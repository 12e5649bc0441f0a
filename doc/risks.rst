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
carries the hold buffers of the macro inputs. The detailed tables below
answer each with figures from the routed layouts port_route_04 and
top_route_07 and their sign-off runs port_signoff_04 and top_signoff_07.
The hold-buffer figures come from ``make hold-classes`` (run record
hold_classes_01) and the slacks from ``make margins`` (run record
margins_01), which reads sign-off's constraints and parasitics.

Both targets were run again on the final layouts port_route_06 and
top_route_09 with the parasitics of port_signoff_06 and top_signoff_09 (run
margins_02). Their main figures are listed below; the detailed tables of the
sections that follow were not remade on these layouts.

==============================================  ========================  ========================
Figure                                          port_route_04, top_07     port_route_06, top_09
==============================================  ========================  ========================
Partition hold buffers, all                     1,087, 88.92 um2          995, 83.02 um2 (4.14%)
Partition hold buffers, crossings               452, 40.56 um2            452, 39.98 um2 (1.99%)
Partition clk_core to clk_swc, hold at FF       +13.6 ps                  +14.8 ps
Partition clk_swc to clk_core, hold at FF       +9.1 ps                   +7.3 ps
Top hold buffers, all                           7.98%                     6.78%
Top hold buffers, scan and shift mode           not tabled                1.92% (1,627)
Top hold buffers, partition pins                not tabled                2.59% (1,987)
Top hold buffers, macro inputs                  not tabled                0.75% (568)
Partition outputs to the crossbar, SS setup     +3.7 ps                   +3.1 ps
Top macro inputs, SS setup                      +45.3 ps                  +68.1 ps
==============================================  ========================  ========================

In the partition routed at 62.30% of its 3,217 um2 core, the crossing
buffers take 1.24 points of that utilization.

1. clk_core to clk_swc in the partition
=======================================

clk_swc reaches 34 macro clock pins and the crossbar before it enters a
partition, while clk_core enters directly, so every path between the two
trees inside a partition is a hold path at the fast corner. Its hold
buffers land in a partition that is routed near 62%.

The hold buffers of one partition (port_route_04) are listed below by the
worst hold path through each, with the share of the core area (3,271.75
um2) that they take. The partition is routed at 61.19%.

===============================  =======  ========  ===========  ===================
Path                             Buffers  Area um2  Utilization  Worst hold, func FF
===============================  =======  ========  ===========  ===================
clk_core to clk_swc              32       2.65      0.08 points  +13.6 ps
clk_swc to clk_core              420      37.91     1.16 points  +9.1 ps
Both crossings                   452      40.56     1.24 points
Every hold buffer                1087     88.92     2.72 points  +5.1 ps
===============================  =======  ========  ===========  ===================

Most of the crossing buffers serve the clk_swc to clk_core direction: 364
stand between the reorder buffer's clk_swc entries and its own clk_core
registers, 47 inside the control unit (6 of these on the removal check of
a reset stage) and 7 ahead of the align registers. In the other direction
30 of the 32 serve the descriptor queue's read into the control unit.
Without the crossing buffers the partition
would be routed at 59.95%. At the top the clk_coreN side of the core
inputs costs another 1,530 buffers (124.63 um2, 2.05% of the top's
standard-cell area) on ``core_desc``, ``core_desc_valid`` and
``core_data_ready`` ahead of the partition pins, which stand outside the
partitions (hold_classes_01).

2. Shift-mode paths between the four trees
==========================================

In shift mode one scan clock drives the clk_swc, clk_noc, hclk and clk_coreN
trees, so the paths through the refill, AHB and macro-side logic see the
full spread between them, while in functional mode the clk_noc and hclk
crossings carry no hold check at all.

The worst shift-mode hold of the top before and after its two shift
repairs is listed below, as the flow's own report gave it in run
top_route_07. No database before the first shift repair is kept (the repair
runs in the post-tree hook, before ``4_cts.odb`` is written), so no figure
by tree pair exists before repair.

==================================  ===========  ==========  =======
Repair                              Before       After       Buffers
==================================  ===========  ==========  =======
After the tree, placement wires     -38.09 ps    +8.12 ps    180
Routed, extracted wires             +5.42 ps     +5.42 ps    1,370
==================================  ===========  ==========  =======

The first repair found 64 endpoints short of hold. The routed repair found
none and added its buffers as margin on narrow endpoints.

The shift-mode hold at sign-off of each crossing between trees (top_route_07,
margins_01) and the buffers that serve shift-mode paths of each crossing
(hold_classes_01) are listed below.

========================  ========  ========  ========  =======  ========
Crossing                  SS        TT        FF        Buffers  Area um2
========================  ========  ========  ========  =======  ========
clk_noc to clk_swc        +127.4    +66.6     +30.5     28       2.03
clk_swc to clk_noc        +73.6     +49.2     +37.2     36       2.16
hclk to clk_swc           +133.0    +69.2     +31.2     88       6.91
clk_swc to hclk           +44.2     +35.6     +30.7     0        0
Macro inputs \*           +79.8     +39.8     +13.2
Scan chains, whole top    +18.1     +10.2     +5.3
========================  ========  ========  ========  =======  ========

The slacks are in ps. The macro row rests on the typical-only macro models
and is an estimate; its worst path ends at the FIFO's write data on the
clk_noc tree. The crossings between trees took 152 buffers (11.10 um2,
0.18% of the top's standard-cell area). The largest share of shift-mode
buffers went elsewhere: 1,200 of the routed repair's margin buffers
(72.26 um2) stand between the partitions' core outputs and the ``cN_data``
ports, and 110 between the AXI inputs and the clk_noc registers. Inside the
partition the two trees hold by +63.6 ps (clk_core to clk_swc) and
+59.1 ps (clk_swc to clk_core) in shift at FF (port_route_04).

3. Request to data at the partition boundary
============================================

A request reaches its data at the partition boundary in five clk_swc
cycles without a bank conflict (``LATENCY`` = 5), one fewer than the six
that the requirements allow. The partition's RTL asserts the five cycles at
the response capture. The routed timing needed no sixth stage.

The setup slack at SS of each stage of the request loop is listed below
(margins_01).

======  ======================================  ===========  ==================
Stage   Path                                    Slack, SS    Run
======  ======================================  ===========  ==================
0       issue to the ``xb_req_*`` outputs       +3.7 ps      port_route_04
1       partition pin to the request register   +527.2 ps    top_route_07
2 \*    grant and address select to the macro   +45.3 ps     top_route_07
3 \*    SRAM read to the output register        +349.0 ps    top_route_07
5       crossbar to the partition pin           +528.1 ps    top_route_07
5       partition pin to the response register  +44.4 ps     port_route_04
======  ======================================  ===========  ==================

Stage 2 fits its cycle with +45.3 ps (``u_xbar.request_bank[16]`` to the
address of ``u_bank7.u_macro0``), against the 340 ps that the stage budget
estimated. Stage 3 is the least slack over every macro output, the FIFO's
read data included. Stage 4 (crossbar select) has no row of its own and is
no worse than the top's +45.3 ps. The rows marked with an asterisk rest on
the typical-only macro models and are estimates.

The hold buffers of stage 2 stand ahead of the macro inputs, so their delay
is taken from the setup slack beside the SRAM read, and no added stage can
return it. The top has 1,077 hold buffers (87.07 um2) on macro inputs
(hold_classes_01). Among the macro-input paths that pass through a hold
buffer, the least setup slack at SS is +68.0 ps (``u_xbar.request_addr[33]``
to ``u_bank15.u_macro1``), and their least hold at FF is +13.2 ps. The
thinnest stage-2 path (+45.3 ps) carries no hold buffer.

4. Limits of these figures
==========================

The figures are those of the kept layouts. The partition's outline changes
to 102.06 x 34.02 um in the rebuild, and every figure here will be taken
again from the rebuilt levels. The top is read through the partitions'
timing views, so the clk_core to clk_swc figures come from the partition's
own layout. The split of the post-tree repair between functional and shift
mode is inferred from slack and may put up to about 60 buffers in a
neighbouring class (hold_classes_01).
