.. ============================================================================
.. integration.rst
.. Notes for integrating the search-window cache in the SoC
.. ============================================================================

=================================
Cliffrose-SWC: Integration Notes
=================================

The cache is delivered as one hardened block, ``swc_top``, of
424.22 x 211.41 um in ASAP7 (release 2.0: top_route_12, run release_05),
with the eight ``swc_port`` partitions inside it. Its ports,
registers and protocols are given in *Cliffrose-SWC: Ports, Registers and
Timing*, and its design in *Cliffrose-SWC: Specification*. These notes give
what the SoC must provide, how software drives the block and the views that
the block is delivered with.

1. Clocks
=========

The clocks that the SoC must provide are listed below.

============  ========  =====================================================
Clock         Rate      Source and relation
============  ========  =====================================================
clk_swc       1.0 GHz   cluster PLL
clk_coreN     500 MHz   divide-by-two of the clk_swc source, one branch per
                        core, rising on a rising edge of clk_swc
clk_noc       533 MHz   NoC clock, asynchronous
hclk          200 MHz   fabric clock, asynchronous
============  ========  =====================================================

Each clk_coreN must be delivered as a clock at the block pin, never as a
data-derived phase. The port budgets are counted from the mean clock
arrival at the block's registers. The registers behind a core's pins stand
inside its partition, which the top's own constraints see as a timing view.
There the budgets count from the arrival at the partition's clk_core pin
plus the partition's mean clk_core insertion behind that pin at the view's
corner (115.9 ps at FF, 147.7 ps at TT and 202.1 ps at SS, measured on the
routed partition by ``make core-insertion``), which is the registers' mean.
The layout, which loads the slow and the fast view together, takes the slow
insertion for setup budgets and the fast one for hold budgets. Timed flat,
the budgets count from the registers' mean directly.

1.1 Skew between clk_coreN and clk_swc
--------------------------------------

The SoC must deliver each clk_coreN within 5 ps of clk_swc at the block pins,
early or late, at SS, TT and FF. The block matches each clk_coreN to the
clk_swc branch of its partition inside the top, and the partition's
constraints carry 80 ps of setup and 60 ps of hold uncertainty between the
two clocks (*Cliffrose-SWC: Specification*, section 2.1). Of these, 25 ps is
the match at the partition pins that the top must hold, 20 ps the on-chip
variation of the two unshared paths and 30 ps or 10 ps the uncertainty of
the clock itself. The 5 ps that remains is the rounding term, and it is the
only part that no source inside the block takes, so it is the skew that the
SoC is given.

The clocks arrive skewed at the block pins as a shift of every clk_coreN
edge against clk_swc. A late clk_coreN costs clk_core to clk_swc setup and
clk_swc to clk_core hold, and an early one costs the other two. The worst
slacks of these paths in the released layouts are listed below in ps, in
functional mode, from ``make handoff-check`` of run release_03. Run
release_04, on the layout of ECO 1, gave the same margins at the block
pins (14.29 and 15.22 ps at FF). The
partition rows are timed on the partition's own constraints, which still
hold the full 80 ps and 60 ps, with the extraction of port_signoff_07. The
top rows are the paths between the partition pins and the top's registers,
timed on the partition's views with the extraction of top_signoff_11. The
flat rows are the paths inside each copy, timed flat across the hierarchy
on port_route_07 and top_route_11 with the top's constraints and the
sign-off extraction of both. Each figure is the worst over the eight
partitions.

======  =========  =============  ============  ==============  =============
Corner  Source     clk_core to    clk_core to   clk_swc to      clk_swc to
                   clk_swc setup  clk_swc hold  clk_core setup  clk_core hold
======  =========  =============  ============  ==============  =============
SS      partition  212.9          80.3          260.0           132.5
SS      top        293.5          122.0         none            none
SS      flat       194.3          109.1         247.7           136.7
TT      partition  439.5          39.9          483.4           56.8
TT      top        518.3          74.2          none            none
TT      flat       428.9          80.0          493.0           61.7
FF      partition  562.8          15.2          604.3           14.3
FF      top        642.4          47.0          none            none
FF      flat       558.7          60.9          619.6           21.2
======  =========  =============  ============  ==============  =============

