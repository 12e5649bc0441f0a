.. ============================================================================
.. bench_rob_01.rst
.. Pointer trials that catch partition mutant 11
.. ============================================================================

Pointer trials that catch partition mutant 11
=============================================

1. Cause
--------

Mutant 11 of the partition sets bit 1 of ``u_rob.alloc_index_q`` in one of
the reorder buffer's age comparisons, the one of entry 21 (``rtl/swc_rob.sv``,
line 264, Yosys's ``$ge`` for that entry). With the allocation pointer at
entry 20 or 21, entry 21 is then taken as younger than the entries above it.
When entry 21 is the oldest or second-oldest pending read of its bank class
and the buffer is full or one entry short, the port issues a younger read of
that class first. Data and beat order stay correct. Only the cycles of the
following beats move, by at least one turn period.

Release 1.0 judged the partition at the release bars on the top's testbench
alone, where the mutant survived (run release_01). Three things kept the
top's testbench from seeing it:

* Without denies every entry issues at the first turn of its class once it
  is the oldest pending entry there, so the oldest entries of a full buffer
  have always been issued. A probe bench (not kept) ran over 200 deny-free
  block patterns on all eight ports and never reached the condition.
* Reads of different ports never meet on a bank (Specification, section
  3.3), so cores that share banks cause no denies. The only denies are
  refill writes into the reading port's macro (section 5).
* No check of the testbench read return cycles, except the turn spacing of
  one-word blocks into one bank, where four descriptors hold at most four
  entries.

2. Change
---------

The conflicts run (``+test=conflicts``) ends with a new phase, the pointer
trials, in ``tb/swc_top_tb.sv``. Issue goes by age alone (section 3.3), so
the same reads under the same refill writes must return every beat in the
same cycle wherever the pointers of the reorder buffer and the descriptor
queue stand. No new run was added, and design.json is unchanged.

In each trial port 0 moves one CTU on, and the refill of its four columns
denies reads of ports 1 to 3, which share macro 0. Each of these ports reads
56 single rows of 64 samples at ax = 1. A row reads banks b to b + 8, so bank
class b gets two of every nine reads, backs up and fills the reorder buffer,
and a deny of one of its entries then leaves the oldest entry pending while
the buffer is full. The trials differ as listed below.

=====  ========================  =====  ===========  ==========
Trial  Start                     Entry  Port 0 move  Reader row
=====  ========================  =====  ===========  ==========
0      multiple of 3752 cycles   0      tx 6 to 7    ay = 0
1      next multiple             1      tx 7 to 8    ay = 8
=====  ========================  =====  ===========  ==========

3752 clk_swc cycles are 469 turn periods and 2000 clk_noc periods, so the
turns and the refill beats fall alike in both trials, whatever the earlier
phases of the run took. Moving one CTU further puts the refill writes 8 banks
on, and reading 8 rows lower puts the reads 8 banks on (bank = 3r + 2s + h
mod 16, section 3.2), so the denies fall alike as well. Before each trial a
block of one-word rows brings each reader to the trial's entry. The agent
counts one entry for each read accepted since power-on, and the run sends no
error block before the phase. The AXI model's latency is fixed at 30 clk_noc
cycles, and every core takes every beat.

The phase fails on a beat whose time after the trial's start differs from
trial 0, on a beat count other than 224 per port, on a trial that is not
ready by its start cycle, on a move with no refill beat within 2000 cycles,
and on clock periods other than 1.0 ns and 1.876 ns.

3. Results
----------

``make bench-port`` and ``make bench-top`` ran with
``CI_SIGNOFF_GROUPS=design,bench,mutants,coverage`` on four cores. The
verdict at the release bars came from a copy of ``signoff/swc_port.toml``
without its ``[[extra_bench]]``, kept in the build folder only, run with
``--only mutants``, because sign-off takes ``--release`` only for a whole
run. The normal run's note of the score by the design's own bench agreed.
The mutant scores before and after are listed below.

================================  =========================  =========================
Check                             Release 1.0 (release_01)   With the pointer trials
================================  =========================  =========================
Partition, top's testbench alone  93.3%, survivors 4, 11     96.7%, survivor 4
Partition, control mutants        100%                       100%
Top, all mutants                  96.7%, survivor 15         96.7%, survivor 15
Top, control mutants              100%                       100%
Partition lines, branches         100%, 100%                 100%, 100%
Top lines, branches               99.8%, 99.7%               99.8%, 99.7%
================================  =========================  =========================

Mutant 11 is caught by ``test=conflicts,seed=1``. Its run printed:

.. code-block:: text

   pointer trials: trial 0 from 18760.500 ns at entry 0, 320 refill beats, reads done at 19831.500 ns
   pointer trials: trial 1 from 22512.500 ns at entry 1, 320 refill beats, reads done at 23567.500 ns
   23567.500 ns CHECK FAIL pointer trials: port 2 beat 84 came 470.0 ns after the start in trial 1, 526.0 ns in trial 0
   23567.500 ns CHECK FAIL pointer trials: port 3 beat 196 came 940.0 ns after the start in trial 1, 988.0 ns in trial 0
   BENCH FAIL (2 check failures)

On the unchanged RTL both trials end with the reads done at 19815.500 ns and
23567.500 ns, and every beat matches. The workload run still prints
``FIGURE port_reads_per_kcycle 7940`` and ``FIGURE peak_port_reads 8``, with
READ_COUNT rising by 95,557 in 12,035 cycles as before.

The conflicts run now simulates 24 us instead of 17 us. The bench times in
the sign-off runs are listed below, the release's from the partition's run
of release_01. They follow the machine's load, which differed between the
runs.

===========================  ==============  ==============  ==============
Run                          release_01      bench-port      bench-top
===========================  ==============  ==============  ==============
``test=conflicts``           1.88 s          2.27 s          2.23 s
All twelve runs              35.6 s          33.3 s          35.6 s
===========================  ==============  ==============  ==============

The conflicts run also passed on the final partition netlist of the release
run, flattened into the RTL top and compiled as the sign-off gate simulation
compiles it, from all ones and from three random starts.

4. Weaknesses and what was not run
----------------------------------

The trials catch the fault only at some entries. Copies of the reorder
buffer made outside the project, each with bit 1 of the pointer set in the
comparison of one entry, were run through the conflicts run. The fault can
change the issue only at entries 4k, 4k + 1 and 4k + 2, which are 21 of the
28. The trials caught it at entries 13, 14, 17, 18, 21 and 22, and the copy
with the bit set in every comparison. Each further pair of entries needs
another trial of 3752 cycles, about 0.3 s of bench time, and the bench is
already near 40 s. A first form of the phase, with two trials 2 entries apart
whose start followed the earlier phases, caught the copy with the bit set in
every comparison but missed mutant 11 itself in sign-off.

The entries are counted from power-on on the assumption that the reorder
buffer starts at entry 0 after reset. If it starts elsewhere, the trials
still hold but sit at other entries. The phase relies on the nominal clock
periods and fails if a run changes them.

The lock group was not run, because the locked files are not beside this
checkout. Of ``make ci`` only the two steps that run the testbench were run.
Sign-off's gate simulation was not run, and neither was the conflicts run on
the synthesized partition netlist or on the top's netlists. Mutants 4 and 15
are unchanged.
