.. ============================================================================
.. integration.rst
.. Notes for integrating the search-window cache in the SoC
.. ============================================================================

=================================
Cliffrose-SWC: Integration Notes
=================================

The cache is delivered as one hardened block, ``swc_top``, of
424.22 x 211.41 um in ASAP7 (top_route_08), with the eight ``swc_port``
partitions inside it. Its ports,
registers and protocols are given in *Cliffrose-SWC: Ports, Registers and
Timing*, and its design in *Cliffrose-SWC: Specification*. These notes give
what the SoC must provide and how software drives the block.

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
data-derived phase. The block matches each clk_coreN to the clk_swc branch of
its partition inside the top, and its inter-clock margins leave 5 ps for
skew between clk_swc and clk_coreN at the block pins (*Cliffrose-SWC:
Specification*, section 2.1). The SoC must deliver the two within 5 ps of
each other at every corner, or give the block its figure so that the
margins are recomputed. The port budgets are counted from the mean clock
arrival at the block's registers. The registers behind a core's pins stand
inside its partition, which the top's own constraints see as a timing view.
There the budgets count from the arrival at the partition's clk_core pin,
which leaves out the partition's insertion (115 ps at FF to 230 ps at SS) and
so only tightens hold. Timed flat, they count from the registers' mean.

2. Resets
=========

Every reset is active low, asserted asynchronously and synchronized inside
the block. Each must be held low for its minimum length with its clocks
running: 8 ns for rst_coreN_n, rst_swc_n and rst_noc_n, and 20 ns for
hresetn. At power-on all resets are asserted together for at least 20 ns and
may be released in any order.

The sequencing rules are these:

* While rst_noc_n and rst_swc_n are both asserted, the block clears its
  count of outstanding AXI bursts. The AXI subordinate must then have no
  burst of this master outstanding, so it must be reset with them or idle.
  Either reset alone may be asserted at any time.
* hresetn returns the registers to their defaults and disables refill.
  Software must program them again before the cores need new columns.
* rst_swc_n ends every block in flight with an error beat, and the ports send
  their last positions again by themselves. Cores need not resend them.
* rst_coreN_n resets port N, which then holds no position. Its core must
  send a position before its first block.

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

1. After hresetn, read ID and check 0x5357_4301.
2. Write STRIP_PITCH, and PIC_BASE_LO and PIC_BASE_HI of each picture
   identifier in use (0 to 3).
3. Write CTRL.REFILL_EN = 1.
4. Each core sends a position descriptor and then its block reads. It moves
   with a new position descriptor on the same channel.
5. On STATUS.AXI_ERROR, read ERR_COLUMN, write 1 to STATUS.AXI_ERROR to
   clear both, and have the core send its position again, which fetches the
   failed column again.

Columns are kept by tag (picture identifier, strip, CTU row), and the tag
does not include the base address. PIC_BASE[p] and STRIP_PITCH may therefore
be changed only while no port's last position names picture p. A port that
was reset keeps the columns of its last position. Picture identifiers are
meant to be used in rotation, so that a new reference picture takes an
identifier that no core is using.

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
==================  ============================================================

The reset synchronizers are not on the chains.

6. Hand-off views
=================

``make handoff`` writes the views of both levels into ``build/handoff``,
one folder for each level (``swc_port`` and ``swc_top``). The files of one
level are listed below.

==================  ===========================  ================================================
View                File                         Content
==================  ===========================  ================================================
GDS                 ``LEVEL.gds``                the partition on its own; the top with the
                                                 partitions and macros merged in
DEF                 ``LEVEL.def``                the routed layout
Netlist             ``LEVEL.v``                  the routed Verilog netlist
SPEF                ``LEVEL_CORNER.spef``        sign-off's extraction for SS, TT and FF
SDC                 ``LEVEL_MODE_CORNER.sdc``    plain constraints for func and shift at SS,
                                                 TT and FF
LEF                 ``LEVEL.lef``                abstract: outline, pins, blockages, supply pins
Liberty             ``LEVEL_slow.lib``,          timing model at SS, TT and FF, library named
                    ``LEVEL_typical.lib``,       by corner (``swc_top_fast``)
                    ``LEVEL_fast.lib``
==================  ===========================  ================================================

