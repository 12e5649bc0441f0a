.. ============================================================================
.. margins_03.rst
.. Class margins and hold classes, port_route_07 and top_route_10
.. ============================================================================

Class margins and hold classes of the final layouts
===================================================

``make margins hold-classes`` was run on port_route_07 and top_route_10.
The margins read the parasitics of their sign-off runs (port_signoff_07 and
top_signoff_10) and time the worst path of every class at SS, TT and FF in
both modes. Every class is positive at every corner and mode, with no
uncertainty, derate or budget eased. The worst path of each of the 12
sessions equals sign-off's worst setup and hold of that session within
0.06 ps (partition +7.44 ps setup at func SS and +0.57 ps hold at shift FF,
top +57.96 ps setup at func SS and +6.00 ps hold at FF), so the tables
below are sign-off's own reading.

.. code-block:: text

   PASS  margins 360 class checks in 12 sessions, none negative
   PASS  hold_buffers 89.46 um2 is 4.46% of 2006.35 um2, at most 8.0%
   PASS  hold_buffers 468.13 um2 is 7.63% of 6132.70 um2, at most 10.0%

1. Partition
------------

The worst slack of each class of port_route_07 is listed below in ps (func
at SS and FF, shift hold at FF and shift setup at SS). A class without a
checked path reads none.

==================================  ========  ========  ========  ========  ========  ========
Class                               SS setup  SS hold   FF setup  FF hold   shFF hld  shSS set
==================================  ========  ========  ========  ========  ========  ========
core inputs                         530.6     55.4      833.1     41.3      27.7      7097.1
core outputs                        781.8     128.6     973.4     28.7      42.3      7335.3
crossbar inputs                     41.8      23.9      105.1     29.9      31.9      7569.8
crossbar outputs                    19.5      61.2      89.1      5.9       3.9       7551.6
scoreboard inputs                   44.1      50.1      108.4     40.0      42.0      7572.0
scoreboard outputs                  17.0      53.8      87.9      2.6       0.6       7549.1
clk_core to clk_swc                 213.0     80.3      562.8     15.2      65.2      8993.0
clk_swc to clk_core                 260.0     132.5     604.3     14.3      64.3      9040.0
reset bounds                        415.6     none      457.8     none      none      415.6
scan chains                         7.4       22.7      90.2      3.1       1.1       7453.8
all paths                           7.4       22.7      87.9      2.6       0.6       415.6
==================================  ========  ========  ========  ========  ========  ========

The thinnest setup is now the scan output ``scan_out[2]`` at SS (+7.4 ps),
and the crossbar outputs have +19.5 ps there, where port_route_06 had
+3.1 ps. The thinnest hold is the shift-mode output ``sb_port_reset`` at FF
(+0.6 ps), which the output hook does not see because it reads the
functional constraints only (run port_route_07). The clk_swc to clk_core
hold at FF is +14.3 ps, where port_route_06 had +7.3 ps, because the
layout now repairs that crossing against 66 ps of hold uncertainty and
sign-off holds 60 ps.

2. Top
------

The top's worst slack of each class is listed below in the same columns.
The crossings between clk_coreN and clk_swc lie inside the partitions, so
the top has none of its own. The macros have a typical timing view only,
so the rows marked with an asterisk are estimates.

====================================  ========  ========  ========  ========  ========  ========
Class                                 SS setup  SS hold   FF setup  FF hold   shFF hld  shSS set
====================================  ========  ========  ========  ========  ========  ========
core inputs                           467.2     54.6      819.3     20.3      94.0      6830.3
core outputs                          479.8     365.9     807.9     162.2     77.2      7232.9
crossbar into partitions              536.8     58.3      743.1     24.0      24.0      9266.8
crossbar from partitions              474.3     129.6     727.8     48.8      48.8      9204.3
scoreboard from partitions            355.1     115.7     684.5     44.3      44.3      9085.1
macro inputs \*                       70.5      90.2      414.0     13.7      13.7      8800.5
macro outputs \*                      415.7     174.9     563.0     181.4     181.4     9145.7
macro inputs through hold buffers \*  70.9      91.9      438.9     14.1      14.1      8800.9
AXI ports                             149.3     100.9     483.0     62.8      44.0      7019.5
AHB ports                             1039.4    331.2     1750.4    18.4      85.4      6367.8
clk_core to clk_swc                   none      none      none      none      none      none
clk_swc to clk_core                   none      none      none      none      none      none
clk_noc to clk_swc                    491.8     none      745.5     none      40.1      9124.5
clk_swc to clk_noc                    488.0     none      747.6     none      24.5      9144.4
hclk to clk_swc                       669.6     none      842.1     none      24.0      9296.4
clk_swc to hclk                       763.1     none      890.2     none      59.8      9421.7
reset bounds                          241.4     none      535.9     none      none      241.4
scan chains                           105.7     17.4      306.3     6.0       6.0       7219.1
all paths                             58.0      17.4      306.3     6.0       6.0       241.4
====================================  ========  ========  ========  ========  ========  ========

