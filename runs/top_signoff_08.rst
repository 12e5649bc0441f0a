Top, whole sign-off on top_route_08
===================================

``signoff run signoff/swc_top.toml --record`` on top_route_08, after the
partition's own whole sign-off (port_signoff_05), with the locked limits
that now hold the die-area goal. It passed in 20 minutes:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 834 s
   figures: ... synth_cells=21370 die_area_um2=89685 core_area_um2=88864 cell_area_um2=5843.4
            power_mw=192.49 period_ns=1 setup_slack_ns=0.048516 hold_slack_ns=0.006051
   SIGNOFF PASS swc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===============================  ==============  ==============
Figure                           top_signoff_07  top_signoff_08
===============================  ==============  ==============
Die area (um2)                   89,914          89,685
Setup, worst at SS (ps)          +45.3           +48.5
Hold, worst at FF (ps)           +5.3            +6.1
Static IR drop                   1.34%           1.76%
Clock skew at registers (ps)     40              45
Power, workload (mW)             192.3           192.5
Mutants, all and control         96.7%, 90%      96.7%, 90%
===============================  ==============  ==============

The IR drop rose by 0.4 points, at a VSS pin in the crossbar's response
registers (12.3 mV), still within the top's 2.0%. The deck judged no
violation and left 90,926 markers in rules that stock blocks break too. The
three surviving mutants are those of top_signoff_07. The flow's make lvs was
not run.