The top has no path from its clk_swc registers into a clk_core input of a
partition. The late side is bound by the partition's own 14.3 ps of
clk_swc to clk_core hold at FF, and the early side by its 15.2 ps of
clk_core to clk_swc hold at FF. The released layouts therefore take 14 ps
of skew at the block pins either way, at every corner, and the 5 ps stated
here leaves 9 ps of that unused. ``make handoff-check`` holds the stated
figure against all three sources.

The partition's layout repairs its clk_swc to clk_core hold against 66 ps
of uncertainty, 6 ps more than its constraints hold, because flat timing
reads these paths a few ps worse than the partition alone wherever the
top's replica brings clk_coreN late to the partition pins. In release 1.0
the repair aimed at 60 ps, and flat timing left only 3.3 ps against a late
clk_coreN. The replicas of the released top bring clk_coreN 9.9 to 17.3 ps
after clk_swc to the partition pins (clock report of top_route_11), within
the 25 ps match. An SoC that needs more than 14 ps must give its figure, so
that the margins are recomputed and the hold repair of the partition is
redone.

2. Resets
=========

Every reset is active low, asserted asynchronously and synchronized inside
the block. Each must be held low for its minimum length with its clocks
running. The lengths below are derived in *Cliffrose-SWC: Specification*,
section 13.

==============  =======  ==================
Reset           Minimum  Clocks reached
==============  =======  ==================
rst_coreN_n     8 ns     clk_coreN, clk_swc
rst_swc_n       8 ns     clk_swc, clk_noc
rst_noc_n       8 ns     clk_noc, clk_swc
hresetn         20 ns    hclk, clk_swc
==============  =======  ==================

