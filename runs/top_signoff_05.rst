Top level, whole sign-off of the routed layout
==============================================

The layout of top_route_05 was signed off whole with ``--record``
(``build/signoff/swc_top``), in 17 min 44 s, after the partition's run
port_signoff_03. The verdict is SIGNOFF PASS, and the figures are in
``runs/signoff.csv``. A first whole run on the same layout (top_signoff_04,
20 min 32 s) passed every group but record, which failed only because the
pending list still held the row for this run.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 43 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  crossings    11 of 11 items passed, 108 s
   PASS  bench        25 of 25 items passed, 120 s
   PASS  macros       15 of 15 items passed, 126 s
   PASS  coverage     3 of 3 items passed, 135 s
   PASS  rtl          6 of 6 items passed, 155 s
   PASS  parasitics   3 of 3 items passed, 193 s
   PASS  electrical   13 of 13 items passed, 193 s
   PASS  slack        42 of 42 items passed, 196 s
   PASS  corners      11 of 11 items passed, 197 s
   PASS  gatesim      24 of 24 items passed, 335 s
   PASS  power        13 of 13 items passed, 409 s
   PASS  routing      6 of 6 items passed, 447 s
   PASS  lvs          7 of 7 items passed, 481 s
   PASS  clocks       16 of 16 items passed, 627 s
   PASS  exceptions   3 of 3 items passed, 627 s
   PASS  constrained  19 of 19 items passed, 627 s
   PASS  sdc          30 of 30 items passed, 631 s
   PASS  ir           2 of 2 items passed, 828 s
   PASS  mutants      2 of 2 items passed, 972 s
   PASS  drc          3 of 3 items passed, 1053 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS swc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ===============  ===============
Figure                              top_signoff_02   This run
==================================  ===============  ===============
Verdict                             FAIL             PASS
Setup, worst (ps)                   -5.8             +44.0 (func SS)
Hold, worst (ps)                    -25.1 (shift)    +6.3 (FF, both modes)
Ports without a buffer              1,414            0
Static IR drop                      1.58%            1.54%
Clock skew at registers (ps)        45               53
Clock slew, worst (ps)              29               32.8
Power, workload (mW)                192.5            192.8
Mutants, all and control            93.3%, 85%       96.7%, 90%
Lines and branches covered          99.8%, 99.2%     99.8%, 99.7%
Cell area (um2)                     5,826            5,844
Router and deck violations          0 and 0          0 and 0
==================================  ===============  ===============

Not checked: the deck ran on 181 of the die's 903 windows; 92,218 deck
markers lie in 16 rules that stock blocks break too, which sign-off does
not judge; the flow's ``make lvs`` was not run. Three mutants survive:
``u_axi_rd.fifo_read_count[3]`` stuck at 0, the inverted issue condition of
``axi_arid``, and ``beat_fire`` stuck at 1 in ``u_port2.u_align``. The last
two change their outputs only while the matching valid is low, where the
interface leaves them undefined; the first was argued equivalent on
reachable states and not proved.
