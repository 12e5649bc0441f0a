.. ============================================================================
.. handoff_04.rst
.. Reset arcs of the hand-off Liberty views raised
.. ============================================================================

Reset arcs of the hand-off Liberty views raised
===============================================

The hand-off views of both levels were built again from the signed-off
layouts port_route_07 and top_route_11, with the extraction and timing
reports of port_signoff_07 and top_signoff_11, after the reset arcs of
every hand-off Liberty file were raised and the checks were made to judge
every reset pin. The make variables pointed at a read-only folder of links
to the working build's layouts, views and sign-off runs, and everything was
written into a folder of its own:

.. code-block:: text

   R=<folder of links>
   REF="HANDOFF_PORT_RESULTS=$R/port_results HANDOFF_PORT_FINAL=$R/port_final \
        HANDOFF_PORT_VIEWS=$R/port_final_views HANDOFF_TOP_RESULTS=$R/top_results \
        HANDOFF_TOP_FINAL=$R/top_final HANDOFF_PORT_SIGNOFF=$R/port_signoff \
        HANDOFF_TOP_SIGNOFF=$R/top_signoff"
   make -j2 handoff       $REF HANDOFF_DIR=<own folder> HANDOFF_THREADS=2 NUM_CORES=2
   make -j2 handoff-check $REF HANDOFF_DIR=<own folder> HANDOFF_THREADS=2 NUM_CORES=2
   make -j2 handoff-cases $REF HANDOFF_DIR=<own folder> HANDOFF_THREADS=2 NUM_CORES=2

The partition's DEF is identical to port_route_07's, and the top's hold
buffers (392.23 um2, 6.43%) are those of top_route_11 and release_03.

Cause and fix
-------------

Both levels bound their reset inputs with ``set_max_delay
-ignore_clock_latency`` (500 ps in the partition, 1000 ps at the top), and
hold is false. The abstract writer drops the exception and gives each
reset pin a setup arc against a clock pin, equal to the internal delay
plus recovery less the early clock insertion from that clock pin to the
synchronizer. A reader that bounds the pin the same way drops its own
clock latency but keeps the insertion already taken out inside the arc, so
every reset path reads better by that insertion. The reset class of the
boundary report kept only the worst path over both reset pins, always
rst_swc_n, so rst_core_n was never compared, and the check only printed the
class as a note. The top's own Liberty, which no check compared with flat
timing, carries its own tree and the partition's, 370 to 420 ps at SS.

``make handoff`` now keeps the views as written in a work folder and writes
the hand-off Liberty files with every setup arc of a reset pin raised by the
view's own ``max_clock_tree_path`` of the related clock at the same clock
slew. Three tables are raised in each partition file and 23 in each of the
top's. The top's abstract still reads the partition's views as written,
since the top's own max_clock_tree_path already holds the partition's tree.
The signed-off views of the top (``port_final_views``) and the top's
sign-off are not changed. ``handoff-same-views`` holds the views as written
to the signed-off views, and the hand-off files to the signed-off files
after the same raise. The top's sessions of ``handoff-timing`` read the
views as written, and ``handoff-views`` times the top once more on the
hand-off views and ``swc_top``'s Liberty alone in a wrapper.

The boundary report now gives each reset pin of each copy its own line for
each capture clock, and every line is judged against the 5 ps limit. The
flat boundary report also gives each top-level reset port by capture clock,
and the view's slack at a zero bound plus the bound of the hand-off SDC is
compared with it.

Results
-------

Every command exited 0 in the end. The first ``make handoff-check``
(1,079 s) failed in ``handoff-views`` alone, because its rule then held the
top's Liberty to the shift runs as well, in which every clock is the one
scan clock, so no reset line of the view had a flat twin. The rule now holds
it to the func runs only, and ``make handoff-check`` was run again on the
same reports (50 s). The checks printed the following lines (excerpts).

