.. ============================================================================
.. top_signoff_11.rst
.. Whole sign-off of top_route_11 in the working build
.. ============================================================================

Top, whole sign-off of top_route_11
===================================

The whole sign-off of the top ran on top_route_11 in the working build
(``signoff run signoff/swc_top.toml -j 12``, 22.5 min, no ``--record``).
Every group passed except levels. That group read the partition's run of
port_signoff_07, which had failed its faults group before the inter-clock
patch was refitted. The partition's layout is unchanged since then. The
release run settles the levels group.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       8 of 8 items passed
   FAIL  levels       0 of 1 items passed
           fail swc_port: build/signoff/swc_port/report.json says FAIL
   SIGNOFF FAIL swc_top (not signed off): 30 passed; failed: levels

The main figures are listed below.

====================================  ===============  ===============
Figure                                top_signoff_10   top_signoff_11
====================================  ===============  ===============
Setup slack, worst (ps)               +58.0            +57.0
Hold slack, worst (ps)                +6.0             +5.0
Hold slack, shift mode, FF (ps)       +6.0             +5.0
Static IR drop                        1.19%            1.33%
Clock skew at registers               44 ps            46 ps
Power, workload                       192.4 mW         192.6 mW
Placed cells                          48,385           47,252
Mutants, all and control              96.7%, 100%      96.7%, 100%
====================================  ===============  ===============

The worst hold, +5.04 ps at FF, is the same in both modes and 1.0 ps
thinner than on top_route_10. The routed stage no longer pads ends that
already meet the hold margin (run timer_corr_02); whether that or another
change of the layout moved this end was not traced.
