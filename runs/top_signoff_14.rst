.. ============================================================================
.. top_signoff_14.rst
.. Release-bar sign-offs with the stopped-fetch bench
.. ============================================================================

Release-bar sign-offs with the stopped-fetch bench
==================================================

Commits dd44fd5 to a2964de add an extra bench and a coverage exclusion to
the top's sign-off configuration (runs refetch_01 and unreached_01). The
layouts are those of release 2.1, so both levels were signed off again at
the release bars in the working build, whose layouts are release 2.1's.

1. First call
-------------

``signoff run signoff/swc_top.toml --release --out build/signoff/top_17``
on commit 2df35f7 passed every group but one in 21 minutes. Levels failed
because the working build's partition sign-off predates commit 02dd1fe,
which changed ``rtl/swc_scoreboard.sv``, a file that design.json lists for
both levels.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 911 s
           note: survivor 15 (all): rtl/swc_cdc_fifo.sv:35: u_axi_rd.fifo_read_count[3] stuck at 0
           note: survivor 102 (control): rtl/swc_scoreboard.sv:295: 'slot_state[p][c] == FILLING' inverted, ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail swc_port: build/signoff/swc_port/report.json says PASS, but changed since: rtl/swc_scoreboard.sv
   PASS  faults       18 of 18 items passed, 328 s
   SIGNOFF FAIL swc_top (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, rebuilt

2. Both levels on commit a2964de
--------------------------------

.. code-block:: text

   signoff run signoff/swc_port.toml --release                            13 min
   SIGNOFF PASS swc_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

   signoff run signoff/swc_top.toml --release --out build/signoff/top_18  24 min
   PASS  coverage     4 of 4 items passed, 206 s
   PASS  mutants      2 of 2 items passed, 1081 s
           note: survivor 15 (all): rtl/swc_cdc_fifo.sv:35: u_axi_rd.fifo_read_count[3] stuck at 0
           note: survivor 102 (control): rtl/swc_scoreboard.sv:295: 'slot_state[p][c] == FILLING' inverted, ...
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       18 of 18 items passed, 340 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS swc_top: 31 passed; not applicable: frozen, antenna, rebuilt

At the release bars the mutant check reads the locked bench alone, so
mutant 102 is still counted as a survivor there (95% of the control
draw). The same check outside a release, with the extra bench, catches
it (run refetch_01). The other figures equal release 2.1's.

==================================  ================  ================
Figure                              top_signoff_13    top_18
==================================  ================  ================
Workload power at TT (mW)           116.57            116.57
Setup at SS (ps)                    +54.6             +54.6
Hold, worst (ps)                    +6.2              +6.2
Static IR drop                      0.48%             0.48%
Lines / branches covered            99.1% / 98.5%     99.1% / 98.7%
Mutants, all / control              96.7% / 95.0%     96.7% / 95.0%
==================================  ================  ================

The branch figure rose by the excluded line of run unreached_01. These
runs were made in the working build, not from a clean clone. A later
commit gave the extra bench three slot offsets. A release reads the locked
bench alone, so only the coverage and mutant groups outside a release were
run again on it (run refetch_01).
