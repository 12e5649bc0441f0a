Both levels, make signoff from a clean checkout
===============================================

``make signoff NUM_CORES=6`` in a fresh clone of commit f9581b8 with an
empty build folder: both levels from synthesis to GDS, the whole sign-off
of the partition and then of the top, and the project's own checks. It
passed in 38 minutes, while the CI run of the same commit went on beside it:

.. code-block:: text

   SIGNOFF PASS swc_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS swc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SCAN PASS swc_top: 56 of 56 chains pass, 27344 scan flops, all on chains

Flat timing, the clock report, the layout figures of both levels and both
scan shift runs passed. The routed DEF of each level is byte for byte that
of port_route_05 and top_route_08. The lock group reads not applicable in a
clone, which has no locked limits beside it; the working tree's runs
(port_signoff_05, top_signoff_08) passed it.

CI (``.ci/run`` with an empty HOME, on a clean clone of the same commit):
10 passed, 0 failed, in 14 minutes.