At power-on all resets are asserted together for at least 20 ns and may be
released in any order. Each input reaches its synchronizers within 1000 ps
of the pin (the reset bound of the top's constraints). Timed flat, the
thinnest of these paths is rst_swc_n to the back-half synchronizer of
partition 3 with 56.8 ps to spare at SS on top_route_11 (run handoff_04).

rst_noc_n is the reset of the AXI read link at both ends. The SoC must
assert the interconnect port's own reset (ARESETn) together with rst_noc_n,
so that no burst outlives rst_noc_n. rst_swc_n alone leaves the link
running. The other sequencing rules are these:

* hresetn returns the registers to their defaults and disables refill.
  Software must program them again before the cores need new columns.
* rst_swc_n ends every block in flight with an error beat, and the ports send
  their last positions again by themselves. Cores need not resend them.
* rst_coreN_n resets port N, which then holds no position. Its core must
  send a position before its first block.
* In shift mode every reset input is held high.

3. Reference pictures in memory
===============================

A reference picture is stored in column strips of 16 samples, one padded row
of 16 bytes after another. The producer of the picture writes the padding:
16 samples left and right and 8 rows above and below. The cache never
clamps. The layout and address rule are given in *Cliffrose-SWC: Ports,
Registers and Timing*, section 7. The values to program follow from it:

* STRIP_PITCH = 16 x (64 x ceil(H/64) + 16) bytes, a multiple of 256,
* PIC_BASE[p] a multiple of 256 bytes, 40 bits,
* picture size (4 x ceil(W/64) + 2) x STRIP_PITCH bytes.

The sizes for two formats are listed below.

==============  ===========  ======  =============  ============
Picture         Strips       Rows    STRIP_PITCH    Size
==============  ===========  ======  =============  ============
1920 x 1088     122          1,104   17,664 bytes   2.16 MB
7680 x 4320     482          4,368   69,888 bytes   33.7 MB
==============  ===========  ======  =============  ============

When H is not a multiple of 64, the rows between the bottom padding and
64 x ceil(H/64) + 16 are read by the last CTU row's area and may hold any
value.

4. Programming sequence
=======================

Software drives the block as follows:

1. After hresetn, read ID and check 0x5357_4302.
2. Write STRIP_PITCH, and PIC_BASE_LO and PIC_BASE_HI of each picture
   identifier in use (0 to 3).
3. Write CTRL.REFILL_EN = 1.
4. Each core sends a position descriptor and then its block reads. It moves
   with a new position descriptor on the same channel.
5. On STATUS.AXI_ERROR, read ERR_COLUMN, write 1 to STATUS.AXI_ERROR to
   clear both, and have the core send its position again, which fetches the
   failed column again. A core that gets an error beat for a block inside
   its area sends its position again, which also retries a failure that
   ERR_COLUMN does not hold.

Columns are kept by tag (picture identifier, strip, CTU row), and the tag
does not include the base address. PIC_BASE[p] may therefore be changed
only while no port holds a position on picture p, and STRIP_PITCH only while
no port holds a position at all. Picture identifiers are used in rotation,
so that a new reference picture takes an identifier that no core is using.
A port that is reset empties its columns, so a core held in reset pins no
picture. Software retires picture identifier p and gives it a new picture
as follows, while the other cores go on reading:

1. Have every core that reads picture p either send a position on another
   picture, once all its blocks on picture p have returned, or hold it in
   reset (rst_coreN_n low).
2. Read POSITION[N] of every port until none shows bit 31 at 1 with
   [15:14] equal to p.
3. Write PIC_BASE_LO[p] and PIC_BASE_HI[p] of the new picture.
4. Let the cores send positions on picture p again, and release the cores
   held in reset whenever they are needed.

After step 2 no port holds a column of picture p, so no block returns a
sample of the retired picture. A core that is only idle keeps its last
position, which POSITION[N] shows, so step 1 must move it or reset it. The
ID register tells this behaviour from that of release 1.2 (0x5357_4301),
whose reset ports kept their columns until rst_swc_n.

5. Scan
=======

The scan ports and modes are listed below.

==================  ============================================================
Item                Value
==================  ============================================================
Modes               ``func`` (scan_en = 0), ``shift`` (scan_en = 1)
Test clock          100 MHz on every clock pin at once in shift
Resets in shift     held high
Chains              56, at most 700 flops each, inside one level and one domain
Partition N         scan_in and scan_out bits 6N (clk_coreN) and 6N + 1 to
                    6N + 5 (clk_swc), beside core N's pins
Top                 bit 48 on clk_noc, 49 to 54 on clk_swc, 55 on hclk
Flop                ``SDFHx1``, QN output, so every flop inverts
``scan_en``         one pin at the middle of the north edge, static in each mode
==================  ============================================================

``scan_en`` is constant in both modes, and no path from it is timed. The SoC
must set it while the clocks are stopped and hold it until they stop again.
Inside the block it drives its own buffer tree to every partition and every
top register. The chains hold at most 649 flops (top_route_11), and the reset
synchronizers are not on them.

6. Supply and power grid
========================

The block has one supply, VDD, and its ground, VSS. The grid layers of both
levels are listed below (*Cliffrose-SWC: Specification*, section 11).

==========  =========================================================  =========
Layer       Use                                                        Level
==========  =========================================================  =========
M1, M2      cell rails and follow pins                                 both
M5, M6      straps at a pitch of 5.4 um                                both
M6          the partition's supply pins, straps across its full width  swc_port
M7          straps 0.544 um wide at a pitch of 10.752 um, the block's  swc_top
            supply pins
==========  =========================================================  =========

The SoC grid must land on the M7 pins of the block. The 3% static IR drop
of the specification is shared out as 1.0% inside a partition and 2.0% at
the top up to the partition pins. The SoC grid's own drop to the block pins
comes on top of these. The block draws 116.6 mW at TT on the sustained
workload (run power_03), with each SRAM clocked only in its access cycles
and the top's holding registers behind clock gates.
The signed-off drops are listed below.

==========  =======  ========  ========  ==============
Level       Share    VDD       VSS       Run
==========  =======  ========  ========  ==============
swc_port    1.0%     0.20%     0.15%     port_signoff_07
swc_top     2.0%     0.48%     0.48%     top_signoff_13
==========  =======  ========  ========  ==============

7. Pin sides and layers
=======================

The pins are placed on the die edges listed below. Each partition's core pins
sit on the die edge in front of it. The layers are those of the abstract LEF
of run release_03.

============  ======  =====================================================
Edge          Layer   Pins
============  ======  =====================================================
North         M5      ``c0_*`` to ``c3_*``, ``clk_core0`` to ``clk_core3``,
                      ``rst_core0_n`` to ``rst_core3_n``, scan bits 0 to 23,
                      ``scan_en`` at the middle between partitions 1 and 2
                      (809 pins)
South         M5      ``c4_*`` to ``c7_*``, ``clk_core4`` to ``clk_core7``,
                      ``rst_core4_n`` to ``rst_core7_n``, scan bits 24 to 47
                      (808 pins)
West          M4      ``clk_swc`` and ``rst_swc_n`` at the middle,
                      ``clk_noc``, ``rst_noc_n``, ``axi_*``, scan bits 48 to
                      51 (211 pins)
East          M4      ``hclk``, ``hresetn``, AHB-Lite ports, scan bits 52 to
                      55 (96 pins)
============  ======  =====================================================

The partition's signal pins are on M5 on its north and south edges, and its
supply pins on M6.

8. Hand-off views
=================

``make handoff`` writes the views of both levels into ``build/handoff``,
one folder for each level (``swc_port`` and ``swc_top``), from the layouts
and sign-off runs that its make variables name. By default these are the
build folder's own results. The files of one level are listed below.

==================  ==============================  ================================================
View                File                            Content
==================  ==============================  ================================================
GDS                 ``LEVEL.gds``                   the partition on its own; the top with the
                                                    partitions merged in
DEF                 ``LEVEL.def``                   the routed layout
Netlist             ``LEVEL.v``                     the routed Verilog netlist
SPEF                ``LEVEL_CORNER.spef``           sign-off's extraction for SS, TT and FF
SDC                 ``LEVEL_MODE_CORNER.sdc``       plain constraints for func and shift at SS,
                                                    TT and FF
LEF                 ``LEVEL.lef``                   abstract: outline, pins, blockages, supply pins
Liberty             ``LEVEL_slow.lib``,             timing model at SS, TT and FF, the typical and
                    ``LEVEL_typical.lib``,          fast libraries named by corner
                    ``LEVEL_fast.lib``              (``swc_top_fast``)
Hold buffers        ``LEVEL_hold_classes.csv``      count, area and share of the hold buffers by
                                                    class, against 8% in the partition and 10% at
                                                    the top
==================  ==============================  ================================================

8.1 Corners and derates
-----------------------

The views are given at the three corners of the ASAP7 cell libraries, listed
below. ASAP7 has one set of extraction rules, so the three SPEF files of a
level are identical.

======  ===============  ===========  ========================================
Corner  Cell libraries   Conditions   Views
======  ===============  ===========  ========================================
SS      ``*_SS_nldm_*``  0.63 V, 100  ``*_slow.lib``, ``*_SS.spef``, ``*_SS.sdc``
TT      ``*_TT_nldm_*``  0.70 V, 25   ``*_typical.lib``, ``*_TT.spef``, ``*_TT.sdc``
FF      ``*_FF_nldm_*``  0.77 V, 0    ``*_fast.lib``, ``*_FF.spef``, ``*_FF.sdc``
======  ===============  ===========  ========================================

Temperatures are in degrees C. Both levels derate cell and net delays by 5%
early and late, and the top derates the SRAM macros by 10%. The SDC files
carry these derates, and the Liberty views were written with them. The SRAM
macros have only a typical timing view, which every corner reads. Every
figure on a path through a macro is therefore an estimate: the top's Liberty
at all three corners, the top's SDC timed at SS and FF, and the macro class
of the top's hold buffers. The partition holds no macro, so its views rest
on the cell libraries alone.

8.2 Content of the views
------------------------

The SDC files are plain SDC. Every clock, budget and exception is written
out, and they source no helper and read no variable. Times are in ps and
capacitances in fF, the units of the ASAP7 cell libraries, and a reader
whose first library uses other units must convert them. The port budgets
count from the register whose clock arrival is nearest the mean at that
corner, and the top's core budgets from the partition's clk_core pin with
the partition's insertion at that corner added to the delays (section 1),
so each corner has its own file. The files keep the
``set_driving_cell`` and ``set_load`` lines of the project's constraints.

Every Liberty file is written in a session that loads one corner only,
because with several corners loaded the fast view takes the slow delays and
hides hold at the top. They are written from the layout flow's constraints
without their ``set_driving_cell`` lines, which would otherwise count the
driving cell into every arc. The flow's constraints are the layout role of
the functional constraints, in which ``scan_en`` is left free and timed as
a late clk_swc input, so the Liberty views hold neither mode's case
analysis. The partition's LEF is the one that the top was laid out and
signed off with, and its Liberty files are the files of that sign-off with
their reset arcs raised as described below. The top's views are written
from its routed database with sign-off's extraction and the partition's
views as signed off, and their reset arcs are then raised in the same way.

The block's constraints bound every reset input with ``set_max_delay
-ignore_clock_latency`` (section 2), which no Liberty arc can express. The
writer turns the bound into a setup arc against a clock pin and subtracts
the early clock insertion from that pin to the synchronizer, as an arc
referenced to a clock pin must. A reader that bounds the pin the same way
then drops its own clock latency and still gains the block's insertion, so
the writer's arcs read each reset path 87 ps (partition, FF) to 418 ps
(top, SS) better than flat timing (run handoff_04). ``make handoff``
therefore raises every setup arc of a reset pin by the view's own
``max_clock_tree_path`` of the related clock at the same clock slew, and
writes the hand-off copy with a comment in each raised arc. The pins and
their arcs are listed below.

=========  ===============  ==========================================
Level      Reset pin        Setup arcs against
=========  ===============  ==========================================
swc_port   ``rst_core_n``   ``clk_core``, ``clk_swc``
swc_port   ``rst_swc_n``    ``clk_swc``
swc_top    ``rst_coreN_n``  ``clk_coreN``, ``clk_swc``
swc_top    ``rst_swc_n``    ``clk_swc``, ``clk_noc``, ``hclk``
swc_top    ``rst_noc_n``    ``clk_noc``, ``clk_swc``
swc_top    ``hresetn``      ``hclk``, ``clk_swc``
=========  ===============  ==========================================

The raised arcs are pessimistic by the spread of the clock tree behind the
pin. In run handoff_04 the top timed on the partition's raised views reads
its reset paths into the partitions 14 ps (FF) to 43 ps (SS) worse than
flat, and ``swc_top``'s raised Liberty reads its reset ports 12 ps to 70 ps
worse than flat. The thinnest, rst_swc_n against clk_swc at SS, keeps
5.7 ps of the 1000 ps bound on ``swc_top``'s Liberty against 56.8 ps flat.
An integrator bounds the block's reset pins as the block does, and no view
then reads a reset path better than flat timing. Views handed off before
this step, those of release 1.2 among them, carry the writer's arcs, and an
integrator who holds them must take the flat figure of section 2 instead.
The top was signed off on the partition's views with the writer's arcs, and
its sign-off is not changed by this step.

The merged GDS handed over is the one that sign-off judged. The layout
flow's merge writes the DEF's placement regions of the pin strips on a
layer that the kit's layer map does not hold (31/0), and adds the
partition's copy of every library cell and via used by both levels to the
copy already read. The final step of the top's layout removes the region
boxes and takes those cells' shapes from the kit's GDS again, and sign-off's
DRC and LVS judge the GDS so cleaned (runs top_signoff_10 and
top_signoff_11). The SRAM macros of
the kit are abstracts without layout, so their cells in the GDS are empty,
and the SoC must place the memories' own layout in them.

8.3 Checks against sign-off
---------------------------

``make handoff-check`` holds the views to the signed-off layouts with the
checks listed below. ``make handoff-cases`` shows that each check fails on a
bad input made from the real views.

=========================  ======================================================================
Check                      Rule
=========================  ======================================================================
``handoff-timing``         Each SDC, read alone in a clean timer session with the netlist, the
                           libraries and the SPEF, holds only SDC commands, prints no warning or
                           error and gives sign-off's worst slack for each class (setup, output
                           setup, recovery, hold, output hold, removal) and each path group, within
                           the rounding of sign-off's figure and 0.01 ps.
