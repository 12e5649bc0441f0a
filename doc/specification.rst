.. ============================================================================
.. specification.rst
.. Design specification of the search-window cache
.. ============================================================================

============================
Cliffrose-SWC: Specification
============================

1. Design
=========

The shared search-window cache (SWC) holds reference luma for the eight
encoder cores of an HEVC/AV1 encoder SoC and serves their integer-search
reads at 1.0 GHz in ASAP7. It is built in two levels. The partition
``swc_port`` is one hardened block, placed eight times as ``u_port0`` to
``u_port7``, one in front of each core. The top ``swc_top`` holds sixteen
banks of two SRAM macros each, their arbiters, the 8 x 16 read crossbar, the
scoreboard, the refill path with its AXI4 read master, and the AHB-Lite
registers. Everything that is seen at the ports and registers is given in
*Cliffrose-SWC: Ports, Registers and Timing*.

Each port walks its core's block descriptors with a local counter-plus-offset
address generator, so only bank addresses leave the partition. The style is
the incremental, locally controlled address unit of *ADOPT: Efficient
Hardware Address Generation in Distributed Memory Architectures*, sections 2
and 3, built on the sequential-with-offset sequence (a counter and an adder
with a stored offset) of *An address generation coprocessor (memory
reconfiguring unit)*, section Hardware Description, Primitive Generation
Unit. Returns are reordered in the partition, aligned to the block's sample
offset, and delivered 128 bits per core cycle.

The main figures are listed below.

==================  ==============================================================
Item                Value
==================  ==============================================================
Capacity            16 banks x 512 words x 64 bits, 65,536 samples
Storage per port    1,024 words, of which 960 hold six columns of 16 x 80 samples
Bank macros         32 ``fakeram_256x64``, 16.72 x 42.0 um, pins on the left edge
Crossing macros     2 ``fakeregfile_64x64``, 8.36 x 28.0 um
Read rate           one 64-bit read per port per clk_swc cycle, 8 at peak,
                    7 sustained
Request to data     5 clk_swc cycles at the partition boundary without conflict,
                    the specification's limit is 6
Reorder depth       ``REORDER_DEPTH`` = 28 in ``swc_pkg``, accepted 16 to 28
Synthesized size    8,938 cells per partition, 20,500 to 21,700 at the top,
                    about 92,000 in all
Estimated size      22,000 cells per partition, 17,000 at the top, 193,000 in all
Planned cells       44,000 per partition and 34,000 at the top, twice the
                    estimates; synthesis may give at most 1.5 times these
Outline             partition 102.06 x 34.02 um, top 424.22 x 211.41 um
==================  ==============================================================

The sustained rate follows from the load. 8K60 luma is 7680 x 4320 x 60 =
1.99 Gsample/s. At 28 reference samples per source sample the cores read
55.7 Gsample/s, which is seven reads of eight samples each nanosecond.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The clocks are listed below. SDC clock names equal the port names.

==============  ======  ==================================================
Clock           Period  Drives
==============  ======  ==================================================
clk_swc         1000    banks, crossbar, scoreboard, refill read side,
                        each port's back half
clk_coreN       2000    port N's front half, waveform {0 1000}
clk_noc         1876    AXI4 master, FIFO write side
hclk            5000    AHB-Lite front end
scan_clk        10000   every register, shift mode only
==============  ======  ==================================================

Periods are in ps. Each clk_coreN is the divide-by-two of the clk_swc source
and is edge aligned with it. It is timed against clk_swc in both directions
with the default single-cycle relation (1000 ps, hold on the shared edge) and
is never grouped with it. clk_noc and hclk are asynchronous. Their crossings
pass only through ``swc_sync`` and the two-clock FIFO, and are bounded with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, each
with its reason written beside it (section 10.3).

The uncertainty is 3% of the period for setup and 10 ps for hold. Between
clk_core and clk_swc the partition's constraints set 80 ps for setup and
60 ps for hold in both directions. The partition sees the two clocks only at
its pins, so these margins must hold the top-level clock error as well:

==============================================  =====  =====
Term (ps)                                       Setup  Hold
==============================================  =====  =====
Uncertainty of the clock itself                 30     10
Mismatch of clk_coreN against clk_swc at pins   25     25
5% OCV on two unshared top paths of about 200   20     20
Rounding                                        5      5
Partition inter-clock uncertainty               80     60
==============================================  =====  =====

2.2 Resets
----------

Each clock domain has its own active-low reset: ``rst_swc_n``,
``rst_core0_n`` to ``rst_core7_n``, ``rst_noc_n`` and ``hresetn``. A reset
is asserted asynchronously and released through ``swc_reset_sync`` (two
stages) in each domain that it reaches. All other registers have synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. The handshake
outputs are gated by the asynchronously asserted synchronizer output, so no
transfer completes on the edge where its reset is asserted. ``hreadyout`` is
an exception, because AHB-Lite requires it to be high in reset, and address
phases are ignored instead. The AXI handshake outputs fall only with
rst_noc_n, which resets the interconnect port too, so under rst_swc_n alone
an address already presented stays until it is accepted and read beats are
still taken. The effect of each reset alone is given in *Cliffrose-SWC:
Ports, Registers and Timing*, section 10, and the minimum lengths are
derived in section 13 below.

2.3 Modes
---------

There are two modes. ``func`` has ``scan_en`` at 0. ``shift`` has
``scan_en`` at 1, one test clock (scan_clk, 100 MHz) on every clock pin,
and every reset input held high. The scan flop's D pin keeps its setup and
hold checks in shift, so every functional path between two clock trees is
timed on scan_clk across the full spread between the trees. These paths
(about 60 bits of handshake data and Gray pointers) are repaired like any
other hold path and reported under crossings. No shift path is cut.

