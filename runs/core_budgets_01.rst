.. ============================================================================
.. core_budgets_01.rst
.. Core budgets counted from the partition's registers
.. ============================================================================

Core budgets counted from the partition's registers
===================================================

1. Cause
--------

The top's constraints referenced every ``cN_*`` input and output delay to
the clock arrival R at ``u_portN/clk_core`` wherever the partition was
read as a timing view with the tree built: the top's layout from the tree
on, its sign-off and the hand-off SDC. The registers stand a further
partition insertion I behind that pin, so core-input setup and core-output
hold were checked I kinder than the budget, and core-input hold and
core-output setup I tighter. The comment above the procedure and
*Cliffrose-SWC: Integration Notes*, section 1, gave only the last point.

2. Fix
------

The budgets now count from R + I, where I is the partition's mean
clk_core insertion behind its pin at the corner of the view that is
loaded (commit 5dfa467). ``make core-insertion`` measures I on the routed
partition, one corner a session, with the partition's own constraints and
sign-off's definition of the mean, and writes the committed table
``constraints/swc_top/core_insertion.tcl``. ``make core-insertion-check``
compares the table with a fresh measurement before the top's clock tree
and before ``make signoff``, and ``make core-insertion-case`` shows it
failing on a table whose fast insertion is 100.0 ps:

.. code-block:: text

   FAIL  core insertion: .../case/core_insertion.tcl differs from the routed partition; run make core-insertion
   core-insertion-case: a stale fast insertion fails the check

=======  ========================  ====================================
Corner   View                      Mean clk_core insertion behind the pin
=======  ========================  ====================================
SS       ``swc_port``              202.1 ps
TT       ``swc_port_typical``      147.7 ps
FF       ``swc_port_fast``         115.9 ps
=======  ========================  ====================================

The layout loads the slow and the fast view together, so its setup budgets
(input -max, output -max) take the slow insertion and its hold budgets
(input -min, output -min) the fast one, each exact at the corner that
binds it. A session with one view, as sign-off and the hand-off writer
open, gets that corner's insertion for all four.

3. Checks
---------

``make core-budgets`` resolves the constraints with each corner's view
alone and checks that every core port's delay, less that corner's
insertion, is the specification's budget (800 and 50 ps in, 800 and -50 ps
out, and 500 and 50 ps in, 500 and -50 ps out for the chain ends of
clk_coreN). ``make core-budgets-case`` gives it a table whose fast
insertion is 100.0 ps, and it must fail the FF budgets alone. Both run in
CI.

.. code-block:: text

   PASS  core budgets SS: 3040 delays on 1520 ports count from the registers' mean (pin plus 202.1 ps)
   PASS  core budgets TT: 3040 delays on 1520 ports count from the registers' mean (pin plus 147.7 ps)
   PASS  core budgets FF: 3040 delays on 1520 ports count from the registers' mean (pin plus 115.9 ps)
   case: FAIL  core budgets FF: c0_desc[12] input -min: 165.9000 ps from the pin is 65.9000 ps from the
         registers' mean, not 50.0

Sign-off's sdc check reads a -reference_pin as the mean clock arrival at
the registers, which it cannot see inside the partition's view, so it
takes the new delays as looser and tighter than the limits (the partial
sign-off of top_route_16 in run top_signoff_15):

.. code-block:: text

   fail input_delay/func: c0_data_ready, c0_desc[0], c0_desc[10] and 397 more: [0.2521, 1.002] ns
        against the mean clock arrival at SS (min at most 0.05, max at least 0.8)
   fail output_delay/func: c0_area_ready[0], c0_area_ready[1], c0_area_ready[2] and 1101 more:
        [-0.2521, 0.5979] ns against the mean clock arrival at SS (min at most -0.05, max at least 0.8)

Both items stand in ``signoff/pending`` with a reason that starts with
'tool:', and ``make core-budgets`` stands in for them. The early run that
CI makes on the top's synthesized netlist takes port delays as written and
fails the same two items; they stand there as early rows with the same
reason, and that run is PARTIAL again. The same run passed
slack, electrical, clocks and constrained, with the worst setup at +46.5 ps
(SS) and the worst hold at +3.5 ps (FF).

4. Not changed
--------------

The partition's scan chains on clk_swc (chains 6N+1 to 6N+5) keep their
budgets against the mean of the top's own clk_swc registers, which the
tree balances with the partitions' registers within the skew through the
hierarchy; they were not given an insertion of their own. The shift mode
counts from the top's scan_clk registers in the same way.
