.. ============================================================================
.. top_route_11.rst
.. Top layout with the replica fit and shift-mode hold at the global route
.. ============================================================================

Top, replica fit and shift-mode hold before detailed routing
============================================================

The top was rebuilt from the floorplan around partition port_route_07, on
the same RTL and constraints as top_route_10. The replica branches and the
shift-mode hold repair changed as run timer_corr_02 describes:

- the replica walk starts at the clk_coreN port, and every wire scales with
  the common factor;
- the fit after the global route reads routes back from their guides and
  times them on the clock layer values;
- shift-mode hold is repaired on the global routes once the replicas are
  fitted;
- the routed hooks trim a replica only beyond 6 ps of the aim, and add
  cells only where an end misses.

The hooks' log lines at the slow corner are below. The fit after the tree
ran on the placement estimate, the fit after the global route on the clock
values, and the routed lines come from the flow's extraction.

.. code-block:: text

   clock replica: u_port0 ... u_port7 fitted after the tree, clk_core 9.1 to 14.9 ps after clk_swc
   clock replica: u_port0 ... u_port7 legalized at global route, 6.0 to 16.9 ps (13.7 to 26.1 on the platform's values)
   shift hold at global route: 93 cells added          (worst -18.32 ps before, +5.31 ps after)
   clock replica: u_port0 ... u_port7 extracted, clk_core 9.4 to 25.1 ps after clk_swc
   clock replica: u_port2 round 1 routed, clk_core 12.1 ps after clk_swc
   clock replica: u_port3 round 1 routed, clk_core 13.8 ps after clk_swc
   shift hold: 0 cells added or resized                 (worst +5.48 ps)
   func setup: 0 cells added or resized
   [INFO DRT-0199]   Number of violations = 0.

The project's checks on the routed top and partition gave the lines below.

.. code-block:: text

   PASS  timing flat func SS ... shift TT           (setup +9.35 ps, hold +5.49 ps)
   PASS  clocks partition func SS ... shift TT
   PASS  clocks flat func SS ... shift TT
   PASS  hold_buffers 392.23 um2 is 6.43% of 6099.69 um2, at most 10.0%
   PASS  channels between partitions at most 10.0 um
   PASS  slvt_share 15.99% of 47252 logic cells, at most 25.0%
   SCAN PASS swc_top: 56 of 56 chains pass, 27403 scan flops, all on chains, 27403 marked flops checked in order

The hold classes first failed on this layout, with 10 buffers "that have no
hold path in their stage's modes". Their stage table still gave the global
route the functional mode alone. ``flow/classes.mk`` now gives that stage
both modes, and the classes pass. The figures against top_route_10 are
listed below.

==========================================  ===============  ===============
Figure                                      top_route_10     top_route_11
==========================================  ===============  ===============
Flat setup / hold, worst (ps)               +9.35 / +5.51    +9.35 / +5.49
clk_coreN after clk_swc at u_portN, SS      8.8 to 22.4 ps   9.95 to 17.32 ps
clk_coreN after clk_swc at registers, SS    24.3 to 35.4 ps  21.1 to 31.7 ps
clk_swc skew at registers, flat SS          39.8 ps          40.3 ps
Replica trim rounds (partitions trimmed)    5 (8)            1 (2)
Shift-mode hold cells, global route         none             93
Shift-mode hold cells, routed ECO           1,597            0
Hold buffers, share of cell area            7.63%            6.43%
Cells without taps, area (um2)              48,385, 5,832    47,252, 5,799
Router violations                           0                0
==========================================  ===============  ===============

The clk_coreN figures of top_route_11 come from the flat clock report on the
flow's extraction (``build/clocks/flat/func/SS``).

Flat setup
----------

The thinnest flat setup path is the one of top_route_10: from
``u_rob.turn_q[1]`` to ``u_rob.pending_q[27]`` at SS, +9.35 ps, and the
same to 0.01 ps in each of the eight copies, so the top's trees do not
set it. Both registers hang on the partition's own clk_swc tree. In the
partition's sign-off run (port_signoff_07) the same path has +15.2 ps. The
flat session of ``make flat-timing`` (func, SS) was run once more by hand
with sign-off's parasitics of both levels (port_signoff_07 and
top_signoff_11) in place of the flow's. It read +14.58 ps on this path and
+14.58 ps at worst. So 5.2 ps of the flat figure is the flow's extraction,
which gives loaded nets 2 to 4% more capacitance than sign-off's (run
timer_corr_01, section 1.2). Flat setup was +29.3 ps on top_route_09,
around partition port_route_06. How thin this path was in that partition
was not checked.