3. Window and bank mapping
==========================

3.1 Columns and areas
---------------------

The reference picture is stored in memory in column strips of 16 samples,
with 16 samples of padding left and right and 8 rows above and below
(*Cliffrose-SWC: Ports, Registers and Timing*, section 7). A port's area is
six columns of 16 x 80 samples: strips 4tx to 4tx + 5 and padded rows 64ty to
64ty + 79 around its CTU (tx, ty). The CTU sits at area offset (16, 8), so
every block of it can be searched 16 samples left and right and 8 rows up
and down. A move from tx to tx + 1 keeps strips 4tx + 4 and 4tx + 5 and
refills four columns.

Each port owns bank words 64p to 64p + 63 in every bank (ports 0 to 3 in
macro 0, ports 4 to 7 in macro 1), 1,024 words in all. A column of strip s
lives in physical slot c = s mod 6, so the two kept columns of a move stay
where they are. No storage is shared between ports, so cores on aliasing
rows or on a new picture never wait for each other.

3.2 Bank mapping
----------------

The word of port p in slot c (0 to 5), column row r (0 to 79) and half h
(h = 1 holds samples 8 to 15 of the strip) is placed as follows, with s the
strip that the slot holds:

* bank = (3r + 2s + h) mod 16,
* local address = (80(2c + h) + r) div 16, 0 to 59,
* bank address = 64p + local address.

A block row of three words uses banks b, b + 1 and b + 2, and the next row
starts at b + 3, so a block walk steps through the banks one at a time.
Only s mod 8 enters the bank. A refill beat is one row of a column, so it
writes banks (3r + 2s) mod 16 and (3r + 2s + 1) mod 16 of one macro in one
cycle. The area word column aw = ax div 8 gives k = aw div 2,
h = aw mod 2, s = 4tx + k and c = ((4tx mod 6) + k) mod 6.

The mapping is defined once, as the functions ``swc_bank_of`` and
``swc_addr_of`` of ``swc_pkg``, which the RTL and the models call.

3.3 Issue turns
---------------

Each partition has the input ``xb_turn[2:0]`` on clk_swc, on its inner edge.
The crossbar holds eight 3-bit counters, reset to p and counting up every
cycle, and drives port p with (T + p) mod 8, where T counts clk_swc cycles
since rst_swc_n. A port issues only its oldest pending entry whose
bank[2:0] equals its turn, or nothing. The turns of the eight ports differ
in every cycle, so reads of two ports never meet on a bank, and the only
denies are refill writes that take a macro (section 5). A denied entry is
replayed at its port's next matching turn. Issue is therefore out of
allocation order, while allocation and retirement stay in order.

The rates that the rate model measures on the sustained workload
(``make rate``) are listed below in granted bank reads per 1,000 clk_swc
cycles, with the peak of the same count over aligned windows of 32 cycles.
They are taken from *Protocol and rate models*, section 2, which also gives
the mappings that were measured against this one.

=====  =====  ====
Depth  Reads  Peak
=====  =====  ====
16     7355   8
24     7961   8
28     7972   8
=====  =====  ====

The specification's goals are 7000 and 8, and eight ports cannot be granted
more than 8 reads a cycle. An earlier count credited a row's reads to the
cycle in which its last beat was taken, so a row of three words counted
1.5 reads a cycle for one port. The rate model then read a peak of 9 at a
depth of 24, and the testbench's workload run (``+test=workload``, seed 1)
7939 reads per 1,000 cycles and a peak of 9 on the RTL. Both figures now
come from the registers READ_COUNT and READ_PEAK (*Cliffrose-SWC: Ports,
Registers and Timing*, section 3.2), and the testbench's runs on them are
pending.

4. Partition ``swc_port``
=========================

4.1 Units
---------

The partition's units are listed below. The front half runs on clk_core and
the back half on clk_swc.

==================  =========================  ================================================
Unit                Clock                      Function
==================  =========================  ================================================
swc_port_ingress    clk_core                   skid buffer, 4-entry descriptor queue shared by
                                               pointer with the back half
swc_agu             clk_swc                    row and word counters plus the block's base
                                               offset give bank, address and sample offset
swc_rob             clk_swc write,             ``REORDER_DEPTH`` entries of 64 bits, in-order
                    clk_core read              allocation, issue in turns (section 3.3),
                                               replay on deny, in-order retirement
swc_align           clk_core                   three-word window, shift by ax mod 8, 128-bit
                                               output register with valid, ready, last, error
swc_port_ctl        both                       resets, flush, scoreboard handshake, position
                                               resend
==================  =========================  ================================================

The two halves share the queue and the reorder buffer by pointers, so
neither needs to know the phase of clk_core. Where a unit does, it takes it
from a clk_core toggle register sampled on clk_swc.

4.2 Request pipeline
--------------------

The request pipeline is listed below in clk_swc cycles. It is the same for
every port and bank (``LATENCY`` = 5).

=====  =========  ==================================================  ==============================
Cycle  Level      Stage                                               Ends in
=====  =========  ==================================================  ==============================
0      partition  issue of one request in the port's turn: valid,     ``xb_req_*`` register
                  bank, address, tag
1      top        capture beside the partition's inner edge           request register
2      top        grant of the read, or deny under a refill write     macro input pins
                  to its macro, address select
3      top        SRAM read, macro select                             bank output register
4      top        crossbar select of the bank that port P addressed   response register beside the
                  (registered grant)                                  partition
5      partition  response capture                                    ``xb_rsp_*`` register
=====  =========  ==================================================  ==============================

Every request gets exactly one response in cycle 5: the data with its tag,
or a deny with its tag, after which the port issues it again. A port never
gets more than one response a cycle, and the crossbar select for port P is
the registered grant of the bank that P addressed. If placed timing needs a
sixth stage on any path, it is added at the same place on every path, and
the models and the reorder depth are recomputed.

