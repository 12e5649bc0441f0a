.. ============================================================================
.. timer_corr_01.rst
.. Flow timer against sign-off, partition outputs and top clocks
.. ============================================================================

Timer correlation of the partition and the top's clock estimate
================================================================

The flow's timer read the routed partition's outputs failing (setup
-24.6 ps at SS and hold -10.7 ps at FF on port_route_05) where sign-off
passed them (+3.1 ps and +5.6 ps, port_signoff_05), and the top's
global-route estimate read the clock trees 40 to 55 ps slower than
extraction. Both gaps were traced on one layout each, port_route_05 and
top_route_08, with the kept copies of their flow results and sign-off runs.

1. Partition: both timers on one layout and one SPEF
----------------------------------------------------

``make corr-port`` reads port_route_05 in sign-off's timer (OpenROAD's
OpenSTA, one corner a session, the DEF, the constraints as sign-off is
given them) and in the flow's timer (the layout tool, the flow's
``6_final.odb``), both on sign-off's SPEF of port_signoff_05 and again with
the flow's own SPEF in the flow's timer. It gives the worst path of each
class, and the worst output path and the worst clk_core to clk_swc path
stage by stage, the flow's timer following sign-off's endpoints. Sign-off's
timer reproduced port_signoff_05 exactly (+3.07 ps setup at SS, +5.62 ps hold
at FF). The whole comparison took 69 s on three threads.

1.1 Stages
~~~~~~~~~~

The stages of the worst output path at SS (setup, ``u_rob.xb_req_addr[4]``
to ``xb_req_addr[4]``) are listed below in ps. Both timers create clk_core
on its own port rather than as a clock generated from clk_swc, propagate
both clocks and give them no source latency. Launch clock, clock to Q,
cells, wires, slews, the port buffer and its 5 fF load read the same in
both, as do the BUFx4 drivers of the input classes (within 0.5 ps). The
whole gap lies in the clock arrival that the output delay counts from.

==================================  ===========  ===========  ==========
Stage, output path, SS setup        Sign-off     Flow         Difference
==================================  ===========  ===========  ==========
clk_swc source latency, ideal       0.00         0.00         0.00
Launch clock, cells and wires       201.45       201.47       +0.02
Clock to Q                          70.46        70.49        +0.03
Data cells                          101.76       101.77       +0.01
Data wires                          0.85         0.85         0.00
Slew at the port                    20.92        20.93        +0.01
Load at the port buffer (fF)        5.13         5.13         0.00
Data arrival                        374.54       374.59       +0.05
Reference register arrival          207.61       170.14       -37.47
Clock pessimism removed             0.00         6.77         +6.77
Uncertainty                         -30.00       -30.00       0.00
Output delay                        -800.00      -800.00      0.00
Required                            377.61       346.91       -30.70
Slack                               +3.07        -27.68       -30.75
==================================  ===========  ===========  ==========

