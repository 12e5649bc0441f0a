.. ============================================================================
.. timer_corr_02.rst
.. The top's replica fit and shift-mode hold before detailed routing
.. ============================================================================

Replica fit and shift-mode hold at the global route
===================================================

In top_route_10 the replicas of the clk_swc path (the clk_coreN branches)
and the top's shift-mode hold were still settled on the routed layout. The
routed hook trimmed every replica in up to five rounds, since a rerouted
replica moved by up to 20 ps, and its shift-mode ECO added or resized 1,597
cells. Run timer_corr_01 had put the cause in the global route's estimate
of the clock trees (40 to 55 ps slow against extraction), and its clock
layer values had done worse than the platform's in a trial of the fit. This
run traces the fit and the ECO again, and finds three causes that the
estimate's layer values did not explain. They were traced on three layouts
of the top around partition port_route_07, in the working build:

- trial 1, with the new replica geometry of section 1 alone;
- trial 2, which adds the guide reading of section 2 and the shift-mode
  hold of section 4;
- top_route_11, which adds the clock layer values of section 3.

The comparisons on saved databases were made in scratch sessions of the
layout tool outside the make targets, on the slow corner's libraries and
the routed partition's slow view, with the functional constraints in their
layout role. Gaps are clk_coreN's arrival at the partition pin less
clk_swc's, in ps, at SS. The aim is 12 ps and the partition takes 0 to
25 ps.

1. The replica walk
-------------------

The replica was laid out from the partition pin back to the port. Each
wire was the common factor times the length that it copies, and the
directions were chosen so that at a factor of 1 the walk ended near the
port. The wire from the port to the first replica cell then took whatever
the walk left over. On top_route_10's global routes u_port2's walk ended at
x = 80.4 um, with its port at x = 264.4 um, so that wire was 184 um long
and carried 68 ps. At another factor the walk ended elsewhere, and the gap
did not grow steadily with the factor.

- The fit after the global route stopped at 78.3 ps on u_port2 and 63.3 ps
  on u_port5, with all ten bisection steps spent.
- The first routed round moved u_port3 from 27.8 to -23.6 ps for a change
  of 0.10 in the factor.