The partition's LEF and Liberty are the views that the top was laid out and
signed off with. The top's are written from its routed database with
sign-off's extraction. Every Liberty file is written in a session that
loads one corner only, from the layout flow's constraints without their
``set_driving_cell`` lines, because the timing model would otherwise count
the driving cell of the clock port into every arc. ASAP7 has one set of
extraction rules, so the three SPEF files of a level are identical.

The SDC files are plain SDC. Every clock, budget and exception is written
out, and they source no helper and read no variable. Times are in ps and
capacitances in fF, the units of the ASAP7 cell libraries, and a reader
whose first library uses other units must convert them. The port budgets
count from the register whose clock arrival is nearest the mean at that
corner (section 1), so each corner has its own file. The files keep the
``set_driving_cell`` and ``set_load`` lines of the project's constraints.

Every figure of the top's views on a path through an SRAM macro is an
estimate, because the macros have only a typical timing view. This holds
for the top's Liberty at all three corners and for the top's SDC timed at
SS and FF. The partition holds no macro, so its views rest on the cell
libraries alone.

6.1 Checks against sign-off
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
``handoff-views``          The top timed on the partition's Liberty reads no register path through
                           a partition pin more than 5 ps better than flat timing does.
``handoff-pins``           The pins of each abstract LEF have the names, layers and rectangles of
                           the level's DEF, and its size is the DEF's die.
``handoff-gds``            The merged GDS has the single top cell ``swc_top``, eight copies of
                           ``swc_port`` where the DEF places them, the partition's geometry and
                           placements as in its own GDS, and only layers that the layer map or a
                           source library holds.
=========================  ======================================================================

The 5 ps of ``handoff-views`` is the check's own margin, not a figure of the
specification. On the reference layouts the views read at most 2.4 ps
better than flat. Pulse width and minimum period are not compared, because
sign-off computes them by its own method. The boundary comparison leaves out paths that start
or end at a top-level port, because their budgets count from the mean
register arrival, which includes the partitions' registers when the design
is timed flat. The reset inputs of the partitions are reported without a
limit. Their bound ignores clock latency, while the partition's Liberty
arcs net the partition's own clock insertion against the data path.

6.2 Manifest
------------

The views built from the reference runs are listed below. Each row gives
the level, corner and mode of a view and the run it comes from.

=======  ========================  ==========  ==============  =====================================
Level    View                      Corner      Mode            Run
=======  ========================  ==========  ==============  =====================================
port     GDS, DEF, netlist         all         all             port_route_04
port     SPEF                      SS, TT, FF  all             port_signoff_04 (extraction)
port     SDC                       SS, TT, FF  func, shift     port_route_04 with port_signoff_04's
                                                               extraction
port     LEF, Liberty              SS, TT, FF  flow's SDC      port_route_04
top      GDS (merged), DEF,        all         all             top_route_07
         netlist
top      SPEF                      SS, TT, FF  all             top_signoff_07 (extraction)
top      SDC                       SS, TT, FF  func, shift     top_route_07 with top_signoff_07's
                                                               extraction
top      LEF, Liberty              SS, TT, FF  flow's SDC      top_route_07 with top_signoff_07's
                                                               extraction
=======  ========================  ==========  ==============  =====================================

The flow's SDC is the layout role of the functional constraints, in which
``scan_en`` is left free and timed as a late clk_swc input. The Liberty
views therefore hold neither mode's case analysis.

7. Pin sides
============

The pins are placed on the die edges listed below. Each partition's core pins
sit on the die edge in front of it.

============  =================================================================
Edge          Pins
============  =================================================================
North         ``c0_*`` to ``c3_*``, ``clk_core0`` to ``clk_core3``,
              ``rst_core0_n`` to ``rst_core3_n``, scan bits 0 to 23,
              ``scan_en`` at the middle between partitions 1 and 2
South         ``c4_*`` to ``c7_*``, ``clk_core4`` to ``clk_core7``,
              ``rst_core4_n`` to ``rst_core7_n``, scan bits 24 to 47
West          ``clk_swc`` and ``rst_swc_n`` at the middle, ``clk_noc``,
              ``rst_noc_n``, ``axi_*``, scan bits 48 to 51
East          ``hclk``, ``hresetn``, AHB-Lite ports, scan bits 52 to 55
============  =================================================================

The SoC supply grid lands on the block's M7 supply pins, straps 0.544 um
wide at a pitch of 10.752 um.
