Top, layout around the resized partition
========================================

The top was rebuilt from synthesis around the resized partition
(port_route_05, 102.06 x 34.02 um), with no change to its own scripts. The
floorplan follows the partition's abstract by query, so the die lost the
0.54 um of each partition row: 424.22 x 211.41 um (89,685 um2, within the
goal of 89,950 um2). The south register strip grew from 10.8 to 11.34 um,
because the bank rows stay on their 2.16 um grid; the north partitions and
the crossbar channel did not move.

The router ended with no violation. The clock replicas were fitted after
the tree, after global route and against the extracted wires after the
route, as before:

.. code-block:: text

   clock replica: u_port1 trimmed, clk_core 5.9 ps after clk_swc
   clock replica: u_port2 trimmed, clk_core 14.1 ps after clk_swc
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 49.84
   worst slack min 6.24

The project's checks on the routed top and partition all pass:

.. code-block:: text

   PASS  timing flat func SS ... shift TT           (setup +29.5 ps, hold +6.2 ps)
   PASS  clocks flat func SS ... shift TT
   PASS  utilization 62.31% of the core against 62.0%, 63.38% with 2 rows fewer, 61.27% with 2 more
   PASS  hold_buffers 83.24 um2 is 4.15% of 2004.53 um2, at most 8.0%
   PASS  hold_buffers 501.41 um2 is 8.16% of 6143.76 um2, at most 10.0%
   PASS  channels between partitions at most 10.0 um
   SCAN PASS swc_top: 56 of 56 chains pass, 27344 scan flops, all on chains

==========================================  ===============  ===============
Figure                                      top_route_07     top_route_08
==========================================  ===============  ===============
Die (um)                                    424.22 x 211.95  424.22 x 211.41
clk_coreN after clk_swc at u_portN, SS      0 to 19 ps       5.5 to 15.6 ps
clk_coreN after clk_swc at registers, SS    up to 39 ps      20 to 29 ps
Insertion and skew of clk_swc, flat, SS     469 ps, 76 ps    424 ps, 44 ps
Flat setup / hold, worst (ps)               +27.9 / +5.4     +29.5 / +6.2
Hold buffers, share of cell area            7.98%            8.16%
SLVT share of cells                         15.0%            12.3%
Router violations                           0                0
==========================================  ===============  ===============

The figures of top_route_07 in the table are those of its own records; the
hold-buffer share of top_route_08 comes from the new class script. The
global-route estimate was not compared with extraction in this run.
