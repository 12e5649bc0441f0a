.. ============================================================================
.. port_signoff_08.rst
.. Partition sign-off on the RTL and testbench of release 2.2
.. ============================================================================

Partition, whole sign-off of port_route_07 for release 2.2
==========================================================

The partition's layout is release 1.3's (port_route_07), rebuilt from
scratch in the working build. Its sign-off was run again because the
top's RTL and testbench, which the partition's bench runs and which
design.json lists for both levels, changed (``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record``, first step). Every group passed.

.. code-block:: text

   PASS  bench        16 of 16 items passed
           note: the runs took 77 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed           (lines 99.5%, branches 99.3%)
   PASS  mutants      2 of 2 items passed           (all 96.7%, control 100%)
           note: survivor 4 (all): rtl/swc_agu.sv:93: bit 1 of a constant inverted ... u_agu.strip_q
   PASS  faults       6 of 6 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS swc_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record

The layout's figures equal port_signoff_07's: setup +7.4 ps at SS, hold
+0.6 ps (shift, FF), IR drop 0.20%, cell area 1,992.5 um2. The workload
figure moved from 7940 to 7939 reads per kcycle with its window of
100,000 cycles, and the partition's power on that workload from 2.92 to
2.97 mW.
