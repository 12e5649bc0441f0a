.. ============================================================================
.. margins_04.rst
.. Class margins and hold classes, port_route_07 and top_route_11
.. ============================================================================

Class margins and hold classes on top_route_11
==============================================

``make margins hold-classes`` was run in the working build on
port_route_07 and top_route_11 (8.7 min). The margins read the parasitics of
port_signoff_07 and top_signoff_11, and time the worst path of every class
at SS, TT and FF in both modes. Every class is positive at every corner and
mode, with no uncertainty, derate or budget eased. The partition is
unchanged, and its rows equal those of run margins_03 within 0.1 ps.

.. code-block:: text

   PASS  margins 360 class checks in 12 sessions, none negative
   PASS  hold_buffers 392.23 um2 is 6.43% of 6099.69 um2, at most 10.0%

1. Top
------

The top's worst slack of each class is listed below in ps: func at SS and
FF, shift hold at FF and shift setup at SS. The macros have a typical
timing view only, so the rows marked with an asterisk are estimates.

======================================  ========  ========  ========  ========  ========  ========
Class                                   SS setup  SS hold   FF setup  FF hold   shFF hld  shSS set
======================================  ========  ========  ========  ========  ========  ========
core inputs                             467.9     45.8      819.7     21.5      98.3      6828.5
core outputs                            532.7     343.0     832.0     148.7     62.6      7281.1
crossbar into partitions                545.7     61.5      747.1     26.5      26.5      9275.7
crossbar from partitions                389.4     122.2     683.4     47.0      47.0      9119.4
scoreboard from partitions              293.5     122.0     642.4     47.0      47.0      9023.5
macro inputs \*                         98.3      75.9      437.6     12.2      12.2      8828.3
macro outputs \*                        345.1     171.2     534.8     178.9     178.9     9075.0
macro inputs through hold buffers \*    98.3      90.8      440.3     12.2      12.2      8828.3
AXI ports                               173.8     82.5      497.1     62.2      35.8      7047.6
AHB ports                               1042.1    332.8     1752.2    48.7      87.2      6373.2
clk_core to clk_swc                     none      none      none      none      none      none
clk_swc to clk_core                     none      none      none      none      none      none
clk_noc to clk_swc                      468.4     none      744.2     none      29.9      9105.9
clk_swc to clk_noc                      493.5     none      753.8     none      15.0      9144.9
hclk to clk_swc                         601.0     none      807.9     none      55.8      9229.3
clk_swc to hclk                         793.1     none      904.5     none      47.6      9449.8
reset bounds                            219.8     none      550.1     none      none      219.8
scan chains                             104.2     18.3      278.5     5.0       5.0       7217.3
all paths                               57.0      18.3      278.5     5.0       5.0       219.8
======================================  ========  ========  ========  ========  ========  ========

The thinnest setup is a path inside the register bank at SS (+57.0 ps,
``u_reg_bank.captured`` to ``u_reg_bank.wdata[8]``). It equals sign-off's
worst of top_signoff_11. The thinnest hold is a bank's scan input at FF in
both modes (+5.0 ps, ``u_bank6.read_data[0]`` to the SI pin of
``u_bank6.read_data[10]``). The macro inputs gained 27.8 ps of setup at SS
against top_route_10 (+98.3 against +70.5 ps). The AHB outputs hold by
+48.7 ps at FF, where top_route_10 had +18.4 ps.

2. Hold buffers by class
------------------------

The classes of top_route_11 are listed below in buffers and um2, with
their share of the top's 6,099.69 um2 of standard cells. The paths are
timed at FF on the flow's own extraction with the flow's constraints.

=============  ==========================  ==========================
Class          top_route_10                top_route_11
=============  ==========================  ==========================
macro          736 / 58.87 (0.96%)         722 / 57.84 (0.95%)
scan           2,212 / 150.89 (2.46%)      868 / 74.12 (1.22%)
partition pin  2,071 / 168.12 (2.74%)      2,028 / 169.94 (2.79%)
port           879 / 79.59 (1.30%)         883 / 79.65 (1.31%)
other          135 / 10.66 (0.17%)         134 / 10.67 (0.17%)
total          6,033 / 468.13 (7.63%)      4,635 / 392.23 (6.43%)
=============  ==========================  ==========================

The buffers of each stage are listed below.

=====================  ==============  ===================  ===================
Repair                 Mode timed      top_route_10         top_route_11
=====================  ==============  ===================  ===================
placement              func            25 / 2.00            25 / 2.03
after the tree         func and shift  2,986 / 250.50       2,972 / 254.44
global route           func (10);      1,568 / 127.52       1,638 / 135.77
                       both (11)
routed                 shift           1,454 / 88.12        0 / 0
=====================  ==============  ===================  ===================

The scan class fell by 1,344 buffers and the routed stage by 1,454. The
routed padding that top_route_11 no longer adds (run timer_corr_02) had
sat mostly in the scan class. The classes of the global route's 93
shift-mode buffers were not counted apart.

3. Not covered
--------------

The split of the tree's and the global route's buffers between the modes is
inferred from slack, as in margins_03. The top was not read flat here (see
top_route_11 for flat timing). The macro rows rest on the typical-only SRAM
and FIFO models.
