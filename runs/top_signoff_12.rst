.. ============================================================================
.. top_signoff_12.rst
.. Sign-offs of the gated top in the working build
.. ============================================================================

Top, sign-offs of top_route_12
==============================

Layouts A and B of top_route_12 had whole sign-offs in the working build
(``signoff run signoff/swc_top.toml``, about 15 min each), and layout C a run of
the groups that give the recorded figures, with ``--record``. The clean
release run signs off layout C whole (run release_05).

Layout A failed the static drop on VSS, which top_route_12 traces to the
core grid's distance from the macros:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.9454 % (at most 2), 20.6 mV at clkbuf_7_4__f_clk_swc (210.06, 49.14)
   FAIL  record       15 of 17 items passed
           fail power_mw: 119.3, recorded as 192.61 (within 3.85)
   SIGNOFF FAIL swc_top (not signed off): 29 passed; failed: ir, record

Layout B passed every group that its layout decides. Levels failed because
the partition's run is older than the RTL of the SRAM wrappers, which
design.json lists for both levels, and record because the figures were
still those of release 1.3.

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       13 of 13 items passed
   FAIL  levels       0 of 1 items passed
           fail swc_port: build/signoff/swc_port/report.json says PASS, but changed since: rtl/swc_sram_256x64.sv, rtl/swc_sram_64x64_2clk.sv
   PASS  goals        4 of 4 items passed
   FAIL  record       16 of 17 items passed
           fail power_mw: 119.43, recorded as 192.61 (within 3.85)

Layout C ran the groups bench, size, placement, routing, power, slack,
constrained, exceptions, sdc, clocks and ir, all of which passed, and its
figures replaced the top's rows of ``runs/signoff.csv``. The main figures
are listed below.

====================================  ===============  ===============  ===============
Figure                                release 1.3      layout B         layout C
====================================  ===============  ===============  ===============
Setup slack, worst (ps)               +57.0            +42.2            +41.5
Hold slack, worst, FF (ps)            +5.0             +5.8             +5.4
Static IR drop                        1.33%            0.62%            0.52%
Clock skew at registers               46 ps            53 ps            52 ps
Power, workload (mW)                  192.6            119.4            119.1
Placed cells                          47,252           47,473           47,729
Mutants, all and control              96.7%, 100%      96.7%, 100%      not run
Lines, branches                       99.8%, 99.5%     99.8%, 99.5%     not run
====================================  ===============  ===============  ===============

The power goal of the project's configuration (at most 135 mW) failed on
release 1.3's layout before any change, in a run of the power and goals
groups on the clean release build of release 1.3 (run release_04's
folder), with a configuration that included the ECO's and added the goal:

.. code-block:: text

   PASS  power        13 of 13 items passed, 279 s
   FAIL  goals        0 of 8 items passed, 0 s
           fail power_mw: 192.62 (at most 135)

The other seven goals of that run, the bench figures and the ECO's edit
counts, stood unmeasured in a run of two groups. The power goal passes on
layouts A, B and C.
