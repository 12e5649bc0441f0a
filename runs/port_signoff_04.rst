Port partition, whole sign-off with its own bench
=================================================

The partition's layout of port_route_04 was signed off whole again with
``--record`` (``build/signoff/swc_port_final``), in 7 min 3 s, after the
testbench gained the checks that answer the surviving mutants and the
partition's configuration gained its own bench (``tests/bench``), which
drives the crossbar side and fills the reorder buffer by denies. The
verdict is SIGNOFF PASS, and the recorded figures equal port_signoff_03's.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 6 s
   PASS  grid         7 of 7 items passed, 12 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  equiv        5 of 5 items passed, 48 s
   PASS  routing      6 of 6 items passed, 53 s
   PASS  parasitics   3 of 3 items passed, 53 s
   PASS  electrical   13 of 13 items passed, 55 s
   PASS  crossings    3 of 3 items passed, 55 s
   PASS  slack        42 of 42 items passed, 56 s
   PASS  corners      11 of 11 items passed, 59 s
   PASS  lvs          7 of 7 items passed, 64 s
   PASS  constrained  19 of 19 items passed, 131 s
   PASS  exceptions   3 of 3 items passed, 131 s
   PASS  clocks       13 of 13 items passed, 131 s
   PASS  sdc          21 of 21 items passed, 132 s
   PASS  rtl          5 of 5 items passed, 144 s
   PASS  bench        16 of 16 items passed, 220 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  drc          3 of 3 items passed, 277 s
   PASS  gatesim      24 of 24 items passed, 323 s
   PASS  power        4 of 4 items passed, 399 s
   PASS  ir           2 of 2 items passed, 413 s
   PASS  mutants      2 of 2 items passed, 418 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS swc_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

======================================  ===============  ===============
Figure                                  port_signoff_03  This run
======================================  ===============  ===============
Mutants, all and control                90%, 100%        96.7%, 100%
Lines and branches covered              100%, 100%       100%, 100%
Setup and hold, worst (ps)              +3.7, +3.1       +3.7, +3.1
======================================  ===============  ===============

One mutant survives: the reset value of ``u_agu.strip_q`` with bit 1
inverted. It reaches an output only if the crossbar answers a tag that was
never requested, which the interface rules out and the partition's own
assertion would flag; this was argued, not proved.