.. code-block:: text

   written .../swc_port/swc_port_slow.lib.tmp: 3 reset tables raised
   written .../swc_top/swc_top_slow.lib.tmp: 23 reset tables raised
   PASS  swc_port/swc_port_slow.lib: 22238 lines as in .../checks/same_views/swc_port_slow.lib
   PASS  port_views/swc_port_slow.lib: 22235 lines as in .../port_final_views/swc_port_slow.lib
   PASS  func SS: reset rst_core_n against clk_core setup: view less flat -22.12 to -21.89 ps over 8 copies
   PASS  func SS: reset rst_swc_n against clk_swc setup: view less flat -42.71 to -41.63 ps over 8 copies
   PASS  func SS: port rst_swc_n against clk_swc setup: 5.73 ps on the view, 56.78 ps flat,
         view less flat -51.05 ps (limit 5.0 ps)
   PASS  clk_coreN late against clk_swc at the block pins: margin 14.29 ps (partition FF), stated 5 ps
   handoff-check exit 0

The reset paths of the top timed on the partition's Liberty, less the
same paths timed flat, are listed below in ps, over the eight copies.
Before is the partition's views as written and signed off, after is the
hand-off views. Shift mode times every clock as the one scan clock, and its
figures equal the func rows against clk_swc.

======  ===============  ===========  ================  ================
Corner  Pin              Clock        Before            After
======  ===============  ===========  ================  ================
SS      ``rst_core_n``   clk_coreN    +185.54..+189.97  -22.12..-21.89
SS      ``rst_core_n``   clk_swc      +163.60..+165.53  -39.70..-39.61
SS      ``rst_swc_n``    clk_swc      +160.84..+163.23  -42.71..-41.63
TT      ``rst_core_n``   clk_coreN    +135.31..+138.85  -17.37..-17.18
TT      ``rst_core_n``   clk_swc      +115.34..+117.09  -26.77..-26.71
TT      ``rst_swc_n``    clk_swc      +113.69..+115.70  -28.63..-27.87
FF      ``rst_core_n``   clk_coreN    +106.01..+108.92  -14.51..-14.37
FF      ``rst_core_n``   clk_swc      +88.16..+89.58    -20.32..-20.27
FF      ``rst_swc_n``    clk_swc      +87.11..+88.69    -21.56..-21.00
======  ===============  ===========  ================  ================

The reset ports of ``swc_top``'s Liberty timed alone, less the flat design
in func mode, are listed below in ps. The flat column is the flat slack
against the 1000 ps bound, worst over the eight ports where the row names
rst_coreN_n.

======  ===============  ===========  ======  ================  ================
Corner  Port             Clock        Flat    Before            After
======  ===============  ===========  ======  ================  ================
SS      ``rst_swc_n``    clk_swc      56.8    +390.1            -51.0
SS      ``rst_swc_n``    clk_noc      984.7   +393.7            -35.0
SS      ``rst_swc_n``    hclk         324.8   +407.0            -29.1
SS      ``rst_noc_n``    clk_noc      953.6   +394.5            -34.2
SS      ``rst_noc_n``    clk_swc      613.2   +398.7            -42.5
SS      ``hresetn``      hclk         853.6   +414.3            -21.7
SS      ``hresetn``      clk_swc      855.2   +394.0            -47.1
SS      ``rst_coreN_n``  clk_coreN    983.2   +405.1..+418.2    -30.3..-29.4
SS      ``rst_coreN_n``  clk_swc      944.9   +371.2..+392.3    -69.9..-48.9
TT      ``rst_swc_n``    clk_swc      317.8   +290.6            -36.7
TT      ``rst_swc_n``    clk_noc      987.0   +286.9            -26.9
TT      ``rst_swc_n``    hclk         489.2   +279.8            -19.7
TT      ``rst_noc_n``    clk_noc      969.9   +287.6            -26.2
TT      ``rst_noc_n``    clk_swc      740.6   +297.3            -30.0
TT      ``hresetn``      hclk         901.4   +284.1            -15.3
TT      ``hresetn``      clk_swc      903.9   +293.7            -33.5
TT      ``rst_coreN_n``  clk_coreN    985.0   +309.6..+322.2    -25.2..-24.3
TT      ``rst_coreN_n``  clk_swc      962.4   +271.0..+292.1    -56.2..-35.2
FF      ``rst_swc_n``    clk_swc      461.5   +233.9            -32.9
FF      ``rst_swc_n``    clk_noc      987.3   +225.7            -21.5
FF      ``rst_swc_n``    hclk         582.1   +206.9            -14.4
FF      ``rst_noc_n``    clk_noc      977.2   +226.2            -21.0
FF      ``rst_noc_n``    clk_swc      809.4   +240.2            -26.6
FF      ``hresetn``      hclk         927.1   +209.7            -11.6
FF      ``hresetn``      clk_swc      928.4   +237.6            -29.2
FF      ``rst_coreN_n``  clk_coreN    988.1   +253.3..+265.2    -22.2..-21.3
FF      ``rst_coreN_n``  clk_swc      969.1   +214.8..+234.7    -52.0..-32.1
======  ===============  ===========  ======  ================  ================

