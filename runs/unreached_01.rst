.. ============================================================================
.. unreached_01.rst
.. Proof of the scoreboard's unreached arm
.. ============================================================================

Scoreboard's unreached dropped-fetch arm
========================================

Since ECO 1 no run reaches the else arm of
``refilled = position_held[p] ? QUEUED : EMPTY;`` in
``rtl/swc_scoreboard.sv`` (line 355), which empties a FILLING column that
the refill path dropped when its port holds no position. ECO 1 empties
every column of a port at its reset, so the arm should be dead, but no
proof had been made.

1. Proof
--------

``tests/formal/unreached_miter.sv`` holds the scoreboard on one clock with
every input free after a reset on the first three edges, the refill side
included, and scan_en at 0. Its claim is that no FILLING column of a port
without a position meets a dropped fetch (fill_active, fill_start and
fill_done low). The invariant that closes the induction is that every
column that is not EMPTY belongs to a port holding a position, and that a
valid candidate names one slot at most.

.. code-block:: text

   make unreached-proof
   PASS  unreached prove: proved in 4 s
   PASS  unreached reach: every cover reached in 92 s
   PASS  unreached reset_kept: counterexample as expected in 7 s
   proof: 3 of 3 as expected

The reach run shows, for every port and slot, a FILLING column meeting a
dropped fetch and a FILLING column meeting its port's reset. The bad case
(``tests/formal/unreached_mutant.patch``) keeps a FILLING column through
its port's reset, and the claim fails at step 19.

2. Coverage
-----------

The arm stays in the RTL, since removing it would change the netlist of
release 2.1. The top's sign-off configuration leaves it out of coverage
with the proof as its reason. The exclusion matches a line, so it leaves
out both arms of the condition, the covered then arm too.

.. code-block:: text

   signoff run signoff/swc_top.toml --only coverage --out build/signoff/cov_excl
   PASS  coverage     4 of 4 items passed, 106 s
         note: 2 of 603 points left out, in swc_scoreboard: ...
         note: branches: 98.7% by the design's own bench alone, which is what binds at a release

An exclusion whose text named the report's arm kind as well matched no
point, and the coverage group failed on it, as an exclusion that matches
nothing must.
