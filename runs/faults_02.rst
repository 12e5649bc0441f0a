.. ============================================================================
.. faults_02.rst
.. Design-review faults refitted to the AXI reset contract
.. ============================================================================

Design-review faults refitted to the AXI reset contract
=======================================================

1. Cause
--------

The reset contract of the AXI link (rows T1 and T4 of *Cliffrose-SWC:
Design Review*) changed the logic that several faults of faults_01 patch.
The AXI master's epoch and burst counts now clear on rst_noc_n alone, and
only rst_noc_n withdraws axi_rready. The message model follows the same
contract, its runs were renamed, and the reset runs of the testbench
(reset_noc, reset_phase, reset_swc) were rewritten for it.

Two patches no longer applied. The context of
``position_no_echo_wait_model`` now holds the model's new ``KEEP_COUNTS``
switch, and that of ``refill_cross_reset_removed`` holds the new
``epoch_rst_n`` line. The run that ``epoch_one_bit_model`` named,
noc_reset_counted, no longer exists, because the one-bit epoch of row S3
now shows on rst_swc_n pulses, and its passing run is swc_reset_counted.
The other patches applied unchanged.

2. Fix
------

Each patch makes the same change as before on the new context. The faults
check now names swc_reset_counted for the one-bit epoch of the message
model. The texts of both one-bit epoch faults name rst_swc_n pulses,
since rst_noc_n now clears the epoch.

Three faults were added. ``epoch_counts_kept`` restores
``epoch_rst_n = noc_rst_sync_n || noc_swc_reset_sync_n`` in ``swc_top``, so
the counts clear only while both resets are asserted (T1).
``epoch_counts_kept_model`` sets ``KEEP_COUNTS`` in the message model, the
model's own form of the same fault. ``rready_refill_reset`` gates
axi_rready and its register with the refill reset again (T4). The two RTL
faults name the bench run that the review gives for their row.

A model fault used to pass on the summary line
``model: FAIL (1 runs not as expected)``, which a crash or a time-out of
the run also prints. Each now requires the run's own row with the result
``fail``, which the run script prints only for a checker error.

3. Faults
---------

The faults of the top configuration are listed below.

==========================  =====  ================================================  ====================================
Fault                       Row    Change                                            Check
==========================  =====  ================================================  ====================================
epoch_one_bit               S3     the AXI master toggles one epoch bit at each      bench
                                   reset and no longer skips epochs with bursts
                                   outstanding (``swc_axi_rd``)
epoch_one_bit_model         S3     ``ONE_BIT_EPOCH`` true in the message model       swc_reset_counted run of the models
epoch_counts_kept           T1     epoch and burst counts cleared only while         bench, run test=reset_noc
                                   rst_noc_n and rst_swc_n are both asserted
                                   (``swc_top``)
epoch_counts_kept_model     T1     ``KEEP_COUNTS`` true in the message model         noc_reset_cleared run of the models
rready_refill_reset         T4     axi_rready and its register reset by the          bench, run test=reset_swc
                                   refill reset (``swc_axi_rd``)
bank1_sixth_stage           R3     responses of bank 1 take one more register in     bench, run test=conflicts
                                   the crossbar (``swc_xbar``)
bank1_sixth_stage_model     R3     ``EXTRA_STAGE_BANK1`` true in the pipeline model  pipeline run of the models
refill_cross_reset_removed  R6     each side of the refill path reset by its own     bench
                                   reset alone (``swc_top``)
==========================  =====  ================================================  ====================================

The faults of the partition configuration are those of faults_01, with the
echo-wait model patch refitted. They are listed below.

===========================  =======  ==============================================  ====================================
Fault                        Row      Change                                          Check
===========================  =======  ==============================================  ====================================
desc_ready_in_reset          R12      ``cN_desc_ready`` not gated by the reset        bench
                                      (``swc_port_ingress``)
data_valid_in_reset          R12      ``cN_data_valid`` not gated by the reset        bench, run test=reset_core
                                      (``swc_align``)
reorder_split_reset          R7       retirement side of the reorder buffer reset     bench
                                      by rst_coreN_n alone (``swc_port``)
position_no_echo_wait        R8       a position sent without waiting for the echo    bench
                                      of the previous one (``swc_port_ctl``)
position_no_echo_wait_model  R8       ``WAIT_FOR_ACK`` false in the message model     position_ack run of the models
interclock_removed           S4, R14  the 80 ps setup and 60 ps hold between          ``make interclock-uncertainty``
                                      clk_core and clk_swc removed from the
                                      partition's functional constraints
===========================  =======  ==============================================  ====================================

4. Runs
-------

Both configurations were run with ``--only faults`` on three threads, on a
build folder that holds the routed partition of port_route_05 and the
partition views of top_route_08, as in faults_01:

.. code-block:: text

   signoff run signoff/swc_top.toml -D port_views=build/flow_top/port_views -j 3 --only faults --out build/signoff/faults_top
   PASS  faults       8 of 8 items passed, 318 s
   signoff run signoff/swc_port.toml -j 3 --only faults --out build/signoff/faults_port
   PASS  faults       6 of 6 items passed, 366 s

