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
