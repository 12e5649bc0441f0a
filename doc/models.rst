.. ============================================================================
.. models.rst
.. Protocol, pipeline and rate models of the cache
.. ============================================================================

==============================
Protocol and rate models
==============================

1 Models
========

The cache has three executable models under ``model/``. The rate model is a cycle model of the read pipeline of all
eight ports, the transaction-level model is the executable form of the block read, refill, register and reset rules,
and two Murphi models check the messages between ports, scoreboard and refill and the issue pipeline of two ports.
``make rate`` runs the rate model and ``make model`` runs the self-test of the transaction-level model and every Murphi
run. ``make model-self-test`` runs the self-test and the Murphi runs that must fail, so that the models' checks are
seen to fail on a faulty design. ``make rate`` and ``make model-self-test`` run in CI, and ``make model`` stays outside
it. Outputs go to ``build/model/``.

The models are listed below.

=============================== ============================================ ===================================
File                            Scope                                        Run time (4 threads)
=============================== ============================================ ===================================
``model/swc_rate.py``           eight ports, 16 banks, refill, per cycle     about 20 s for 8 runs of 200,000 cycles
``model/swc_model.py``          descriptors, columns, registers, resets      under 1 s (self-test)
``model/murphi/swc_messages.m`` ports, scoreboard, refill, epochs, resets    under 15 s per run
``model/murphi/swc_pipeline.m`` reorder buffer, loop, grant, deny, replay    under 10 s per run
=============================== ============================================ ===================================

2 Bank mapping and issue rule
=============================

The rate model replaced the first bank mapping. With that mapping the bank of every word is (2r + h) mod 16 for every
slot and port, and 19.2 % of all requests are denied, evenly over the banks, so 6381 reads per 1000 cycles are
delivered at a depth of 24 against the specification's goal of 7000. A mapping that steps through the banks in order
lowers the deny rate only to 18.3 %, because each new block starts at a random bank and ports in step keep colliding.
Each port therefore issues in turns. The mapping and the rule are as follows.

* Word of slot c holding strip s, column row r and half h: bank (3r + 2s + h) mod 16, local address
  5(2c + h) + r div 16 (package functions ``swc_bank_of(s[2:0], r, h)`` and ``swc_addr_of(c, r, h)``).
  A row of three words uses banks b, b+1, b+2 and the next row starts at b+3.
* Every port receives a turn value ``xb_turn[2:0]`` from the top. The eight values are distinct in every cycle
  ((T + p) mod 8 from one free-running count T). A port issues the oldest pending entry whose bank[2:0] equals its
  registered turn, or nothing. Reads of different ports then never meet on a bank, and the remaining denies come from
  refill writes. A wrong turn value costs rate only, because grant, deny and replay are unchanged.

The rates are listed below (run of make rate on this tree, 200,000 clk_swc cycles, seed 1, window from cycle 12,871
when every area is valid). Both figures count granted bank reads, as READ_COUNT and READ_PEAK do. The peak is the best
aligned window of 32 cycles from cycle 0, warm-up included.

=================================== ========= ====== ====== ====== ====== ============ ===========
Mapping                             Issue     16     20     24     28     Peak at 24   Deny at 24
=================================== ========= ====== ====== ====== ====== ============ ===========
First mapping, 160c + 2r + h        oldest    5998   6257   6381   6414   8            19.2 %
3r + 2c + h (slot instead of strip) oldest    6237   6383   6467   6481   8            18.3 %
3r + 2c + h (slot instead of strip) turn      7138   7709   7826   7944   8            0.25 %
3r + 2s + h (chosen)                turn      7355   7830   7961   7972   8            0.26 %
=================================== ========= ====== ====== ====== ====== ============ ===========

The rows with the slot in place of the strip come from ``--mapping skew3`` runs of the same script. A second seed gave
7356 for the chosen mapping at 16 and 6376 for the first mapping at 24. The chosen mapping peaks at 8 at every depth.
The earlier count, at the retirement of each row, gave the same sustained rates and peaks of 9 and 10 at a depth of
24, because it credited a row of three words to one cycle.