The reorder buffer covers the five-cycle loop, the wait for each entry's
turn and the replays after denies. ``REORDER_DEPTH`` is 28, the accepted
value nearest the partition's size estimate. The partition synthesizes to
8,722 cells at a depth of 24 and 8,938 at 28, against the estimate of
22,000, which assumed a far larger reorder buffer and align structure. No
logic is added to reach a size. The rates at each depth are given in
section 3.3. The ``fakeram_256x64`` output is unknown after a cycle without
a read, so the bank output register loads only after a read.

5. Top ``swc_top``
==================

The top's units are listed below.

==================  ==================  ======================================================
Unit                Clock               Function
==================  ==================  ======================================================
swc_bank (16)       clk_swc             arbiter over 8 ports and the refill write, address
                                        select, two ``swc_sram_256x64``, output register
swc_xbar            clk_swc             8 x 16:1 read crossbar of 64 bits with the grant and
                                        deny pipeline, turn counters, granted-read count
swc_scoreboard      clk_swc             column tags and states, positions, area status,
                                        refill queue
swc_refill          clk_swc, clk_noc    column to AXI bursts, FIFO drain into the banks
swc_axi_rd          clk_noc             128-bit AXI4 read master, epochs
swc_cdc_fifo        clk_noc to clk_swc  64 x 128 FIFO in two ``swc_sram_64x64_2clk``, Gray
                                        pointers through ``swc_sync``
swc_ahb_regs        hclk, clk_swc       AHB-Lite front end, four-phase handshake into the
                                        register bank on clk_swc
==================  ==================  ======================================================

SRAMs, clock gates and synchronizers stand behind the wrappers
``swc_sram_256x64``, ``swc_sram_64x64_2clk``, ``swc_clock_gate`` and
``swc_sync``, and a wrapper holds its cell or macro and nothing else. Every
crossing lands in a scan register of the receiving domain, so no path from
one tree's register reaches a macro pin or a non-scan register of another.

A bank grants one read a cycle. Under the turns of section 3.3 no two
ports read one bank in one cycle. A refill write takes its macro, so a read
by a port of that macro's half on that bank in that cycle is denied. A
refill write to one macro and a read of the other share a cycle. Each bank
keeps a round-robin pointer over the eight ports, which grants one of
several reads and then moves past it. The turns leave it with a single
read to grant.

Each macro clock pin is driven by a clock gate of its own in the macro's
wrapper, because a macro's clock pin draws its energy on every edge, enabled
or not (1.345 pJ an edge for ``fakeram_256x64``). A bank macro's gate opens
on its chip enable (ce_in), and each side of a FIFO macro opens on that
side's enable (wen_in, ren_in), so a macro is clocked in exactly the cycles
that read or write it. The enable is the access itself and not a superset,
because the chip enable meets the gate's setup at SS (section 9), so no
cycle is clocked in vain. In scan shift, scan_en opens every gate through
its test enable, as it does the other clock gates. A macro's output is
defined only in the cycle after a read, and the bank's output register
loads only then, so the held output of an unclocked macro is never read.
An assertion in each wrapper fails when a macro is read or written in a
cycle in which its gate's enable and test enable are both low.

The top's registers that hold in most cycles are clocked through gates of
their own as well, 16 gates over 1,813 registers, listed below. Each enable
is a superset of the cycles in which its registers change, or, for fields
that are read only beside their valid, of the cycles in which that valid
enters the stage. The register values behind a closed gate can then differ
from those of an ungated design only where no reader takes them, so no
output of the unit changes in any cycle, as long as every reset lasts three
clocks or more. A reset of one or two clocks in the middle of a read would
leave the crossbar's response data non-zero while its valid is low, and
the 8 ns minimum of rst_swc_n (section 13) rules it out. A gate over
registers with a synchronous reset opens in reset, and every gate opens in
scan shift through its test enable.

==================  ===================  =========  ==================================================
Unit                Gate                 Registers  Opens in a cycle with
==================  ===================  =========  ==================================================
swc_scoreboard      u_stage_a_gate       136        a position valid from any port
swc_scoreboard      u_stage_b_gate       160        a position valid in the first input stage
swc_scoreboard      u_candidate_gate     65         a refill candidate for the next cycle
swc_scoreboard      u_state_gate         329        reset, a port reset or position, a refill grant,
                                                    a finished fetch, or a fetch that a refill reset
                                                    dropped
swc_scoreboard      u_out_a_gate         104        reset, or the cycle after u_state_gate opened
swc_scoreboard      u_out_b_gate         104        reset, or the cycle after u_out_a_gate opened
                                                    for a state change
swc_xbar            u_response_gate (8)  80 each    reset, or a read of that port in the access,
                                                    select or response stage
swc_reg_bank        u_access_gate        75         the capture or the perform cycle of an access
swc_reg_bank        u_settings_gate      200        either reset, a register write, or the end of a
                                                    column
==================  ===================  =========  ==================================================

The crossbar's request, access and tag registers follow the partitions'
request outputs in every cycle, and gating them without changing any cycle
would need a comparator on each word, so they stay ungated. So do the turn
and read counters, which change in nearly every cycle of the workload, and
the AXI master, the refill, the FIFO's pointers and the partitions, whose
ideal savings are 0.42 mW at the top and 0.63 mW a partition (run
power_01).

The scoreboard sits in the west column. Its link to each port has at most
two register stages in each direction, which the models include as delays.