The thinnest setup of the top is no longer a macro input. It is the read
counter at SS (+58.0 ps, ``u_xbar.granted_reads[0]`` to
``u_reg_bank.read_count[31]``), and the macro inputs follow with +70.5 ps.
The thinnest hold is a crossbar scan input at FF in both modes (+6.0 ps,
``u_xbar.request_bank[10]`` to the SI pin of ``u_xbar.port_rsp_data[130]``).
The AHB ports hold by +18.4 ps at FF on the ``hrdata[7]`` output, where
top_route_09 had +125.8 ps. That change was not traced.

3. Hold buffers by class
------------------------

``make hold-classes`` classes each hold buffer by the worst hold path
through it. The paths are timed at FF on the flow's own extraction with
the flow's constraints, as the repair saw them, and not on sign-off's
parasitics. The classes of each level are listed below in buffers and um2,
with their share of the standard-cell area (2,006.35 um2 in the partition
and 6,132.70 um2 at the top).

=============  ==========================  ==========================
Class          port_route_07               top_route_10
=============  ==========================  ==========================
crossing       578 / 44.61 (2.22%)         0 / 0
macro          0 / 0                       736 / 58.87 (0.96%)
scan           235 / 17.39 (0.87%)         2,212 / 150.89 (2.46%)
partition pin  0 / 0                       2,071 / 168.12 (2.74%)
port           339 / 27.45 (1.37%)         879 / 79.59 (1.30%)
other          0 / 0                       135 / 10.66 (0.17%)
total          1,152 / 89.46 (4.46%)       6,033 / 468.13 (7.63%)
=============  ==========================  ==========================

In the partition 532 crossing buffers (41.00 um2) serve clk_swc to clk_core
and 46 (3.62 um2) clk_core to clk_swc. Against port_route_06 (run
margins_02) the crossing class grew from 452 buffers (39.98 um2) to 578,
and the partition's total from 995 buffers (4.14%) to 1,152 (4.46%).

At the top the stage databases tell which repair added each buffer. The
buffers of each stage are listed below.

=====================  ==============  =======  ========  =====
Repair                 Mode timed      Buffers  Area um2  Share
=====================  ==============  =======  ========  =====
placement              func            25       2.00      0.03%
after the tree         func and shift  2,986    250.50    4.08%
global route           func            1,568    127.52    2.08%
routed                 shift           1,454    88.12     1.44%
=====================  ==============  =======  ========  =====

The routed repair found no shift-mode hold failure (worst +6.17 ps on the
flow's extraction). It padded 1,457 endpoints that met hold narrowly with
1,454 buffers and resized 143 cells, which the flow's log counts as
``shift hold: 1597 cells added or resized``. top_route_09 took 697 cells
there, and the top's share rose from 6.78% (margins_02) to 7.63% of its 10%
limit. The rise in shift-mode cells was not traced.

Of the routed buffers, 1,243 (75.79 um2) stand between the partitions' core
outputs and the top's ports, 1,147 of them on the ``cN_data`` ports. Another
62 stand between the AXI inputs and the clk_noc registers and 52 between
clk_noc registers of ``u_axi_rd``. Between the trees in shift mode, 158
buffers serve hclk to clk_swc, 33 clk_swc to hclk, 14 clk_noc to clk_swc
and 1 clk_swc to clk_noc (206 buffers, 16.37 um2, 0.27%). The partition
pins take 1,526 buffers (124.89 um2) on ``core_desc``, ``core_desc_valid``
and ``core_data_ready`` on the clk_coreN side and 545 on the crossbar and
scoreboard outputs of the partitions. 79 cells of delay type that carry no
hold repair's name (5.39 um2) are listed apart and not counted.

4. Not covered
--------------

The repair after the tree timed both modes, and the flow does not record
which mode each of its buffers served, so the split is inferred from
slack. Of its last 239 buffers by number, which the shift repair added,
181 came out as shift and 58 as functional, and one earlier buffer came out
as shift. Up to about 60 buffers may therefore sit in a neighbouring class.

TT was timed as well and is not tabled here
(``build/classes/margins/margins.csv``). The top was not read flat here,
so its crossings between clk_coreN and clk_swc stand only in the
partition's rows. Flat timing of top_route_10 is in that run's record. The
macro rows rest on the typical-only SRAM and FIFO models. The hold classes
read the flow's extraction, not sign-off's parasitics. The kept cases of
the class scripts were run and fail as they must: a partition session given
the top's parasitics stops (532 loaded drivers have no parasitics), and a
hold-path session without its parasitics file stops.
