.. ============================================================================
.. hold_classes_01.rst
.. Hold-buffer classes of port_route_04 and top_route_07
.. ============================================================================

Hold-buffer classes by the path each buffer serves
==================================================

The hold figures had classed each buffer from the netlist around it: the
clocks of every register behind and ahead of it, and the kind of cell it
met. At the top every buffer that touched a partition pin went to the macro
class, because the script had no clock for those pins, and a buffer counted
as a crossing when any register in its cone had another clock.

Each buffer is now classed by the worst hold path through its output, as
the timer sees it at the fast corner with the flow's constraints
(``scan_en`` free in functional mode, as the repair saw it). The top reads
the partitions through their fast timing view, so a path that ends at a
partition pin is checked against that pin's related clock pin. Buffers are
found by the names that hold repair gives (``holdN``, and ``output_holdN``
from the partition's output hook). At the top the stage databases
(``3_place``, ``4_cts``, ``5_1_grt``) tell which repair added each buffer.
The repair after the tree timed both modes, so its buffers go to the mode
whose path through them is the thinner. The global-route repair timed the
functional mode and the routed hook the shift mode alone. Every buffer that
serves a shift-mode path, a scan input (SI, SE) or a chain end is a scan
buffer.

The run was ``make hold-classes`` with ``METRICS_PORT_SNAP``,
``METRICS_TOP_SNAP``, ``METRICS_PORT_LEF`` and ``CLASSES_TOP_RUN`` pointed at
the kept layouts of port_route_04 and top_route_07 (9 s, three threads):

.. code-block:: text

   PASS  hold_buffers 88.92 um2 is 4.44% of 2002.11 um2, at most 8.0%
   PASS  hold_buffers 483.98 um2 is 7.95% of 6088.90 um2, at most 10.0%

The classes of each level are listed below against the earlier script, in
buffers and um2.

===============  ================  ================  ================  ================
Class            port_route_04     port_route_04     top_route_07      top_route_07
                 before            after             before            after
===============  ================  ================  ================  ================
crossing         452 / 40.56       452 / 40.56       152 / 11.10       0 / 0
macro            0 / 0             0 / 0             4050 / 303.47     1077 / 87.07
scan             282 / 20.65       287 / 21.04       656 / 54.73       2119 / 144.47
partition pin    (none)            0 / 0             (in macro)        2039 / 165.85
port             350 / 27.50       348 / 27.32       707 / 64.88       825 / 76.01
other            3 / 0.22          0 / 0             653 / 51.98       126 / 10.59
total            1087 / 88.92      1087 / 88.92      6218 / 486.16     6186 / 483.98
share            4.44%             4.44%             7.98%             7.95%
===============  ================  ================  ================  ================

In the partition the crossing class is unchanged: all 452 buffers that the
earlier script called crossings have a crossing as their worst hold path
(420 clk_swc to clk_core, 6 of them on reset removal, and 32 clk_core to
clk_swc). The earlier line "of which every path crosses" (7 buffers)
understated it. The top has no crossing with a hold check in functional
mode. The clk_noc and hclk crossings carry no hold check, and every
partition pin meets logic of its own related clock (clk_coreN at the core
pins, clk_swc at the crossbar and scoreboard pins). The 152 former
crossings serve shift-mode paths between the trees. Of the top's former
macro buffers, 2,015 serve same-clock paths at partition pins (1,424 of
them on ``core_desc`` into the partitions) and 1,196 shift-mode paths.

At the top 1,495 buffers (91.85 um2, 1.51%) serve shift mode alone. The
routed hook added 1,370 of them after finding no shift-mode hold failure,
to give narrow endpoints a margin, and 1,200 of these stand on paths from
the partitions' core outputs to the ``cN_data`` ports.

The total at the top no longer counts 32 input port buffers that repair
sized to delay cells (2.17 um2). They are listed apart, not inserted by
hold repair.

Not checked: the mode of a buffer of the repair after the tree is inferred
from slack, not recorded by the flow. Against the numbering of that stage,
121 of its last 180 buffers (the shift repair added 180 there) came out as
shift and 59 as functional, and 4 earlier ones as shift, so up to about 60
buffers (about 5 um2) may sit in a neighbouring class. The figures are
those of the kept layouts; the rebuilt partition (102.06 x 34.02 um) and
top have not been classed.
