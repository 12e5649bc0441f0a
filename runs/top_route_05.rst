Top level, replicas trimmed and shift hold repaired on extracted wires
======================================================================

After the detailed route a hook extracts the layout, reads clk_coreN
against clk_swc at each partition's pins, moves each replica's cells to a
new wire factor, legalizes only those cells, routes only their nets again,
and repeats up to three rounds. The first step takes the placement
estimate's slope, later ones the slope that the extracted wires showed,
held within 0.7 to 3 times the estimate and 0.2 a step. Shift-mode hold is
then repaired on the extracted wires the same way (1,122 buffers, from
-5.0 ps), and the functional constraints are read back.

.. code-block:: text

   clock replica: u_port0 extracted, clk_core 27.2 ps after clk_swc
   clock replica: u_port3 extracted, clk_core 47.3 ps after clk_swc
   clock replica: u_port0 trimmed, clk_core 16.0 ps after clk_swc
   clock replica: u_port3 trimmed, clk_core 12.8 ps after clk_swc
   PASS  clocks flat func SS ; FF ; TT ; shift SS ; FF ; TT
   PASS  timing flat func SS     setup  +27.90 ps  hold +19.68 ps
   PASS  hold_buffers 473.84 um2 is 7.72% of 6134.78 um2, at most 10.0%

The figures below are from the flow's report, the clock report and the
layout figure scripts, one corner a session where a corner is named.

====================================  ================  ================
Figure                                top_route_02      This run
====================================  ================  ================
clk_swc less clk_coreN, pins, SS      -53.8 to -24.4    -15.8 to -10.0
clk_swc less clk_coreN, pins, FF      +1.5 to +20.2     -20.6 to -14.5
clk_swc less clk_coreN, pins, TT      not measured      -19.1 to -14.3
Flat setup at SS (ps)                 -268.9            +27.9
Flat hold at FF / TT (ps)             +5.3 / +1.2       +6.6 / +10.7
Flat shift hold at SS / FF (ps)       -26.6 / -21.0     +19.7 / +6.6
Ports without a buffer                1,414             0
Hold buffers, share of cell area      5,931, 8.56%      5,947, 7.72%
Standard cells, taps aside            46,643            48,692
Cell area (um2)                       5,826             6,135
Die (um)                              424.22 x 198.99   424.22 x 203.31
Wire length (um)                      703,430           659,821
====================================  ================  ================

Not checked in this run: the whole sign-off (run next), the drift of the
replica match between corners beyond these three, and the partitions'
inner registers, where clk_core arrives 15 to 20 ps after clk_swc by the
partition's own trees.