``handoff-same-views``     The partition's LEF and its Liberty files as written equal, line by line,
                           those that the top was signed off with, and each hand-off Liberty file
                           equals the signed-off file after the same raise of its reset arcs.
``handoff-views``          The top timed on the partition's hand-off Liberty reads no register path
                           through a partition pin, and no reset path through each reset pin
                           against each capture clock, more than 5 ps better than flat timing does.
                           ``swc_top``'s Liberty, timed alone with its reset pins under the bound of
                           its SDC, reads no reset port against any clock more than 5 ps better
                           than flat timing in func mode.
``handoff-skew``           The skew stated in section 1.1 is within every clk_core to clk_swc
                           margin of the partition, the top and flat timing at SS, TT and FF.
``handoff-pins``           The pins of each abstract LEF have the names, layers and rectangles of
                           the level's DEF, and its size is the DEF's die.
``handoff-gds``            The merged GDS has the single top cell ``swc_top``, eight copies of
                           ``swc_port`` where the DEF places them, the partition's geometry,
                           placements and shape count as in its own GDS, only layers that the
                           layer map or a library GDS holds, and the flow's geometry on every
                           such layer.
=========================  ======================================================================

The 5 ps of ``handoff-views`` is the check's own margin, not a figure of the
specification. Pulse width and minimum period are not compared, because
sign-off computes them by its own method. The boundary comparison leaves
out paths that start or end at a top-level port, because their budgets
count from the mean register arrival, which includes the partitions'
registers when the design is timed flat. Each reset pin is judged on its
own and against each capture clock, because an arc against one clock pin
can be wrong while the other is right. At the top the sessions of
``handoff-timing`` read the partition's views as signed off, so that they
compare with the top's sign-off, and ``handoff-views`` times the top once
more on the hand-off views. ``swc_top``'s Liberty holds the functional
clocks only and is therefore not held to shift mode, in which every clock
is one scan clock.

