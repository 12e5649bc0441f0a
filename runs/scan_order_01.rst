.. ============================================================================
.. scan_order_01.rst
.. Scan flop order checked against the stitching order
.. ============================================================================

Scan flop order against the stitching order
===========================================

The scan shift test shifts a random sequence through every chain of a
routed netlist in zero-delay simulation and requires it back at each scan
output after exactly the recorded number of flops, with the polarity of the
chain's links. The chain record written at placement named only the first
and last flop of each chain. Two flops exchanged inside one chain shift
exactly as before, so the order of the flops between the ends was not
checked by anything.

The stitcher now also writes ``scan_order.txt`` beside ``scan_chains.txt``,
one line per flop with its chain and its position counted from scan_in.
The chain record is unchanged, so its other readers are too. The tracer
compares every traced chain with that order (a top chain that runs through
a partition is compared with the partition's order for chain k of
``u_portN``), and it writes a probe of the QN output of every flop that the
order names. The testbench samples those outputs at every shift. After k
rising edges the flop at position p must hold the bit shifted in at
k - 1 - p, with the polarity of the traced links ahead of it, so a flop off
its stitched position fails its chain and the line says where the flop
really sits. Every flop is checked by default (``SCAN_SHIFT_MARKS=0``). A
number gives that many flops per chain, spread from end to end.

Layout unchanged
----------------

Writing the order changes no command of the stitching. Both levels were
built with the new stitcher from an empty build folder, the partition with
``make port-final NUM_CORES=3`` (1.5 minutes) and then the top with
``make top-final NUM_CORES=3`` (5.8 minutes, from the partition's views
through synthesis to GDS). The results compared with the kept builds of
port_route_05 and top_route_08 as follows.

==============================  ==============================  ==============================
File                            swc_port against port_route_05  swc_top against top_route_08
==============================  ==============================  ==============================
``6_final.def``                 byte for byte identical         byte for byte identical
``6_final.v``                   identical                       identical
``scan_chains.txt``             identical                       identical
Partition views (LEF, Liberty)  identical                       (not applicable)
``scan_order.txt``              2,894 flops in 6 chains         4,192 flops in 8 chains
==============================  ==============================  ==============================

Both levels' orders therefore come from the stitcher, and none was
reconstructed by tracing.

Results
-------

``make scan-shift-port`` and ``make scan-shift-top`` on these layouts, with
three simulator threads, printed:

.. code-block:: text

   CHAIN PASS 5 clk_swc own: 489 flops and 2 inverters, inverting, 553 bits returned, 489 marked flops in order
   SCAN PASS swc_port: 6 of 6 chains pass, 2894 scan flops, all on chains, 2894 marked flops checked in order
   CHAIN PASS 0 clk_core u_port0.0: 450 flops and 0 inverters, non-inverting, 703 bits returned, 450 marked flops in order
   CHAIN PASS 48 clk_noc own: 276 flops and 0 inverters, non-inverting, 703 bits returned, 276 marked flops in order
   SCAN PASS swc_top: 56 of 56 chains pass, 27344 scan flops, all on chains, 27344 marked flops checked in order

The simulation took 1.4 s for the partition and 7.5 s for the top. Every
traced chain equals its stitching order at both levels.

The checks before and after the change are compared below.

==================================  ==============================  ==============================
Property                            Before                          After
==================================  ==============================  ==============================
Sequence returns intact             after the recorded length       after the recorded length
Polarity of the links               checked                         checked
Ends of each chain                  against the record              against the record and order
Flops between the ends              not checked                     every flop, by trace and by
                                                                    simulation
Clock of every flop on a chain      against the record's domain     against the record's domain
Scan flops on no chain              listed                          listed
Missing order                       (no order)                      the run fails
==================================  ==============================  ==============================

Kept bad cases
--------------

``make scan-shift-case`` passed, so each broken input below failed the
check with the lines that its generator expects. The order case exchanges
the flops at positions 163 and 326 of partition chain 3 in place (their SI
and QN nets), so the chain keeps its length, ends and polarity:

