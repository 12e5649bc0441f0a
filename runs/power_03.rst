.. ============================================================================
.. power_03.rst
.. Power split after the register gates and the drive recovery
.. ============================================================================

Top, power after the register gates and the drive recovery
==========================================================

The split of runs power_01 and power_02 was repeated on two layouts of the
top, each from the working build's whole sign-off of it:

- layout B of top_route_13, with the 16 register clock gates and the
  threshold recovery (sign-off folder top_15, SIGNOFF PASS),
- the layout of release 2.1 (top_route_15), which adds the drive-strength
  recovery (sign-off folder top_16, every check but the figure record
  passing, whose file this layout then renewed). The clean release build
  gave the same DEFs.

.. code-block:: text

   make power-split POWER_TOP_SIGNOFF=build/signoff/top_16 POWER_DIR=build/power/top_16
   register gates: all 33 pass
   gating: all 36 macro clock pins pass

The classes close on the report's power_mw with no difference at 0.1 uW.
The power by class is listed below in mW.

=====================================  ===========  ==============  ===========
Class                                  release 2.0  register gates  release 2.1
=====================================  ===========  ==============  ===========
bank macros, clock pin                 20.277       20.277          20.277
bank macros, other pins and leakage    4.326        4.326           4.325
FIFO macros, clock pins                1.678        1.678           1.678
FIFO macros, other pins and leakage    0.278        0.279           0.279
fixed estimates, 34 macros             49.600       49.600          49.600
partitions, 8 x swc_port               23.397       23.397          23.397
top clock buffers and inverters        3.179        3.054           3.053
top clock gates                        0.211        0.228           0.228
top registers                          6.189        4.973           4.921
top data-path buffers and inverters    8.583        8.196           7.259
top other logic                        1.363        1.674           1.552
all (power_mw)                         119.082      117.683         116.571
=====================================  ===========  ==============  ===========

The changes, the class that each attacks, and the saving expected of it
against the one measured are listed below in mW.

===========================  ==============================  ========  ========
Change                       Class                           Expected  Measured
===========================  ==============================  ========  ========
Register clock gates         top registers                   1.66      1.216
                             (scoreboard and register bank
                             ideal, power_02)
Register clock gates, their  top clock gates and other       small     +0.328
enables                      logic
Drive recovery, 13,288       top data-path buffers and       1.06      1.112
cells                        logic (top_route_14)
===========================  ==============================  ========  ========

The scoreboard's registers draw 0.102 mW at their clock pins against
1.258 mW, and the register bank's 0.072 against 0.406. The crossbar's
response gates are open in 84 to 97% of the cycles, since the workload
keeps the ports reading, so its registers fell by 0.065 mW only. The top's
registers now hold 2,981 of 4,267 behind gates, and their ideal saving
left is 2.00 mW, 0.78 of it in the crossbar's request, access and tag
registers, which follow the partitions' outputs in every cycle. The
partitions' 5.05 mW of ideal saving stays, as in release 2.0.

The gates' own cells draw 0.017 mW more, and the top's other logic rose by
0.311 mW with them. That rise was not traced; the enables and their
comparisons are combinational cells of that class. The data-path buffers
fell by 0.387 mW with the gates alone, also not traced. The drive
recovery's 1.112 mW lies mostly in the data-path buffers (0.937 mW), as in
top_route_14.

1. Register gates
-----------------

The open share of each new gate on the workload is listed below, from the
split's check of the 33 register gates.

=======================================  =========  =====
Gate                                     Registers  Open
=======================================  =========  =====
u_scoreboard.u_stage_a_gate              136        0.000
u_scoreboard.u_stage_b_gate              160        0.000
u_scoreboard.u_candidate_gate            65         0.572
u_scoreboard.u_state_gate                329        0.006
u_scoreboard.u_out_a_gate                104        0.006
u_scoreboard.u_out_b_gate                104        0.006
u_xbar.g_response[0 to 7]                80 each    0.843 to 0.969
u_reg_bank.u_access_gate                 75         0.001
u_reg_bank.u_settings_gate               200        0.004
=======================================  =========  =====

2. Not read or estimated
------------------------

As in power_02, the sign-off counts no power on the macros' bus pins
(2.9 mW by the split's model), the partitions are counted with u_port0's
run, and the activity has no glitches.
