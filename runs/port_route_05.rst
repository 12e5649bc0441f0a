Port partition, outline at 62% and metal under the unread pins
===============================================================

The outline goal of the specification (at most 3,485 um2) asks for the
outline at which the routed cells of the frozen design fill 62% of the
core. The height was cut by one row pair, from 34.56 to 34.02 um (118 rows),
and the width kept at 102.06 um (specification, section 8.1). The same run
adds a special wire of the pin's own shape under each input pin that has no
load in the block, in ``flow/swc_port/pins.tcl``.

The 24 pins were the unused descriptor bits ``core_desc[45:22]``. The router
draws nothing to a pin whose net has no other terminal, so the partition's
GDS held their pin shapes (M5, datatype 251) with no drawn M5 beneath.
Counted in the GDS with KLayout (pin shapes minus merged drawn M5):

.. code-block:: text

   port_route_04:  pins 327 past drawn 24
   port_route_05:  pins 327 past drawn 0

The abstract LEF already blocks the whole of M5 with one obstruction, so the
new wires do not change what the top sees; the pins are unchanged.

The denser block was judged at global route first and then taken to GDS.
Global route left one track of overflow on one gcell edge, and the detailed
route ended with no violation.

==========================================  ===============  ===============
Figure                                      port_route_04    port_route_05
==========================================  ===============  ===============
Outline (um)                                102.06 x 34.56   102.06 x 34.02
Outline area (um2)                          3,527            3,472
Routed utilization, taps counted            61.19%           62.31%
Cells, logic (area um2)                     2,002            1,991
Hold buffers after the tree                 841 + 145        797 + 143
Output delay buffers after global route     101              58
Hold buffers, share of cell area            4.44%            4.15%
Global route overflow (tracks)              0                1
Router violations                           0                0
Flow, setup at SS (ps)                      -28.1            -24.6
Flow, hold at FF (ps)                       -8.3             -10.7
Sign-off setup, worst (ps)                  +3.7             +3.1
Sign-off hold, worst (ps)                   +3.1             +3.9
==========================================  ===============  ===============

The flow's final report still reads the outputs failing (setup -24.6 ps at
SS, TNS -589 ps; hold -10.7 ps at FF), because it reads them with the clock
derates, while sign-off passes them (port_signoff_05). The cause of the gap
between the two timers was not studied in this run and stays open.

The routed utilization check now fails a looser outline: the old outline
reads 61.19% against 62.23% one row pair smaller and fails, the new one
reads 62.31% against 63.38% and 61.27% and passes.
