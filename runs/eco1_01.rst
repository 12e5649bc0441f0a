.. ============================================================================
.. eco1_01.rst
.. Functional ECO 1 on the routed top of release 1.2
.. ============================================================================

Top, functional ECO 1 on the routed database
============================================

ECO 1 changes the scoreboard so that a port reset empties the port's six
columns and a port held in reset does not stop the others' refills, and
sets ID to 0x5357_4302 (``eco/eco1/rtl.patch``). It was made on the routed
top of release 1.2 (top_route_11, ``6_final.odb``) by ``make eco1-layout``
at 8 threads, with the partition of port_route_07 unchanged.

The patched RTL synthesized to 21,573 cells (release 1.2: 21,555) with the
same 4,265 registers. The 144 slot-state registers came out under another
synthesis suffix (``$_SDFFE_PP0P_`` for ``$_SDFF_PP0_``), because their
next state gained an enable, and take their layout names
(``scripts/eco_names.py``). The next-state logic of 165 registers (slot
states, candidate, grant, fill selection, port priority and two read-data
bits) was copied into the netlist of the released layout, where a net of
the same structure was not there already, and the layout's gates that then
drove nothing were left out (``scripts/eco_patch.py``: 2,910 gates copied,
562 layout nets used, 2,373 gates left out). The layout tool's edit of that
netlist, before any placement, reported the change below. Its own solver
found most of the copied logic in the layout.

.. code-block:: text

   [INFO ECO-0020] Of 22241 inputs of registers, blocks and output ports 47 get another signal.
                   171 gates of the new netlist come, 2 signals are mended by a few gates, 90 inputs
                   of gates move. The solver proved 676 nets equal and gave up on 0.
   [INFO ECO-0023] Of 57595 cells 85 go and 286 come; 86 pins of cells that stay change nets;
                   636 nets have other pins.

The sign-off goals of the ECO were set from these counts before the layout
run (``signoff/swc_top_eco1.toml``). The layout run then gave the lines
below. Every cell of the release was locked, so only new cells were placed.

.. code-block:: text

   eco: 123725 fillers at the start
   worst slack max 44.50 / min 5.49             (release, flow's extraction, func)
   eco: 396 cells added, 123810 removed, 0 resized, 0 moved   (the fillers are out)
   [INFO DRT-0199]   Number of violations = 109 / 12 / 0 / 0.
   worst slack max 39.07 / min 5.48
   eco: shift hold, 0 cells added or resized    (worst +5.48 ps)
   eco: 123372 of 123725 fillers put back

The table of changes (``reports/.../6_0_eco_changes.tsv``) and sign-off's
frozen check agree, as listed below.

=========================  =========  =========================================
Figure                     ECO 1      Goal or start
=========================  =========  =========================================
cells added                396        at most 430 (286 cells, repair half again)
cells removed              152        at most 520 (85 gates and the fillers
                                      under new cells)
cells moved                0          0
cells resized              0          none set
nets rerouted              872        at most 1,300
fillers put back           123,372    of 123,725, and 403 new ones
new flops                  0          the ECO adds no register
=========================  =========  =========================================

The 85 removed gates are listed under the frozen table's ``except`` with
their reason. The ports, pins, pin order, outline and clock tree are
unchanged, and so is every scan chain (the scan shift test passes with the
release's stitching record). The picture below shows the changed cells in
red. They lie in the crossbar channel, where the scoreboard's slot logic
stands, and a few next to the west column.

.. image:: ../doc/figures/swc_top_eco1.png
   :width: 600

Timing before and after, at sign-off (runs top_signoff_11 and
eco1_signoff_01, worst slack in ps):

=====  ======  =============  ===========  ============  ===========
Mode   Corner  Setup, before  Setup, ECO   Hold, before  Hold, ECO
=====  ======  =============  ===========  ============  ===========
func   SS      +57.0          +57.0        +18.3         +18.3
func   TT      +222.0         +222.5       +9.3          +9.3
func   FF      +278.4         +278.6       +5.0          +5.0
shift  SS      +219.9         +219.8       +18.3         +18.3
shift  TT      +433.4         +433.4       +9.3          +9.3
shift  FF      +550.1         +550.1       +5.0          +5.0
=====  ======  =============  ===========  ============  ===========

The worst paths are those of release 1.2. On the flow's extraction the
worst functional setup fell from +44.5 to +39.1 ps, on a path through the
new logic that sign-off reads with more slack. Flat timing on the ECO's
layout gives +9.35 ps of setup and +5.49 ps of hold, as top_route_11 did.
The clock report, the layout figures (hold buffers 6.41%, SLVT 15.89%,
channels, 56 chains of at most 649 flops) and the scan shift test pass on
it (``make eco1-checks``).

Three earlier tries failed and are kept here for their cause:

- The synthesized netlist of the patched RTL, given to the layout tool as
  it stands, made it swap every scan flop back to the plain flop of
  synthesis (4,261 cells resized) and drop 1,200 repair and hold buffers.
- A patched netlist in which a copied gate read a net whose driver had been
  left out stopped the edit with ``ECO-0003`` on
  ``u_scoreboard.slot_state[100]``. The script now keeps every gate whose
  output a copied gate reads.
- Locking the fillers with the cells left no room (``DPL-0038``, 929 sites
  short). Only the cells are locked now.

Not checked here: the ECO's own paths against the flat timing of the
release were not compared path by path, and the ECO ran at 8 threads only,
the count that the except list assumes.
