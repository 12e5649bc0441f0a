Release 1.0, sign-off from a clean checkout
===========================================

Release 1.0 was built and signed off from a clean clone of commit 8e151ac
into an empty build folder, with ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--release``, followed by ``make handoff`` and ``make
handoff-check``. The release bars bind the design's own testbench alone
(the partition's own bench does not count there), and nothing may be open.

Both levels reached SIGNOFF PASS at the release bars, and every project
check of ``make signoff`` passed on the same layouts. Both routed DEFs are
byte-identical to those of port_route_06 and top_route_09 in the working
build. The sign-off and its checks took 38 minutes.

.. code-block:: text

   SIGNOFF PASS swc_port: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS swc_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   PASS  timing flat func SS ... shift TT
   PASS  clocks partition and flat, func and shift, SS FF TT
   PASS  utilization 62.30% of the core against 62.0%, 63.37% with 2 rows fewer, 61.26% with 2 more
   PASS  hold_buffers 83.02 um2 is 4.14% of 2004.31 um2, at most 8.0%
   PASS  hold_buffers 407.58 um2 is 6.78% of 6008.32 um2, at most 10.0%
   SCAN PASS swc_top: 56 of 56 chains pass, 27403 scan flops, all on chains, 27403 marked flops checked in order

The lock check is not applicable in a clone outside the project's own
place, because the locked limits it compares against are not beside it;
the limits in ``signoff/`` are the locked copies, unedited, and the lock
check passed in the working tree's runs (port_signoff_06, top_signoff_09).

The main figures of the release are listed below.

====================================  ===============  ===============
Figure                                swc_port         swc_top
====================================  ===============  ===============
Setup slack, worst (ps)               +3.1             +68.1
Hold slack, worst (ps)                +3.0             +7.2
Die area (um2)                        3,472            89,685
Mutants at the release bars           93.3%            96.7%
Line and branch coverage              100%, 100%       99.8%, 99.7%
====================================  ===============  ===============

At the release bars the partition's mutants are judged on the top's
testbench alone, which leaves two survivors: mutant 4 (a bit of the AGU's
strip reset value) and mutant 11 (``u_rob.alloc_index_q[1]`` stuck at 1),
which the partition's own testbench kills when it drives the crossbar side.
The top keeps mutant 15 (the FIFO read count's bit 3). Every mutant score
passes its bar.

``make handoff`` then built the views of both levels in the same build
folder, and ``make handoff-check`` held them to the signed-off runs. The
constraints, the partition views, the pins and the view timing passed, and
two checks failed, both listed open in the README:

.. code-block:: text

   PASS  swc_top func SS: class setup: 68.127 ps, sign-off 68.127 ps   (one of 180 figures)
   PASS  swc_port_fast.lib: 22431 lines as in .../port_final_views/swc_port_fast.lib
   PASS  swc_top: 1926 pins, 2176 rectangles on M4 M5 M7 as in the DEF, size 424.224 x 211.41 um
   PASS  clk_coreN early against clk_swc at the block pins: margin 14.82 ps (partition FF), stated 5 ps
   FAIL  clk_coreN late against clk_swc at the block pins: margin 3.26 ps (flat FF), stated 5 ps is over the margin
   FAIL  .../swc_top.gds: layer 31/0 is neither in the layer map nor in a source library, and holds exactly the 8 placement regions

The skew failure is new with top_route_09, whose replicas put clk_coreN up
to 17.5 ps after clk_swc at the partition pins, so flat timing leaves 3.3 ps
of clk_swc to clk_core hold at FF against a late clk_coreN. The GDS failure
is the regions layer of the flow's merged GDS, which is handed over as
signed off.