The rate model assumes the following. Allocation in cycle a reaches the request register in cycle a + 2. A deny
captured in cycle 5 is replayed in cycle 7 at the earliest, since the capture register does not bypass into the issue
select. The front half takes one beat per clk_core cycle and retires a row when all its words are present. The AXI
slave answers after 100 ns with one beat per clk_noc cycle, four bursts outstanding. The workload is the specified
one (cores on CTU rows 1 to 8, tx staggered by two, 16 x 16 blocks uniform over valid columns, four descriptors
queued, a move every 2000 blocks, the first after 2000 - 250p blocks). Bank conflict counts in the log cover the
whole run, warm-up included.

3 Transaction-level model
=========================

``model/swc_model.py`` holds the reference pictures in memory in the column-strip layout (with the producer's edge
padding), the registers, each port's position, each slot's tag and state, and the port storage addressed through the
package mapping. A block read returns the beats, last and error flags of the specification. A refill writes a column
through the mapping, and the read takes the words back through it, so a fault in either the layout, the pitch or the
mapping shows as a wrong sample. The resets act at transaction level. READ_COUNT grows by the words that each block
reads. READ_PEAK depends on the cycle of every grant, which the model does not have, so it reads as None there and the
rate model gives the figure.

The model follows the block of ID 0x5357_4302. rst_coreN_n empties all six columns of the port whatever their state,
and a FILLING column that a position names with another tag is queued at once. In both cases the running fetch goes on
to its end and is counted, and its end leaves the column as it is.

The self-test (``python3 -m model.swc_model --self-test``) compares every beat with samples computed from the picture
directly. It starts by retiring picture identifier 0 as in *Cliffrose-SWC: Integration Notes*, section 4. Port 0 holds
six VALID columns and is reset, port 1 is reset with a column in flight, and port 2 moves to picture 1 with a column of
picture 0 in flight. Once no POSITION[N] shows picture 0, PIC_BASE_LO[0] is rewritten to a third picture, and the three
ports give their positions on picture 0 again before port 2's old fetch has ended. Every block must then return the
third picture. The self-test was seen to fail on four wrong inputs: ``--fault pitch`` programs STRIP_PITCH one 256-byte
unit too large before a refill (``beat 0 sample 0: 127 != 103``), ``--fault bound`` places a 64-wide block exactly at
the area's edge and expects an error beat (``outside block 32,0``), ``--fault count`` expects READ_COUNT to grow by a
block's beats rather than its reads (``READ_COUNT grew by 48, expected 16``), and ``--fault keep`` keeps the VALID,
FAILED and FILLING columns over rst_coreN_n as release 1.2 did (``beat 0 sample 0: 120 != 178``).

4 Murphi models
===============

4.1 Messages
------------

``swc_messages.m`` has two ports, two slots per port (area of two columns, slot = strip mod 2, so a move keeps one
column and refills the other), two pictures, one refill engine, one-beat columns, at most two bursts outstanding in the
AXI return queue and a two-value epoch with outstanding-burst counts. rst_noc_n resets the return queue with the
master, so it drops every burst and clears the counts and the epoch. rst_swc_n alone keeps the queue and the counts
and moves the epoch on. Each core runs a fixed program of up to four
descriptors. The scoreboard status reaches the port as one register whose copy may lag by any number of steps. The
port sends a position only after every read has returned and, in the chosen design, after the previous position's
acknowledge has been seen. A beat of the current epoch when no fetch waits for it is an error. The invariants check
that a read is only issued into a VALID column of the held area that the scoreboard actually has, that a read returns
the tile named by its tag and the area the core last gave, that no column is written or retagged while a read of it is
in flight, that no beat from before a reset is stored and that a VALID column holds its tile. Deadlock detection
(stuck) and the liveness property (every accepted descriptor is answered) cover progress.

A FILLING column that a position names with another tile is retagged and queued at once, as the table in
*Cliffrose-SWC: Specification*, section 7, gives. Its fetch runs on, and when it ends the column is left as it is,
because it is no longer FILLING. The model keeps no word for the rows of such a fetch, and asserts that the column is
then EMPTY or QUEUED, so no block can read them.

rst_coreN_n is a level that a port can hold for any number of steps, also while the other port moves and while a
column of its own is QUEUED or FILLING. It resets the core with its port. The front half drops every accepted
descriptor, the back half drops its reads, its toggle and a position on its way, and the scoreboard drops the port's
position and empties both of its columns. A fetch of an emptied column runs on as above. After the release the core
runs a second program, which gives a position again. A rewrite of PIC_BASE[q] moves a generation count of picture q
on, and a fetch takes the generation current at its start. The rewrite is made only in a state that steps 1 and 2 of
the retirement in *Cliffrose-SWC: Integration Notes*, section 4, establish: POSITION[N] of no port shows a position on
picture q, and no core has one queued or on its way. Cores may give positions on q at any time after it.

