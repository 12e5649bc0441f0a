.. ============================================================================
.. signoff_record_01.rst
.. Whole sign-off of both levels with --record on the layouts of release 1.2
.. ============================================================================

Sign-off with --record on port_route_07 and top_route_11
=========================================================

The whole sign-off of the partition and then of the top ran in the working
build with ``--record`` (``signoff run signoff/swc_port.toml --record -j
10``, then the same for ``swc_top``), on the layouts of release 1.2, whose
DEFs are identical to those of the release run release_03. Both levels
passed. The partition's run also replaces the working build's verdict of
port_signoff_07, whose faults group had failed before the inter-clock
patch was refitted, so the top's levels group passed here.

.. code-block:: text

   SIGNOFF PASS swc_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS swc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The record group writes ``runs/signoff.csv`` in place of checking it, so it
is not applicable in these runs. The partition's figures equal those that
release 1.1 recorded. The top's figures that changed are listed below.

====================================  ===============  ===============
Figure                                release 1.1      this run
====================================  ===============  ===============
Cell area (um2)                       5,832.32         5,799.31
Setup slack, worst (ns)               0.057956         0.056998
Hold slack, worst (ns)                0.006001         0.005041
Power, workload (mW)                  192.425          192.613
Wire length (um)                      623,804          628,793
====================================  ===============  ===============
