Top level, whole sign-off of the routed layout with the wider channel
=====================================================================

The layout of top_route_07 (crossbar channel 29.28 um, die 424.22 x
211.95 um, netlist from the clean build's partition views) was signed off
whole with ``--record`` (``build/signoff/swc_top``), in 17 min 26 s. The
verdict is SIGNOFF PASS, and the figures in ``runs/signoff.csv`` are this
run's. top_signoff_05 had passed on top_route_05, which a clean rebuild
could not reproduce (top_clean_01).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  crossings    11 of 11 items passed, 112 s
   PASS  bench        25 of 25 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  macros       15 of 15 items passed, 136 s
   PASS  parasitics   3 of 3 items passed, 170 s
   PASS  electrical   13 of 13 items passed, 170 s
   PASS  slack        42 of 42 items passed, 171 s
   PASS  corners      11 of 11 items passed, 171 s
   PASS  rtl          6 of 6 items passed, 212 s
   PASS  gatesim      24 of 24 items passed, 309 s
   PASS  routing      6 of 6 items passed, 395 s
   PASS  power        13 of 13 items passed, 433 s
   PASS  lvs          7 of 7 items passed, 448 s
   PASS  clocks       16 of 16 items passed, 559 s
   PASS  constrained  19 of 19 items passed, 559 s
   PASS  exceptions   3 of 3 items passed, 559 s
   PASS  sdc          30 of 30 items passed, 565 s
   PASS  ir           2 of 2 items passed, 660 s
   PASS  mutants      2 of 2 items passed, 905 s
   PASS  drc          3 of 3 items passed, 1037 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS swc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ===============  ===============
Figure                              top_signoff_05   This run
==================================  ===============  ===============
Verdict                             PASS             PASS
Setup, worst (ps)                   +44.0            +45.3 (func SS)
Hold, worst (ps)                    +6.3             +5.3 (FF)
Static IR drop                      1.54%            1.34%
Clock skew at registers (ps)        53               40
Clock latency, worst (ps)           439              406
Clock slew, worst (ps)              32.8             28.0
Power, workload (mW)                192.8            192.3
Mutants, all and control            96.7%, 90%       96.7%, 90%
Cell area (um2)                     5,844            5,788
Standard cells, taps aside          48,692           47,880
Wire length (um)                    659,821          642,794
Die area (um2)                      86,249           89,914
==================================  ===============  ===============

On the same layout the project's checks pass: flat timing at SS, FF and
TT in both modes (setup +27.9 ps at SS, hold +5.4 ps at FF), the clock
report (insertion at most 469 ps, skew at most 76 ps, clk_coreN 0 to 19 ps
after clk_swc at the partition pins at every corner), the layout figures
(hold buffers 7.98%, SLVT 15.0%) and the scan shift test (56 chains).

Not checked: the deck ran on 190 of the die's 946 windows; 88,787 deck
markers lie in 16 rules that stock blocks break too, which sign-off does
not judge; the flow's ``make lvs`` was not run. The same three mutants as
in top_signoff_05 survive.