Three checks cover the port reset and the rewrite.

* No block returns a sample of a retired picture. Every word that a block returns must carry the generation of its
  picture current when the block returns. No rewrite of a picture is possible while a port holds, sends or has queued
  a position on it, so this is also the generation current when the core gave the block's position.
* Every column that is not EMPTY carries a tile of its port's held position (invariant "every column carries a tag of
  its port's position"). This is the rule that lets software see the pictures in use in POSITION[N].
* Every QUEUED column of a port out of reset is fetched (a second liveness property).

Rumur decides a liveness property as reachability: from every state reached, a state in which the property holds must
be reachable. A reset that can still be released never shows a stall in this form, so the runs port_reset_held and
port_reset_wait hold the reset, once asserted, to the end.

The variant switches are the following.

======================= ===================================================================================
Switch                  Variant
======================= ===================================================================================
``RESET_KEEPS_VALID``   rst_coreN_n keeps VALID and FAILED columns with their tags (release 1.2)
``RESET_FINISHES_FILL`` rst_coreN_n leaves a FILLING column to end VALID or FAILED (release 1.2)
``GRANT_WAITS_RESET``   no column fetch starts while any port is in reset (release 1.2)
``RETAG_AT_FILL_END``   a FILLING column named with another tile keeps its tag until its fetch ends, and is
                        queued then
======================= ===================================================================================

Release 1.2 had the first three. ``RETAG_AT_FILL_END`` is the rule of this model before it had the port reset, and
with it position_ack searches 52,775 states, as it did then. The runs of these variants leave out the tag check
(``TAG_CHECK`` false), which would fail at the reset or the move itself, so that their first error is the returned
sample. ``make model`` counts them as failing as expected only with the error "block returns a sample of a retired
picture", and port_reset_wait only with the liveness property on queued columns.

The runs are listed below (run of make model on this tree, 4 threads).

==================== ============================================================ ======== ========== ======= ======
Run                  Scenario                                                     Expected States     Result  Time
==================== ============================================================ ======== ========== ======= ======
wavefront_alias      both ports on the same tiles, both move tx 0 to 1            pass     115,740    pass    1.5 s
position_queued      block, move to another picture and tx, block (case R8)       pass     49,252     pass    0.6 s
noc_reset_cleared    rst_noc_n twice with a burst outstanding, which it drops     pass     69,090     pass    1.0 s
noc_reset_kept       the same with the counts kept through rst_noc_n (case T1)    fail     150,174    fail    2.5 s
swc_reset_counted    rst_swc_n twice with a burst outstanding, counted epoch      pass     169,405    pass    2.3 s
swc_reset_one_bit    the same with a one-bit toggled epoch (case S3)              fail     1,187      fail    0.0 s
swc_reset            rst_swc_n at any point of refill and reads (cases R6, R7)    pass     67,944     pass    0.9 s
position_ack         positions back to back, port waits for the acknowledge       pass     52,991     pass    0.6 s
position_no_ack      the same without the wait                                    fail     694        fail    0.0 s
port_reset_rebase    a port reset at any point and held while the other moves,    pass     754,308    pass    11.5 s
                     one PIC_BASE rewrite
port_reset_kept      the same with both release 1.2 reset rules                   fail     35,796     fail    0.2 s
port_reset_fill      the same with a FILLING column left to end                   fail     50,676     fail    0.2 s
port_reset_noc       port reset with one rst_noc_n, no rewrite                    pass     490,920    pass    8.6 s
port_reset_swc       port reset with one rst_swc_n, no rewrite                    pass     844,538    pass    14.4 s
port_reset_held      a port reset held to the end while the other moves           pass     102,600    pass    2.0 s
port_reset_wait      the same with the release 1.2 grant                          fail     102,600    fail    1.7 s
picture_move         port 0 moves off picture 0 with a column in flight, one      pass     296,127    pass    3.9 s
                     rewrite, and back
picture_move_late    the same with the FILLING column retagged at its end         fail     135,697    fail    0.6 s
==================== ============================================================ ======== ========== ======= ======

