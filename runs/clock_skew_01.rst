.. ============================================================================
.. clock_skew_01.rst
.. clk_swc skew of releases 2.0 and 2.1 by sink class
.. ============================================================================

clk_swc skew of releases 2.0 and 2.1
====================================

The flat clock report gave clk_swc a skew through the hierarchy of
49.3 ps in release 2.0 and 61.8 ps in release 2.1 at SS (runs
top_route_12 and top_route_15), and the rise was not traced. Both layouts
were read again here, sink by sink.

1. Method
---------

Release 2.0's layouts were built again from commit efc432b in a separate
build folder (``make port-final top-final NUM_CORES=8``). Its skew came
out at 49.32 ps, as recorded. Release 2.1's are the working build's
(top_route_15). ``make clock-sinks`` writes every clk_swc sink's insertion
at SS in the functional mode, with the clock gate above each top-level
sink, and ``scripts/clock_sinks.py`` splits them by gate. For the release
2.0 build, the make call named that build and release 2.0's constraints
(``BUILD_DIR`` and ``FLAT_TOP_SDC_DIR``). The clock paths of the earliest
and latest sinks were traced buffer by buffer in a one-off timing session
on the same inputs.

2. Insertion by class
---------------------

The insertion at SS by class is listed below in ps, as minimum, mean and
maximum.

=====================================  ======  ======================  ======  ======================
Class                                  2.0     2.0 min / mean / max    2.1     2.1 min / mean / max
                                       sinks                           sinks
=====================================  ======  ======================  ======  ======================
Top registers, no clock gate           2,731   417.7 / 438.0 / 467.0   920     418.3 / 446.3 / 479.7
Top registers behind the 16 new gates  0       none                    1,813   426.9 to 455.0
Bank macros (behind their gates)       32      418.2 / 440.3 / 456.0   32      429.5 / 452.5 / 480.1
Partition registers, 8 copies          19,568  419.3 / 433.4 / 451.2   19,568  425.2 / 441.6 / 458.7
All sinks                              23,501  417.7 to 467.0          23,503  418.3 to 480.1
=====================================  ======  ======================  ======  ======================

The earliest sinks are the FIFO's read pointer registers in both layouts
(``u_cdc_fifo.read_gray[4]`` in 2.1), at 418 ps. The late end moved: the
bank macros by 12 ps on the mean and 24 ps at the maximum, the partition
registers by 8 ps on the mean, and the ungated top registers by 13 ps at
the maximum. The latest sinks of release 2.1 are ``u_bank7.u_macro1``'s
clock pin (480.1 ps) and the crossbar's tag registers beside it
(479.7 ps).

3. Cause
--------

With 1,813 registers behind 16 new gates, the tree builder saw 16 gate
clock pins in their place and built a different tree. It has one level
more on its longest branches (buffers of level 8, none in release 2.0),
and 83 leaf buffers against 109. Each bank macro's gate is joined after
the tree is built in place of the nearest leaf buffer that drives
registers (``flow/swc_top/post_cts.tcl``), so it follows the latency of
that branch. The late end is therefore a late branch of the tree, not the
macros alone.

The clock path of ``u_bank7.u_macro1`` shows it. In release 2.0 it runs
through seven buffers to the macro's gate, which it reaches at 392.9 ps,
and the macro's pin at 438.8 ps. In release 2.1 it runs through eight,
the last a level-7 buffer with 33.5 ps of wire to the gate, which it
reaches at 432.6 ps, and the pin at 480.1 ps. The crossbar's tag
registers hang on the same level-7 buffer through a leaf buffer, whose
input the wire reaches at 425.3 ps, and they clock at 479.7 ps.
The FIFO pointers' path is ten buffers long in release 2.1 and nine in
2.0, but its leaf buffer sits beside them, so they are still the earliest
sinks.

The skew of 61.8 ps stays within the limit of 100 ps, and every hold and
setup check passes at sign-off, so the tree was not changed. The rise of
clk_coreN against clk_swc at the partition pins follows the same 8 ps
move of the partition's clk_swc side, and was not traced further.

4. Not covered
--------------

Only SS in the functional mode was split. The shift mode, whose test
clock drives every tree, and the FF and TT corners were not. The tree
builder's choice of one more level was read from the result, not from its
log.
