.. ============================================================================
.. top_route_12.rst
.. Top layout with the SRAM clock gates and threshold recovery
.. ============================================================================

Top, SRAM clock gates and threshold recovery
============================================

The top was rebuilt from its floorplan on the RTL of release 2.0, in which
each SRAM macro clock pin is driven by a clock gate of its own, around
partition port_route_07. The outline, the partitions' and the macros'
places are those of top_route_11. Synthesis gave 21,771 cells (21,573 in
release 1.3), of which 36 are the new gates. Three layouts were made, at
8 threads each and about 8 minutes from synthesis to GDS.

Layout A hung each gate on the register tree in place of release 1.3's
SRAM clock buffer: its clock input comes off before the tree and is fed
after it from the input of the leaf buffer nearest the macro's clock pin,
and the gate is swapped to ICGx8DC, which drives the 25 fF pin in about a
BUFx12's time. Sign-off of A (run top_signoff_12) failed the static drop on
VSS, 2.95% against 2.0%, at a clock buffer in the row under the macro pair
u_bank11.u_macro1 and u_bank12.u_macro0. The core grid stopped 0.5 um from
the macros, so that row's rails had no via to the M5 straps along the
33 um of the pair and were fed from its ends. The flat clock report also
showed clk_swc skew of 89.7 ps through the hierarchy, because the placer had
left some gates far from the pin that they drive (u_bank7.u_macro1's gate
141 um away, its macro 189 ps after its bank's registers).

Layout B brought the core grid within 0.2 um of the macros' top and bottom
edges and placed each gate beside its macro's clock pin before
legalization. Its sign-off passed every group but two that only a record
can pass (levels, record). Flat timing then failed on a recovery path,
rst_swc_n to ``u_port3/u_ctl.u_back_reset.stage_q[1]``, 112.36 ps late
against its 1 ns bound at SS. The partition views that the top's layout
read net the clock insertion out of their reset arcs, which read the reset
pins some 230 ps kinder than flat timing, so the repair saw the reset tree
as met and left a chain of 50 buffers on it.

Layout C reads the partition views with their reset arcs raised by the
view's own insertion, as the hand-off views are. Its lines at the slow
corner are below.

.. code-block:: text

   SRAM clock gates off the tree: 36
   [INFO RSZ-0032] Inserted 3156 hold buffers.             (after the tree)
   shift hold at global route: 40 cells added
   [INFO DRT-0199]   Number of violations = 0.
   clock replica: u_port0 ... u_port7 trimmed, clk_core 7.7 to 15.0 ps after clk_swc
   shift hold: 1 cells added or resized
   func setup: 0 cells added or resized
   power recovery: 6567 cells to LVT, SLVT cells 7094 to 527, worst setup 28.65 to 29.88 ps, spent -1.22 ps

The threshold recovery is the route stage's last step
(``flow/swc_top/power_recovery.tcl``). It swaps data-path cells from SLVT
to LVT in bands of setup slack from 150 ps down to 55 ps, times each band
at SS, and takes back the swaps on any path that falls under the worst
slack of the start. None was taken back, and the worst slack rose by
1.2 ps because the LVT cells load their drivers less. The stage spends the
slack of the paths above the worst. Together with the gated macro clocks
it took the macro inputs' class from +98.3 to +46.9 ps of setup at SS
(run margins_05). The two flavours
share their footprint, so no wire was routed again.

The project's checks on layout C gave the lines below.

.. code-block:: text

   PASS  timing flat func SS ... shift TT           (setup +9.37 ps, hold +5.51 ps)
   PASS  clocks partition func SS ... shift TT
   PASS  clocks flat func SS ... shift TT
   PASS  channels between partitions at most 10.0 um
   PASS  slvt_share 1.10% of 47729 logic cells, at most 25.0%
   PASS  scan_chains 56 chains, 27403 flops, at most 700 a chain, as recorded
   PASS  hold_buffers 494.79 um2 is 8.08% of 6126.53 um2, at most 10.0%

The figures against the layout of release 1.3 (eco1_01 on top_route_11) are
listed below.

==========================================  ===============  ===============
Figure                                      release 1.3      top_route_12 C
==========================================  ===============  ===============
Flat setup / hold, worst (ps)               +9.35 / +5.49    +9.37 / +5.51
clk_swc skew, flat, func / shift (ps)       40.4 / 70        49.3 / 65.2
Insertion, block pin to flop or macro (ps)  473.9            482.9
Bank macros against their bank's            about 0          -11.4 to +21.7
registers at SS (ps)
clk_coreN against clk_swc at u_portN, SS    9.9 to 17.3      8.0 early to
                                            late             15.9 late
Hold buffers, share of cell area            6.41%            8.08%
SLVT share of logic cells                   15.9%            1.10%
Router violations                           0                0
==========================================  ===============  ===============

The SRAM gates' enables meet their clock-gating check at SS by 46.1 ps or
more, with the uncertainty and the derates, in a timing session on the
routed database with the flow's extraction (u_bank0.u_macro1's gate is the
thinnest; 79 ps after the tree, before the gates moved beside their
macros). Sign-off times the same checks in both modes at every corner.

The skew and insertion figures are the largest over every corner of the
clock report, which counts the macros' clock pins behind their gates as
sinks. The macro figures come from a timing session on the routed database
at SS with the flow's extraction. The hold-buffer share rose by 1,194
cells, most of them on the macro inputs after the tree (3,156 cells there
against 2,396 in top_cts_01). It was not traced which class took them.
