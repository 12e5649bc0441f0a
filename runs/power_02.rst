.. ============================================================================
.. power_02.rst
.. Power split of the gated top against release 1.3
.. ============================================================================

Top, power after the SRAM clock gates
=====================================

The split of run power_01 was repeated on layout C of top_route_12, from
the sign-off run that recorded its figures (top_signoff_12), with the SRAM
gating check on:

.. code-block:: text

   make power-split POWER_TOP_SIGNOFF=build/signoff/record_top POWER_DIR=build/power/record_top
   gating: all 36 macro clock pins pass

The workload's power at TT fell from 192.6 to 119.1 mW, within the goal of
135 mW. The classes close on the report's power_mw with no difference at
0.1 uW. The power by class is listed below in mW.

=====================================  ===========  ===========  ========
Class                                  release 1.3  release 2.0  Change
=====================================  ===========  ===========  ========
bank macros, clock pin                 86.080       20.277       -65.803
bank macros, other pins and leakage    4.370        4.326        -0.044
FIFO macros, write clock pin           2.868        0.839        -2.029
FIFO macros, read clock pin            5.380        0.839        -4.541
FIFO macros, other pins and leakage    0.281        0.278        -0.003
fixed estimates, 34 macros             49.600       49.600       0
partitions, 8 x swc_port               23.397       23.397       0
top clock buffers and inverters        3.762        3.179        -0.583
top clock gates                        0.022        0.211        +0.189
top registers                          6.608        6.189        -0.419
top data-path buffers and inverters    8.757        8.583        -0.174
top other logic                        1.492        1.363        -0.129
all                                    192.615      119.082      -73.533
=====================================  ===========  ===========  ========

The changes, the class that each attacks, and the saving expected from
the split of release 1.3 (power_01, and for the SRAM clock buffers the
split's clock tree table on the same build) against the one measured are
listed below in mW.

===========================  ===============================  ========  ========
Change                       Class                            Expected  Measured
===========================  ===============================  ========  ========
SRAM clock gates             macro clock pins                 72.372    72.373
SRAM clock gates, their own  top clock gates                  about     +0.189
cost                                                          +0.05
SRAM clock buffers removed   top clock buffers                0.621     0.583
Threshold recovery, 6,567    top data-path cells' leakage     under     0.078
cells SLVT to LVT            and internal energy              0.1       leakage
===========================  ===============================  ========  ========

Every macro is now clocked in exactly its access cycles, and its accesses
are those of release 1.3: 233.3 reads and 8.4 writes per kcycle on each
macro 0, 218.3 and 11.1 on each macro 1, 292.7 FIFO writes and 156.0 FIFO
reads, and the bench's READ_COUNT of 7,940 per kcycle with a peak of 8.
The gates cost 0.189 mW, about four times power_01's estimate, which priced
them at the small gates of release 1.3. The top's registers and other
logic fell by 0.55 mW together. This was not traced; the macros' outputs,
which the models drove unknown in every idle cycle and the activity counted
as toggles (*Design Review*, row G5), no longer move then. The threshold recovery's share of the change was not
measured apart from the gates'. The leakage of the top's own cells fell
from 0.110 to 0.032 mW, and the data-path buffers' internal power by
0.185 mW, which the two changes share.

1. What was not changed
-----------------------

The data-path buffers (8.58 mW) were read against the repairs that made
them. Design repair for load slew made 12,578 of them (4.95 mW), most on
the bank outputs into the crossbar (1.68 mW) and on the refill write data
into the 32 macros (0.67 mW). Both run across the bank band, whose length
the floorplan sets, and the partitions' places were kept, so no step was
taken against them. Hold repair made 5,829 (0.44 mW). The clock tree's
buffering (242 BUFx12 on clk_swc, 2.76 mW) was read and not changed, since
a smaller buffer lengthens the insertion that the gates and the replicas
are balanced to.

Register gating was not added. At the top the ideal saving is 3.45 mW, of
which 1.23 mW lies in the scoreboard's registers. Those load every cycle
from the ports' positions and hold because their inputs hold, so a gate
would need new enables in the RTL, whose function in cycles without a
position would then change. In the eight partitions the ideal saving is
5.05 mW, 0.63 mW a copy, which does not warrant a re-implementation of the
partition, so the partition and its layout are those of release 1.3.

2. Not read or estimated
------------------------

The sign-off counts no power on the macros' address and data pins, whose
Liberty energy is given in bus groups. Counted by the split's own model,
they add 2.715 mW on the banks and 0.146 mW on the FIFO, as in release
1.3, which puts the top at 121.9 mW, still within the goal. The partitions
are all counted with u_port0's own run. The activity comes from a run
without cell delays, so glitches are left out.