``flow/swc_top/replica.tcl`` now walks from the port. Every wire, the last
one back to the pin included, is the factor times a fixed length. The
directions are chosen once per plan, so that the walk stays in the strip
up to a factor of 2 (the plan's reach caps the fit), and so that the last
wire comes nearest its own length. The gap then grows steadily with the
factor. In trial 1 the fit after the tree ended within 3 ps of the aim on
every partition, and after the global route on seven of the eight.

2. The estimate within one session
----------------------------------

In trial 1 the global-route hook logged fitted gaps of 10.1 to 16.7 ps.
Read from the saved ``5_1_grt.odb`` in a fresh session, the same routes gave
23.7 to 39.8 ps, and the extracted routed layout gave 16.2 to 39.5 ps
before its trim. The scratch session below loaded that database, moved
every replica to a factor of 1.2 and then 1.4, each time legalized and
routed again incrementally, and read the gaps in the session and then on
the same routes written as guides and read back (``write_guides``,
``read_guides``).

============  ======  ======  ======  ======  ======  ======  ======  ======
Reading       port0   port1   port2   port3   port4   port5   port6   port7
============  ======  ======  ======  ======  ======  ======  ======  ======
x1.2, session -29.1   -22.5   -7.9    -22.8   -22.8   -19.4   -19.3   -19.0
x1.2, guides  -29.1   -22.5   -7.9    -22.8   -22.8   -19.4   -19.3   -19.0
x1.4, session -7.0    5.2     18.5    13.6    4.2     5.2     10.4    1.1
x1.4, guides  0.8     16.3    25.0    19.3    10.5    13.6    15.5    6.3
============  ======  ======  ======  ======  ======  ======  ======  ======

After the first incremental route both readings agree. After the second,
the session reads every gap 5.1 to 11.1 ps early. A full global route, a
write and read of the guides, and a no-change incremental route each gave
equal readings. So the estimate after a second incremental route in one
session keeps part of the moved nets at an earlier reading. The fit makes
ten such routes, and it ended 11 to 23 ps early against what the detailed
router was then given.

``flow/swc_top/post_grt.tcl`` now writes the guides and reads them back
before each estimate of the fit. In trial 2 the fitted gaps (7.3 to
16.6 ps) were followed by 10.1 to 28.5 ps routed.

3. Layer values of the clock nets
---------------------------------

Trial 2's saved global routes were routed in detail once more in a scratch
session and extracted with the flow's rules. The estimate was read on the
platform's layer values and on the clock values of timer_corr_01
(``CLOCK_ESTIMATE_RC``). In the table below, each cell gives clk_swc's
arrival at the pin and the gap, in ps.

========  =============  =============  =============  =============
Reading   u_port0        u_port3        u_port5        u_port7
========  =============  =============  =============  =============
Platform  289.1 / 14.2   302.7 / 16.7   263.8 / 8.5    291.4 / 13.3
Clock     250.9 / 7.4    259.0 / 24.0   234.0 / 11.4   243.3 / 31.4
Routed    233.2 / 12.5   240.9 / 22.0   222.3 / 21.5   231.2 / 28.3
========  =============  =============  =============  =============

Against the detailed route of the same global routes, the platform's values
read the gaps 1.7 ps late to 15.4 ps early (9.8 ps apart on average). The
clock values read them 3.1 ps late to 10.1 ps early (4.7 ps on average).
Both read clk_swc's arrival slow: by 42 to 62 ps on the platform's values,
and by 12 to 18 ps on the clock values. The stages of u_port5 are listed
below in ps, wire then cell for each of the five buffers, and the last
wire.

==================  ====================================================
Path and reading    Wire, cell of each stage; last wire; pin arrival
==================  ====================================================
clk_swc, platform   2.9 30.1, 14.8 39.2, 12.3 44.9, 7.7 49.4, 12.3 43.1; 7.3; 263.8
clk_swc, clock      2.8 30.1, 8.7 35.3, 7.7 40.8, 4.8 47.4, 10.6 41.4; 4.4; 234.0
clk_swc, routed     2.8 29.0, 7.6 33.7, 6.6 37.9, 4.1 45.1, 10.9 40.5; 4.1; 222.3
replica, platform   4.3 35.0, 22.4 46.2, 19.0 42.7, 6.9 35.9, 14.4 39.9; 5.7; 272.3
replica, clock      4.0 33.7, 18.9 43.4, 12.9 38.5, 5.9 34.2, 11.6 37.4; 4.8; 245.4
replica, routed     3.9 31.8, 16.0 39.9, 14.8 39.7, 5.7 34.4, 13.7 38.9; 5.1; 243.8
==================  ====================================================

On the platform's values the trunk wires of clk_swc (the second to fourth
stages) read about twice their routed delay, and the buffers they load are
4 to 7 ps slower for it. The replica's wires, which run along the pin
strip, read 5 to 40% slow. On the clock values the replica reads 1.6 ps
slow in all, and clk_swc 11.7 ps slow, spread over its stages. That is the
gap that is left (11.4 against 21.5 ps).

The detailed router itself moves a gap. The flow's own detailed route of
the same global routes gave 10.1, 13.5, 24.7 and 28.5 ps on these four
partitions, up to 8.5 ps from the scratch session's route. The scratch
session ran the router with its own settings, not the flow's. In the
routed trim of trial 2, u_port5 came out at 7.5 ps both at x1.33 and at
x1.35, and at 16.4 ps at x1.37. The fit's slope gives 4 to 5 ps for a step
of 0.02.

The hook now fits the replicas on the clock values, which it sets only for
the fit, and logs the platform's reading beside them. The routed trim
leaves a replica alone within 6 ps of the aim
(``CLOCK_REPLICA_ROUTED_TOLERANCE_PS``), since a tighter trim chases the
router.

4. Shift-mode hold
------------------

Before its routed ECO, top_route_10 had no shift-mode end under the 3 ps
margin: the worst was +6.17 ps. The 1,597 cells were the layout tool's
padding of 1,457 ends that already met the margin, which its hold repair
adds for coupling and variation (``tools/README.rst``, section 4). Trial 1
showed the same: +5.44 ps worst, and 1,685 cells for 1,509 padded ends.
The top's hooks after the global route now pass the tool's setting for no
padding (``ROUTED_HOLD_ARGS`` in ``tools/flow.mk``). With it the routed ECO
adds cells only where an end misses.

