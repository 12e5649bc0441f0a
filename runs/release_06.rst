.. ============================================================================
.. release_06.rst
.. Release 2.1, sign-off from a clean checkout
.. ============================================================================

Release 2.1, sign-off from a clean checkout
===========================================

Release 2.1 is release 2.0 with 16 register clock gates at the top, a
drive-strength recovery after the threshold recovery on the routed top,
and the top's scan chains kept off every synchronizer's first stage (runs
gating_01, top_route_13 to top_route_15). A first clean clone, of commit
b76acf5, was stopped after its layouts, because the figure record still
held release 2.0's power and cell area, which the record check would have
failed. Commit 1017113 renews the record.

1. First call
-------------

A clean clone of commit 1017113 was built into an empty build folder with
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release``. Both levels reached
GDS, both sign-offs passed and every own check passed, in 41 minutes. The
DEFs of the partition and the top equal those of the working build
(port_route_07 and top_route_15).

.. code-block:: text

   SIGNOFF PASS swc_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS swc_top: 31 passed; not applicable: frozen, antenna, rebuilt
   gating: all 36 macro clock pins pass
   power-split-case: status 1 with the one FAIL gating line on u_bank5.u_macro1.u_macro clk
   power-split-register-case: status 1 with the one failing gate u_scoreboard.u_state_gate.u_icg

``make handoff`` built the views of both levels in 6 minutes, ``make
handoff-check`` passed all 306 checks in 29 minutes, ``make
handoff-cases`` failed all 16 bad cases as it must, and ``make margins``
gave 384 class checks, none negative (run margins_06).

The top's mutant check passed at the release bars with one control mutant
surviving:

.. code-block:: text

   mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   mutants control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   102,control,survived,,"rtl/swc_scoreboard.sv:295: 'slot_state[p][c] == FILLING' inverted, in the logic of u_scoreboard.any_filling"

The mutant makes the dropped-fetch term of the state gate's enable true
whenever some slot is not FILLING and no fetch runs, which opens the gate
in nearly every idle cycle. The enable stays a superset, so no output
changes, and the sign-off's proof did not decide it. Commit 02dd1fe adds
a check in simulation that the state gate opens only in a cycle with a
state event, counted apart from the enable's terms, and the fault
state_gate_opens_idle, which plants this mutant and fails every bench
run. The synthesized netlist is unchanged.

2. Second and third calls
-------------------------

On the same clone at commit 28a05c7, ``make signoff SIGNOFF_ARGS=--release``
rebuilt the top's synthesis, whose netlist equalled the layout's, and no
layout. The partition passed again. The top's fault group stopped on a
full disk: the sign-off copies the project, its build folder with the
hand-off views included, for each fault.

.. code-block:: text

   SIGNOFF PASS swc_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   ERROR faults       3 of 18 items passed, 216 s
           error held_reset_stalls_refill: the project could not be copied: [Errno 28] No space left on device: ...
   SIGNOFF FAIL swc_top (not signed off): 30 passed; failed: faults

Every own check passed again in that call. Old build folders of the
working build were removed, and the top's sign-off was run once more on
the same clone (``signoff run signoff/swc_top.toml --release``).

After the disk was cleared, the third call passed at the release bars,
with the new fault among the 18 that it planted.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1183 s
   PASS  faults       18 of 18 items passed, 295 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS swc_top: 31 passed; not applicable: frozen, antenna, rebuilt

Mutant 102 survived again. The mutant runs simulate the RTL without its
assertions, so the new event check cannot catch it there, while the fault
state_gate_opens_idle, which plants the same change with the assertions
in place, fails every bench run. The scoreboard's gating proof, run with
this mutant in place of the gated unit, ended undecided in its induction
at depths 8 and 12. The mutant stays a listed survivor.

The description above is wrong. The mutant inverts the compare of port 0's
slot 4 alone, not every slot's, and the fault plants a different change.
The mutant keeps a fetch of that slot that rst_noc_n stops FILLING until
the next state event, which the locked bench never reaches. Run
refetch_01 gives the analysis and the bench that catches it.

3. Figures
----------

The main figures of the release are listed below.

====================================  ===============  ===============
Figure                                swc_port         swc_top
====================================  ===============  ===============
Setup slack, worst (ps)               +7.4             +54.6
Hold slack, worst (ps)                +0.6             +6.2
Static IR drop                        0.20%            0.48%
Die area (um2)                        3,472            89,685
Power, workload at TT (mW)            2.92             116.57
Lines, branches                       99.5%, 99.3%     99.1%, 98.5%
Mutants at the release bars           96.7%, 100%      96.7%, 95%
Faults planted and caught             6 of 6           18 of 18
====================================  ===============  ===============

The partition's lines and branches fell from 100% because every clock
gate now counts its edges in simulation, and the branch that sets the
offset for a cycle with an unknown enable never runs in the two-state
bench.

The hold classes that ``metrics-top`` ran give the top's hold buffers by
class, against those of release 2.0's clean build (run release_05):

========================  ===============  ===============
Class                     release 2.0      release 2.1
========================  ===============  ===============
macro inputs              1,105            833
scan                      1,404            1,578
partition pins            2,087            1,878
ports                     895              930
other                     338              135
all (share of cells)      5,829 (8.08%)    5,354 (7.00%)
========================  ===============  ===============

None of the changes was traced path by path. Not run here: ``make
replica-fit`` and the correlation targets.