The top synthesizes to 20,500 to 21,400 cells flat without the read counters
of READ_COUNT and READ_PEAK, and to 21,643 cells with them (synthesis of the
top alone on this RTL, not yet placed), of which 59 more are registers,
against the estimate of 17,000. Synthesized with the hierarchy kept, before
the read counters, its units have the cell counts listed below.

==================  ======
Unit                Cells
==================  ======
swc_xbar            7,456
swc_bank (16)       5,856
swc_scoreboard      4,930
swc_refill          1,251
swc_reg_bank        1,182
swc_axi_rd          863
swc_ahb_regs        303
swc_cdc_fifo        149
==================  ======

With the SRAM clock gates of release 2.0 the top synthesizes to 21,771
cells (21,729 by the sign-off's count), and with the register gates of
release 2.1 to 21,765 by the sign-off's count.

The whole cache has about 92,000 cells against the estimate of 193,000.
After placement the top holds 34,418 standard cells (top_place_07), 418
over the specification's planned 34,000, before the clock tree and hold
repair. The specification bounds the synthesized netlist, at 1.5 times the
planned count. Most of the buffers sit on the bank outputs to the crossbar and on
the refill write data to the 32 macros (top_place_03).

6. Refill and epochs
====================

Refill fetches one column at a time, serving the ports in round-robin order
and each port's queued columns in area order. A column is 80 beats of 128
bits, one padded row each, in five 16-beat INCR bursts. Each beat writes its
two words into two banks in one clk_swc cycle.

The load is small. A move to the next CTU refills four columns of 16 x 80
samples for 4,096 source samples, 1.25 reference samples each, so 8K60 needs
2.5 Gsample/s, or 156 M beats/s. That is 0.16 beats (0.31 bank writes) a
clk_swc cycle, and 29% of one beat per clk_noc cycle. With four bursts of 16
beats outstanding and about 100 ns of memory latency the master moves about
64 beats every 130 ns, three times the need.

The FIFO holds 64 beats in two 64 x 64 two-clock macros side by side. The
master reserves space for a burst when it issues it, so four bursts fill the
FIFO exactly and ``axi_rready`` never needs to fall outside rst_noc_n.

rst_noc_n is the reset of the AXI read link at both ends. The SoC asserts
the interconnect port's own reset with it, so no burst outstanding at the
assertion returns, and the master's burst counts and epoch clear with it.
Counts kept through rst_noc_n would each hold a burst that never returns,
and after four such resets with bursts outstanding no epoch would be free
and refill would stop. rst_noc_n withdraws ``axi_arvalid`` and
``axi_rready`` asynchronously, which AXI permits while the interconnect
port is in reset too.

``axi_arid`` carries a 2-bit epoch. The clk_noc side counts the outstanding
bursts of each epoch value in counters that rst_swc_n alone does not clear,
because the interconnect keeps running and old bursts still return after
it. After rst_swc_n the current epoch moves to a value whose count is zero,
and the master waits if there is none. Beats of any other epoch are taken
and discarded, and their count falls at ``axi_rlast``. A one-bit epoch would
repeat after two rst_swc_n pulses and store old beats as valid. Two bits
with counts cannot repeat while a burst of that value is outstanding.

Under rst_swc_n alone ``axi_rready`` stays 1, and the master takes every
beat, counts it down and drops it, because the column fetch is in reset. A
ready that fell with the clk_noc copy of rst_swc_n could miss a handshake
that the interconnect saw near a clk_noc edge, and the burst's last beat
would then be lost to its count.

A beat with an error response marks its column FAILED, and the rest of its
bursts are still taken. The column address is computed when its fetch
starts, so a register write takes effect at the next column fetched.

7. Scoreboard protocol
======================

The scoreboard protocol is the block's main protocol. It is modelled with two
Murphi models: a message model of ports, scoreboard and refill, and a
pipeline model of issue, grant, deny and replay cycle by cycle. Their
checks, what they leave out and their results are given in *Protocol and
rate models*. What the models required of the design (section 5 there) is
part of the rules below and of section 3.

Each column of each port has a tag (pic, strip, ty) and a state. The
transitions are listed below.

===========  =======================================  ===========
From         Event                                    To
===========  =======================================  ===========
any          a position names another tag for the     QUEUED
             slot, or names a FAILED column
QUEUED       its fetch starts                         FILLING
FILLING      the last of its 80 beats is written      VALID
FILLING      a beat had an error response             FAILED
any          rst_coreN_n of its port                  EMPTY
any          rst_swc_n                                EMPTY
===========  =======================================  ===========

A VALID column that the new position names again with the same tag is kept.
A column FILLING when its port is reset is emptied at once. Its fetch runs
to its end and writes its rows, which no block reads, because the column
never becomes VALID.

The protocol keeps these rules:

* A CTU position is a descriptor on the core's own channel, so it is ordered
  with the block reads.
* When a position reaches the head of the back half, the port waits until
  every earlier read has returned and the scoreboard has echoed the toggle
  of its previous position (``sb_ack_toggle`` equal to its own toggle), then
  sends the position with its toggle flipped. Its old columns are free from
  that moment, because no read of them is in flight. Without the wait for
  the echo, positions A, B and A given back to back let a stale echo of the
  first A match the second.
* The scoreboard answers with the state of the six columns and echoes the
  toggle. The port takes the answer only while the echo equals its own
  toggle, and issues reads only into VALID columns of its current area.
* A block starts when every column that it touches is VALID, and is
  answered at once with one error beat when any of them is FAILED.
* A column changes only at a position change of its own port, so a block
  that has started on VALID columns always completes.
* A position whose area holds a FAILED column with the same tag queues that
  column again, so a core retries by giving the position again.
* On ``sb_port_reset`` the scoreboard clears the port's position and its
  echoed toggle, and empties all six columns of the port. Every column that
  is not EMPTY therefore carries a tag of a position that POSITION[N] shows,
  and software can retire a picture identifier by reading them.
* ``sb_port_reset`` is a level. The refill grant waits only in the cycle
  before it takes effect, so a port held in reset does not stop the refills
  of the others.
* After rst_swc_n each port gives again the most recent position descriptor
  accepted on its channel, even one that was still queued and discarded.

8. Floorplan
============

The die follows the data flow. Requests run from the partitions inward to the
banks, and data runs back outward. The arrangement is shown below.

::

          north edge: c0 to c3 pins, scan bits 0 to 23, scan_en
   +----------------------------------------------------------------+
   |  pin strip: port buffers and clk_core replicas of 0 to 3       |
   |  u_port0 (R0) |  u_port1 (R0) |  u_port2 (R0) |  u_port3 (R0)  |
   |  register strips: request and response registers of 0 to 3    |
   +-----+--------------------------------------------------+-------+
   | AXI | bank tiles 0 to 7                                | AHB   |
   | FIFO| crossbar channel                                 | regs  |
   | SB  | bank tiles 8 to 15                               |       |
   +-----+--------------------------------------------------+-------+
   |  register strips: request and response registers of 4 to 7    |
   |  u_port4 (MX) |  u_port5 (MX) |  u_port6 (MX) |  u_port7 (MX)  |
   |  pin strip: port buffers and clk_core replicas of 4 to 7       |
   +----------------------------------------------------------------+
          south edge: c4 to c7 pins, scan bits 24 to 47

The north partitions are placed R0 and the south ones MX, so each inner edge
faces the banks and each outer edge lines up with its core's pins. A
partition has its core interface, scan pins, clk_core and rst_core_n on its
outer edge, and the crossbar and scoreboard pins with clk_swc and rst_swc_n
on its inner edge. The top's core pins stand on the same M5 tracks as the
partition pins that they feed, across a pin strip of 12 rows that holds
their port buffers and the clk_coreN replica branches. Each port's request register (cycle 1) and response
register (cycle 4) are held in the register strip beside its partition.

The placed top of run top_place_07 is shown below.

.. figure:: figures/swc_top_placed.png
   :width: 100%

   Placed ``swc_top`` (top_place_07).

8.1 Partition outline
---------------------

The partition outline is sized so that the routed standard cells fill 62%
of the core. At RTL freeze the routed partition held 2,002 um2 of cells
(port_route_04), so the core needs 3,229 um2. The width stays at 102.06 um,
because four partitions and their channels span the bank band and the pins
of both edges are spread along it on the M5 track grid. The height is
therefore the free dimension, and it moves in row pairs of 0.54 um, so that
the M1 supply rails keep their order and the M6 supply straps (pitch 5.4 um)
keep their count. The core is 100.98 um wide, which asks for a core height
of 31.98 um. The nearest height in row pairs is 31.86 um (118 rows,
3,217 um2, 62.2%). The core keeps 0.54 um to the outline at the sides and
1.08 um at the pin edges, which gives an outline of 102.06 x 34.02 um
(3,472 um2, within the goal of 3,485 um2).

The routed utilization is judged against the outline in steps of a row
pair. An outline passes when neither one row pair fewer nor one row pair
more would bring the routed utilization nearer to 62%. This fails a looser
outline as well as a tighter one, so the die area does not grow unnoticed
when the cell area shrinks. At 118 rows one row pair moves the figure by
about one percentage point.

8.2 Die
-------

The top's flow computes the die from the partition outline and the macro
sizes. The sizes are listed below. With this partition they give a die of
424.22 x 211.41 um (89,685 um2, within the goal of 89,950 um2; top_route_08).

=======================  =========================================================
Item                     Size
=======================  =========================================================
Partition                102.06 x 34.02 um at a pitch of 106.272 um, channels
                         of 4.212 um
Bank tile                16.72 + 12.224 + 16.72 = 45.664 um wide, 42 um high,
                         pitch 45.792 um, left macro MY, right macro R0, pins
                         facing the 12.224 um tile channel with the arbiter,
                         address and output registers and the tile's clock
                         driver
Bank rows                two rows of 8 tiles, 7 x 45.792 + 45.664 = 366.21 um
                         wide, with a 29.28 um crossbar channel between them
Register strips          11.34 um (south) and 10.11 um (north) between each
                         partition row and its bank row
West and east columns    28.08 um and 28.21 um
Pin strips               4.32 um along the north and south edges, the rows
                         starting 0.54 um inside the die edge
Side margins             0.864 um
Die width                366.21 + 28.08 + 28.21 + 2 x 0.864 = 424.22 um
Die height               2 x (4.32 + 34.02) + 11.34 + 10.11 + 2 x 42 + 29.28
                         = 211.41 um
=======================  =========================================================

Macro origins lie on a grid of 0.432 um across and 2.16 um up, on which the
site grid and the M4 and M5 track grids meet. The channels and strips are
the least widths rounded up to that grid. The crossbar channel is sized for
its horizontal wires. At 20.64 um a rebuild from a clean checkout overflowed
the global route at the channel's centre once repair had added 13,251
buffers, and at 24.96 um the same netlist took 6,520 and routed
(top_route_06). That width moved the north partitions by half an M6 track
pitch, and the router left 38 spacing faults at their inner pins, so the
channel grows in steps of 8.64 um, where rows and the M4 and M6 tracks
repeat, to 29.28 um. The west column holds the
scoreboard, the refill path, the AXI master and the two FIFO macros
(8.36 x 28 um each) on either side of the crossbar channel's centre line,
with the AXI pins, clk_swc and rst_swc_n on the west edge. The east column
holds the AHB-Lite front end and the register bank, with their pins on the
east edge. ``scan_en`` enters at the middle of the north edge, between
partitions 1 and 2, the shortest entry for a net that reaches every
partition.

9. Clock plan
=============

The clock targets are listed below.

==========================================  ============================  ===============
Item                                        Target                        Limit
==========================================  ============================  ===============
clk_swc at the partition pins               180 ps
Insertion inside a partition                170 ps                        350 ps
clk_swc at top registers and macros         350 ps                        600 ps
Skew within a domain                        50 ps partition, 80 ps        80 ps, 100 ps
                                            through the hierarchy
clk_coreN against clk_swc at the pins       within 25 ps at SS, TT, FF
clk_noc and hclk local trees                under 250 ps                  600 ps
==========================================  ============================  ===============

clk_swc reaches the macros and the crossbar before it enters each partition,
while clk_coreN enters the partition directly. Left alone, every clk_core to
clk_swc path in a partition would need hold buffers at the fast corner, in
blocks already at 62%. The top therefore feeds the partitions' clk_swc pins
from an early branch of the trunk, at 180 ps, so that the back-half
registers arrive at 350 ps with the top's registers.

Inside a partition the clk_core tree (about 450 sinks) is shallower than
the clk_swc tree (about 2,100 sinks behind 48 clock gates), so buffers on
the clk_core root bring its mean arrival at SS within 10 ps of clk_swc's
(port_cts_01, 67.8 ps of delay).

Each clk_coreN is matched to the clk_swc branch of its partition by a
replica of that path: the same buffer cells in the same order, each wire
about as long as the one it copies, laid out in the pin strip in front of
the partition. ASAP7 has one RC set, so wire delay does not scale with the
corner while buffer delay falls by 1.7 to 2 from SS to FF, and a match of
buffers alone would drift. The replicas' wires are scaled by one factor
each until clk_coreN arrives 12 ps after clk_swc at SS, first on the
placement and global-route estimates and last on the routed layout's
extracted wires, because the global route's estimate reads the clk_swc
path about 15 ps slower than the replica. The aim lies on the late side,
because in shift mode the core outputs are held against the test clock's
mean. On top_route_07 clk_coreN arrives 0 to 19 ps after clk_swc at the
partition pins at SS, TT and FF, within the 25 ps.

The macros' clock gates are taken off the tree before clock tree synthesis
and hung on the register tree after it, each fed from the input of the
leaf buffer nearest its macro. The gate then takes that leaf buffer's place
in the delay (an ICGx8DC drives the 25 fF pin in 36 ps at SS, a BUFx12 in
37 ps), so the macros sit at the registers' latency and count in the skew
limits. The gate's clock input arrives one leaf buffer ahead of the
registers, and its enable is timed against it as a clock-gating check with
the ICG's setup of 78 ps, the uncertainty and the derates. No macro input is driven straight from a register
beside it. Addresses, controls and write data pass through the arbitration
and select logic and the broadcast wires, whose delay covers the macros'
50 ps hold (an estimate on the typical-only view). A short path that still
misses hold is repaired locally and reported in the macro class. Each macro
clock pin loads about 25 fF, so each bank tile has its own clock driver,
counted in the insertion budget.

The register clock gates of section 5 stay on the clk_swc tree where the
tree builder puts them, as the banks' output gates and the refill's write
gate do. The builder balances the registers behind a gate with the
ungated ones, within the skew that the clock report gives, so the gate's
clock input arrives ahead of its registers by
the gate's delay and its subtree, and its enable is timed against that
earlier edge as a clock-gating check, with the derates and the
uncertainty. The margins time the enables as a class of their own.

clk_noc and hclk have local trees in the west and east columns. In shift,
all four trees run on scan_clk.

10. Budgets
===========

10.1 Stage budgets
------------------

The stage budgets at SS (0.63 V, 100 C) are listed below in ps, with 3%
setup uncertainty, 5% OCV and a 10% derate on the macros. The macros have
only a typical timing view, so the rows marked with an asterisk are
estimates.

==================================  ======================================================  =====  =====
Stage                               Terms                                                   Total  Slack
==================================  ======================================================  =====  =====
1, partition to request register    50 clock to Q, 150 in partition, 250 wire,              510    490
                                    30 setup, 30 uncertainty
2, grant and address \*             50, 250 broadcast wire, 200 arbitration and select,     660    340
                                    50 macro setup, 30, 40 OCV, 40 skew
3, SRAM read \*                     240 macro clock to Q, 40 macro select, 50 wire, 30, 30  390    610
4, crossbar                         50, 150 16:1 select, 250 wire across the band, 30, 30   510    490
5, into the partition               50, 100 wire, 150 in partition, 30, 30                  360    640
Reorder buffer to align register    50 clock to Q, 300 three 28:1 selects, 200 shift by     710    290
                                    the sample offset, 50 wire, 30 setup, 80 inter-clock
==================================  ======================================================  =====  =====

Stage 2 has the least slack, and its hold buffers cannot be moved into
another stage, so the 340 ps must also hold any hold repair on the macro
inputs. The chip enable also ends at the macro's clock gate, whose setup
of 77 to 92 ps at SS (ICGx8DC) is taken one leaf buffer, about 37 ps,
ahead of the macro's clock, which leaves that branch of stage 2 about 270
ps of slack. The reorder-buffer to align path (clk_swc to clk_core, 1000 ps) is
held to 920 ps of data path, the period less the 80 ps inter-clock setup
uncertainty. Inside a partition, a path from a boundary register to its pin,
or from a pin to its first register, takes at most 200 ps.

10.2 Other budgets
------------------

The other budgets are listed below.

=======================  ==============================================================
Item                     Budget
=======================  ==============================================================
Hold-buffer area         under 8% of standard-cell area in a partition, 10% at the top
Static IR drop           1.0% in the partition, 2.0% at the top, 3% in all
Threshold voltage        LVT main, RVT for recovery, SLVT at most 25% of cells (plan 10%)
Routing layers           partition M1 to M6, supply pins on M6; top M1 to M7, supply
                         pins on M7
=======================  ==============================================================

10.3 Constraints
----------------

Each level has one constraint file per mode. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output is loaded with 5 fF. Interface
budgets are counted from the mean clock arrival. The other terms are listed
below in ps, with input and output delays given as maximum and minimum.

=============================  ==========================  ==============================
Item                           ``swc_port``                ``swc_top``
=============================  ==========================  ==============================
Interface inputs               800 and 50 on every         ``cN_*`` 800 and 50,
                               interface                   ``axi_*`` 1000 and 100,
                                                           AHB-Lite 2500 and 300
Interface outputs              800 and -50 on every        ``cN_*`` 800 and -50,
                               interface                   ``axi_*`` 1000 and -100,
                                                           AHB-Lite 2500 and -300
Scan chain ends, func          800 and 50 in, 800 and -50  500 and 50 in, 500 and -50
                               out, on the chain's clock   out, on the chain's clock
Reset inputs                   500 maximum delay, hold     1000 maximum delay, hold
                               false path                  false path
clk_noc and hclk crossings     none                        1000 maximum delay each way,
                                                           hold false path
Shift mode, every pin          2000 and 50 in, 2000 and    2000 and 50 in, 2000 and -50
                               -50 out on scan_clk         out on scan_clk
``scan_en``                    static, 0 in func,          static, 0 in func, 1 in shift
                               1 in shift
=============================  ==========================  ==============================

The partition's 800 ps budgets leave it 200 ps inside for ``xb_*`` and
``sb_*``, which have registers on both sides. The reset inputs are asserted
asynchronously and released through synchronizers, so their delay to the
synchronizers is bounded instead of timed against a clock, and removal
against the reset's own edge is not checked. Every clk_noc and hclk
crossing lands in a two-stage synchronizer or is held data that a
synchronized pointer or handshake qualifies, so one clk_swc period bounds
every bit and keeps the bits of a Gray pointer within one update of each
other. Asynchronous clocks have no hold relation. The top's chain ends get
500 ps, because the partitions' chains pass through the top from the
partitions' own output registers and 200 ps of the cores' 800 ps is the
partition's share. The layout flow times ``scan_en`` as a late clk_swc
input (500 ps in the partition, 200 ps at the top) only to size its buffer
tree.

11. Power grid
==============

Both levels use M1 rails with M2 follow pins, and M5 and M6 straps at a
pitch of 5.4 um. The partition's supply pins are its M6 straps, which run
across its full width, so every copy offers the same pins. The top adds M7
straps 0.544 um wide at a pitch of 10.752 um, which are its supply pins and
join the partitions' M6 straps. Every V6 array between M6 and M7 has a cut
pitch of 0.078 um, which keeps the kit's V6 spacing. Over the macros, M5
straps at a pitch of 2.7 um cross the macros' M4 supply stripes, and M6
straps join them to the M7 grid. The top is fed over its M7 pins, where the
SoC grid lands.

The drops of the two levels add, so the specification's 3% is shared out as
1.0% inside a partition and 2.0% at the top up to the partition pins. The
macro powers are estimates, 1.5 mW for each ``fakeram_256x64`` and 0.8 mW for
each ``fakeregfile_64x64``, 49.6 mW for the 34 macros. The cell power comes
from the sustained workload's activity. The macros' clock pins are counted
with the cells, at the gated clock's activity.

12. Scan
========

Scan chains stay inside one level and one clock domain, so no chain sees the
skew between two trees. A chain holds at most 700 flops. The chains are
listed below with the flop counts of the placed layouts.

==========  ======  =========  ==================  ==========  =============
Level       Chains  Domain     Scan bits at top    Flops each  Run
==========  ======  =========  ==================  ==========  =============
swc_port    1       clk_core   6N                  about 450   port_place_05
swc_port    5       clk_swc    6N + 1 to 6N + 5    about 488   port_place_05
swc_top     1       clk_noc    48                  276         top_place_05
swc_top     6       clk_swc    49 to 54            639         top_place_05
swc_top     1       hclk       55                  82          top_place_05
==========  ======  =========  ==================  ==========  =============

Partition chain 0 holds the clk_core flops and chains 1 to 5 the clk_swc
flops, so chain 6N of the top is core N's clk_core chain. The partition's
chains are cut into horizontal bands, each walked out and back, so both ends
lie beside its scan pins. The top's chains are walked west to east, so
chains 48 to 51 end on the west edge and 52 to 55 on the east edge. ASAP7's
``SDFHx1`` has only QN, so each flop inverts and the shift test checks the
parity of each chain. The reset synchronizers are the only registers left
off the chains. In shift the reset inputs are held high.

13. Reset lengths
=================

Each reset must be long enough for every clock, pipeline and handshake that
it clears. The lengths are counted on the low time of the input alone, and
the two release edges of each synchronizer are left as margin. The terms are
these:

* Pipeline. rst_coreN_n must drop every response in flight. The last request
  issued before the assertion is captured five clk_swc cycles later, so the
  back half must be in reset for 5 ns.
* Crossings through a synchronizer. After the assertion, the sending side
  clears on its first edge (up to one period T_send), the receiving
  two-stage synchronizer needs two edges to carry the cleared value, and the
  register behind it one more, so the term is T_send + 3 T_receive.
* Crossings between clk_core and clk_swc, which share a source, need no
  synchronizer: T_send + T_receive.
* A floor of four cycles of the slowest clock that the reset reaches. It
  bounds the crossing term of any crossing into that clock, so a crossing
  added later needs no new figure.

The scoreboard link is not a term. After rst_coreN_n the port's next
position leaves at least six clk_swc cycles after the input rises, while the
cleared echo of a link of two stages each way is back within seven cycles of
the assertion, which is earlier for any length over 1 ns.

The terms and the resulting minimum lengths are listed below in ns.

==============  ==================  ========================================  ====  =======
Reset           Clocks reached      Terms                                     Need  Minimum
==============  ==================  ========================================  ====  =======
rst_coreN_n     clk_coreN, clk_swc  responses in flight 5.0, queue pointers   8.0   8
                                    2 + 1 = 3.0, floor 4 x 2.0 = 8.0
rst_swc_n       clk_swc, clk_noc    FIFO pointers 1 + 3 x 1.876 = 6.63 and    7.50  8
                                    1.876 + 3 = 4.88, front-half flush seen
                                    on one clk_core edge 2.0, floor
                                    4 x 1.876 = 7.50
rst_noc_n       clk_noc, clk_swc    FIFO pointers 6.63 and 4.88, floor 7.50   7.50  8
hresetn         hclk, clk_swc       handshake 1 + 3 x 5 = 16.0 and            20.0  20
                                    5 + 3 = 8.0, floor 4 x 5 = 20.0
==============  ==================  ========================================  ====  =======

Each minimum is the need rounded up to a whole ns. The hclk view of
rst_swc_n is asserted asynchronously, so the AHB front end sees even the
shortest rst_swc_n and adds no term. The testbench applies these lengths
exactly, alone and together.

14. Verification and sign-off
=============================

14.1 Models
-----------

``make model`` runs the self-test of the transaction-level model and the
two Murphi models, the message model and the pipeline model. ``make rate``
runs the rate model, a cycle model of the read pipeline of all eight ports,
on the sustained workload. Their results are given in *Protocol and rate
models*.

14.2 Testbench
--------------

The self-checking top-level testbench is written from
*Cliffrose-SWC: Ports, Registers and Timing*. Its runs are listed below.

===================  ================================================================
Run                  Content
===================  ================================================================
+test=workload       sustained workload over its 100,000-cycle window, prints the
                     two figures from READ_COUNT and READ_PEAK and fails a peak
                     above 8, gives the activity for power
+test=random         random blocks, positions and back pressure, blocks outside the
                     area and of reserved kind
+test=conflicts      all ports on few banks, rows of three words on alternating
                     banks in consecutive cycles, refill writes beside reads
+test=refill         refill under reads, AXI error responses, register writes
                     during a fetch
+test=ahb            every register, access type and error response
+test=position       position changes with reads queued, positions A, B, A back
                     to back, picture changes, aliased rows
+test=reset_core     rst_coreN_n alone in mid-traffic, and an access in the first
                     cycle after it
+test=reset_swc      rst_swc_n alone mid-block and during a refill, repeated
                     pulses with bursts outstanding and beats arriving during
                     the reset
+test=reset_noc      rst_noc_n alone in repeated pulses with bursts outstanding,
                     which the AXI model drops because the interconnect port is
                     reset with it
+test=reset_ahb      hresetn alone during accesses and a fetch, then at its minimum
                     length swept in 0.75 ns steps across the start of a column
                     fetch, each burst address checked against the registers as
                     they stood before the reset
+test=reset_all      all resets together from a random start state
+test=reset_phase    each reset at its minimum length in each cycle of a transfer
                     between clocks, with the AXI model's protocol assertions off
                     only while rst_noc_n is asserted
===================  ================================================================

The figures that the workload prints, with their goals, are given in
*Cliffrose-SWC: Ports, Registers and Timing*, section 3.2.

Two further benches count for the sign-off's coverage and mutants outside
a release. The partition's own bench drives the crossbar side of
``swc_port``, so that denied reads fill the reorder buffer. The top's
stopped-fetch bench (``swc_top_refetch_tb``) sends one port a position at a
time, stops one fetch in each of the 48 slots with rst_noc_n, and expects
the same column to be fetched next, in area order, and the whole area to
be read afterwards.

14.3 Sign-off
-------------

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for
``swc_port`` and ``swc_top``, with the specification's limits in
``signoff/swc_port.limits.toml`` and ``signoff/swc_top.limits.toml``. It
checks the testbench on RTL and netlists, coverage and mutants, the
equivalence check, clock-domain crossings, setup and hold in both modes at
the slow and fast corners with extracted parasitics and 5% OCV, port
budgets, slew, capacitance and fanout, the layout, the power grid and static
IR drop, DRC and LVS.

The project's own scripts cover the rest: a scan shift simulation through
every chain, a four-state simulation in which no control output is unknown
after reset, flat timing across the hierarchy at SS, FF and TT (hold at TT
included), clock skew, insertion delay and clock slew at each corner and
mode, the hold-buffer report by crossing, macro and scan path, and a
floorplan and scan check of utilization, keep-outs, pin sides, macro
orientation, chain lengths, channel widths, routing layers and SLVT share,
and the workload power split by class with the check that every SRAM clock
pin rises in exactly its access cycles. The tools that run each step are
listed in ``tools/README.rst``.

The models, the rate run, the testbench, both levels' layouts, their
sign-off and the project's own scripts have been run, and their status is
given in *Cliffrose-SWC: Design Review*, section 2.

14.4 RTL freeze
---------------

The RTL is frozen at commit 7dfcbec. The routed layouts, their sign-off,
flat timing and the other checks called for no RTL change. A later RTL
change needs a reason from a report, a review or a failing test, named in
its commit. The findings T1, T3 and T4 of *Cliffrose-SWC: Design Review*
changed the AXI master, the crossbar, the register bank and its front end
after the freeze. The partition's RTL is unchanged.