.. code-block:: text

   CHAIN FAIL 3 clk_swc own: 2 of 489 marked flops off their stitched position, first the flop that
   the stitching order puts at position 163 (u_rob.g_entry[21].data_entry_q[38]$_DFF_P_) sits at
   position 326; netlist: 2 of 489 flops off the stitching order, first at position 163:
   u_rob.g_entry[2].data_entry_q[23]$_DFF_P_ where the order has u_rob.g_entry[21].data_entry_q[38]$_DFF_P_

The cases and what fails in each are listed below.

=========  ==============================================  =============================================
Case       Change                                          Fails on
=========  ==============================================  =============================================
swap       SI of the first flops of chains 1 and 3         each output carries the other chain's input
cut        SI of the last flop of chain 2 left open        unknown output, 488 flops on no chain
bypass     first flop of chain 4 bypassed (one short)      length 488 against 489, order, flop on no chain
exchange   second flops of chains 0 and 2 exchanged        order (sits in the other chain), clock domain
order      two flops of chain 3 exchanged in place         order, by trace and by simulation
miscount   record one flop longer than chain 5             length, record against order
cross      chains 1 and 2 of u_port0 crossed at its pins   length, route, order
polarity   opposite polarity expected on chain 3           polarity
absent     netlist or order file missing                   the tracer stops
=========  ==============================================  =============================================

Left to static timing
---------------------

The simulation has no delays, so it says nothing about the hold and setup
of the shift paths, including the hold buffers on them. One test clock
drives every clock pin at once, so the clock trees, their skew and the
offset between clk_coreN and clk_swc at the partitions are not exercised.
Each chain stays inside one clock domain and no lock-up latch is placed,
so no crossing between domains lies on a chain, and the check confirms the
domain of every flop against the record. ``scan_en`` is held high for the
whole run, so its buffer tree and its timing into the flops and clock gates
are not simulated, and neither is a capture cycle. Resets are held
inactive. These rest on the shift-mode constraints and the sign-off timing
of both modes.

Not checked
-----------

The probes read each flop's QN pin by the instance name that the order
gives, so a flop renamed after stitching stops the tracer rather than
being matched by place. A layout built before the stitcher wrote the order
has no ``scan_order.txt``, and the run fails on it ("missing chain order"),
for example on the kept copies of port_route_05 and top_route_08 in their
own folders. No tracer writes an order from the netlist in its place.

Partition mutant 4
------------------

The partition's one survivor of port_signoff_05 inverts bit 1 of the reset
value of ``u_agu.strip_q`` (``rtl/swc_agu.sv``, line 93). The partition's
testbench now also holds the request, return and position outputs at their
reset values in every cycle between reset and the first descriptor. A copy
of the reorder buffer whose ``xb_req_bank`` resets to 1 fails that check.
The mutant is not caught by it. ``signoff run signoff/swc_port.toml --only
design,bench,mutants`` with the new testbench printed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 312 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 4 (all): rtl/swc_agu.sv:93: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of u_agu.strip_q (Yosys's $mux, pin A, bit 1 of 3)

By reading the RTL, no output depends on that value under inputs that keep
to the interface. Every walk loads ``strip_q`` before its first valid item,
so the reset value reaches ``item_bank`` only while ``item_valid`` is low
or on the item of an error block. The reorder buffer stores ``item_bank``
only on an allocation, and an error entry is never pending, so its bank is
never issued. It becomes pending only through a deny for its tag, which
the crossbar never sends, because no request was made for it. A probe
bench (not kept) sent an error block and then a deny for tag 0 with no
request. The mutant then issued a request to bank 4 where the unchanged RTL
issued bank 0, but the unchanged RTL also failed the assertions
``response_follows_request``, ``response_expected`` and
``response_to_read_in_flight``, so no bench that passes on the design can
use that sequence. Raising ``scan_en`` opens every entry's clock gate,
which overwrites the banks of pending entries, so the unchanged design
fails a functional bench that way too. The new check is in the partition's
own testbench, which sign-off runs as an extra bench. Only the top's
testbench counts at a release, and no test in either can catch this
mutant.
