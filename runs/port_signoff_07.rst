Partition, whole sign-off of port_route_07
==========================================

The whole sign-off of the partition ran with ``--record`` on port_route_07
(``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, 37 minutes for both
levels and the project's checks). Every group passed except faults. The
fault that removes the inter-clock uncertainty no longer applied, because
the constraints had gained the layout's hold margin beside the lines it
removes. The patch was refitted to remove both, and the faults group then
passed alone (``signoff run signoff/swc_port.toml --only faults``).

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 4 (all): rtl/swc_agu.sv:93: bit 1 of a constant inverted ... u_agu.strip_q
   ERROR faults       5 of 6 items passed
           error interclock_removed: patch exited with 1: 1 out of 1 hunk ignored
   SIGNOFF FAIL swc_port (not signed off): 27 passed; failed: faults
   PASS  faults       6 of 6 items passed                       (refitted patch, alone)

The main figures are listed below.

====================================  ===============  ===============
Figure                                port_signoff_06  port_signoff_07
====================================  ===============  ===============
Setup slack, worst (ps)               +3.1             +7.4
Hold slack, worst (ps)                +3.0             +0.6
Static IR drop                        0.17%            0.20%
Mutants, all and control              96.7%, 100%      96.7%, 100%
Cell area (um2)                       1,990            1,992
====================================  ===============  ===============

The worst hold is the shift-mode output sb_port_reset at FF (run
port_route_07).
