Top level, buffered ports and core ports counted from the partition pin
=======================================================================

Flat timing of top_route_02 (the partitions' routed netlists and parasitics
linked into the top) missed setup at SS by 269 ps on 1,148 endpoints, all
from a core input into ``u_portN.u_align.core_data``. At the top the
partitions are timing views, so ``at_mean_arrival clk_coreN`` found no
register and counted the core ports from the ideal edge. The flow then
padded every core input with about 700 ps of hold delay against the
partitions' inner registers, which arrive some 480 ps after that edge at
SS. The core ports and the clk_coreN chain ends now count from the arrival
at the partition's clk_core pin where the partition is a view, and from
the registers' mean where the design is read flat. The clk_noc and hclk
chain ends are bounded on their own clocks instead of clk_swc.

The pin strips grow from 2.16 to 4.32 um and hold 12 rows, in which every
port gets a buffer (1,414 had none, since DONT_BUFFER_PORTS was set). The
clk_coreN matching buffers give way to replicas of the clk_swc path, and
shift-mode hold is repaired after the tree and on the global route.

.. code-block:: text

   PASS  timing flat func SS     setup  +27.90 ps  hold +12.05 ps
   PASS  timing flat func FF     setup +261.80 ps  hold  +4.03 ps
   PASS  timing flat func TT     setup +179.82 ps  hold  +7.95 ps
   PASS  electrical  (port buffers) ; PASS slack ; PASS clocks
   FAIL  sdc  output_delay/shift: c0_area_ready[0] ... [0.108, 2.158] ns against the mean clock arrival

Hold buffers after the tree fell from 4,618 to 2,694. The shift constraints
had been given the same partition-pin reference for the core ports; sign-off
reads that as a minimum output delay of +108 ps against the test clock's
mean, easier than the specification's -50 ps, so shift keeps the mean.
The clock report read clk_coreN 9 to 30 ps after clk_swc at the partition
pins, over 25 ps at FF and TT in five copies, because the replicas were
fitted on global-route parasitics.
