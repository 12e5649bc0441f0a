.. ============================================================================
.. handoff_03.rst
.. Hand-off views of port_route_05 and top_route_08
.. ============================================================================

Hand-off views of both levels on the signed-off layouts
=======================================================

The hand-off views of the partition and the top were built from the
signed-off layouts port_route_05 and top_route_08, with the extraction and
timing reports of the sign-off runs port_signoff_05 and top_signoff_08, and
held to them. The make variables pointed the hand-off at read-only copies
of those builds, and everything was written into the worktree's own build
folder, from an empty ``build/handoff``:

.. code-block:: text

   R=/var/cache/swc-ref2
   REF="HANDOFF_PORT_RESULTS=$R/swc_port/results/asap7/swc_port/base \
        HANDOFF_PORT_FINAL=$R/swc_port/final \
        HANDOFF_PORT_VIEWS=$R/flow_top/port_final_views \
        HANDOFF_TOP_RESULTS=$R/swc_top/results/asap7/swc_top/base \
        HANDOFF_PORT_SIGNOFF=$R/signoff/swc_port \
        HANDOFF_TOP_SIGNOFF=$R/signoff/swc_top \
        HANDOFF_PORT_RUN=port_route_05 HANDOFF_TOP_RUN=top_route_08"
   make -j2 handoff $REF HANDOFF_THREADS=1
   make -j2 handoff-check $REF HANDOFF_THREADS=1
   make -j2 handoff-cases $REF HANDOFF_THREADS=1

Each command exited 0. ``make handoff-cases`` was run once more after the
case of a merge that leaves the SRAM cells empty was added, and all 14
cases failed as expected. ``make classes-case`` was run apart and passed every
case, among them the kept 33.04% share that must fail against 8%.

Cause and fix
-------------

Run handoff_02 had found layer 31/0 in the merged top GDS, holding the
eight placement regions of the pin strips. The flow streams the GDS from
the routed DEF with the kit's KLayout technology file, which turns the
DEF's REGIONS into shapes on a layer named REGIONS and its placement
blockages into shapes on PLACEMENT_BLK. Neither name is in the kit's layer
map, so the stream writer gave REGIONS the first free number, 31/0. The
regions only steer placement and ASAP7 defines no marker layer for them.
The hand-off now streams the top again with its own script, which loads the
same technology file and turns regions and placement blockages off. The
same script takes only the partition cell from the partition's GDS. The
flow read that GDS whole, so every library cell used at both levels held
its shapes twice (6,235,633 shapes under the partition against 3,350,008 in
its own GDS). Compared cell by cell with the flow's GDS, the new stream has
the same geometry and placements on every layer of the kit and lacks only
the eight shapes on 31/0. The file is 96.1 MB against 97.7 MB.

The partition's abstract and timing views are now written by the hand-off
itself, one corner a session, and are equal line by line to the views that
the top was signed off with. The first clock-pair report of the top took
every path into a partition's data pins as a clk_core capture, because the
view is one cell whose pins relate to either clock. The search now ends on
the capture clock and keeps register inputs only. The top then has no
clk_swc to clk_core path at its partition pins, where the first report had
shown 20.3 ps of hold at FF.

The figures before and after are listed below.

===========================================  ================  ================
Figure                                       Before            After
===========================================  ================  ================
Layers of the merged GDS outside the kit     31/0, 8 shapes    none
Shapes of swc_port as merged                 6,235,633         3,350,008
Partition views in the hand-off              copied            written, equal
Top clk_swc to clk_core hold, FF (views)     20.26 ps          no path
===========================================  ================  ================

Results
-------

Every view of both levels was written. The checks printed the following
lines (excerpts).

.. code-block:: text

   PASS  hold_buffers 83.24 um2 is 4.15% of 2004.53 um2, at most 8.0%
   PASS  hold_buffers 501.41 um2 is 8.16% of 6143.76 um2, at most 10.0%
   PASS  swc_port func SS: class output_setup: 3.072 ps, sign-off 3.072 ps
   PASS  swc_top func SS: class setup: 48.516 ps, sign-off 48.516 ps
   PASS  swc_top func FF: class hold: 6.051 ps, sign-off 6.051 ps
   PASS  swc_port_fast.lib: 22509 lines as in .../flow_top/port_final_views/swc_port_fast.lib
   PASS  func SS: input setup: view less flat +0.43 to +2.83 ps over 8 copies
   note  func SS: reset setup: view less flat +161.03 to +163.03 ps over 8 copies, not judged
   PASS  clk_coreN late against clk_swc at the block pins: margin 7.62 ps (partition FF), stated 5 ps
   PASS  swc_port: 329 pins, 339 rectangles on M5 M6 as in the DEF, size 102.06 x 34.02 um
   PASS  swc_top: 1926 pins, 2176 rectangles on M4 M5 M7 as in the DEF, size 424.224 x 211.41 um
   PASS  40 layers, each in the layer map or a source library; mapped: BOUNDARY DIEAREA ...
   PASS  287 cells with the geometry and placements of 6_final.gds on every layer of the kit;
         left out: 31/0 (8 shapes)

Each SDC file was read alone in a clean OpenSTA session with the routed
netlist, the libraries of its corner and its SPEF, and all twelve session
logs are empty. A name that matches nothing prints a warning there, which
the check fails on, as the unmatched_name case shows:

.. code-block:: text

   FAIL  .../cases/unmatched/timing.log:1: Warning 366: swc_port_func_SS.sdc line 36,
         port 'core_data_redy' not found.

