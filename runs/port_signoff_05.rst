Port partition, whole sign-off on port_route_05
===============================================

``signoff run signoff/swc_port.toml --record`` on the resized partition
(port_route_05), with the locked limits that now hold the outline goal.
It passed in 7 minutes, the goal group included:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 60 s
   PASS  drc          3 of 3 items passed, 266 s
   PASS  mutants      2 of 2 items passed, 393 s
   PASS  ir           2 of 2 items passed, 406 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... die_area_um2=3472.1 core_area_um2=3217.2 cell_area_um2=1990.7
            power_mw=2.9291 period_ns=1 setup_slack_ns=0.003072 hold_slack_ns=0.0039
   SIGNOFF PASS swc_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

==========================  ==============  ==============
Figure                      port_signoff_04 port_signoff_05
==========================  ==============  ==============
Die area (um2)              3,527           3,472
Setup, worst (ps)           +3.7            +3.1
Hold, worst (ps)            +3.1            +3.9
==========================  ==============  ==============

The deck ran on 36 of the die's 44 windows and left 14,091 markers in 13
rules that it does not judge, as stock blocks do. The surviving mutant of
the partition (the reset value of one AGU register) is unchanged and still
answered only by argument.
