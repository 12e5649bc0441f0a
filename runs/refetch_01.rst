.. ============================================================================
.. refetch_01.rst
.. Stopped fetches and the state gate's mutant 102
.. ============================================================================

Stopped fetches and the state gate's mutant 102
===============================================

Control mutant 102 of the top survived release 2.1's mutant check (run
release_06). Runs gating_01 and release_06 described it as the compare in
``any_filling`` inverted, which opens the state gate in idle cycles and
changes no output. That reading was wrong. The mutant inverts one bit of
one operator after the loop is unrolled, so it inverts the compare of a
single slot. The sign-off's mutated netlist XORs its select into the
compare of register element 4 of the 144-bit slot state, which is port 0's
slot 4.

1. What the mutant changes
--------------------------

With only port 0's slot 4 inverted, ``any_filling`` is high whenever that
slot is not FILLING, and low when it is the only FILLING slot. At most one
slot is FILLING at a time, so the mutant has two effects:

- the state gate opens in idle cycles in which no slot is FILLING, which
  reloads the same state and changes no output,
- when rst_noc_n stops the fetch of port 0's slot 4, the gate stays
  closed, and the column stays FILLING until the next state event (a port
  event, a grant of another column or a finished fetch).

The second effect is a change of function. If the port has later columns
queued, the next grant takes one of them, and the stopped column is
fetched after it, against the area order of *Cliffrose-SWC: Ports,
Registers and Timing*, section 6. If the stopped column was the port's
last queued column, it is never fetched again until the port moves. The
locked bench stops fetches of ports 1 to 3 only, each with later columns
queued, so neither case is reached there. The sign-off's own proof that a
mutant changes no output did not decide within its limit, and it could not
have succeeded.

The fault state_gate_opens_idle inverts all 48 compares. That is a
different change, which the state gate's event check catches in
simulation (run gating_01).

2. Directed bench
-----------------

``tests/bench/swc_top_refetch_tb.sv`` stops one fetch in each of the 48
slots. It reuses the locked bench's core, AXI and AHB agents, and stays at
the ports. For each port in turn, it sends a position whose tx gives a slot
offset (4tx mod 6) of 0, 4 or 2 as p mod 3 is 0, 1 or 2, so that area
column k sits in slot (offset + k) mod 6 (*Cliffrose-SWC: Specification*,
section 2), and no other port holds a position. For each
column, it waits until the fetch has returned (16k + 7p) mod 80 beats with
a burst outstanding, pulses rst_noc_n for 8 ns, and checks that the AXI
model dropped a burst and that the next fetch reads the same column. After
the six stops it checks area_ready, REFILL_COUNT (6 a port, stopped
fetches not counted), POSITION[p] and a read of the whole area, then
resets the port.

The bench is an extra bench of the top's sign-off (``signoff/swc_top.toml``).
It counts for coverage and mutants, but not at a release, where only the
locked bench counts.

.. code-block:: text

   make refetch-bench
   refetch-bench: BENCH PASS                     28.7 us simulated, 1.6 to 3.0 s

   make refetch-bench-case
   2089.276 ns CHECK FAIL port 0 column 4: first fetch after rst_noc_n reads
   area column 5 (address 010007d500), expected 0100079000
   refetch-bench-case: the stopped fetch of port 0's slot 4 fails the bench

The simulator runs the bench with the RTL's own checks in it, and the case
with them left out (``-D SYNTHESIS``), as the sign-off's mutant runs do.
Under the sign-off's Verilator build the bench takes 4.4 to 5.1 s for
seeds 1 to 5, all passing.

3. All 48 slots
---------------

``make refetch-sweep`` inverts each slot's compare alone
(``tests/refetch/slot_variant.py``) and runs the bench on each variant.
Every one fails, 37 s in all. With ``REFETCH_VARIANT=true`` no compare is
inverted, all 48 runs pass, and the sweep fails as it must.

The first failure depends on the area column k that sits in the inverted
slot, as listed below.

========  ===========  ===============================================================
Column k  Ports        First failure
========  ===========  ===============================================================
0 to 4    0 to 7       first fetch after rst_noc_n reads area column k + 1
5         0 to 7       first fetch after rst_noc_n did not start within 1000 clk_noc
                       cycles
========  ===========  ===============================================================

4. Sign-off's mutant check
--------------------------

The top's coverage and mutant groups were run on the working tree of
commit 2df35f7, with the partition's placed views::

   signoff run signoff/swc_top.toml -D port_views=build/flow_top/port_views \
     --only coverage,mutants --out build/signoff/refetch_mutants

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 111 s
   PASS  mutants      2 of 2 items passed, 363 s
         note: all: 96.7% by the design's own bench alone, which is what binds at a release
         note: survivor 15 (all): rtl/swc_cdc_fifo.sv:35: u_axi_rd.fifo_read_count[3] stuck at 0
         note: control: 95.0% by the design's own bench alone, which is what binds at a release

   102,control,caught,swc_top_refetch_tb.seed=1,"rtl/swc_scoreboard.sv:295:
   'slot_state[p][c] == FILLING' inverted, in the logic of u_scoreboard.any_filling"

The same groups were run again on the bench with the three slot offsets
(folder refetch_mutants2, with the coverage exclusion of run unreached_01):
both passed in 130 and 388 s, mutant 102 was caught by
``swc_top_refetch_tb.seed=1`` again, and mutant 15 was the one survivor.

With the extra bench every control mutant of the draw is caught, and the
one survivor left is mutant 15, which ``make mutant-proofs`` proves
changes no output. At a release mutant 102 still counts as a survivor,
since the locked bench alone counts there, and the bars still pass (95%
of the control draw).

5. Not covered
--------------

- The bench was first run with the slot offset 0 on every port. It now
  gives ports 1, 4 and 7 the offset 4 and ports 2 and 5 the offset 2, and
  the case and the sweep were run again on it with the same results (48 of
  48 fail; port 1's slot 4 now fails at its column 0). Each port still
  meets one offset only.
- Stops land after the first burst's address and with a burst still
  outstanding. A stop before the first address, or after the last beat
  while rows are still written, is not tried.
- The AXI model is always ready and returns bursts in order, with no
  errors.
- The bench stops at its first failure, so a failing run shows one
  symptom.
