.. ============================================================================
.. release_05.rst
.. Release 2.0, sign-off from a clean checkout
.. ============================================================================

Release 2.0, sign-off from a clean checkout
===========================================

Release 2.0 is release 1.3 with ECO 1 folded into the RTL and testbench,
each SRAM macro clocked through a clock gate of its own, and the top laid
out again (run top_route_12). A clean clone of commit efc432b beside the
project's locked limits was built into an empty build folder with ``make
signoff NUM_CORES=8 SIGNOFF_ARGS=--release``. Both levels reached GDS in
8 minutes, and the partition's sign-off passed every group but faults.
That group stopped with "No space left on device": the sign-off copies the
whole project, its build folder included, for each fault it plants, and the
disk held build folders of earlier releases. Those were removed, the run
was stopped during the top's sign-off, and ``make signoff`` was called again
on the same clone. It rebuilt nothing and ran both sign-offs and every own
check in 28 minutes.

.. code-block:: text

   ERROR faults       0 of 6 items passed, 3 s                  (first call, swc_port)
           error reorder_split_reset: the project could not be copied: [Errno 28] No space left on device
   SIGNOFF PASS swc_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS swc_top: 31 passed; not applicable: frozen, antenna, rebuilt

Every own check of ``make signoff`` passed on both layouts: flat timing
(+9.37 / +5.51 ps), the clock report, the layout figures (hold buffers
4.46% and 8.08%, SLVT 1.30% and 1.10%), the scan shift test with every
flop's place checked against the stitching order (6 and 56 chains), and the
power split with its SRAM gating check and kept case:

.. code-block:: text

   gating: all 36 macro clock pins pass
   power-split-case: status 1 with the one FAIL gating line on u_bank5.u_macro1.u_macro clk

The DEFs of the partition and the top are identical to those of the
working build (port_route_07 and top_route_12, layout C), and the top's
figures equal those that top_signoff_12 recorded. The main figures of the
release are listed below.

====================================  ===============  ===============
Figure                                swc_port         swc_top
====================================  ===============  ===============
Setup slack, worst (ps)               +7.4             +41.5
Hold slack, worst (ps)                +0.6             +5.4
Static IR drop                        0.20%            0.52%
Die area (um2)                        3,472            89,685
Power, workload at TT (mW)            2.92             119.1
Lines, branches                       100%, 100%       99.2%, 98.7%
Mutants at the release bars           96.7%            96.7%
Faults planted and caught             6 of 6           13 of 13
====================================  ===============  ===============

The top's line and branch coverage fell from 99.8% and 99.5% (layout B's
sign-off, before the edge counts took their offset) because the SRAM
wrappers' checks add lines and branches that run only when a check fails or
an enable is unknown, which the two-state bench never has.

``make handoff`` built the views of both levels from these layouts in the
same build folder in 7 minutes. ``make handoff-check`` then failed its
timing step on the top alone: the hand-off timing read the top with the
partition's views as written, while the top's sign-off now reads them with
their reset arcs raised, so the max-delay group came out 47 to 82 ps kinder
than sign-off at every corner, and shift mode's class of it up to 201 ps.

.. code-block:: text

   FAIL  swc_top func SS: setup group path_delay: 233.536 ps, sign-off 151.400 ps, differs by +82.136 ps
   FAIL  swc_top shift SS: class setup: 352.895 ps, sign-off 151.440 ps, differs by +201.455 ps

Commit af5e300 times the top's hand-off SDC with the raised views, which
the same-views check holds equal to those of sign-off, and changes nothing
that the layouts or sign-off read. On the same clone at af5e300, ``make``
rebuilt nothing, the top's six timing reports were made again, and ``make
handoff-check`` passed all 306 checks in 14 minutes. ``make
handoff-cases`` failed all 16 bad cases as it must, before and after.

.. code-block:: text

   PASS  swc_top func SS: setup group path_delay: 151.440 ps, sign-off 151.400 ps
   PASS  func SS: reset rst_swc_n against clk_swc setup: view less flat -42.25 to -41.61 ps over 8 copies
   PASS  func SS: reset rst_core_n against clk_core setup: view less flat -22.73 to -21.85 ps over 8 copies

CI passed on commit af5e300 from a clean clone with an empty home (13
steps, 16.2 minutes).

The hold classes that ``metrics-top`` ran give the top's hold buffers by
class, against those of release 1.3's clean build (run release_04):

========================  ===============  ===============
Class                     release 1.3      release 2.0
========================  ===============  ===============
macro inputs              722              1,105
scan                      868              1,404
partition pins            2,028            2,087
ports                     883              895
other                     134              338
all (share of cells)      4,635 (6.43%)    5,829 (8.08%)
========================  ===============  ===============

The macro inputs' rise came with the macros' clocks moving behind their
gates, and neither it nor the scan paths' 536 more was traced path by
path. ``make margins`` ran afterwards on the same clone at commit
24103d7, which adds the class of the SRAM gates' enables (run margins_05).
Not run here: ``make replica-fit`` and the correlation targets.
