Hand-off views of both levels
=============================

The hand-off views of the partition and the top were built from the
reference layouts of runs port_route_04 and top_route_07, with the
extraction and timing reports of the sign-off runs port_signoff_04 and
top_signoff_07, and held to them. The make variables pointed the
hand-off inputs at those runs:

.. code-block:: text

   REF="HANDOFF_PORT_RESULTS=/var/cache/swc-ref/port_route_04 \
        HANDOFF_PORT_FINAL=/var/cache/swc-ref/port_final \
        HANDOFF_PORT_VIEWS=/var/cache/swc-ref/port_final_views \
        HANDOFF_TOP_RESULTS=/var/cache/swc-ref/top_results \
        HANDOFF_PORT_SIGNOFF=/var/cache/swc-ref/signoff_port \
        HANDOFF_TOP_SIGNOFF=/var/cache/swc-ref/signoff_top"
   make -j3 NUM_CORES=1 handoff $REF
   make -j3 NUM_CORES=1 handoff-timing $REF
   make -j1 NUM_CORES=3 handoff-check $REF
   make -j1 NUM_CORES=3 handoff-cases $REF

Cause and fix
-------------

The first constraints were written by the open timer from the routed
Verilog. At the partition every class and path group matched sign-off, but
at the top the output setup, output hold and TT setup classes were off by
0.1 to 0.8 ps. The port budgets name the register nearest the mean clock
arrival, and among the top's clk_swc registers that is a near tie: the
netlist session picked ``u_xbar.port_rsp_data[125]`` at SS where sign-off
had picked ``u_bank6.read_data[26]``. The writer now reads the DEF with the
LEF views in openroad, as sign-off reads the layout, and picks the same
register at every corner.

The first comparison with flat timing took the worst path through each
partition pin and read the views up to 161 ps better than flat. Two causes
were found. A path that starts or ends at a top-level port counts from a
mean register arrival that includes the partitions' registers when timed
flat (``scan_out[11]`` was captured against ``u_xbar.port_turn[8]`` at
1374 ps flat and ``u_bank6.read_data[26]`` at 1425 ps on views), so such
paths measure the budget's reference and not the view. The reset pins are
bounded by ``set_max_delay -ignore_clock_latency``, while the view's check
on them nets out the partition's own clock insertion. The comparison now
takes register paths through the data pins only, by one query run on both
sides, and reports the resets without a limit.

The table below gives the figures before and after each fix.

=========================================  ============  ============  ============
Figure                                     Before        After         Sign-off
=========================================  ============  ============  ============
top func SS output setup                   76.988 ps     77.796 ps     77.796 ps
top func SS output hold                    141.150 ps    141.383 ps    141.380 ps
top func TT setup                          279.905 ps    279.603 ps    279.600 ps
top func TT output setup                   214.209 ps    214.510 ps    214.510 ps
view less flat, output setup, func SS      +36.64 ps     -1.26 ps      (worst copy)
view less flat, input setup, func SS       +161.34 ps    +1.02 ps      (worst copy)
=========================================  ============  ============  ============

Results
-------

Every view was written. The checks printed the following lines (excerpts).

.. code-block:: text

   PASS  swc_port func SS: class output_setup: 3.716 ps, sign-off 3.716 ps
   PASS  swc_top func SS: class setup: 45.306 ps, sign-off 45.306 ps
   PASS  swc_top func FF: class hold: 5.291 ps, sign-off 5.291 ps
   PASS  swc_top shift SS: class setup: 239.072 ps, sign-off 239.070 ps
   PASS  func SS: output hold: view less flat +0.48 to +2.36 ps over 8 copies
   note  func SS: reset setup: view less flat +160.78 to +162.10 ps over 8 copies, not judged
   PASS  swc_port: 329 pins, 339 rectangles on M5 M6 as in the DEF, size 102.06 x 34.56 um
   PASS  swc_top: 1926 pins, 2176 rectangles on M4 M5 M7 as in the DEF, size 424.224 x 211.95 um
   PASS  swc_port as merged has the geometry and placements of its own GDS on 34 layers
   FAIL  swc_top.gds: layer 31/0 is neither in the layer map nor in a source library,
         and holds exactly the 8 placement regions of the DEF

