.. ============================================================================
.. margins_01.rst
.. Worst path of each timing class, port_route_04 and top_route_07
.. ============================================================================

Margins of each timing class at sign-off
========================================

``make margins`` times each class of path of both levels at SS, TT and FF
in both modes, one corner a session, in OpenSTA with the sign-off
constraints (``scan_en`` held at 0 in functional mode) and the sign-off
runs' extracted parasitics of each corner. The top reads the partitions
through their timing views, as its sign-off does, so the clk_core and
clk_swc classes of the top hold only paths between top-level registers.
The classes that split registers by clock use the tree that reaches each
clock pin, which also separates them in shift, where one test clock drives
all four trees. The run read port_route_04 with port_signoff_04's
parasitics and top_route_07 with top_signoff_07's (12 sessions, 254 s on
three threads):

.. code-block:: text

   PASS  margins 360 class checks in 12 sessions, none negative

The worst path of every session equals that of the sign-off run within
0.3 ps (partition func SS +3.72 and +21.55 ps, top func SS +45.31 and
+18.07 ps, top shift FF hold +5.29 ps), so the table below is sign-off's
own reading. Every class stays positive at every corner in both modes.

1. Partition
------------

The worst slack of each class of port_route_04 is listed below in ps. A
class without a checked path reads none.

====================================  =====  ========  ========  ========  ========  ========  ========
Class                                 Check  func SS   func TT   func FF   shift SS  shift TT  shift FF
====================================  =====  ========  ========  ========  ========  ========  ========
core inputs                           setup  501.95    706.68    819.77    7068.53   7278.79   7392.80
core inputs                           hold   56.55     47.12     42.27     40.05     31.36     27.87
core outputs                          setup  683.56    837.98    925.05    7236.98   7385.86   7472.02
core outputs                          hold   118.38    58.81     24.57     134.88    74.57     38.97
crossbar inputs                       setup  44.35     86.61     106.68    7570.83   7613.48   7633.54
crossbar inputs                       hold   27.32     30.40     31.29     28.10     32.45     33.24
crossbar outputs                      setup  3.72      54.02     81.70     7537.23   7587.15   7614.84
crossbar outputs                      hold   65.46     27.99     5.58      64.69     25.94     3.63
scoreboard inputs                     setup  37.79     83.29     104.80    7564.28   7610.15   7631.66
scoreboard inputs                     hold   53.22     45.49     41.60     54.00     47.53     43.56
scoreboard outputs                    setup  8.94      56.55     83.23     7542.46   7589.68   7616.37
scoreboard outputs                    hold   63.62     26.70     5.05      62.84     24.65     3.10
clk_core to clk_swc                   setup  221.50    441.94    564.81    9001.50   9221.94   9344.81
clk_core to clk_swc                   hold   78.09     38.72     13.63     128.09    88.72     63.63
clk_swc to clk_core                   setup  270.69    494.65    614.30    9050.69   9274.65   9394.30
clk_swc to clk_core                   hold   121.04    47.96     9.06      171.04    97.96     59.06
reset bounds                          setup  450.42    467.73    474.16    450.42    467.73    474.16
reset bounds                          hold   none      none      none      none      none      none
scan chains                           setup  12.07     61.25     86.83     7451.36   7530.09   7575.25
scan chains                           hold   21.55     13.80     6.10      20.28     13.80     6.10
all paths                             setup  3.72      54.02     81.70     450.42    467.73    474.16
all paths                             hold   21.55     13.80     5.05      20.28     13.80     3.10
====================================  =====  ========  ========  ========  ========  ========  ========

2. Top
------

The worst slack of each class of top_route_07 is listed below in ps. The
macros have a typical timing view only, so the rows marked with an
asterisk are estimates. The clk_noc and hclk crossings carry a bound of
1000 ps (set_max_delay) and no hold check in functional mode; their setup
row is the bound.