The before figures were taken with the same checks on the views as
written: the top's ``handoff-timing`` sessions against the flat boundary
reports, and the wrapper session on the top's Liberty as written. Both
checks fail there on every reset line, as they must.

The thinnest reset path, rst_swc_n into partition 3 at SS, has 56.78 ps
flat. On the partition's views as signed off it read 219.85 ps, and on the
hand-off views 14.79 ps, which is now the worst setup of the top on those
views in both modes (in func mode a register path with 56.998 ps was the
worst before). On ``swc_top``'s Liberty it reads 5.73 ps against 446.89 ps
before. ``handoff-timing`` matched sign-off in all 180 classes and groups
(for instance ``swc_top func FF: hold group clk_swc: 5.041 ps, sign-off
5.000 ps``, as in release_03), the skew margins are those of release_03
(15.22 ps early, 14.29 ps late), and ``handoff-pins`` and ``handoff-gds``
passed with the lines of release_03 (291 cells, left out 31/0 with 8
shapes). The nine session logs of the views and of the top's Liberty are
empty.

``make handoff-cases`` failed all 16 cases as it must, the 14 of release_03
and two new ones. The case kind_port_reset puts back the written arc of
rst_core_n against clk_core in the partition's slow Liberty, and
kind_top_reset that of rst_swc_n against clk_swc in the top's:

.. code-block:: text

   FAIL  func SS: reset rst_core_n against clk_core setup: view less flat +185.54 to +189.97 ps over 8 copies
   FAIL  func SS: u_port5 reset rst_core_n against clk_core5 setup: 1173.20 ps through the view,
         983.23 ps flat, 189.97 ps better than flat (limit 5.0 ps)
   FAIL  func SS: port rst_swc_n against clk_swc setup: 446.89 ps on the view, 56.78 ps flat,
         view less flat +390.11 ps (limit 5.0 ps)

Run times
---------

The steps took the times below, two make jobs of two threads each.

====================  ========  ==========================================================
Step                  Time      Note
====================  ========  ==========================================================
``handoff``           212 s     12 SDC sessions, 6 abstract sessions, 6 raises, hold
``handoff-check``     1,079 s   12 timing, 6 views and 3 Liberty sessions, 6 flat timing
                                and 6 flat boundary sessions, pins, GDS
``handoff-cases``     241 s     3 partition case sessions, 1 top case session, 16 cases
====================  ========  ==========================================================

Unchecked and open
------------------

- The raised arcs are pessimistic by the spread of the clock tree behind the
  pin, up to 70 ps on ``swc_top``'s Liberty (rst_coreN_n against clk_swc at
  SS). A raise by the measured early arrival at the synchronizers for each
  clock slew would be tighter, and was not tried.
- The top's Liberty is compared with flat timing at its reset pins only. Its
  other arcs are still held to nothing beyond the LEF pins (run handoff_03).
- The wrapper session times the top's Liberty with ideal clocks and no input
  slew, so its arcs are read at the first slew index. The flat side has the
  driving cells of the project's constraints. The gap this leaves was not
  measured apart.
- The views of release 1.2 (run release_03) were handed off before this
  step and carry the writer's arcs.