The results per view and check are listed below.

=====================  =========================================================  ========
View or check          Result                                                     Verdict
=====================  =========================================================  ========
SDC, 12 files          no warning in any clean session; every class and path      pass
                       group that sign-off reports equal within its rounding
Partition Liberty      register paths through the pins of 8 copies within -2.62   pass
                       to +2.36 ps of flat, 2 modes, 3 corners
Partition Liberty      reset pins 87 to 162 ps better than flat                   noted
LEF, both levels       pins, layers and rectangles as in the DEF                  pass
GDS, top               top cell, 8 copies where the DEF places them, partition    pass
                       geometry as in its own GDS
GDS, top layers        31/0 holds the DEF's placement regions and is not in the   fail
                       layer map
Bad cases, 9           each check fails on its case with its own message          pass
=====================  =========================================================  ========

The worst setup and hold of the top on the partition's views against flat
timing (flat.mk, with sign-off's extraction) are listed below in ps.

======  ======  ============  ===========  ===========  ==========
Mode    Corner  Setup, views  Setup, flat  Hold, views  Hold, flat
======  ======  ============  ===========  ===========  ==========
func    SS      45.31         32.98        18.07        18.00
func    TT      214.51        183.25       10.23        10.24
func    FF      289.02        262.71       5.29         5.29
shift   SS      239.07        77.73        18.07        18.00
shift   TT      483.00        369.10       10.23        10.24
shift   FF      618.19        530.94       5.29         5.29
======  ======  ============  ===========  ===========  ==========

Flat setup is worse because it also times the paths inside the partitions,
and in shift because of the reset paths above. On the flow's SPEF, flat
timing gave +27.9 ps at func SS (run top_route_07). Here both sides read
sign-off's extraction.

Run times
---------

The steps took the times below on three threads.

====================  ========  =====================================================
Step                  Time      Note
====================  ========  =====================================================
``handoff``           190 s     12 SDC sessions, 3 abstract sessions, file copies
``handoff-timing``    258 s     12 clean sessions, about 110 s for each of the top's
``handoff-check``     312 s     6 flat timing and 6 flat boundary sessions, pins, GDS
``handoff-cases``     50 s      3 case sessions of the partition
====================  ========  =====================================================

Unchecked and open
------------------

- The merged GDS carries the top's eight placement regions (the pin strips
  beside the partitions) on layer 31/0, which the DEF reader made from
  REGIONS and which the layer map does not name. ``handoff-gds`` fails on it.
  The GDS is that of sign-off, so it is handed off unchanged and the check
  stays failing until the GDS step leaves the regions out.
- In the merged GDS each library cell used by both levels holds its shapes
  twice (6,294,648 shapes under the partition against 3,381,888 in its own
  GDS, same geometry). The merge joins cells of one name.
- The reset pins of the partition's Liberty read 87 ps (FF) to 162 ps (SS)
  better than flat. The top's sign-off on views therefore overstates reset
  slack by that much. Flat timing still has 77.7 ps at shift SS.
- Pulse width and minimum period were not compared with sign-off.
- The top's own Liberty and LEF obstructions were written but not held to
  anything beyond the pins. No consumer of the top's views was timed.
- When the layout tool wrote the top's timing models, it warned that path
  exceptions given with ``-through`` or ``-to`` are left out of the models,
  so those arcs may be too tight.
- The writer's sessions are not judged for warnings. Sign-off's own check
  of the project SDC covers names that match nothing.
- Every figure on a path through an SRAM macro rests on its typical-only
  model: the top's Liberty at all corners and the top's SDC timed at SS and
  FF.