====================================  =====  ========  ========  ========  ========  ========  ========
Class                                 Check  func SS   func TT   func FF   shift SS  shift TT  shift FF
====================================  =====  ========  ========  ========  ========  ========  ========
core inputs                           setup  445.40    682.52    808.89    6809.23   7105.05   7264.50
core inputs                           hold   41.67     28.70     19.86     191.75    129.40    88.99
core outputs                          setup  369.45    613.53    752.76    7123.22   7308.99   7415.00
core outputs                          hold   350.22    226.74    155.63    202.83    125.07    78.16
crossbar into partitions              setup  528.13    667.06    744.16    9258.13   9397.06   9474.16
crossbar into partitions              hold   62.41     38.47     24.01     62.41     38.47     24.01
crossbar from partitions              setup  527.23    668.97    752.54    9257.23   9398.96   9482.54
crossbar from partitions              hold   132.74    82.47     53.50     132.74    82.47     53.50
scoreboard from partitions            setup  333.50    536.76    652.39    9063.50   9266.76   9382.39
scoreboard from partitions            hold   113.13    74.01     50.86     113.13    74.01     50.86
macro inputs \*                       setup  45.31     298.55    435.13    8775.31   9028.55   9165.13
macro inputs \*                       hold   79.76     39.84     13.23     79.76     39.84     13.23
macro outputs \*                      setup  349.04    458.80    514.86    9079.04   9188.80   9244.86
macro outputs \*                      hold   172.14    177.28    179.99    172.14    177.28    179.99
macro inputs through hold buffers \*  setup  68.04     310.96    442.54    8798.04   9040.96   9172.54
macro inputs through hold buffers \*  hold   90.84     43.18     13.23     90.84     43.18     13.23
AXI ports                             setup  164.69    374.98    493.32    7039.27   7257.43   7363.44
AXI ports                             hold   103.39    96.05     65.24     50.21     49.19     47.46
AHB ports                             setup  999.70    1470.59   1726.71   6340.06   6827.45   7094.27
AHB ports                             hold   376.31    294.83    127.60    119.78    102.58    97.28
clk_core to clk_swc                   setup  none      none      none      none      none      none
clk_core to clk_swc                   hold   none      none      none      none      none      none
clk_swc to clk_core                   setup  none      none      none      none      none      none
clk_swc to clk_core                   hold   none      none      none      none      none      none
clk_noc to clk_swc                    setup  469.15    648.61    745.15    9117.25   9319.66   9430.91
clk_noc to clk_swc                    hold   none      none      none      127.36    66.55     30.54
clk_swc to clk_noc                    setup  637.81    762.37    828.56    9283.88   9414.91   9483.82
clk_swc to clk_noc                    hold   none      none      none      73.58     49.17     37.17
hclk to clk_swc                       setup  708.74    809.93    862.09    9342.31   9475.06   9547.35
hclk to clk_swc                       hold   none      none      none      132.96    69.18     31.24
clk_swc to hclk                       setup  784.90    857.55    897.61    9442.98   9514.52   9552.36
clk_swc to hclk                       hold   none      none      none      44.19     35.63     30.70
reset bounds                          setup  239.07    483.00    618.19    239.07    483.00    618.19
reset bounds                          hold   none      none      none      none      none      none
scan chains                           setup  76.99     214.21    289.14    7291.45   7439.85   7516.44
scan chains                           hold   18.07     10.23     5.29      18.07     10.23     5.29
all paths                             setup  45.31     214.21    289.14    239.07    483.00    618.19
all paths                             hold   18.07     10.23     5.29      18.07     10.23     5.29
====================================  =====  ========  ========  ========  ========  ========  ========

3. Partition's thinnest setup
-----------------------------

The +3.7 ps at SS is the output check of ``xb_req_bank[2]``. The path runs
from ``u_rob.xb_req_bank[2]`` (clock at 202.3 ps) through an inverter and
three ``output_hold`` buffers added by the output hook (``post_grt.tcl``)
to the port buffer. The three buffers take 53.1 ps of its 170.3 ps from
the clock pin to the port, and the register's clock comes 4.0 ps ahead of
the reference register that sets the 800 ps budget.

.. code-block:: text

   0.2023 ^ u_rob.xb_req_bank[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.3023 v output_hold2691/Y (BUFx2_ASAP7_75t_SL)
   0.3197 v output_hold2693/Y (BUFx2_ASAP7_75t_SL)
   0.3369 v output_hold2695/Y (BUFx2_ASAP7_75t_SL)
   0.3726 v xb_req_bank[2] (out)
   0.0037   slack (MET)

At FF the same port holds by 15.0 ps with the three buffers, which give
25.6 ps there, so without them it would fail hold by about 10.6 ps. Two
buffers would have held it by about 6.6 ps and left about 21 ps of setup.
The hook aims at 4 ps of output hold and reads it with the layout tool's
timer without clock derates, which its own notes put 7 to 15 ps below
sign-off. With two buffers sign-off would read about +6.6 ps, which the
hook reads below its aim, so the third buffer is spent on the offset. The hook's 101 buffers stand on the ``xb_req_*``
(41), ``sb_*`` (45) and ``scan_out`` (15) outputs. The crossbar and
scoreboard outputs carry the thinnest output setup (+3.7 and +8.9 ps) and
output hold at FF (+5.6 and +5.1 ps) at once, because their data must
arrive between 60 ps after the reference at FF and 170 ps after it at SS,
and the SS delay is about twice the FF delay.

4. Output budgets against the top
---------------------------------

The constraints give the partition 800 ps outside and so 200 ps inside,
less 30 ps of uncertainty, for every ``xb_*`` and ``sb_*`` output. At
sign-off the partition meets that with +3.7 ps. The layout tool's own timer
reads the same check at -26.4 ps, so inside the partition the budget is met
only in sign-off's reading, and the partition relies on that offset.

The top does not. At the pin of ``u_port0`` the top sees the partition's
timing view give ``xb_req_bank[2]`` 367.2 ps after the partition's clk_swc
pin (228.5 ps), against 372.6 ps in the partition's own sign-off. The wire
across the channel to ``u_xbar.request_bank[2]`` takes 220.5 ps, and the
path meets the capture register with 527.2 ps to spare at SS (worst over
the eight partitions), where stage 1 of the specification's budget
estimated 490 ps. At FF the same pins hold by 53.5 ps. The top's share of
the 800 ps is therefore used to about 270 ps, and a partition output that
came in 30 ps later would still leave the top about 500 ps.

5. Not covered
--------------

The top was not read flat here, so its crossings between clk_coreN and
clk_swc stand only in the partition's rows, and flat timing (``make
flat-timing``) remains the check across the boundary. The crossbar select
(stage 4) has no class of its own and is covered by the top's "all paths"
row. The macro rows rest on the typical-only SRAM and FIFO models with the
constraints' 10% derate. The figures are those of the kept layouts; the
rebuilt levels have not been run.
