.. ============================================================================
.. mutant_proofs_01.rst
.. Kept proofs of the two surviving mutants
.. ============================================================================

Kept proofs of the two surviving mutants
========================================

Two mutants of the release sign-off survive every test: mutant 15 of the
top and mutant 4 of the partition. Neither can be caught by a test that
keeps to the interface, so each now has a formal proof kept in
``tests/formal/`` and run by ``make mutant-proofs``. Each proof builds a
miter of the smallest unit that holds the mutant, taken from ``rtl/`` as it
is, and a copy of it that a patch mutates in the build folder. It proves
with k-induction (sby with yosys-smtbmc) that both give the same outputs in
every cycle from reset, under the interface's own rules. The assumptions,
the lemmas and the claim live in the harnesses alone. ``make
mutant-proofs-cases`` runs the same harnesses with a rule dropped, where
each must end in a counterexample on the claim.

1. Mutants and units
--------------------

The mutants, the units that the proofs hold and their harnesses are listed
below.

=========  ===================================  =======================================  =====================
Mutant     Change                               Unit                                     Harness
=========  ===================================  =======================================  =====================
top 15     ``u_axi_rd.fifo_read_count[3]``      ``swc_axi_rd``, with the FIFO and the    ``credit_miter.sv``
           stuck at 0                           reset synchronizers of ``swc_top``
partition  bit 1 of the reset value of          ``swc_agu`` and ``swc_rob``              ``strip_miter.sv``
4          ``u_agu.strip_q`` inverted
=========  ===================================  =======================================  =====================

The patches ``credit_mutant.patch`` and ``strip_mutant.patch`` make the
change and rename the module, so that both copies stand in one design. A
patch that no longer applies stops the run.

The AXI master alone is too small a unit, because the read count is an
input there and a free input shows the mutant at once. Its harness holds
one ``swc_cdc_fifo`` from ``rtl/``, written by the original master and read
by both, and the four reset synchronizers combined as ``swc_top`` combines
them. Until the first cycle in which the masters' outputs differ, the FIFO
holds what a FIFO of the mutant's own would hold, so the first difference
is seen either way. The address walk alone is too small as well, because
``item_bank`` carries the mutant's value while ``item_valid`` is low.

The mutant of the top can change the credit decision only where the beats
reserved (issued beats less the read count) read 120, which needs a read
count 8 beats ahead of the beats issued. The proof shows that the read
count, the read pointer, the write pointer and the issued beats form a
chain that never spans more than 64 beats, while every burst returns 16
beats. The mutant of the partition leaves a different bank in the entries
allocated to error items between a reset and the first walk. The proof
shows that such an entry never waits, wins or has a request in flight,
because the crossbar answers only requests that it was sent.

2. Assumptions
--------------

Only the rules of *Cliffrose-SWC: Ports, Registers and Timing* (Ports in
the tables) and *Cliffrose-SWC: Specification* are assumed, each beside its
citation in the harness. The rules of the top's proof are listed below.

==========================================================  =================================================
Rule                                                        Source
==========================================================  =================================================
Read data only for an accepted burst of its ID, IDs         AXI4 read dependencies; Ports, section 8.2
interleaved freely
Every burst exactly 16 beats, ``axi_rlast`` on the          Ports, section 8.2
sixteenth (the key rule)
The interconnect port resets with rst_noc_n and never       Ports, sections 8.2 and 10.2
returns a burst outstanding at its assertion
One or two clk_swc edges between two clk_noc edges, and     Ports, section 1.1; Specification, section 2.1
at most one clk_noc edge between two clk_swc edges
A reset spans at least four edges of each clock             Ports, section 10; Specification, section 13
==========================================================  =================================================

The periods of 1.0 ns and 1.876 ns at any phase give the clock rule, and the
minimum length of 8 ns with running clocks gives the reset rule. Both
resets start asserted and both clocks start low. The column request, its
address, ``axi_arready``, the read data and the response are free. The
refill read side pops only while the FIFO shows a beat (``fifo_pop`` in
``swc_refill`` is ANDed with ``fifo_not_empty``), and the harness drives the
pop the same way from a free request.

The rules of the partition's proof are listed below.

==========================================================  =================================================
Rule                                                        Source
==========================================================  =================================================
Every request gets exactly one response, on the             Ports, section 1.2; Specification, section 4.2
``xb_rsp_*`` pins four cycles after it leaves the request
register (captured in cycle 5)
No response after a back-half reset to a request from       Specification, section 13
before it
clk_core is clk_swc divided by two, rising with it          Ports, section 1.3
==========================================================  =================================================

Everything else is free: the back-half and retirement resets, the block
start from the control, the retire count from the front half, the turn,
the grant, the read data and ``scan_en``. No rule of the front half, such
as retiring only ready words, is needed.

3. From the unit to the level
-----------------------------

Equal outputs of the unit in every cycle give equal outputs of the level,
because the rest of the level is unchanged logic and sees the same inputs.
In the partition, the unit's outputs go to the control (``start_ready``,
``idle``, ``quiet``), to the front half (the words, ``word_ready``,
``first_error``) and to the ``xb_req_*`` ports. Its inputs from the
control and the front half are free in the proof, and its other inputs are
ports of the partition whose rules are assumed. In the top, the master's
outputs go to the AXI ports, to ``u_refill`` (the column acknowledge) and to
the FIFO (the write), which the proof holds. Its inputs come from the AXI
ports under the assumed rules, from the synchronizers and the FIFO held in
the harness, and from ``u_refill`` (free). The harness repeats the reset
wiring of ``swc_top`` and the pop of ``swc_refill`` by hand, so a change
there needs the harness changed too.

