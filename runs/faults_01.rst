.. ============================================================================
.. faults_01.rst
.. Design-review faults planted in both sign-off configurations
.. ============================================================================

Design-review faults planted in sign-off
========================================

1. Faults
---------

Each fault undoes the fix of one serious row of *Cliffrose-SWC: Design
Review*, section 1, as a patch under ``tests/faults/`` that the sign-off's
faults check applies to a copy of the project and its build. The check
named beside each fault must pass on the clean copy and fail with the
patch. RTL faults are judged by the bench, model faults by one run of the
Murphi models, and the constraints fault by the own check
``make interclock-uncertainty``. The models do not read the RTL, so their
faults patch the model's own form of the fix.

The faults of the top configuration are listed below.

==========================  =====  ================================================  ====================================
Fault                       Row    Change                                            Check
==========================  =====  ================================================  ====================================
epoch_one_bit               S3     the AXI master toggles one epoch bit at each      bench
                                   reset and no longer skips epochs with bursts
                                   outstanding (``swc_axi_rd``)
epoch_one_bit_model         S3     ``ONE_BIT_EPOCH`` true in the message model       noc_reset_counted run of the models
bank1_sixth_stage           R3     responses of bank 1 take one more register in     bench, run test=conflicts
                                   the crossbar (``swc_xbar``)
bank1_sixth_stage_model     R3     ``EXTRA_STAGE_BANK1`` true in the pipeline model  pipeline run of the models
refill_cross_reset_removed  R6     each side of the refill path reset by its own     bench
                                   reset alone (``swc_top``)
==========================  =====  ================================================  ====================================

The faults of the partition configuration are listed below.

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

2. Runs
-------

Both configurations were run with ``--only faults``, two threads each, on a
build folder that holds the routed partition of port_route_05 and the
partition views that top_route_08 was signed off with:

.. code-block:: text

   signoff run signoff/swc_top.toml -D port_views=build/flow_top/port_views --only faults --out build/signoff/faults_top
   PASS  faults       5 of 5 items passed, 398 s
   signoff run signoff/swc_port.toml --only faults --out build/signoff/faults_port
   PASS  faults       6 of 6 items passed, 390 s

The line that each fault's check printed first is listed below.

===========================  ======================================================================================
Fault                        First failure
===========================  ======================================================================================
epoch_one_bit                test=reset_noc: AXI: burst 010009bc00 reuses arid 1 of a burst issued before a reset
                             that is still outstanding
epoch_one_bit_model          model: FAIL (1 runs not as expected); log: beat of the current epoch with no fetch
bank1_sixth_stage            test=conflicts: swc_port.sv:275: Assertion failed in swc_top_tb.dut.u_port2
bank1_sixth_stage_model      model: FAIL (1 runs not as expected); log: two responses in one cycle
refill_cross_reset_removed   test=reset_swc: AXI: read beat taken while rst_noc_n 1 rst_swc_n 0
desc_ready_in_reset          test=reset_swc: port 0: descriptor accepted while rst_core_n 1 rst_swc_n 0
data_valid_in_reset          test=reset_core: port 2: return beat taken while rst_core_n is asserted
reorder_split_reset          test=reset_swc: swc_port.sv:278: Assertion failed in swc_top_tb.dut.u_port5
position_no_echo_wait        test=refill: refill: the error response under a row change was not injected
position_no_echo_wait_model  model: FAIL (1 runs not as expected); log: read outside the current area
interclock_removed           setup clk_core to clk_swc: no inter-clock uncertainty, only the 30.00 ps of clk_swc
===========================  ======================================================================================

The runs of the bench that each RTL fault fails were taken from a
``--only bench`` run of a patched copy, since the faults check names only
the first. They are listed below against the runs that the review names.

==========================  ==========================================  ==========================================
Fault                       Failing runs                                Runs named in the review
==========================  ==========================================  ==========================================
epoch_one_bit               reset_noc, reset_phase                      reset_noc, reset_phase
bank1_sixth_stage           all twelve                                  conflicts
refill_cross_reset_removed  reset_swc, reset_noc, reset_phase           reset_swc, reset_phase
desc_ready_in_reset         reset_swc, reset_phase                      reset_core, reset_swc, reset_noc,
                                                                        reset_ahb, reset_phase
