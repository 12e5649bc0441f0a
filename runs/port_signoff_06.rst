Partition, whole sign-off of port_route_06
==========================================

The whole sign-off of the partition ran with ``--record`` on port_route_06.
Every group passed except faults. Two of its fault patches, written before
the AXI reset contract changed the message model, no longer applied, and
the faults group counts a fault that cannot be planted as not caught. They
were refitted (run faults_02), and the release run of both levels (run
release_01) repeats the partition's sign-off with them.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL swc_port (not signed off): 27 passed; failed: faults

The figures are setup +3.1 ps at SS, hold +3.0 ps (shift, FF), static IR
drop 0.17%, routed utilization 62.30%, and mutants 96.7% of all and 100% of
control logic, with the AGU reset-value survivor still open.