8.4 Manifest
------------

The views that ``make handoff`` built from the clean checkout of release 2.0
(run release_05) are listed below. The top is top_route_12, and the
partition is that of release 1.2. Each row gives the level, corner and mode
of a view and the run it comes from. Release 1.3's views (run release_04)
came from the layout of ECO 1 on top_route_11.

=======  ========================  ==========  ==============  =====================================
Level    View                      Corner      Mode            Run
=======  ========================  ==========  ==============  =====================================
port     GDS, DEF, netlist         all         all             port_route_07
port     SPEF                      SS, TT, FF  all             port_signoff_07 (extraction)
port     SDC                       SS, TT, FF  func, shift     port_route_07 with port_signoff_07's
                                                               extraction
port     LEF, Liberty              SS, TT, FF  flow's SDC      port_route_07, reset arcs raised
port     hold buffers              FF          func            port_route_07
top      GDS (merged), DEF,        all         all             top_route_12, with port_route_07
         netlist                                                merged
top      SPEF                      SS, TT, FF  all             release_05 (extraction)
top      SDC                       SS, TT, FF  func, shift     top_route_12 with release_05's
                                                               extraction
top      LEF, Liberty              SS, TT, FF  flow's SDC      top_route_12 with release_05's
                                                               extraction and port_route_07's
                                                               views, reset arcs raised
top      hold buffers              FF          func, shift     top_route_12 with port_route_07's
                                                               fast view
=======  ========================  ==========  ==============  =====================================