The two report lines that differ are these (sign-off first, then the
flow's timer, time in ps):

.. code-block:: text

   22.48   33.53   35.51 1040.88 ^ clkbuf_0_clk_swc/Y (BUFx16f_ASAP7_75t_R)
           38.16    3.42 1207.61 ^ u_rob.g_entry[15].data_entry_q[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                    0.00 1177.61   clock reconvergence pessimism

   19.38   30.22   30.57 1034.14 ^ clkbuf_0_clk_swc/Y (BUFx16f_ASAP7_75t_R)
           23.42    1.70 1170.14 ^ u_rob.g_entry[19].data_entry_q[54]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                    6.77 1146.91   clock reconvergence pessimism

At FF the worst output hold path (``xb_req_tag[0]``) shows the mirror image.
Sign-off counts from the reference register's early arrival (91.56 ps), the
flow's timer from its late arrival (109.68 ps, at the larger pin
capacitance) less 3.00 ps of pessimism removed, so the flow reads hold
15.1 ps worse. Each timer chose its own reference register near the mean
arrival, and the choice moves the slack by about 0.05 ps.

The stages of the worst clk_core to clk_swc path at SS (setup,
``u_ingress.write_q[1]`` to ``u_ctl.nx_q[19]``) are listed below in ps. The
clk_core tree, the clk_swc capture tree, the 80 ps of inter-clock
uncertainty and the setup time agree, and the data cells do not.

==================================  ===========  ===========  ==========
Stage, clk_core to clk_swc, SS      Sign-off     Flow         Difference
==================================  ===========  ===========  ==========
Launch clock (clk_core, 6 cells)    214.97       214.92       -0.05
Clock to Q                          128.50       128.52       +0.02
Data cells                          482.22       505.46       +23.24
Data wires                          9.62         9.62         0.00
Data arrival                        835.31       858.52       +23.21
Capture clock (clk_swc, 4 cells)    1166.96      1166.93      -0.03
Uncertainty, inter-clock            -80.00       -80.00       0.00
Setup time                          -17.81       -17.81       0.00
Slack                               +233.84      +210.61      -23.23
==================================  ===========  ===========  ==========

The cell delay difference sits in two gates whose inputs carry one signal
(sign-off first):

.. code-block:: text

   7.29   58.44   95.55  606.04 v _10232_/Y (OA331x2_ASAP7_75t_R)
   1.40   32.74   77.57  753.01 ^ _10306_/Y (OA332x1_ASAP7_75t_R)

   7.29   59.47  102.21  613.06 v _10232_/Y (OA331x2_ASAP7_75t_R)
   1.40   34.83   92.83  775.70 ^ _10306_/Y (OA332x1_ASAP7_75t_R)

1.2 Cause
~~~~~~~~~

The output delays count from a reference register (``-reference_pin``, as
the sign-off helper gives them behind the tree). Sign-off's timer takes
that register's clock arrival on the data path's own side, late for setup
and early for hold, so the launch and the reference carry the same derate
and no pessimism is removed. The flow's timer takes it on the capture side,
early for setup and late for hold, with the 5% derates spread between the
two and only the shared root given back. That is 30.7 ps at SS and 15.1 ps
at FF on these paths, and it is the whole output gap: every output, core,
crossbar, scoreboard and scan-out class reads within 0.2 ps once the
reference is read on the data side.

Sign-off is the kinder of the two here. Its reading is OpenSTA's rule for a
reference pin, and the constraints that sign-off reads were left as they
are. Note that the specification counts the budgets from the mean clock
arrival, and the reference's midway between its early and late arrival lies
18.7 ps before sign-off's reading at SS and 9.1 ps after it at FF. Read at
that midway arrival, the thinnest output would have about -15.6 ps of setup
at SS and -3.2 ps of hold at FF. The real paths across the boundary are
timed at the top, where flat timing passes (top_route_08).

The clk_core to clk_swc gap is the layout tool's own timing of gates whose
inputs carry one signal, which it treats as switching together (about
+15 ps on ``_10306_`` at SS, and 20 ps faster early delays on the same path
at FF). Sign-off's timer takes the inputs one at a time, so sign-off is the
kinder here too. The class has 210 ps of setup, and the setting belongs to
the layout tool, so it was not changed.

The flow's final report also read the SDC that the flow had written, with
the reference registers chosen after the tree on estimated wires. Read
again on the routed layout, the outputs read 4.2 ps worse in the flow's own
reading (setup -28.77 ps against -24.57 ps at SS, flow SPEF). The flow's
SPEF reads within 4 ps of sign-off's on every class but three of large
margin: core inputs setup at SS (-9.7 ps, 548.0 against 557.7), clk_core to
clk_swc setup (-4.5 ps beyond the gate difference) and clk_swc to clk_core
setup (-4.2 ps). On the core input path the flow's extraction gives the
loaded nets 2 to 4% more capacitance than sign-off's (9.48 against 9.18 fF
at ``_09585_/Y``, 37.33 against 36.43 fF at ``rebuffer783/Y``), which adds
9.3 ps over its seven stages. The other two paths were not traced.

1.3 Fix
~~~~~~~

The flow's final report (``flow/common/final_timing.tcl``) reads the
committed constraints again on the extracted layout, as sign-off does, and
adds a line per corner in which each output check is rebuilt with the
reference arrival of the data side (``flow/common/port_checks.tcl``). The
check of the other side at the same port carries that arrival, so no
derate, uncertainty or budget is touched. The flow's own line stays in the
report beside it.

The worst slack of port_route_05 in the flow's final report, re-timed in
the corr2 build from its ``6_final.odb``, is listed below in ps against
sign-off's functional mode (port_signoff_05).

===============================  =======  =======  =======  =======
Reading                          SS       SS       FF       FF
                                 setup    hold     setup    hold
