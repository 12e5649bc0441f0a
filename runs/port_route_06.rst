Partition, layout with the output checks read as sign-off reads them
====================================================================

The partition was laid out again from the floorplan, on the same RTL and
outline as port_route_05 (102.06 x 34.02 um), after two changes to the
flow. The output hook after global route now reads the output checks as
sign-off does, with every derate in place and with the reference register's
clock taken on the data's own side (run timer_corr_01), so it no longer
rests on an offset measured on one layout. The stitcher also writes the
whole order of each scan chain beside the chain record (run scan_order_01),
which changed no placement.

The hook placed 55 output delay buffers where port_route_05 had 58. The
router ended with no violation, and the final report, read as sign-off
reads it, agrees with sign-off within 2 ps:

.. code-block:: text

   output hold: 55 delay buffers
   [INFO DRT-0199]   Number of violations = 0.
   corner slow read as sign-off setup 1.03 hold 14.91 outputs setup 1.03 xb_req_addr[0] ...
   corner fast read as sign-off setup 83.30 hold 5.92 outputs setup 83.30 xb_req_bank[0] hold 5.92 xb_req_tag[0]

The figures against port_route_05 are listed below. Sign-off's figures
come from run port_signoff_06.

==========================================  ===============  ===============
Figure                                      port_route_05    port_route_06
==========================================  ===============  ===============
Output delay buffers                        58               55
Flow's final report, SS setup (ps)          -24.6            +1.0 as sign-off reads
Sign-off setup, SS (ps)                     +3.1             +3.1
Sign-off hold, worst (ps)                   +3.9             +3.0 (shift, FF)
Routed utilization                          62.31%           62.30%
Hold buffers, share of cell area            4.15%            4.14%
Router violations                           0                0
==========================================  ===============  ===============

The thinnest setup path is still a crossbar output at SS (+3.1 ps at
sign-off). Sign-off reads the output reference on the data's own side,
which is the kinder of the two readings (run timer_corr_01). Read at the
midway arrival, the same output would be about 15.6 ps short at SS, which
is listed as an open item.
