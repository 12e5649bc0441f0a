Class margins of the final layouts
==================================

``make margins`` timed the worst path of every class of path at SS, TT and
FF in both modes on port_route_06 and top_route_09, with the parasitics of
their sign-off runs (port_signoff_06, top_signoff_09). Every class is
positive at every corner and mode, with no uncertainty, derate or budget
eased, and the sessions now stop on parasitics that belong to another
netlist. A first run read the partition against the parasitics of an older
sign-off folder, and read setup -126 ps and hold -9 ps; that folder was the
make default, which is now the partition's own run.

.. code-block:: text

   PASS  margins 360 class checks in 12 sessions, none negative

The partition's worst slack of each class, in picoseconds, is listed below
(func at SS and FF, shift hold at FF and shift setup at SS).

==================================  ========  ========  ========  ========  ========  ========
Class                               SS setup  SS hold   FF setup  FF hold   shFF hld  shSS set
==================================  ========  ========  ========  ========  ========  ========
core inputs                         558.0     55.7      848.1     41.6      27.9      7124.7
core outputs                        782.0     130.0     972.9     29.7      43.4      7335.3
crossbar inputs                     63.3      16.6      112.2     28.2      30.3      7591.8
crossbar outputs                    3.1       62.7      83.9      5.9       3.8       7534.6
scoreboard inputs                   63.4      30.2      114.4     34.2      36.2      7591.9
scoreboard outputs                  12.1      60.7      87.6      5.0       3.0       7543.6
clk_core to clk_swc                 231.9     80.6      573.2     14.8      64.8      9011.9
clk_swc to clk_core                 243.7     121.1     604.1     7.3       57.3      9023.7
reset bounds                        420.4     none      459.8     none      none      420.4
scan chains                         16.1      18.8      90.0      5.9       5.9       7454.7
all paths                           3.1       16.6      83.9      5.0       3.0       420.4
==================================  ========  ========  ========  ========  ========  ========

The top's worst slack of each class is listed below in the same columns.
The crossings between clk_coreN and clk_swc lie inside the partitions, so
the top has none of its own ("none").

==================================  ========  ========  ========  ========  ========  ========
Class                               SS setup  SS hold   FF setup  FF hold   shFF hld  shSS set
==================================  ========  ========  ========  ========  ========  ========
core inputs                         513.1     44.9      837.6     19.0      82.7      6860.8
core outputs                        445.6     344.3     791.0     150.3     78.0      7229.0
crossbar into partitions            567.0     62.4      756.8     25.4      25.4      9297.0
crossbar from partitions            509.9     68.2      740.2     28.9      28.9      9239.9
scoreboard from partitions          380.7     85.8      682.5     38.1      38.1      9110.7
macro inputs                        68.1      94.7      445.6     14.0      14.0      8798.1
macro outputs                       121.8     171.0     409.2     179.3     179.3     8851.8
macro inputs through hold buffers   68.1      94.7      445.6     14.0      14.0      8798.1
AXI ports                           158.3     92.3      479.0     61.0      56.9      7052.9
AHB ports                           999.0     344.7     1727.6    125.8     64.0      6307.6
clk_core to clk_swc                 none      none      none      none      none      none
clk_swc to clk_core                 none      none      none      none      none      none
clk_noc to clk_swc                  426.4     none      727.0     none      31.9      9090.5
clk_swc to clk_noc                  464.6     none      744.1     none      37.2      9097.7
hclk to clk_swc                     736.3     none      870.3     none      27.6      9346.1
clk_swc to hclk                     695.1     none      859.4     none      41.8      9375.5
reset bounds                        397.6     none      699.5     none      none      397.6
scan chains                         97.1      20.4      294.4     7.2       7.2       7284.0
all paths                           68.1      20.4      294.4     7.2       7.2       397.6
==================================  ========  ========  ========  ========  ========  ========

The partition's thinnest setup is the crossbar output class at SS (+3.1
ps), which sign-off reads with the reference register's clock on the data's
own side (run timer_corr_01). The layout flow now reads the outputs the same
way, so the output budgets no longer rest on an offset measured on one
layout. The top's classes through the partition pins have 510 to 567 ps
of setup at SS. The thinnest hold is a scoreboard output in shift at FF
(+3.0 ps). TT was timed as well and is not tabled here
(``build/classes/margins/margins.csv``).