The line that each fault's check printed is listed below. For the model
faults, the checker's error from the run's log is given as well.

===========================  ======================================================================================
Fault                        First failure
===========================  ======================================================================================
epoch_one_bit                test=reset_swc: AXI: burst 01000acc00 reuses arid 0 of a burst issued before a reset
                             that is still outstanding
epoch_one_bit_model          ``swc_reset_counted    pass     fail``; log: beat of the current epoch with no fetch
epoch_counts_kept            test=reset_noc: reset_noc: area after rst_noc_n pulse 4: port 1 not idle after 8000
                             cycles (4 blocks outstanding, 0 queued, area_ready 000000)
epoch_counts_kept_model      ``noc_reset_cleared    pass     fail``; log: liveness property "every accepted
                             descriptor is answered" violated
rready_refill_reset          test=reset_swc: AXI: axi_rready fell while rst_noc_n is high (rst_swc_n 0)
bank1_sixth_stage            test=conflicts: swc_port.sv:275: Assertion failed in swc_top_tb.dut.u_port0
bank1_sixth_stage_model      ``pipeline             pass     fail``; log: two responses in one cycle
refill_cross_reset_removed   test=reset_swc: AXI: burst 01400d8600 reuses arid 0 of a burst issued before a reset
                             that is still outstanding
desc_ready_in_reset          test=reset_swc: port 0: descriptor accepted while rst_core_n 1 rst_swc_n 0
data_valid_in_reset          test=reset_core: port 2: return beat taken while rst_core_n is asserted
reorder_split_reset          test=reset_swc: swc_port.sv:278: Assertion failed in swc_top_tb.dut.u_port0
position_no_echo_wait        test=refill: refill: the error response under a row change was not injected
position_no_echo_wait_model  ``position_ack         pass     fail``; log: read outside the current area
interclock_removed           setup clk_core to clk_swc: no inter-clock uncertainty, only the 30.00 ps of clk_swc
===========================  ======================================================================================

The failing runs of each RTL fault were taken from a ``--only bench`` run
of a patched copy of the project, on three threads, since the faults check
names only the first. The unpatched copy passed all twelve runs. The
failing runs are compared below with those of faults_01 and with the runs
that the review names for the row.

==========================  ==========================  ==========================  ==========================================
Fault                       Failing runs, faults_01     Failing runs, now           Runs named in the review
==========================  ==========================  ==========================  ==========================================
epoch_one_bit               reset_noc, reset_phase      reset_swc, reset_phase      reset_swc, reset_phase
epoch_counts_kept           (new)                       reset_noc, reset_phase      reset_noc
rready_refill_reset         (new)                       reset_swc, reset_noc,       reset_swc
                                                        reset_phase
bank1_sixth_stage           all twelve                  all twelve                  conflicts
refill_cross_reset_removed  reset_swc, reset_noc,       reset_swc, reset_noc,       reset_swc, reset_phase
                            reset_phase                 reset_phase
desc_ready_in_reset         reset_swc, reset_phase      reset_swc, reset_phase      reset_core, reset_swc, reset_noc,
                                                                                    reset_ahb, reset_phase
data_valid_in_reset         reset_core, reset_phase     reset_core, reset_phase     as above
reorder_split_reset         reset_swc, reset_phase      reset_swc, reset_noc,       reset_swc
                                                        reset_phase
position_no_echo_wait       refill                      refill                      position
==========================  ==========================  ==========================  ==========================================

refill_cross_reset_removed used to fail first on the bench's check of read
beats taken under rst_swc_n, which the new contract allows. It now fails
first on an arid reused while a burst of an earlier reset is outstanding,
because the clk_noc side keeps fetching through rst_swc_n. Its wrong data
at port 1 in test=reset_noc does not rest on either check.

The bad cases of the inter-clock check were run once with
``make interclock-case``:

.. code-block:: text

   FAIL  setup clk_core to clk_swc: no inter-clock uncertainty, only the 30.00 ps of clk_swc
   PASS  case removed
   FAIL  hold clk_swc to clk_core: inter-clock uncertainty 40.00 ps, under 60
   PASS  case short_hold
   Error: interclock.tcl, 15 interclock: missing input .../cases/no_such.v
   PASS  case missing_netlist

5. Weaknesses and open items
----------------------------

The gaps that faults_01 found in the runs that the review names are
unchanged. Without the echo wait (R8), test=position still passes, and the
bench catches the fault only through test=refill. test=reset_core,
test=reset_noc and test=reset_ahb do not catch an ungated
``cN_desc_ready`` (R12), and test=reset_noc and test=reset_ahb do not catch
an ungated ``cN_data_valid``. Sign-off's sdc and slack checks do not catch
the removed inter-clock uncertainty (S4, R14), which the own check does.

The runs of the bench built without assertions, which faults_01 made for
bank1_sixth_stage and reorder_split_reset, were not made again. The flat
timing script was not run with the inter-clock fault. Row T2 changed no
RTL and has no fault. R10, R2, R4, R9, R11, R13, S1 and S2 remain
unplanted, as in faults_01, and ``make interclock-case`` is still not part
of ``make ci``.
