Release 1.1, sign-off from a clean checkout
===========================================

Release 1.1 was built and signed off from a clean clone of commit f9f3716
into an empty build folder, with ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--release``, followed by ``make handoff``, ``make
handoff-check`` and ``make handoff-cases``. The clone stood beside the
project's locked limits, so the lock group ran at both levels. The release
bars bind the design's own testbench alone, and nothing may be open.

Against release 1.0 the release carries the partition's hold margin on the
clk_swc to clk_core crossing (run port_route_07), the cleaned merged GDS
and the five-round replica trim (run top_route_10), the pointer trials of
the top's conflicts run (run bench_rob_01) and the kept proofs of the two
surviving mutants (run mutant_proofs_01). The RTL is that of release 1.0.

Both levels reached SIGNOFF PASS at the release bars, and every project
check of ``make signoff`` passed on the same layouts. Both routed DEFs are
byte-identical to those of port_route_07 and top_route_10 in the working
build, and the record group found every figure equal to those recorded by
port_signoff_07 and top_signoff_10. The sign-off and its checks took 38
minutes (2,295 s).

.. code-block:: text

   SIGNOFF PASS swc_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS swc_top: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  timing flat func SS ... shift TT           (setup +9.35 ps, hold +5.51 ps)
   PASS  clocks partition and flat, func and shift, SS FF TT
   PASS  utilization 62.36% of the core against 62.0%, 63.44% with 2 rows fewer, 61.32% with 2 more
   PASS  hold_buffers 89.46 um2 is 4.46% of 2006.35 um2, at most 8.0%
   PASS  hold_buffers 468.13 um2 is 7.63% of 6132.70 um2, at most 10.0%
   SCAN PASS swc_top: 56 of 56 chains pass, 27403 scan flops, all on chains, 27403 marked flops checked in order

The main figures of the release are listed below.

====================================  ===============  ===============
Figure                                swc_port         swc_top
====================================  ===============  ===============
Setup slack, worst (ps)               +7.4             +58.0
Hold slack, worst (ps)                +0.6             +6.0
Die area (um2)                        3,472            89,685
Mutants at the release bars           96.7%            96.7%
Line and branch coverage              100%, 100%       99.8%, 99.7%
====================================  ===============  ===============

At the release bars the partition's mutants are judged on the top's
testbench alone. Its pointer trials now catch mutant 11, which survived
release 1.0, and the one survivor is mutant 4 (a bit of the AGU's strip
reset value). The top keeps mutant 15 (the FIFO read count's bit 3). Both
survivors have kept proofs that they change no output under the
interface's rules (run mutant_proofs_01), which the sign-off does not read.
Every mutant score passes its bar.

``make handoff`` then built the views of both levels in the same build
folder, and ``make handoff-check`` held them to the signed-off runs. Every
check passed, the skew and GDS checks among them, which had failed on
release 1.0. ``make handoff-cases`` failed all 14 bad cases as it must.
The hand-off and its checks took 28 minutes (1,678 s).

.. code-block:: text

   PASS  swc_top func FF: hold group clk_swc: 6.001 ps, sign-off 6.000 ps   (one of the timing figures)
   PASS  clk_coreN early against clk_swc at the block pins: margin 15.22 ps (partition FF), stated 5 ps
   PASS  clk_coreN late against clk_swc at the block pins: margin 14.29 ps (partition FF), stated 5 ps
   PASS  40 layers, each in the layer map or a source library; mapped: BOUNDARY DIEAREA GATE M1 ...
   PASS  288 cells with the geometry and placements of 6_final.gds on every layer of the kit;
         left out: 31/0 (8 shapes)
   handoff-check exit 0
   PASS  case tight_hold   (the last of 14)

The flat clk_swc to clk_core hold at FF against a late clk_coreN is now
18.5 ps (3.3 ps in release 1.0), and the late side is bound by the
partition's own 14.3 ps. The table of crossing margins is in
*Cliffrose-SWC: Integration Notes*, section 1.1. The partition's reset
pins still read 87 to 163 ps better on its view than flat, as a note that
the check does not judge.

Not run in this release: the flow's ``make lvs`` (it fails as installed),
``make corr-port`` and ``make corr-top`` (listed misses and open items of
the README), and the Murphi models (``make model``), whose RTL is that of
release 1.0.
