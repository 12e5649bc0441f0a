Top level, crossbar channel of 24.96 um
=======================================

The top was taken again from synthesis with the clean build's partition
views (top_clean_01) and the crossbar channel widened from 20.64 to
24.96 um, which moved the north partitions and banks up by 4.32 um (die
424.22 x 207.63 um). With the netlist that had failed in the clean build,
repair on the global route now inserted 6,520 buffers (3,046 long wires,
against 13,251 and 5,578), and the router cleared the overflow.

.. code-block:: text

   [INFO RSZ-0038] Inserted 6520 buffers in 6043 nets.
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 10586.
   clock replica: u_port0 trimmed, clk_core 12.1 ps after clk_swc
   PASS  timing flat func SS     setup  +27.90 ps  hold +19.33 ps
   PASS  hold_buffers 468.86 um2 is 7.57% of 6189.82 um2, at most 10.0%

The whole sign-off, stopped once it had judged the routing, failed there:

.. code-block:: text

   FAIL  routing      5 of 10 items passed, 568 s
         fail rules/Metal_Spacing/M4: 10 ... _06337_ and inst:u_port1 at 190.111 168.723 um
         fail rules/Metal_Spacing/M6: 8 ... _06300_ and inst:u_port0 at 82.248 168.743 um

The router had ended with 38 faults of its own, all along the north
partitions' inner edge at y = 168.75 um, where their crossbar and
scoreboard pins stand. The move of 4.32 um is half an M6 track pitch
(0.064 um) away from the alignment of every earlier layout, and left an M6
track 14 nm short of the partitions' edge. Rows, M4 and M6 tracks repeat
every 8.64 um, so the channel steps to 29.28 um (top_route_07). Every other
group that had run passed: slack, electrical, clocks, sdc, lvs, ir, power,
gatesim, bench, coverage and the rest; drc and mutants had not finished.