The results per view and check are listed below.

=====================  =========================================================  ========
View or check          Result                                                     Verdict
=====================  =========================================================  ========
SDC, 12 files          no warning in any clean session; 180 classes and path      pass
                       groups equal to sign-off within its rounding
Partition views        LEF and three Liberty files equal to those of the top's    pass
                       sign-off
Partition Liberty      register paths through the pins of 8 copies within -4.52   pass
                       to +3.90 ps of flat, 2 modes, 3 corners
Partition Liberty      reset pins 87.3 (FF) to 163.0 ps (SS) better than flat     noted
Pin skew               5 ps stated, margins 7.62 ps late and 14.34 ps early       pass
LEF, both levels       pins, layers and rectangles as in the DEF                  pass
GDS, top               top cell, 8 copies where the DEF places them, partition    pass
                       geometry and shape count as in its own GDS, kit layers
                       only, the flow's geometry on each
Hold buffers           4.15% of 8% in the partition, 8.16% of 10% at the top      pass
Bad cases, 14          each check fails on its case with its own message          pass
=====================  =========================================================  ========

The worst setup and hold of the top on the partition's views against flat
timing (both on sign-off's extraction) are listed below in ps.

======  ======  ============  ===========  ===========  ==========
Mode    Corner  Setup, views  Setup, flat  Hold, views  Hold, flat
======  ======  ============  ===========  ===========  ==========
func    SS      48.52         36.92        19.95        18.69
func    TT      227.24        191.18       11.04        10.58
func    FF      289.35        262.18       6.05         5.65
shift   SS      210.92        48.07        19.95        18.69
shift   TT      466.48        351.15       11.04        10.58
shift   FF      607.87        519.39       6.05         5.65
======  ======  ============  ===========  ===========  ==========

Flat setup is worse because it also times the paths inside the partitions.
In shift the worst path of both is the reset bound of rst_swc_n into
partition 3, 210.92 ps on the views and 48.07 ps flat, which is the
reset-pin credit of the views.

The worst clk_core to clk_swc paths in functional mode, worst over the
eight copies, are listed below in ps. The partition rows come from its
own constraints with port_signoff_05's extraction, the top rows from the
top on the partition's views, and the flat rows from flat timing.

======  =========  =============  ============  ==============  =============
Corner  Source     core>swc       core>swc      swc>core        swc>core
                   setup          hold          setup           hold
======  =========  =============  ============  ==============  =============
SS      partition  233.84         80.36         246.45          121.81
SS      top        242.48         106.70        no path         no path
SS      flat       208.21         109.38        244.94          119.44
TT      partition  453.38         39.22         480.50          47.65
TT      top        487.38         66.23         no path         no path
TT      flat       444.44         73.96         484.96          51.65
FF      partition  572.59         14.34         605.38          7.62
FF      top        623.75         42.69         no path         no path
FF      flat       574.45         51.13         611.97          16.51
======  =========  =============  ============  ==============  =============

Run times
---------

The steps took the times below, two make jobs of one thread each.

====================  ========  ==========================================================
Step                  Time      Note
====================  ========  ==========================================================
``handoff``           263 s     12 SDC sessions, 6 abstract sessions, GDS, hold classes
``handoff-check``     707 s     12 clean timing sessions, 6 flat timing and 6 flat
                                boundary sessions, pins, GDS
``handoff-cases``     104 s     3 case sessions of the partition, 13 cases at the time
====================  ========  ==========================================================

Unchecked and open
------------------

- The reset pins of the partition's Liberty read 87 ps (FF) to 163 ps (SS)
  better than flat timing. Their arcs net the clock insertion behind the
  pin, which is right for an arc referenced to a clock pin, while the
  block bounds its resets with ``set_max_delay -ignore_clock_latency``,
  which no Liberty arc can carry. The views are therefore handed off as
  they are, and the integration notes give the flat figure (48.1 ps of the
  1000 ps bound at SS). The top's own Liberty carries the same credit.
- The flow's own GDS, which sign-off read, still holds layer 31/0 and the
  doubled library cells, because the flow's final step streams it with the
  kit's technology file. Only the hand-off stream leaves them out. No DRC
  or LVS was run on the hand-off stream. Its geometry on the kit's layers
  was compared with the signed-off GDS cell by cell instead.
- The SRAM macros have no layout in the kit, so their cells in the merged
  GDS are empty, as in the flow's GDS.
- Every figure on a path through an SRAM macro rests on its typical-only
  model: the top's Liberty at all corners, the top's SDC timed at SS and
  FF, and the macro class of the top's hold buffers.
- Pulse width and minimum period were not compared with sign-off.
- The top's own Liberty and LEF obstructions were written but held to
  nothing beyond the LEF pins. No consumer of the top's views was timed.
  When the layout tool wrote the top's timing models, it warned in every
  corner that path exceptions given with ``-through`` or ``-to`` are left
  out of the models, so those arcs may be too tight. Each abstract session
  also warned that the other corner's macro library, named in the flow's
  constraints, was not loaded.
- The SDC writer's sessions are not judged for warnings. Sign-off's own
  check of the project SDC covers names that match nothing, and each
  written file is read back alone without a warning.
- The flat sessions run in the layout tool, which reads the partition's
  output checks worse than the open timer (tools README). The flat
  crossing figures above may therefore be pessimistic, and the stated skew
  rests on the partition's figures, which match sign-off.