===============================  =======  =======  =======  =======
Flow, before (flow SPEF)         -24.57   +18.65   +68.24   -10.67
Flow, as sign-off (flow SPEF)    +2.08    +14.45   +81.60   +5.92
Flow, as sign-off (sign-off's)   +2.69    +16.83   +82.65   +5.65
Sign-off, port_signoff_05        +3.07    +16.56   +82.83   +5.62
===============================  =======  =======  =======  =======

The top reads its final report through the same hook. On top_route_08's
``6_final.odb`` with sign-off's SPEF it read +48.10 and +19.94 ps at SS
and +289.77 and +6.05 ps at FF, against sign-off's +48.52, +19.95, +289.35
and +6.05 ps (top_signoff_08), in 8 s.

Class by class on sign-off's SPEF, 40 of the 42 class checks at SS and FF
read within 3 ps of sign-off, most within 0.5 ps. The two that do not are
the clk_core to clk_swc setup at SS (-23.23 ps) and FF (-7.01 ps), from the
gates above. With the flow's SPEF, seven class checks lie more than 3 ps
apart. Two of them are output hold classes at SS, read 3.4 and 3.5 ps
kinder than sign-off, and the others are input and crossing setup classes
with over 200 ps of slack.

.. code-block:: text

   PASS  class crossbar outputs setup SS: flow 3.02 against sign-off 3.07
   PASS  class scan chains hold FF: flow 5.65 against sign-off 5.62
   FAIL  class clk_core to clk_swc setup SS: flow 210.61 against sign-off 233.84, apart by -23.23 ps
   FAIL  flow SPEF, class core inputs setup SS: flow 548.0 against sign-off 557.69, apart by -9.69 ps

1.4 Output hook on the new reading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's output hook (``flow/common/post_grt.tcl``) had judged its
delay buffers with the clock derates left out and a setup floor of -8 ps,
an offset measured on the first routed layout. It now reads every output
check as sign-off does, with every derate, and holds setup at 0
(``OUTPUT_SETUP_SLACK``). The partition was taken again from
port_route_05's tree through global route, routing and the final report in
the corr2 build (40 s with NUM_CORES=3, no router violation), and sign-off
was run on it with ``--only slack``. The results are listed below.

=======================================  ===============  =================
Figure                                   port_route_05    Rerun, new hook
=======================================  ===============  =================
Output delay buffers                     58               55
Sign-off setup, func SS (ps)             +3.07            +3.14
Sign-off hold, func FF (ps)              +5.62            +5.05
Sign-off hold, shift FF (ps)             +3.90            +2.97
Flow's final report as sign-off, SS      +2.08            +1.03
=======================================  ===============  =================

The next partition run should gain three buffers and a hook that no longer
rests on a measured offset. It gains no setup, because the hook's global
route reading of the outputs (+6.6 ps at worst) lies about 5 ps above the
routed one, and shift-mode hold at FF keeps 1 ps less margin than before.
``make corr-port`` on the rerun gives the same picture as on
port_route_05: 40 of the 42 class checks within 3 ps, and the clk_core to
clk_swc setup 23.27 ps (SS) and 8.46 ps (FF) apart.

2. Top: clock trees at global route against extraction
------------------------------------------------------

``make corr-top`` reads top_route_08's routed ``6_final.odb``, whose global
routes are kept, and times the clock arrivals at SS three times in one
session: on the global-route estimate with the platform's layer values, on
the same estimate with the clock values of section 2.2, and on sign-off's
extracted SPEF of top_signoff_08. It also sums the resistance and
capacitance of the 415 clock nets in each reading and their wire by layer,
in the global routes and in the routed DEF (33 s on three threads).

2.1 Cause
~~~~~~~~~

The clock wire by layer is listed below in um, for the 168 trunk nets with
the tree's double-spacing rule and the 247 other clock nets.

========  ==========  ==========  ==========  ==========
Layer     Trunks,     Trunks,     Others,     Others,
          global      routed      global      routed
========  ==========  ==========  ==========  ==========
M2        70          33          1758        1053
M3        238         45          2773        2094
M4        2323        339         2353        1980
M5        1532        437         370         737
M6        1623        3672        3326        4754
M7        938         2177        330         612
========  ==========  ==========  ==========  ==========

The global route lays most of the trunks on M4 and M5 (20 and 19 ohm/um),
and the router ends them on M6 and M7 (12 and 13 ohm/um) at the same total
length. The estimate so carries 165 kohm on the trunks where extraction
gives 128. Per um, extraction gives the clock wires 0.66 to 0.81 of the
platform's capacitance on M3 to M7, where on a sample of 3,000 signal nets
the platform's values come within 6% of extraction in total. The clock
wires run far apart (double spacing on the trunks, pin strips on the
replicas), which the platform's values, fitted on signal nets, do not see.
The via resistance per cut is the same in both (17.2 ohm on V1 to V3, 11.8
on V4 and V5, 8.2 on V6), and the estimate's vias and the routed ones carry
about the same resistance (267 and 255 kohm), so vias are no cause. The
fits and sums of this section were made by least squares on the targets'
tables (wires, guides and net sums) outside the make targets.

The resistance and capacitance summed over the clock nets are listed below.

==============================  ==========  ==========  ==========  ==========
Reading                         Trunks,     Trunks,     Others,     Others,
                                kohm        fF          kohm        fF
==============================  ==========  ==========  ==========  ==========
Estimate, platform values       165.1       1089.7      501.8       1953.1
Estimate, clock values          128.2       926.2       408.7       1660.2
Extraction                      127.8       858.5       432.7       1462.1
==============================  ==========  ==========  ==========  ==========

2.2 Proposed setting
~~~~~~~~~~~~~~~~~~~~

The setting proposed for the estimate of the clock nets is a set of layer
values (``CORR_CLOCK_RC`` in ``flow/corr.mk``), which a global-route hook
can set before it times the trees and take back before the database is
written, so that signal nets keep the platform's. The resistance of each
layer is fitted to the extracted clock nets on their global-route lengths,
which puts M4 and M5 at about M6's value. The capacitance is the
platform's times 0.85, the factor at which the register arrivals meet
extraction. A fit of the capacitance to the summed net values on their
global-route lengths (0.73 of the platform's on average) read the mean
clk_swc arrival 14 ps fast, and 23 ps with the fitted resistance. Such
fits leave the trunks too little: on a fit to the routed lengths the first
trunk net held 16.6 fF against 21.1 fF extracted. The values are listed below.

========  ===================  ===================  ===================
Layer     Resistance, kohm/um  Capacitance, fF/um   Platform, kohm/um
                                                    and fF/um
========  ===================  ===================  ===================
M2        0.03262              0.1569               0.04623, 0.1845
M3        0.02103              0.1309               0.03633, 0.1540
M4        0.01222              0.1610               0.02031, 0.1894
M5        0.01158              0.1459               0.01930, 0.1716
M6        0.01158              0.1497               0.01186, 0.1761
M7        0.01214              0.1250               0.01253, 0.1470
========  ===================  ===================  ===================

The arrivals at SS are listed below in ps for the three readings of the
same database.

=========================  ==========  ==========  ==========
Figure                     Platform    Clock       Extraction
=========================  ==========  ==========  ==========
clk_swc at u_portN pins    232 to 251  208 to 222  207 to 228
clk_coreN at u_portN pins  237 to 288  217 to 239  217 to 241
clk_coreN after clk_swc    0 to 40     1 to 19     -1 to 20
clk_swc registers, mean    451.1       418.0       417.1
clk_swc registers, latest  496.0       447.2       441.3
clk_swc skew               69.8        52.1        48.6
clk_noc registers, latest  478.7       437.5       430.5
hclk registers, latest     470.5       435.6       438.2
=========================  ==========  ==========  ==========

On the clock values, 19 of the 22 arrivals checked lie within 7 ps of
extraction. The three that do not are the replica paths of u_port2 and
u_port7 (+7.9 and +9.1 ps), whose strip wires extract at 0.53 to 0.85 of
their capacitance on the platform's estimate, and the latest clk_noc
register (+7.0 ps). The replicas' gap after clk_swc reads up to 15 ps off
(u_port7), where the platform's values read it 40 ps off (u_port2).

.. code-block:: text

   PASS  clk_swc mean: clock estimate 418.0 against extraction 417.1
   PASS  clk_swc latest: clock estimate 447.2 against extraction 441.3
   FAIL  u_port7/clk_core7: clock estimate 236.3 against extraction 227.2, apart by +9.1 ps
   FAIL  clk_noc latest: clock estimate 437.5 against extraction 430.5, apart by +7.0 ps


2.3 Trial in the replica fit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The values were put into the top's global-route hook and the top was taken
from top_route_08's tree through global route and routing in the corr2
build (27 s and 81 s with NUM_CORES=3, no router violation). The routed
hook reports each replica's gap on the extracted wires before it trims
them, which is the measure of the fit at global route. The gaps are listed
below in ps against the aim of 12 ps, for top_route_08 (platform's values)
and for the trial (clock values).

=========  ============  ============  ============  ============
Partition  Untrimmed,    Untrimmed,    Trimmed,      Trimmed,
           platform      clock         platform      clock
=========  ============  ============  ============  ============
u_port0    21.5          20.1          12.2          14.9
u_port1    17.0          28.6          5.9           28.8
u_port2    21.3          18.3          14.1          11.0
u_port3    24.4          30.5          10.9          14.2
u_port4    18.4          17.8          9.8           11.1
u_port5    12.1          19.9          12.1          19.2
u_port6    25.0          16.9          9.2           38.8
u_port7    10.9          23.6          10.9          13.6
=========  ============  ============  ============  ============

The clock values left the untrimmed gaps 10.0 ps past the aim on average
(18.5 ps at worst), against 6.8 ps (13.0 ps) with the platform's values,
and after the three rounds of trim u_port1 and u_port6 ended over the
25 ps limit. The values read the routed layout's arrivals well, but the
gap of a fresh global route depends on how the router then lays the
replica wires, which neither set of values foretells. The hook change was
therefore taken back, and the replica fit keeps the platform's values. The
trial's layout is not a kept run, and its shift-mode hold (1,092 cells
added or resized in the routed hook, against 1,645 on top_route_08) was not
compared further.

2.4 The flow's own extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed trim of the replicas reads the layout tool's own extraction, not
sign-off's. On top_route_08's ``6_final.odb`` the flow's extraction
(``6_final.spef``) reads clk_swc at the partition pins 11 to 18 ps before
sign-off's and the mean clk_swc register 15 ps before it, and the
replicas' gap up to 15 ps apart (u_port2: 15.8 ps against 0.6 ps). The
resistance of the clock nets agrees within 1%, but the flow's extraction
gives the M6 trunks less capacitance (``clknet_0_clk_swc`` 15.4 against
18.8 fF, the trunks 818 against 859 fF) and the other clock nets 9% more
(1,591 against 1,462 fF). A probe of the layout tool's older extraction
engines gave the first trunk net 15.3 fF with each of them. The trim aims
at 12 ps on the flow's extraction, which is why on sign-off's SPEF the
trimmed gaps read -1 to 20 ps (section 2.2) rather than 9 to 15 ps.

Read from the saved global-route databases, the estimate also differs from
what the global-route hook logged in its own session. On top_route_08's
``5_1_grt.odb`` the platform's values give the replicas' gaps 19 to 42 ps,
where the hook logged 10 to 24 ps after its fit. Loading both corners or
reading the written SDC in place of the committed one changes none of the
eight gaps. The difference was not traced further, so the comparisons of
this section hold for the saved databases, which every later reader sees,
and not necessarily for the hook's session.

3. Open points
--------------

- The clock values were fitted and checked on top_route_08 alone, and in
  the replica fit they did worse than the platform's (section 2.3). The
  replica fit and the shift-mode hold are still decided on the routed
  layout, as before, and the aim of settling them before detailed routing
  is not met.
- The routed trim aims on the flow's extraction, which reads the replicas'
  gap up to 15 ps apart from sign-off's. Its extractor differs from
  sign-off's in the capacitance of clock nets, and no setting of the flow
  was found to close that.
- The estimate read from saved global-route databases differs from the
  global-route hook's own reading of the same routes (section 2.4).
- The flow's timer still reads the clk_core to clk_swc setup 23 ps worse
  at SS than sign-off, from its gates whose inputs carry one signal.
- The flow's extraction reads loaded signal nets 2 to 4% heavier than
  sign-off's (up to 9.7 ps on core inputs setup). It was traced on one
  path only, and the flow's extraction was left as it is.
- The partition rerun of section 1.4 started from port_route_05's tree and
  was judged by sign-off's slack check alone. Its DRC, LVS and the other
  sign-off checks were not run, and its layout is not a kept run. That
  sign-off run timed its six sessions at once.
- Read at the midway reference arrival of section 1.2, the partition's
  thinnest outputs would fail by about 16 ps of setup at SS and 3 ps of
  hold at FF. The budget relies on the top's timing of the same paths.
- ``make corr-port`` and ``make corr-top`` fail on the class and arrivals
  listed above. ``make corr-case`` passes its four kept cases.
