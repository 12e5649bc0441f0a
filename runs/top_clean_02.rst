Both levels from a clean checkout
=================================

``make signoff NUM_CORES=8`` was run in a fresh clone at commit d6362c2
with an empty build folder. It built the partition and the top to GDS,
signed off both whole and ran the project's own checks, in 27 min 52 s,
and every step passed:

.. code-block:: text

   SIGNOFF PASS swc_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS swc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  timing flat shift TT
   PASS  clocks flat shift TT
   PASS  hold_buffers 486.16 um2 is 7.98% of 6088.90 um2, at most 10.0%
   SCAN PASS swc_top: 56 of 56 chains pass, 27344 scan flops, all on chains

The top's final DEF is byte for byte that of top_route_07, which had been
built with ten threads against the eight here. lock reads N/A in a clone
without the specification's lock folder beside it.
