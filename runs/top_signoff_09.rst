Top, whole sign-off of top_route_09
===================================

The whole sign-off of the top ran with ``--record`` on top_route_09, with
the partition's run port_signoff_06 beside it. Every group passed except
levels, which failed only because the partition's run had failed its faults
group at the time (two fault patches no longer applied to the changed
models and RTL). The faults were refitted, and the release run of both
levels (run release_01) settles the levels group.

.. code-block:: text

   PASS  bench        25 of 25 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 15 (all): rtl/swc_cdc_fifo.sv:33: u_axi_rd.fifo_read_count[3] stuck at 0
   PASS  goals        3 of 3 items passed
   PASS  faults       8 of 8 items passed
   FAIL  levels       0 of 1 items passed
           fail swc_port: build/signoff/swc_port/report.json says FAIL

The main figures are listed below.

====================================  ===============  ===============
Figure                                top_signoff_08   top_signoff_09
====================================  ===============  ===============
Setup slack, worst (ps)               +48.5            +68.1
Hold slack, worst (ps)                +6.1             +7.2
Static IR drop                        1.76%            1.35%
Clock skew at registers               45 ps            61 ps
Power, workload                       192.5 mW         192.4 mW
Mutants, all and control              96.7%, 90%       96.7%, 100%
Sustained and peak reads              7939, 9 (rows)   7940, 8 (READ_PEAK)
Synthesized cells                     21,358           21,579
====================================  ===============  ===============

Mutants 104 and 106 are now caught by the address and return channel hold
checks of the testbench. Mutant 15 survives (see the README's open items).