4. Results
----------

The figures below come from ``scripts/run_ci.sh`` with the two new steps,
at commit 5951454, on four threads. Both proofs run side by side on two
processes each. ``make mutant-proofs`` printed:

.. code-block:: text

   engine_0.induction: ##   0:01:14  Temporal induction successful.
   PASS  credit prove: proved in 76 s
   engine_0.induction: ##   0:01:40  Temporal induction successful.
   PASS  strip prove: proved in 105 s
   summary:   reached cover statement credit_miter._witness_.check_676 at credit_miter.sv:212.5-212.58 step 67
   PASS  credit reach: every cover reached in 8 s
   PASS  strip reach: every cover reached in 18 s
   proof: 4 of 4 as expected

The runs are listed below.

============  =====================  =====  ==========  ======  ======================================
Run           Mode                   Depth  Solver      Time    Result
============  =====================  =====  ==========  ======  ======================================
credit prove  k-induction            2      z3          76 s    proved
strip prove   k-induction            4      yices       105 s   proved
credit reach  cover                  90     yices       8 s     a last beat after FIFO reads (step
                                                                53), a burst issued at a read count
                                                                of 16 or more (step 67)
strip reach   cover                  40     yices       18 s    a deny, a fill with two reads out, a
                                                                word ready to retire (steps 19 to 25)
============  =====================  =====  ==========  ======  ======================================

The reach runs show that the rules leave ordinary traffic, so neither
proof holds only because its rules allow nothing. The top's reach run uses
the fixed schedule of its bad case (section 5), which only narrows the
rules. Each proof asserts, beside the claim, the lemmas that make it
inductive: equal state in both copies but for the difference named in
section 1, the pointer chain, the cleared state of each side in reset, and
the burst counts of the master against the interconnect. With yices the
top's proof took about 4 minutes and with z3 the partition's about 6, so
each uses the other solver. At depth 2 the partition's induction step
failed (UNKNOWN).

5. Bad cases
------------

``make mutant-proofs-cases`` printed:

.. code-block:: text

   summary:   failed assertion credit_miter._witness_.check_662 at credit_miter.sv:359.5-359.44 step 117
   PASS  credit length_dropped: counterexample as expected in 69 s
   summary:   failed assertion strip_miter._witness_.check_3955 at strip_miter.sv:266.5-266.45 step 9
   PASS  strip crossbar_dropped: counterexample as expected in 11 s
   summary:   failed assertion strip_miter._witness_.check_3953 at strip_miter.sv:266.5-266.45 step 25
   PASS  strip reset_kept: counterexample as expected in 63 s
   proof: 3 of 3 as expected

A case passes only with status FAIL and every failed assertion in the
claim, which alone is compiled there. The cases are listed below.

================  ====================================  ===========================================
Case              Rule dropped                          Counterexample
================  ====================================  ===========================================
length_dropped    16 beats a burst                      Two bursts issued, the second address held
                                                        while the first returns 40 beats; then the
                                                        original reads 120 beats reserved and waits,
                                                        the mutant reads 0 and raises
                                                        ``axi_arvalid`` (step 117)
crossbar_dropped  the whole response rule               a deny for an entry that holds an error item
                                                        and was never requested (step 9)
reset_kept        no answer after a reset to a request  a request made just before a short back-half
                  from before it                        reset is denied after it, on the error entry
                                                        now at its tag, which the mutant then issues
                                                        to another bank than the original (step 25)
================  ====================================  ===========================================

The top's case holds a fixed schedule, so that bounded model checking
reaches 117 steps in about a minute: both clocks toggle in every step,
both resets are released after four edges, the column stays requested, the
FIFO is drained, and the data inputs are 0. Without it the search had not
reached step 40 after 15 minutes.

The runner was also seen to fail on bad input. With ``FORMAL_TIMEOUT=15``
each proof ended with ``no answer within 15 s; status MISSING``, and the
solvers were ended with sby. A proof run where a counterexample was
expected printed ``status PASS, exit 0, where a counterexample is
needed``, and a bad case run as a proof printed ``status FAIL, exit 2,
where a proof is needed``. A patch changed so that it no longer applies
printed ``patch ... does not apply to rtl/swc_agu.sv``. The check that a
bad case fails on the claim and not elsewhere was not seen to fail.

6. Open
-------

- The registers start at 0 in both copies, as in the sign-off's own proofs,
  and are then reset. Registers without a reset therefore start equal.
  Other common power-up values are not covered, although no such register
  takes part in either difference.
- The clock gate of the library is modelled by a latch of the project's own
  in ``formal_cells.v``, and the FIFO's storage macros are cut out (their
  read data reaches no input of the master).
- The sign-off still counts both mutants as survivors, since its mutant
  check does not read these proofs.
- The flow's equivalence checker compares two designs after reset, but takes
  no rule on the inputs beyond holding some at a constant. Both mutants are
  observable without the AXI and crossbar rules (section 5), so it cannot
  serve here.
- Mutant 11 of the partition is not treated here.
