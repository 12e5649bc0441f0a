.. ============================================================================
.. release_07.rst
.. Release 2.1 signed off again from a clean checkout
.. ============================================================================

Release 2.1 signed off again from a clean checkout
==================================================

After release 2.1 (run release_06), commits dd44fd5 to a2fa4a2 changed
inputs of the sign-off and of the flow without changing the design: the
stopped-fetch bench as an extra bench of the top (run refetch_01), the
proof of the scoreboard's unreached arm with its coverage exclusion (run
unreached_01), the top's synthesis libraries kept private to the top's
netlist rule, and the route stage's slack log around each recovery step
(run recovery_slack_01). A clean clone of commit a2fa4a2 was built and
signed off again to show that release 2.1 stands on them.

1. Sign-off
-----------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` built both levels into
an empty build folder and signed them off in 39 minutes. Both levels
passed, every own check passed, and the DEFs of the partition and the top
equal the working build's, which are release 2.1's.

.. code-block:: text

   SIGNOFF PASS swc_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS swc_top: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  coverage     4 of 4 items passed, 172 s
   PASS  mutants      2 of 2 items passed, 863 s
           note: survivor 15 (all): rtl/swc_cdc_fifo.sv:35: u_axi_rd.fifo_read_count[3] stuck at 0
           note: survivor 102 (control): rtl/swc_scoreboard.sv:295: 'slot_state[p][c] == FILLING' inverted, ...
   PASS  faults       18 of 18 items passed, 224 s
   gating: all 36 macro clock pins pass
   power-split-case: status 1 with the one FAIL gating line on u_bank5.u_macro1.u_macro clk
   power-split-register-case: status 1 with the one failing gate u_scoreboard.u_state_gate.u_icg

The route stage's log of the clean build gives the same slack around the
recovery steps as run recovery_slack_01. At the release bars mutant 102
is counted as a survivor, since a release reads the locked bench alone;
the extra bench catches it outside a release (run refetch_01).

2. Hand-off
-----------

On the same clone, ``make handoff`` built the views of both levels in 6
minutes, ``make handoff-check`` passed all 306 checks in 27 minutes,
``make handoff-cases`` failed all 16 bad cases as it must, in 4 minutes,
and ``make margins`` gave 384 class checks in 12 sessions, none negative,
in 8 minutes. The register gates' enables keep +110.7 ps of setup at SS
and +88.7 ps of hold at FF, as in run margins_06.

3. Not run
----------

The figure record (``runs/signoff.csv``) was not renewed, since no figure
moved. The hand-off views were built after the sign-off in the same
clone, as in run release_06.
