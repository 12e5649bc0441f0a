.. ============================================================================
.. release_03.rst
.. Release 1.2, sign-off from a clean checkout
.. ============================================================================

Release 1.2, sign-off from a clean checkout
===========================================

Release 1.2 was built and signed off from a clean clone of commit 7579fe5
into an empty build folder, with ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--release``, followed by ``make handoff``, ``make
handoff-check`` and ``make handoff-cases``. The clone stood beside the
project's locked limits, so the lock group ran at both levels. The release
bars bind the design's own testbench alone, and nothing may be open.

Against release 1.1 the release carries the top's replica fit and
shift-mode hold at the global route, and the routed repair that adds cells
only where a hold end misses (runs timer_corr_02 and top_route_11). The
partition's layout and the RTL are those of release 1.1.

Both levels reached SIGNOFF PASS at the release bars, and every project
check of ``make signoff`` passed on the same layouts. Both routed DEFs are
byte-identical to those of port_route_07 and top_route_11 in the working
build, and the top's sign-off figures equal those of top_signoff_11 (the
simulation's run time aside). The sign-off and its checks took 40 minutes
(2,379 s).

.. code-block:: text

   SIGNOFF PASS swc_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS swc_top: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  timing flat func SS ... shift TT           (setup +9.35 ps, hold +5.49 ps)
   PASS  clocks partition and flat, func and shift, SS FF TT
   PASS  utilization 62.36% of the core against 62.0%, 63.44% with 2 rows fewer, 61.32% with 2 more
   PASS  hold_buffers 89.46 um2 is 4.46% of 2006.35 um2, at most 8.0%
   PASS  hold_buffers 392.23 um2 is 6.43% of 6099.69 um2, at most 10.0%
   SCAN PASS swc_top: 56 of 56 chains pass, 27403 scan flops, all on chains, 27403 marked flops checked in order

``make replica-fit``, which came after the release commit, was run on the
release build's logs and passed, with the same table as on top_route_11.

The main figures of the release are listed below.

====================================  ===============  ===============
Figure                                swc_port         swc_top
====================================  ===============  ===============
Setup slack, worst (ps)               +7.4             +57.0
Hold slack, worst (ps)                +0.6             +5.0
Static IR drop                        0.20%            1.33%
Die area (um2)                        3,472            89,685
Mutants at the release bars           96.7%            96.7%
Line and branch coverage              100%, 100%       99.8%, 99.7%
====================================  ===============  ===============

``make handoff`` then built the views of both levels in the same build
folder, and ``make handoff-check`` held them to the signed-off runs. Every
check passed, and ``make handoff-cases`` failed all 14 bad cases as it
must. The hand-off and its checks took 32 minutes (1,909 s).

.. code-block:: text

   PASS  swc_top func FF: hold group clk_swc: 5.041 ps, sign-off 5.000 ps   (one of the timing figures)
   PASS  clk_coreN early against clk_swc at the block pins: margin 15.22 ps (partition FF), stated 5 ps
   PASS  clk_coreN late against clk_swc at the block pins: margin 14.29 ps (partition FF), stated 5 ps
   PASS  291 cells with the geometry and placements of 6_final.gds on every layer of the kit;
         left out: 31/0 (8 shapes)
   handoff-check exit 0
   PASS  case tight_hold   (the last of 14)

The crossing margins at the block pins are those of release 1.1, since the
partition binds both sides. The top's own rows moved with its layout: at
FF the clk_core to clk_swc hold between the partition pins and the top's
registers is +47.0 ps (+44.3 in release 1.1), and the flat clk_swc to
clk_core hold is +21.2 ps (+18.5). The table is in *Cliffrose-SWC:
Integration Notes*, section 1.1. The partition's reset pins read 87 to
163 ps better on its view than flat, as a note that the check does not
judge.

Not run in this release: the flow's ``make lvs`` (it fails as installed),
``make corr-port`` and ``make corr-top`` (listed misses and open items of
the README), and the Murphi models (``make model``), whose RTL is that of
release 1.0.