In every port_reset run either port can be reset once. Port 0 gives (pic 0, tx 0) and blocks in both columns, and
port 1 gives (pic 1, tx 0) and moves to (pic 1, tx 1). After its reset port 0 gives (pic 0, tx 0) and both blocks
again, and port 1 gives (pic 1, tx 0) and a block. In picture_move port 0 gives (pic 0, tx 0), (pic 1, tx 0),
(pic 0, tx 0) and a block in column 1, while port 1 reads picture 1. Either picture can be rewritten once, whenever
the rule above allows it.

For the failing runs other than noc_reset_kept and port_reset_wait the state count is the number searched before the
first error, which varies with the order of the search threads. noc_reset_kept and port_reset_wait fail on liveness
properties, which are decided only after the whole search. Both report both liveness properties.

The kept-count counterexample is as follows. The refill starts a column and issues its burst with epoch 0, and
rst_noc_n drops it while its count stays 1, so the master moves to epoch 1. The column is started again, its burst
with epoch 1 is dropped by the second rst_noc_n, and both counts now stay at 1. No epoch is free, the master waits
for one without end, and the port's block is never answered. With the counts cleared by rst_noc_n the column is
fetched in epoch 0 again.

The one-bit counterexample is as follows. Port 1 sends a position, the refill starts its column and issues a burst
with epoch 0, rst_swc_n is pulsed twice (epoch 1, then 0 again), and the old burst's beat then returns with epoch 0,
which the master takes as current although no fetch waits for it. With the counts the second reset finds epoch 0
still outstanding and stays on epoch 1, so the beat is discarded.

The acknowledge counterexample is as follows. Port 0 gives positions A, B and A again. The port sends B before the
scoreboard status for A has reached it, then sends the second A, whose toggle equals the toggle of the first A. A
status register still showing the first acknowledge then matches, and the port reads a column that the scoreboard has
meanwhile retagged for B.

The release 1.2 reset counterexample is as follows. Port 0 gives (pic 0, tx 0), and its column of strip 0 is fetched
and becomes VALID. Port 0 is reset and released. The column stays VALID with its tag, while POSITION[0] reads 0, so
PIC_BASE[0] is rewritten. The core gives (pic 0, tx 0) and a block in column 0. The scoreboard keeps the VALID column,
and the block returns a sample of the retired picture. In the port_reset_fill counterexample port 0 is reset while the
column of strip 0 is FILLING, the fetch then ends VALID, and the same position after the rewrite keeps it. Emptying
the VALID columns alone is therefore not enough.

The grant counterexample is as follows. Port 1 gives its position and its columns are queued. Port 0 is reset and held
in reset. No column fetch starts while a port is in reset, so port 1's columns stay QUEUED and its block is never
answered. In the chosen design port 1's columns are fetched while port 0 stays in reset.

The late-retag counterexample is as follows. Port 0 gives (pic 0, tx 0) and then (pic 1, tx 0). When the second
position is taken, the column of strip 1 of picture 0 is still FILLING, and it keeps its tag until the fetch ends.
POSITION[0] shows picture 1, so PIC_BASE[0] is rewritten, and the core gives (pic 0, tx 0) and a block in column 1.
The scoreboard finds the FILLING column with the tag of the new position and keeps it, the fetch of the retired picture
ends VALID, and the block returns its sample. Queued at once, the column is fetched again after the rewrite.

The model found no counterexample on the chosen design.

4.2 Pipeline
------------

``swc_pipeline.m`` has two ports, two banks, a reorder depth of 2, the loop as a six-place shift register per port
(stage 0 request register to stage 5 capture register), grant in stage 2, a refill write that may take bank 0 for
port 1 but never in two cycles in a row, the turn rule of section 2 (one bit for two banks), allocation of any bank
or none in any cycle, and retirement of at most one entry per clk_core edge. The issue select reads the state
registers of the cycle, so a deny is replayed two cycles after its capture at the earliest. Each entry carries its
allocation number modulo 4, twice the depth, so a retirement one lap late is also caught.

The model checks the following.

* Uniform latency: every response is captured exactly five cycles after its request (an age carried with each
  request), finds its entry in flight, and a port never has two responses in one cycle.
