Both levels from a clean checkout, first try
============================================

``make signoff NUM_CORES=8`` was run in a fresh clone at commit 0e2af3c
with an empty build folder. The partition came out byte for byte as
port_route_04 (same final DEF). Its views after the tree, which the top's
synthesis and placement read, differed in the last digits from the ones in
the working build, which had been written before the partition's last
rebuild, so the top's netlist differed too. The top then stopped in the
global route after 6 min 47 s:

.. code-block:: text

   [INFO RSZ-0037] Found 5578 long wires.
   [INFO RSZ-0038] Inserted 13251 buffers in 12261 nets.
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 62891.
   [ERROR GRT-0232] Routing congestion too high.

The working build's netlist had needed 6,685 buffers there and left an
overflow of 9,516, which the router cleared. The congestion report put
nearly every overflowed edge in the crossbar channel's centre (x 150 to
250 um, y 70 to 120 um), on horizontal layers. The top routed with no
margin to spare in that channel, so the channel goes from 20.64 to
24.96 um (top_route_06), and the working build now reads the clean
build's partition views.

Nothing else of this run was judged: the sign-off and the project's own
checks did not start.