data_valid_in_reset         reset_core, reset_phase                     as above
reorder_split_reset         reset_swc, reset_phase                      reset_swc
position_no_echo_wait       refill                                      position
==========================  ==========================================  ==========================================

Two faults fail first on an assertion of the partition's RTL. With the bench
built without assertions, the bench's own checks still fail them:
bank1_sixth_stage leaves every port with blocks outstanding in
test=conflicts ("lockstep walks: port 0 not idle after 12000 cycles"), and
reorder_split_reset returns wrong data in test=reset_swc ("port 0: block ax
16 ay 16 w 16 h 16 position (0,10,1) beat 0: data 769a..., expected 8564...").

3. Faults that the named check does not catch
---------------------------------------------

**Inter-clock uncertainty (S4, R14).** With the four ``-from``/``-to``
uncertainty lines removed from the partition's functional constraints,
sign-off's sdc and slack checks still pass on the routed partition of
port_route_05 (sdc 21 of 21 items, slack 42 of 42, setup slack +3.1 ps as
signed off), because the locked limits bind the uncertainty of each clock
alone and a smaller margin only raises slack. Flat timing reads the top's
constraints and not the partition's (by reading ``flow/flat.mk``; it was not
run with the fault). The partition's clock report reads them but judges
insertion, skew and slew only. The own check ``make interclock-uncertainty``
now catches the fault. It times the worst clk_core to clk_swc path in each
direction for setup and hold on the routed netlist and requires the
timer's inter-clock uncertainty line to be at least the specification's
80 ps and 60 ps. Its bad cases (``make interclock-case``) fail as they must:

.. code-block:: text

   FAIL  setup clk_core to clk_swc: no inter-clock uncertainty, only the 30.00 ps of clk_swc
   PASS  case removed
   FAIL  hold clk_swc to clk_core: inter-clock uncertainty 40.00 ps, under 60
   PASS  case short_hold
   Error: interclock.tcl, 15 interclock: missing input .../cases/no_such.v
   PASS  case missing_netlist

**Position echo wait (R8).** Without the echo wait test=position, which the
review names (positions A, B, A back to back), passes. The bench catches the
fault only through test=refill, whose error case under a row change is then
never set up, and not through stale data. The message model's
position_ack run catches it directly.

**cN_desc_ready in reset (R12).** test=reset_core does not catch an ungated
``cN_desc_ready``, although the failing case of the row is a rst_coreN_n
assertion with a descriptor offered. Only test=reset_swc and the rst_coreN_n
edge case of test=reset_phase do. An ungated ``cN_data_valid`` is caught by
test=reset_core.

4. To be checked again
----------------------

The reset rework of the AXI master (rst_noc_n as the reset of the AXI link
at both ends, rready withdrawn only by rst_noc_n) and the new reset_noc,
reset_phase, reset_swc and workload runs of the bench change the code and
the runs that these faults rest on. epoch_one_bit and
refill_cross_reset_removed patch the reset and epoch logic that the rework
changes, so their patches may no longer apply and must be made again.
refill_cross_reset_removed fails first on the bench's check of read beats
taken under rst_swc_n, which the rework changes, and its failure in
test=reset_noc (wrong data at port 1) does not rest on that check. desc_ready_in_reset and reorder_split_reset are
caught only by reset_swc and reset_phase. bank1_sixth_stage,
data_valid_in_reset (test=reset_core) and the model and constraints faults
do not rest on those runs.

5. Not planted
--------------

The macro clock lead (R10) needs a layout with the macros' clock pins moved
ahead of the register tree and a run of the clock report, and was not
planted. Nor were the serious rows R2, R4, R9, R11 (replaced by S3), R13, S1
and S2. ``make interclock-case`` is not part of ``make ci``.