``flow/swc_top/post_grt.tcl`` now also repairs shift-mode hold on the
global routes, once the replicas are fitted, to a margin of 5 ps
(``SHIFT_GRT_HOLD_MARGIN``). In top_route_11 that stage found a worst of
-18.3 ps, and 45 ends took 93 buffers. The routed layout then read
+5.48 ps at worst and needed none.

5. Result on top_route_11
-------------------------

The gaps of top_route_11 are listed below in ps: the fit at the global
route on the clock values (and on the platform's values, as logged), the
routed layout on the flow's extraction before the trim, and after it.

=========  ===========  ===========  ============  ==========
Partition  Fit, clock   Platform     Routed        Trimmed
=========  ===========  ===========  ============  ==========
u_port0    9.0          26.1         9.4           9.4
u_port1    13.1         21.0         11.6          11.6
u_port2    11.8         24.7         21.1          12.1
u_port3    16.9         20.7         25.1          13.8
u_port4    6.0          13.7         11.8          11.8
u_port5    9.6          14.2         17.1          17.1
u_port6    11.9         19.8         10.2          10.2
u_port7    15.4         23.8         12.8          12.8
=========  ===========  ===========  ============  ==========

The routed gaps lie 2.6 ps before to 9.3 ps after the fit. Six of the
eight replicas needed no trim, and two took one round each. The figures
against top_route_10 are listed below.

==========================================  =============  =============
Figure                                      top_route_10   top_route_11
==========================================  =============  =============
Routed gaps before the trim (ps)            21.0 to 76.0   9.4 to 25.1
Trim rounds (partitions trimmed)            5 (8)          1 (2)
Shift-mode hold cells, global route         none           93
Shift-mode hold cells, routed ECO           1,597          0
Functional setup cells, routed ECO          0              0
Hold buffers, share of cell area            7.63%          6.43%
Hold buffers of the routed stage            1,454          0
Hold buffers of the global-route stage      1,568          1,638
==========================================  =============  =============

The hold-buffer counts come from the hold classes of each layout
(``make hold-classes-top``), in the clean build of release 1.1 for
top_route_10.

6. Check
--------

``make replica-fit`` reads the hooks' lines of the two route steps. It
fails when a routed gap before the trim lies more than 10 ps from the
fitted one, or when a replica takes more than two trim rounds. It also
fails when a trimmed gap leaves the 0 to 25 ps match, or when the routed
shift-mode repair adds or resizes more than 100 cells. It passes on
top_route_11. On top_route_10's logs, in the clean build of release 1.1,
it fails 13 checks: the routed gaps lay up to 28.3 ps from the fit, five
replicas took three to five rounds, and the routed shift repair took 1,597
cells. ``make replica-fit-cases`` keeps the hooks' lines of top_route_11
and six bad cases, each of which fails as it must. One case passes. CI runs
the cases.

7. Open points
---------------

- Both layer values read clk_swc's arrival slow, the clock values by 12 to
  18 ps. They were fitted on top_route_08 and have not been fitted again.
  The replica's gap, which the fit needs, is read within 10 ps.
- The detailed router moves a replica's gap by up to 8.5 ps between two
  routes of the same global routes. A trim closer than 6 ps to the aim is
  not attempted.
- The in-session estimate after a second incremental route was traced by
  its effect only: the moved nets that keep an earlier reading were not
  named.
- The comparisons of sections 2 and 3 came from scratch sessions that are
  not kept as make targets. ``make corr-top`` reads the routed database,
  whose global routes the routed hooks have changed for the nets they
  touched. On top_route_11 with top_signoff_11's extraction it reads the
  clk_swc arrival at every partition pin within 6.6 ps on the clock values.
  It reads three replicas 10.2 to 17.9 ps late against sign-off's
  extraction, and the clk_noc registers 9.5 to 9.8 ps late, so it fails at
  its 7 ps tolerance. On the saved global-route database the same values
  read u_port0's gap as 9.0 ps, where the routed database reads 16.6 ps.
- The routed ECO no longer pads ends that meet the margin, so the routed
  shift-mode hold keeps what the global route and the routed reading give
  it. Sign-off's reading of the result is in top_signoff_11.
