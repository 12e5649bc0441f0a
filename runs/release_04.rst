.. ============================================================================
.. release_04.rst
.. Release 1.3, sign-off from a clean checkout
.. ============================================================================

Release 1.3, sign-off from a clean checkout
===========================================

Release 1.3 is release 1.2 with functional ECO 1 made on the routed top
(run eco1_01). A clean clone of commit 182f953 beside the project's locked
limits was built into an empty build folder with ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--release``, and ``make handoff`` followed. The
partition, the top and the ECO were each built and signed off there. The
clone was then advanced to commit 1b7c4d6, which adds one bench case
(``retire_move_filling``) to the ECO's bench patch and the ECO's power as
this build recorded it. No input of the layouts changed, and ``make``
rebuilt only the patched copy. The ECO's sign-off at the release bars and
its failing case were run again there, and ``make handoff-check`` and
``make handoff-cases`` held the views of the same build.

.. code-block:: text

   182f953  SIGNOFF PASS swc_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   182f953  SIGNOFF PASS swc_top: 31 passed; not applicable: frozen, antenna, rebuilt
   182f953  SIGNOFF FAIL swc_top_eco1 (not signed off): 31 passed; failed: record
            fail power_mw: 192.62, recorded as 169.22 (within 3.38)
   1b7c4d6  SIGNOFF PASS swc_top_eco1: 32 passed; not applicable: antenna, rebuilt
   1b7c4d6  PASS  release_rtl: fails on the retired picture
            PASS  eco_rtl: passes
            PASS  release_netlist: fails on the retired picture
            PASS  eco_netlist: passes

The ECO's first sign-off failed only its record check. Its recorded power
(run eco1_signoff_01) came from the working build, where the partition's
sign-off run was older than its rewritten GDS, so the partitions' power was
missing from the figure. ``signoff run --record --only power`` in this
build wrote 192.6 mW, which commit 1b7c4d6 carries, and the ECO then passed
every group.

Every own check of ``make signoff`` passed on the released layouts and on
the ECO's (flat timing +9.35 / +5.49 ps on both tops, clock report, layout
figures, scan shift with order, hold classes 4.46%, 6.43% and 6.41%). The
DEFs of the partition, the released top and the ECO are identical to those
of the working build (port_route_07, top_route_11 and eco1_01). The
sign-off and its checks took 61 minutes at commit 182f953, and the ECO's
sign-off 13 minutes at 1b7c4d6.

The main figures of the release are listed below.

====================================  ===============  ===============  ===============
Figure                                swc_port         swc_top          swc_top_eco1
====================================  ===============  ===============  ===============
Setup slack, worst (ps)               +7.4             +57.0            +57.0
Hold slack, worst (ps)                +0.6             +5.0             +5.0
Static IR drop                        0.20%            1.33%            1.33%
Die area (um2)                        3,472            89,685           89,685
Power, workload (mW)                                   192.6            192.6
Mutants at the release bars           96.7%            96.7%            96.7%
Frozen against top_route_11                                             7 of 7 items
Cells added, removed, moved                                             396, 152, 0
====================================  ===============  ===============  ===============

``make handoff`` built the views of both levels from the ECO's layout in
the same build folder, with the reset arcs raised (run handoff_04), in 9
minutes. ``make handoff-check`` then held them to the signed-off runs
(303 checks, none failing, 38 minutes), and ``make handoff-cases`` failed
all 16 bad cases as it must.

.. code-block:: text

   PASS  func SS: reset rst_core_n against clk_core setup: view less flat -22.12 to -21.89 ps over 8 copies
   PASS  func SS: reset rst_swc_n against clk_swc setup: view less flat -42.71 to -41.63 ps over 8 copies
   PASS  func SS: port rst_core4_n against clk_swc setup: 875.02 ps on the view, 944.92 ps flat, view less flat -69.90 ps (limit 5.0 ps)
   PASS  clk_coreN early against clk_swc at the block pins: margin 15.22 ps (partition FF), stated 5 ps
   PASS  clk_coreN late against clk_swc at the block pins: margin 14.29 ps (partition FF), stated 5 ps
   PASS  case kind_port_reset
   PASS  case kind_top_reset

Not run here: ``make replica-fit``, ``make margins`` and the correlation
targets, whose inputs are the released top's and unchanged since release
1.2 (runs release_03, margins_04 and timer_corr_02).