* No entry lost or duplicated: an entry is in the loop exactly while it is in flight and never in two places of it,
  and the live entries lie between the pointers.
* In-order retirement: every retired entry carries the next allocation number.
* Turn rule: reads of two ports never meet on one bank in the grant stage.
* Freedom from deadlock: from every reachable state, with allocation and refill writes stopped and the front half
  taking an entry on every clk_core edge, both buffers are empty within 14 cycles. The invariant runs this drain
  from each state; 14 is the longest drain of the model (a limit of 13 fails).

The model is cut to this size because a depth of 3 does not finish: with the cuts below it passed 4,000,000 states
in 300 s and was still searching. The cuts are as follows.

* Depth 2 in place of 3. Two entries per port are enough for an older entry to be denied while a younger one
  returns data, which is the case in-order retirement must hold against. Wrap-around of three or more entries and
  more than one younger entry waiting behind a denied one are not covered.
* No round-robin pointer. Under the turn rule two reads never meet on a bank, which the model asserts, so the
  pointer never decides a grant and only multiplied the states by its history.
* A refill write is offered only in a cycle in which it denies a read (port 1 to bank 0 in stage 2). Such reads
  reach stage 2 at most every other cycle, so the rule against two writes in a row never binds and every pattern of
  denies is still reached. Writes that deny nothing, and refill writes to bank 1, are not modelled.
* Choices that change nothing are not offered: allocation into a full buffer and retirement of an entry without
  data. These cuts remove duplicate rule firings only.
* The bank of an entry is undefined once its data has arrived, and idle stages and free entries are undefined.
* The drain invariant replaces the liveness property of the former model, whose pass did not end. It shows one
  draining schedule from each state, without refill writes. A refill that writes in every grant cycle of port 1's
  bank-0 read denies that read without end; the model allows this, and progress under refill writes rests on a
  refill column being of finite length.

The runs are listed below (run of make model on this tree, 4 threads).

==================== ================================================= ======== ========== ========= ========
Run                  Variant                                           Expected States     Result    Time
==================== ================================================= ======== ========== ========= ========
pipeline             uniform five-cycle loop                           pass     135,168    pass      5.9 s
pipeline_stage6      sixth stage on the path of bank 1 only            fail     262        fail      0.0 s
==================== ================================================= ======== ========== ========= ========

The stage-6 run leaves out the drain check, so that its first error is the one of the variant, and ``make model``
counts it as failing as expected only with the error "two responses in one cycle". Its state count is the number
searched before the error and varies with the order of the search threads.

The stage-6 counterexample is a request of a port to bank 1 in one cycle followed by its request to bank 0 in the
next. The bank 1 request spends a cycle in the extra stage, both reach the capture register in the same cycle, and
one response would be lost.

5 Decisions for the specification
=================================

The models required the following decisions. The specification can refer to them by this section.

1. Bank mapping and turn rule as in section 2, with the new partition input ``xb_turn[2:0]`` on clk_swc.
   The turn values of the eight ports are distinct in every cycle.
2. A port sends a position descriptor to the scoreboard only when every read of earlier blocks has returned and the
   acknowledge toggle of its previous position has been seen (``sb_ack_toggle`` equal to its own toggle).
3. On rst_swc_n alone the master moves to an epoch value with no outstanding burst, and waits if none is free. A
   two-value field with counts is enough for correctness, and the two-bit field only shortens waits. rst_noc_n
   resets the interconnect port with the master, which drops every burst, so it clears the counts and the epoch.
4. A block starts when every column that it touches is VALID, and is answered at once with one error beat when any
   of them is FAILED.
5. A position descriptor whose area holds a FAILED column with the same tag queues that column again, so a core can
   retry by giving the position again.
6. After rst_swc_n the port gives again the most recent position descriptor accepted on its channel, even one that was
   still queued and discarded.
7. Writes to read-only registers are ignored and end with OKAY. ERR_COLUMN keeps the first failed column until
   STATUS.AXI_ERROR is cleared. REFILL_COUNT counts every column fetch that ends, failed or not, and not a fetch
   stopped by rst_noc_n.
8. On rst_coreN_n the scoreboard empties all six columns of the port, whatever their state. A fetch that has started
   runs to its end, and its end is ignored because the column is no longer FILLING. Keeping the VALID columns, or
   letting a FILLING column end, returns a sample of a retired picture after a PIC_BASE rewrite.
