.. ============================================================================
.. top_signoff_15.rst
.. Sign-offs of the top of release 2.2 in the working build
.. ============================================================================

Top, sign-offs of top_route_16
==============================

The layout of top_route_16 was first signed off in part (``signoff run
signoff/swc_top.toml --only slack,sdc,electrical,clocks,constrained``, 8
minutes). Slack, electrical, clocks and constrained passed, and sdc failed
its two core-port items, since sign-off reads the delays that now count
from the partition's registers as counted from its clk_core pin (run
core_budgets_01). The two items were listed in ``signoff/pending`` as
'tool:' rows. The whole sign-off then ran with ``--record`` after the
partition's (run port_signoff_08), in 24 minutes.

.. code-block:: text

   OPEN  sdc          28 of 30 items passed
           fail input_delay/func: c0_data_ready, c0_desc[0], c0_desc[10] and 397 more: [0.2521, 1.002] ns
                against the mean clock arrival at SS (min at most 0.05, max at least 0.8); ...
           fail output_delay/func: c0_area_ready[0], ... and 1101 more: [-0.2521, 0.5979] ns
                against the mean clock arrival at SS (min at most -0.05, max at least 0.8); ...
   PASS  slack        42 of 42 items passed
   PASS  coverage     4 of 4 items passed            (lines 99.1%, branches 98.7%)
   PASS  mutants      2 of 2 items passed            (all 96.7%, control 100%; 95.0% by the design's own bench)
           note: survivor 15 (all): rtl/swc_cdc_fifo.sv:35: u_axi_rd.fifo_read_count[3] stuck at 0
   PASS  faults       18 of 18 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed            (7939 reads per kcycle, peak 8, 89,685 um2, 117.49 mW)
   figures: ... power_mw=117.49 ... setup_slack_ns=0.046465 hold_slack_ns=0.003474 ...
   SIGNOFF OPEN swc_top (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, record

Two bad cases had to follow the register bank's change first: the gating
proof's mutant and the fault settings_gate_misses_column_end drop
column_done from the settings enable, which now stands in the signal
``settings_update`` (commit f26a333). No drawn mutant touched the
refill's register copy. The project's checks of ``make signoff`` all
passed: flat timing, the clock reports, the layout figures of both
levels, the scan shift tests and the power split with its two cases.

==========================================  ===============  ===============
Figure                                      top_signoff_13   top_signoff_15
==========================================  ===============  ===============
Setup at SS, func (ps)                      +54.6            +46.5
Setup at SS, shift (ps)                     +358.7           +76.2
Hold (ps)                                   +6.2             +3.5
Static IR drop                              0.48%            0.59%
Workload power at TT (mW)                   116.57           117.49
Top cell area (um2)                         5,475.4          5,766.6
Synthesized cells                           21,765           21,918
==========================================  ===============  ===============

The worst setup lies on ``u_bank7.read_data[57]`` to
``u_xbar.port_rsp_data[249]``, the worst hold on ``u_bank11.grant[3]`` to
the scan input of ``u_bank6.grant[5]`` at FF, and the worst shift setup on
the reset bound of rst_swc_n to ``u_port3/rst_swc_n``.
