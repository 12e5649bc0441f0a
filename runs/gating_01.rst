.. ============================================================================
.. gating_01.rst
.. Checks of the register clock gates and held macro outputs
.. ============================================================================

Register clock gates and held macro outputs
===========================================

Commit 7501821 adds 16 register clock gates at the top (*Cliffrose-SWC:
Specification*, section 5). The checks below were run on the RTL of
commits 7501821 to 573de80, from the working tree.

1. Locked bench
---------------

The locked bench passes its 25 items with the gates, and the workload's
read figures are those of release 2.0.

.. code-block:: text

   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        25 of 25 items passed, 76 s
   figures: bench_port_reads_per_kcycle=7940 bench_peak_port_reads=8

2. Formal proofs
----------------

Each gated unit is held against its ungated copy of commit c26807c
(``tests/formal/make_ungated.py`` writes the copies) on one clock, with the
same inputs, scan_en at 0 and rst_n low for the first three cycles, and
every output is compared in every later cycle. The crossbar's proof also
assumes that every later reset lasts three clocks or more, as the 8 ns
minimum of rst_swc_n gives. Induction closes at a depth of 8 half-periods.

.. code-block:: text

   make gating-proofs
   PASS  xbar_gating prove: proved in 72 s
   PASS  scoreboard_gating prove: proved in 67 s
   PASS  reg_bank_gating prove: proved in 2 s
   PASS  xbar_gating reach: every cover reached in 11 s
   PASS  scoreboard_gating reach: every cover reached in 22 s
   PASS  reg_bank_gating reach: every cover reached in 4 s
   proof: 6 of 6 as expected

   make gating-proofs-cases
   PASS  xbar_gating response_dropped: counterexample as expected in 96 s
   PASS  scoreboard_gating done_dropped: counterexample as expected in 108 s
   PASS  reg_bank_gating column_dropped: counterexample as expected in 3 s
   PASS  xbar_gating reset_short: counterexample as expected in 26 s
   proof: 4 of 4 as expected

The bad case reset_short drops the reset rule. A reset of one clock while
a port's read is in the access stage leaves the gated crossbar's bank
select and old response word in place, where the ungated one loads the
bank's word, so port_rsp_data differs while port_rsp_valid is low. A
reset of two clocks fails the same way. The stale select is loaded again
on the port's next read, so no stale word appears beside a valid. The
proofs read the RTL with the latch model of the gate cell, with scan_en at
0 only, and cover these three units alone. ``make mutant-proofs`` still
passes 4 of 4.

3. Faults
---------

Each fault below was applied to a copy of the RTL and the bench run with
the sign-off's ``--only design,bench``. Each failed as listed, and each is
a fault of ``signoff/swc_top.toml``.

=================================  ==========================================================
Fault                              First failure
=================================  ==========================================================
state_gate_misses_grant            workload: areas not all valid after 30000 cycles
response_gate_misses_select        workload: port 0 beat 5 with a zero low word (324 check
                                   failures)
settings_gate_misses_column_end    ahb: REFILL_COUNT reads 0, expected 6; refill: STATUS
                                   after the error reads 0
clock_gate_pin_open                every run: clock gate passed 1 edges in 0 open cycles
state_gate_opens_idle              every run: state gate opened in a cycle without a state
                                   event
=================================  ==========================================================

The fault state_gate_opens_idle is the control mutant that survived the
first release run of release 2.1 (run release_06): the compare in
any_filling inverted, which opens the state gate in nearly every idle
cycle and changes no output. The scoreboard now counts the gate's events
apart from its enable in simulation (commit 02dd1fe), and the fault fails
every run. The mutant itself still survives the sign-off's mutant check,
whose runs leave assertions out (run release_06).

This reading of the mutant is wrong. It inverts port 0's slot 4 alone, so
it also keeps that slot FILLING when rst_noc_n stops its fetch, and the
fault is a different change (run refetch_01).

A first version of the state-gate fault dropped the fill_done term, and
the bench passed. The refill lowers fill_active at the edge that raises
fill_done, so the term of a fetch that the refill path dropped already
opens the gate in that cycle. The unit proof, whose inputs are free,
finds a counterexample for the same change (done_dropped above).

4. Power split
--------------

The power split now checks every clock gate that drives no macro: its
rising edges must equal the cycles with its enable or test enable high.
On layout A of run top_route_13 all 33 register gates pass. The kept case
raises u_scoreboard.u_state_gate's GCLK to 2e9 toggles a second and must
fail on that gate alone.

.. code-block:: text

   register gates: all 33 pass
   gating: all 36 macro clock pins pass

   make power-split-register-case
   register gates: 1 of 33 fail
   power-split-register-case: status 1 with the one failing gate u_scoreboard.u_state_gate.u_icg

5. Held macro outputs
---------------------

Under SWC_POISON_HELD the macro models invert a held output from 1.25
periods after the macro's last edge until its next one, polled eight times
a period. The locked bench then passes all 12 runs in the simulator (34 s
in all). The case is a bank that leaves the macro idle for a repeated read
of the address that it read last and takes the held output. It passes the
workload run on the plain models and fails it on the poisoned ones.

.. code-block:: text

   make held-output
   held-output: +test=workload,+seed=1: BENCH PASS
   ...
   held-output: +test=position,+seed=1: BENCH PASS

   make held-output-case
   held-output-case: the repeated read passes on the plain models and fails on the poisoned ones

A first version of the poison delayed a forked process from each edge.
In a short test the output was inverted a quarter period after the edge,
before the output register had taken it, and every bench run failed on
either macro kind alone. The cause in the simulator's scheduling was not
traced, and the polled form above replaced it. The sign-off's own bench, in Verilator, reads the models without the
define and was not run with the poison.

6. Not checked
--------------

The proofs do not cover scan_en at 1, the netlist or the units' wiring in
the top. An enable term held high in the RTL itself changes no output and
passes every functional check, and only the power split's open share
shows it.