9. A FILLING column that a position names with another tag is queued at once, and the end of its fetch is ignored in
   the same way. Retiring a picture by moving the core off it relies on this.
10. A port reset is a scoreboard event only in the cycle before it takes effect, so the refill grant does not wait
    while a port is held in reset.
11. PIC_BASE[p] is rewritten only when POSITION[N] of no port shows a position on picture p and no core has one queued
    or on its way (*Cliffrose-SWC: Integration Notes*, section 4).

6 Testbench cases
=================

Each counterexample becomes a testbench case. The stimulus is given at the top's ports.

=============================== ===========================================================================================
Case                            Stimulus and check
=============================== ===========================================================================================
noc reset with bursts dropped   Enable refill, give core 1 a position, hold ``axi_rvalid`` low after the first ``axi_arvalid``
                                handshake and pulse ``rst_noc_n`` (minimum length), with the AXI model dropping every burst
                                at the pulse. Repeat four times or more. Check that the column is fetched after every pulse
                                and that every later block returns the picture data.
swc reset twice                 The same with ``rst_swc_n`` pulsed twice and the AXI model keeping the bursts, whose beats
                                are then returned. Check that ``axi_rid`` of new bursts differs from the old ones, that the
                                old beats are taken and discarded, and that every later block returns the picture data.
position back to back           On core 0 give positions (0, tx), (0, tx+1), (0, tx) on consecutive core cycles, then a
                                block in column 5. Check that the block returns the data of (0, tx) and never stale data.
stage-6 loop                    On one port issue reads alternating between two banks in consecutive cycles (a 16 x 1 block
                                at ax mod 8 = 7); the bench assertion of one response per port per cycle must hold.
port reset with valid columns   Give core 0 a position on picture 0 and wait until all six columns are VALID. Hold
                                ``rst_core0_n`` low, check that POSITION[0] reads 0, rewrite PIC_BASE_LO[0] to another
                                picture, release the reset and give the same position and a block. Check that all six
                                columns are fetched again and that the block returns the new picture.
port reset in mid-column        The same with ``rst_core0_n`` asserted after the first ``axi_arvalid`` handshake of a column
                                of core 0. Check that the fetch ends on AXI and is counted in REFILL_COUNT, that the column
                                is never shown valid, and that the position after the release fetches it again from the new
                                base.
port held in reset              Hold ``rst_core0_n`` low for the whole test while core 1 gives positions and moves. Check that
                                core 1's columns are fetched and that every block of core 1 is answered.
move off with a fetch in flight Give core 0 a position on picture 0 and, while one of its columns is FILLING, a position on
                                picture 1. Once POSITION[0] shows picture 1, rewrite PIC_BASE_LO[0] and give the first
                                position again before that fetch ends, then a block in that column. Check that the column
                                is fetched again and that the block returns the new picture.
=============================== ===========================================================================================

7 Limits of the models
======================

The message model uses one-beat columns, two slots per port and fixed core programs, and it has no hresetn and no
FIFO pointers, so the Gray-code part of case R6 is left to the testbench. Its resets act at once, so the handshakes of
the AXI link on the edge where a reset is asserted (cases T2 and T4) and the cycle before a port reset takes effect,
in which the grant still waits, are left to the testbench too. Its status register may lag without bound, which is
more than the hardware allows. A port reset clears the port's status register, and no status from before the reset
reaches the port after it. In the design this rests on the back half staying in reset until the scoreboard's cleared
toggle has reached it, which the model does not check. Each run has one port reset and at most one PIC_BASE rewrite,
and the rewrite is not combined with rst_noc_n or rst_swc_n. The rows that the fetch of an emptied column writes,
REFILL_COUNT, STATUS.AXI_ERROR and STRIP_PITCH are not modelled, and a fetch takes the picture's generation at its
grant, as the design takes the registers of the grant cycle. A block in the message model waits until no column
that it touches is QUEUED or FILLING, so the earlier error beat of a block that meets a FAILED column while others
are still on their way is not modelled. The pipeline model has a depth of 2, no
round-robin pointer, lets refill take only bank 0 and retire one entry per core edge, and its drain check shows that
draining is possible without refill writes, not that it is certain under them. The rate model does not model
clock-domain phase effects of the front half beyond one beat per clk_core cycle, and its AXI latency is an assumption.
