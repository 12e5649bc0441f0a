.. ============================================================================
.. top_signoff_13.rst
.. Sign-offs of the register-gated top in the working build
.. ============================================================================

Top, sign-offs of top_route_13 and top_route_15
===============================================

Three layouts had whole sign-offs in the working build (``signoff run
signoff/swc_top.toml --out build/signoff/NAME``, 20 to 24 minutes each):
layouts A and B of top_route_13 and the layout of release 2.1
(top_route_15). The clean release run signs off the last whole (run
release_06).

Layout A failed three groups. Crossings failed on a scan chain that ended
on a synchronizer's first stage (top_route_13). Levels failed because the
partition's run was older than the top's new RTL, which design.json lists
for both levels. Faults failed because the fault bank1_sixth_stage, written
for the ungated crossbar, no longer applied.

.. code-block:: text

   FAIL  crossings    10 of 11 items passed
           fail synchroniser/u_ahb_regs.access_request: u_cdc_fifo.write_gray[6] to
           u_cdc_fifo.u_write_pointer_sync.stage_q[0][6]: stage 1 of 2 ... feeds scan_out[51], ...
   FAIL  levels       0 of 1 items passed
   ERROR faults       12 of 13 items passed
           error bank1_sixth_stage: patch exited with 1: 1 out of 1 hunk FAILED
   SIGNOFF FAIL swc_top (not signed off): 28 passed; failed: crossings, levels, faults

Layout B, after the partition's whole sign-off (SIGNOFF PASS, 29 groups)
and with the fault rewritten and the four new faults planted, passed.

.. code-block:: text

   PASS  crossings    11 of 11 items passed
   PASS  faults       17 of 17 items passed
   PASS  levels       1 of 1 items passed
   figures: ... power_mw=117.68 ... setup_slack_ns=0.04957 hold_slack_ns=0.006199 ...
   SIGNOFF PASS swc_top: 31 passed; not applicable: frozen, antenna, rebuilt

The layout of release 2.1 passed every group but the record of figures,
whose file still held release 2.0's power and cell area. The figures were
then renewed with ``--record --only size,placement,power`` and ``--only
slack,routing``.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       17 of 17 items passed
   FAIL  record       15 of 17 items passed
           fail cell_area_um2: 5475.4, recorded as 5826.1 (within 117)
           fail power_mw: 116.57, recorded as 119.08 (within 2.38)
   figures: ... cell_area_um2=5475.4 ... power_mw=116.57 ... setup_slack_ns=0.054606 hold_slack_ns=0.006162 ...
