.. ============================================================================
.. top_route_14.rst
.. Top layout with drive-strength recovery
.. ============================================================================

Top, drive-strength recovery
============================

The route stage of the top ends with a second recovery step
(``flow/swc_top/size_recovery.tcl``), sourced after the threshold recovery
on the same routed database. Data-path cells step down to the next smaller
drive of their own family and threshold in the threshold stage's bands of
setup slack at SS, from 150 ps down to 55 ps. The steps of a band are
timed together and are taken back where setup at SS falls under the worst
slack of the start (29.88 ps), where hold at FF falls under the worst hold
of the start (5.58 ps), or where a slew, capacitance or fanout limit is
newly broken. Clock-tree cells, clock gates, registers, the clock replicas,
cells on a net of a top port and cells that no timed path passes keep
their cells. Every net of a stepped cell is routed again, so a cell is
stepped only where each of its nets carries the band's setup slack, and
hold slack at FF 5 ps over the start's worst.

The smaller cells are narrower, so only they are legalized and only their
nets are routed again, with the ``legalize_only``, ``touched_nets`` and
``route_again`` procedures of the functional setup step. The wires are then
extracted again, and steps on paths that the new wires take under either
floor are taken back and routed once more.

Both layouts below were made from the global route of the clean build of
release 2.0 (the same commit), with ``make top-final NUM_CORES=4``. Only
the route stage onward was run again. Layout B is what the flow now builds.
The stage's settings stand in the script, as the threshold stage's do,
because a change to the top's config.mk starts the layout again from the
floorplan.

1. Layout A
-----------

The bands of layout A gave the lines below at the slow corner.

.. code-block:: text

   power recovery: 6567 cells to LVT, SLVT cells 7094 to 527, worst setup 28.65 to 29.88 ps, spent -1.22 ps
   size recovery: worst setup 29.88 ps at SS, worst hold 5.58 ps at FF, 0 limit violations, cell area 6126.53 um2
   size recovery: above 150 ps, 10695 cells stepped down, 108 taken back, worst setup 29.88 ps, hold at FF 5.58 ps
   size recovery: above 100 ps, 6539 cells stepped down, 3 taken back, worst setup 29.87 ps, hold at FF 5.58 ps
   size recovery: above 80 ps, 2873 cells stepped down, 0 taken back, worst setup 29.87 ps, hold at FF 5.58 ps
   size recovery: above 65 ps, 1413 cells stepped down, 2 taken back, worst setup 29.87 ps, hold at FF 5.58 ps
   size recovery: above 55 ps, 655 cells stepped down, 5 taken back, worst setup 29.88 ps, hold at FF 5.58 ps
   size recovery: 13919 cells legalized, 21543 nets routed again in 30 s, worst setup 29.13 ps, hold at FF 5.47 ps
   size recovery: 125 cells taken back after routing, worst setup 29.13 ps, hold at FF 5.59 ps
   [INFO DRT-0199]   Number of violations = 0.

Within the bands, the steps of the 55 ps band first took setup to
14.98 ps and those of the 150 ps band took hold at FF to 4.73 ps, and both
were restored by their take-backs. The bands read setup 0.01 ps under the floor
after some take-backs, which the stage allows as timer noise.

After routing, setup at SS was 0.75 ps under the floor, on
``u_xbar.request_valid[1]`` to ``u_bank2.priority_mask[3]``, the worst path
of the start. No cell on that path was resized and none of its nets was
routed again, as a comparison of the two DEFs showed. Its launch clock came
2.6 ps later and its capture clock 2.0 ps later, and its data path 0.5 ps
slower, through the coupling of wires that the router laid anew beside it.
The take-back after routing therefore gained no setup. It restored hold
at FF. Sign-off read the same path 2.37 ps worse than in the start's
sign-off (41.54 to 39.17 ps).

2. Layout B
-----------

Layout B adds one step after the take-back. Where setup at SS is still
under the floor, the ends under it are repaired up to the floor on the
extracted wires (``repair_timing -setup -setup_margin`` at the floor, at
most 1% buffers), and the changed cells are legalized and routed as above.
Its lines up to the take-back equal layout A's. The rest are below.

.. code-block:: text

   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   size recovery: 1 cells added or resized by setup repair, worst setup 35.29 ps, hold at FF 5.59 ps
   size recovery: 13795 cells resized (11506 buffers, 1588 inverters, 701 logic), cell area 6126.53 to 5785.18 um2, worst setup 29.88 to 35.29 ps, hold at FF 5.58 to 5.59 ps, limit violations 0 to 0, routed in 34 s, spent -5.41 ps
   [INFO DRT-0199]   Number of violations = 0.

The repair sized up one AO221x1 on the worst path to AO221x2, and
sign-off no longer lists that path among its worst. Its worst path is now
the enable of u_bank6.u_macro1's clock gate from
``u_xbar.request_bank[1]``, at 40.35 ps against the start's worst of
41.54 ps, a path that the start's sign-off did not list. That path has no
resized cell either, and the route stage read it above its floor, so the
stage spends 1.19 ps of sign-off's setup at SS that its own timing does
not see.

