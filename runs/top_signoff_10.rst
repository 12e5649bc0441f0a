Top, whole sign-off of top_route_10
===================================

The whole sign-off of the top ran with ``--record`` on top_route_10, after
port_signoff_07 in the same ``make signoff``. Every group passed except
levels, which failed only because the partition's run had failed its faults
group (run port_signoff_07). DRC and LVS ran on the merged GDS as cleaned
by ``final_gds.py``, with no layer outside the kit and no doubled library
cell, and passed. The release run settles the levels group.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 15 (all): rtl/swc_cdc_fifo.sv:33: u_axi_rd.fifo_read_count[3] stuck at 0
   PASS  faults       8 of 8 items passed
   FAIL  levels       0 of 1 items passed
           fail swc_port: build/signoff/swc_port/report.json says FAIL
   SIGNOFF FAIL swc_top (not signed off): 29 passed; failed: levels

The main figures are listed below.

====================================  ===============  ===============
Figure                                top_signoff_09   top_signoff_10
====================================  ===============  ===============
Setup slack, worst (ps)               +68.1            +58.0
Hold slack, worst (ps)                +7.2             +6.0
Static IR drop                        1.35%            1.19%
Clock skew at registers               61 ps            44 ps
Power, workload                       192.4 mW         192.4 mW
Mutants, all and control              96.7%, 100%      96.7%, 100%
Sustained and peak reads              7940, 8          7940, 8
Synthesized cells                     21,579           21,555
====================================  ===============  ===============
