Top, layout around the partition with crossing hold margin
==========================================================

The top was rebuilt from the floorplan on the same RTL around partition
port_route_07, whose views changed with its new hold repair. Two changes
went in with it. The merged GDS that sign-off reads is now cleaned after
the flow's merge, and the routed replica trim may take five rounds.

The flow's merge writes the DEF's placement regions to layer 31/0, which is
outside the kit's layer map, and adds the partition's copy of every library
cell and via that both levels use to the copy already read, so those cells
hold their shapes twice. ``flow/swc_top/final_gds.py`` removes the eight
region boxes, takes each library cell's shapes from the kit's GDS again and
keeps a doubled via shape once. Nothing else is written again, so the
geometry is the flow's own. Sign-off's DRC and LVS pass on it (run
top_signoff_10).

.. code-block:: text

   final_gds: 8 boxes removed from layer 31/0
   final_gds: 128 library cells held shapes twice and were taken from the library again
   final_gds: 32 doubled shapes removed from other cells

With three rounds the trim left u_port6 28.4 ps late on the flow's
extraction, and the clock report failed its 25 ps match at u_port1 and
u_port6. The log of each round showed why. A routed replica moves by up to
20 ps from one round to the next at nearly the same wire factor (u_port6
read +1.7 ps at x1.27 and -1.7 ps at x1.32), so a round can overshoot. Two
more rounds brought every partition to within 10 ps of the 12 ps aim.

.. code-block:: text

   clock replica: u_port6 round 3 routed, clk_core 28.4 ps after clk_swc
   clock replica: u_port6 round 4 routed, clk_core 15.9 ps after clk_swc
   clock replica: u_port6 round 5 routed, clk_core 21.7 ps after clk_swc
   clock replica: u_port0 ... u_port7 trimmed, clk_core 9.9 to 21.7 ps after clk_swc
   shift hold: 1597 cells added or resized
   func setup: 0 cells added or resized
   [INFO DRT-0199]   Number of violations = 0.

The project's checks on the routed top and partition all pass:

.. code-block:: text

   PASS  timing flat func SS ... shift TT           (setup +9.35 ps, hold +5.51 ps)
   PASS  clocks flat func SS ... shift TT
   PASS  hold_buffers 89.46 um2 is 4.46% of 2006.35 um2, at most 8.0%
   PASS  hold_buffers 468.13 um2 is 7.63% of 6132.70 um2, at most 10.0%
   PASS  channels between partitions at most 10.0 um
   SCAN PASS swc_top: 56 of 56 chains pass, 27403 scan flops, all on chains, 27403 marked flops checked in order

The figures against top_route_09 are listed below.

==========================================  ===============  ===============
Figure                                      top_route_09     top_route_10
==========================================  ===============  ===============
Flat setup / hold, worst (ps)               +29.3 / +6.3     +9.35 / +5.51
clk_coreN after clk_swc at u_portN, SS      -12.2 to 17.5    8.8 to 22.1 ps
clk_coreN after clk_swc at registers, SS    6.8 to 35.4 ps   24.3 to 35.4 ps
clk_swc skew at registers, flat SS          52.4 ps          39.8 ps
Shift-mode hold cells in the routed ECO     697              1,597
Hold buffers, share of cell area            6.78%            7.63%
SLVT share of cells                         13.0%            15.93%
Layers outside the kit in the merged GDS    31/0             none
Router violations                           0                0
==========================================  ===============  ===============

The thinnest flat setup path lies inside u_port0, from ``u_rob.turn_q[1]``
to ``u_rob.pending_q[27]`` at SS, whose launching register gets clk_swc
61.9 ps after the capturing one in the flat trees. The partition alone has
its thinnest setup on an output (+7.4 ps, run port_signoff_07). The
shift-mode hold ECO took 1,597 cells where top_route_09 took 697, and the
top's hold-buffer share rose to 7.63% of 10%. The cause was not traced.