3. Cells resized
----------------

The cells that layout A resized, by the step that made them, are listed
below. The figures come from its DEF against the DEF of the clean build.

========================================  =======
Origin and class                          Cells
========================================  =======
design repair, load slew buffers          6,433
design repair, wire length buffers        1,034
hold repair buffers                       2,041
setup repair buffers                      1,944
synthesis inverters                       1,587
synthesis logic gates                     698
remapped gates                            3
port buffers behind hold buffers          54
all                                       13,794
========================================  =======

The most common steps were BUFx3 to BUFx2 (6,406), BUFx4 to BUFx2 in two
bands (2,767), BUFx5 to BUFx2 (1,110) and INVx2 to INVx1 (974). The port
buffers in the list were placed by the port buffering, and hold repair
later put buffers between them and their ports, so they are not on a
port's net and the stage took them as data-path cells. Their ports keep a
buffer.

4. Results
----------

The figures of the two layouts against the clean build of release 2.0 are
listed below. The layout figures are the route stage's on its extracted
wires, and those of the final report (6_final_corners) in parentheses. The
power and sign-off figures come from ``signoff run signoff/swc_top.toml
--only power,slack,electrical``, and the power class from
``make power-split`` on that run.

==========================================  ===============  ===============  ===============
Figure                                      release 2.0      top_route_14 A   top_route_14 B
==========================================  ===============  ===============  ===============
Cells resized (buffers / inverters /        none             11,506 / 1,588   11,506 / 1,588
logic)                                                       / 700            / 701
Top cell area, taps included (um2)          6,126.53         5,785.17         5,785.18
Worst setup at SS, layout (ps)              29.88 (29.80)    29.13 (29.05)    35.29 (35.15)
Worst hold at FF, layout (ps)               5.58 (5.58)      5.59 (5.59)      5.59 (5.59)
Slew, capacitance and fanout violations     0                0                0
Nets routed again in the stage              none             21,543 and the   21,543, the
                                                             taken-back       taken-back and
                                                             cells'           the repaired
                                                                              cell's
ECO route time in the stage (s)             none             30               34
Router violations after route               0                0                0
Workload power at TT, sign-off (mW)         119.082          118.024          118.024
Top data-path buffers and inverters (mW)    8.583            7.629            7.629
Top other logic (mW)                        1.363            1.303            1.303
Top registers (mW)                          6.189            6.147            6.147
Setup, func SS, sign-off (ps)               +41.54           +39.17           +40.35
Setup, shift SS, sign-off (ps)              +151.44          +59.42           +59.42
Hold, func FF, sign-off (ps)                +5.38            +5.38            +5.38
Electrical, sign-off                        pass             pass             pass
==========================================  ===============  ===============  ===============

The stage saved 1.06 mW in both layouts, 0.9% of the workload's power, most of
it in the switching and internal power of the data-path buffers (0.95 mW).
The registers' share fell by 0.04 mW because their outputs drive smaller
inputs. Leakage moved by 0.003 mW, since the threshold stage had already
taken most of these cells to LVT.

The worst setup of the shift mode at SS fell from 151.44 to 59.42 ps, on
the recovery path from rst_swc_n to the reset pin of u_port3 under its 1 ns
bound. The functional session times that path with more than 150 ps at the
start, so its 28 buffers stepped down in several bands. It stays above the
floor, but it is now the thinnest shift-mode path.

5. What was run and what was not
--------------------------------

The stage's take-backs were seen to act in the log (the bands at 150 ps and
55 ps above). Its reading of the limit report was tried in a separate
timing session on the clean build's routed database, with a load limit of
5 fF on every pin: it named 17,995 drivers of 18,137 violations. With a
report that was not written, it stopped with an error. A limit violation
never arose in the layouts, so that path of the stage ran only in that
trial.

``repair_timing -recover_power 100 -skip_vt_swap -skip_cell_moves`` was
tried in the same kind of session, on the clean build's routed database
and without routing. With the setup margin at the floor, it took its
whole repair back (RSZ-9930, worst slack 29.62 ps). With the margin 20 ps
over the floor, it resized 14,544 cells and added 40, for 5,786.19 um2 and
a worst setup of 35.46 ps. That session reads hold at FF on an output port
some 5.5 ps lower than the route stage does, so its hold figures were not
compared. The stage keeps its own loop, because that loop times each band
against both floors and the limits and takes back single steps, where the
repair keeps or drops its whole result. A routed layout with the repair
was not made.

The functional session alone times the stage, so the shift mode's slack
is spent unseen (section 4). Setup at TT and FF, hold at SS and the
shift mode were read only at sign-off. The stage's order against the
threshold recovery was not varied. Only the power, slack and electrical
checks of sign-off were run on these layouts. DRC, LVS, antenna, IR drop,
clocks, equivalence and gate-level simulation were not run, and the
router's own count is the only routing check. The ECO route time is the
stage's own reading. The whole route stage took 130 s at 4 threads, and
the starting build's 49 s were taken at another thread count.
