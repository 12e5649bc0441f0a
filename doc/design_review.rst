.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ============================================================================

============================
Cliffrose-SWC: Design Review
============================

The plan of the cache had two reviews, each made from the requirements and
the plan alone. Each review reported only faults that it could show with a
failing case. The first review of the plan gave R1 to
R16. The second review of the plan, made on the plan as the first review had
fixed it, gave S1 to S5. A third review, made by reading the changed
architecture, gave T1 to T3, and T4 was found by reading the RTL after it.
Their fixes set the reset contract of the AXI link and add two registers,
and they are the reason for the RTL changes after the freeze. A fourth
review, made from the requirements and the plan as functional ECO 1 changes
it, gave U1 to U5 (section 3). A fifth review, of the SRAM clock gates of
release 2.0, gave G1 to G5 (section 4), and a sixth, of the register clock
gates of release 2.1, gave G6 to G8 (section 5). G9 came from a mutant that
survived release 2.1's mutant check. Where a later fix replaced an
earlier one, the earlier row says so. The design as
*Cliffrose-SWC: Specification* describes it includes every fix.

1. Findings
===========

The findings, their fixes and the tests or runs that cover them are listed
below. The testbench runs are named by their ``+test`` argument. The message
model and the pipeline model are the two Murphi models that ``make model``
runs, and ``make rate`` runs the rate model on the sustained workload. The
scripts named are the project's own.

=====  ========================================  =========  ========================================  ==================================
No.    Failing case                              Severity   Fix                                       Covered by
=====  ========================================  =========  ========================================  ==================================
R1     Slots 4(ty mod 4) + (tx mod 4) with 3 x   serious    Slot 2(ty mod 8) + (tx mod 2) with        message model (both ports on the
       3 areas: cores k and k + 4 need one slot             two-tile areas. That map is now replaced  same tiles); +test=workload (all
       for different tiles, so at most four                 by per-port storage and six-column areas  eight areas valid)
       ports read at once.                                  (S1, S2).

R2     One grant per bank: eight independent     serious    Bank (3r + 2s + h) mod 16 and issue in    make rate (7961 at depth 24, 7972
       requests reach 6.45 of 16 banks, about               turns, so reads of two ports never meet   at 28); +test=workload (FIGURE
       6.4 reads a cycle at any depth.                      on a bank. The first mapping measured     port_reads_per_kcycle, goal 7000)
                                                            6381 reads per 1,000 cycles.

R3     A sixth stage on one bank's path only:    serious    One latency for every port and bank. A    pipeline model (pipeline_stage6
       two reads of one port issued a cycle                 sixth stage goes on every path or on      fails as it must); +test=conflicts
       apart return together, one is lost and               none.                                     (rows of three words on
       the reorder buffer hangs.                                                                      alternating banks)

R4     Timing clk_core to clk_swc paths on       serious    Default single-cycle relation in both     sign-off exceptions and setup
       shared edges gave 2 ns to paths that                 directions, no exception. Align path      slack; flat timing script
       have 1 ns.                                           budget, now 920 ps (S4).

R5     A clk_coreN match of buffers alone        minor      Match built as a replica of the clk_swc   clock skew and slew script at SS,
       drifts 30 to 50 ps from SS to FF against             path to the partition: same cells, wire   TT and FF; flat timing script
       a wire-heavy trunk, since ASAP7 has one              length and layers.
       RC set.

R6     rst_swc_n alone during a refill: the      serious    A reset of either side resets both sides  message model (swc_reset);
       read pointer's Gray code jumps two bits,             of the refill path. The master starts no  +test=reset_swc; +test=reset_phase
       stale beats are written after release,               burst and discards old epochs, and the
       and rready takes beats while the logic               read side waits for both pointers at
       behind it is in reset.                               zero. Since T4 rready stays 1 under
                                                            rst_swc_n alone, and the beats are
                                                            dropped.

R7     rst_swc_n alone splits a port: the        serious    Reorder buffer in one reset domain. The   +test=reset_swc
       allocation pointer clears, the                       front half ends every accepted block
       retirement pointer stays, the half-sent              with one error beat and sends the
       block never ends and the position is                 position again.
       never sent again.

R8     A position change releases the old area   serious    Position is a descriptor on the block     message model (position_queued,
       while a block for it is queued. Its                  channel. The port waits for earlier       position_ack, position_no_ack
       storage is refilled with another tile,               reads and for the echo of its previous    fails as it must); +test=refill
       which the read returns.                              position before sending it, and reads     (the echo wait's row change);
                                                            only valid columns of its current area.   +test=position (positions A, B, A
                                                                                                      back to back) does not catch a
                                                                                                      removed echo wait

R9     In shift the scan flop's D pin keeps its  serious    These paths are timed on scan_clk and     sign-off hold slack in shift at
       hold check, so hclk and clk_noc                      repaired (about 400 buffers), and         FF; hold-buffer report (crossings)
       registers into clk_swc synchronizers                 reported under crossings. None is cut.
       miss hold by about 135 ps at FF.

R10    A macro clock lead of 40 to 60 ps at FF   serious    No lead. Macros hang on the register      clock skew and slew script at
       is 70 to 120 ps at SS, so clk_swc skew               tree, and their inputs come through       every corner; hold-buffer report
       reaches 125 ps against 100 ps.                       arbitration logic and broadcast wires     (macros)
                                                            that cover the 50 ps hold.

R11    rst_noc_n alone with a burst half         serious    Epoch bit in axi_arid. Now two bits with  message model (noc_reset_cleared);
       returned: old beats arrive after release             per-epoch outstanding counts (S3), and    +test=reset_noc (no burst held
       and are written as the new fetch's first             since T1 the interconnect port is reset   across rst_noc_n); +test=refill
       beats.                                               with rst_noc_n, so no old beat arrives.

R12    With synchronous reset, rst_coreN_n       serious    Handshake outputs gated by the            +test=reset_swc and
       falls at 0.5 ns but cN_desc_ready stays              asynchronously asserted synchronizer      +test=reset_phase (cN_desc_ready
       1 until the 2.0 ns edge, and a                       output.                                   asserted just before an edge with
       descriptor is accepted and lost.                                                               valid high); +test=reset_core
                                                                                                      (cN_data_valid); +test=reset_noc,
                                                                                                      +test=reset_ahb

R13    Outline sized at 62% of synthesized       serious    Outline sized from the synthesized area   floorplan check (at placement,
       area: scan, clock tree and repair add 8              and the growth measured to the repaired   port_place_05); routed utilization
       to 24%, so routed utilization reaches 67             tree (+27%, port_cts_01). Utilization is
       to 82%.                                              measured on the routed block.

R14    The partition's 25 ps clock allowance     serious    50 ps hold uncertainty between clk_core   inter-clock uncertainty check
       omitted 5% OCV on about 200 ps of                    and clk_swc. Now 80 ps setup and 60 ps    (make interclock-uncertainty);
       unshared top-level clock path: flat hold             hold (S4).                                flat timing script (hold at FF and
       misses of 18 to 26 ps in all eight                                                             TT)
       copies.

R15    An AXI error response leaves a column     minor      FAILED column state, error beats for      +test=refill (error response);
       filling forever, and its core waits with             blocks that touch it, STATUS.AXI_ERROR    +test=ahb
       no error.                                            and ERR_COLUMN.

R16    Each macro clock pin loads 25 fF, and     minor      A clock driver for each bank tile,        sign-off clock slew; clock skew
       two per tile on one net push TT slew                 counted in insertion delay.               and slew script
       past 60 ps.

S1     The plan's area held no samples above,    serious    Area of six 16 x 80 columns around the    +test=random (blocks outside the
       below or left of the CTU, and a read                 CTU. A block outside it, or before any    area); +test=position
       outside the area hung its port.                      position, returns one error beat.

S2     Slots 2(ty mod 8) + (tx mod 2) clash at   serious    Storage owned by each port, and a         +test=position (picture change,
       every picture change. At 8K (68 CTU                  picture identifier in the position and    aliased rows); message model;
       rows) cores 0 to 3 on rows 64 to 67 and              the tags.                                 +test=workload
       cores 4 to 7 on rows 0 to 3 of the next
       picture need the same slots, costing
       17.4 ms against 16.7 ms a picture. Tags
       named no picture.

S3     A one-bit refill epoch repeats after two  serious    Two-bit epoch with per-epoch outstanding  message model (swc_reset_one_bit
       rst_noc_n pulses, so old beats are                   counts that rst_noc_n alone does not      fails as it must); +test=reset_swc
       stored as valid.                                     clear. Since T1 rst_noc_n clears them,    (rst_swc_n pulses with bursts
                                                            and rst_swc_n alone keeps them.           outstanding); +test=reset_phase

S4     The partition's clk_core to clk_swc       serious    Inter-clock uncertainty of 80 ps setup    inter-clock uncertainty check
       margins omitted top-level clock error                and 60 ps hold in the partition           (make interclock-uncertainty);
       for setup (25 ps mismatch and 20 ps OCV              constraints, and a 920 ps budget on the   sign-off setup and hold slack do
       on unshared paths) and the                           align path.                               not catch a removed uncertainty,
       specification's 10 ps for hold.                                                                and flat timing reads the top's
                                                                                                      constraints only

S5     The plan contradicted itself on cutting   minor      The rule stands that these paths are      sign-off hold slack in shift at
       shift-mode paths between clock trees.                timed on scan_clk and repaired, and none  FF; sign-off exceptions;
                                                            is cut.                                   hold-buffer report (crossings)

T1     rst_noc_n alone with bursts outstanding.  serious    rst_noc_n is the reset of the AXI link    message model (noc_reset_cleared;
       The interconnect, reset with it, never               at both ends, and the SoC asserts the     noc_reset_kept fails as it must);
       returns them, but their counts clear                 interconnect port's ARESETn with it. The  +test=reset_noc (repeated pulses
       only while rst_swc_n is asserted too.                counts and the epoch clear on rst_noc_n   with bursts outstanding)
       Each such reset leaks a count, and after             alone.
       four every epoch is taken and the master
       hunts forever.

T2     rst_noc_n withdraws axi_arvalid and       serious    The interconnect port is reset with       +test=reset_phase (AXI protocol
       axi_rready asynchronously while the                  rst_noc_n (T1), so both ends drop every   assertions off only while
       interconnect may still run, so the two               transfer together, and AXI permits every  rst_noc_n is asserted)
       ends can disagree on a handshake on the              VALID to fall while ARESETn is asserted.
       edge where the reset is asserted.                    No RTL change.

T3     The workload's peak counts a row's reads  minor      Both figures count granted bank reads,    +test=workload (fails a peak above
       when its last beat is taken, so a row of             read from the new registers READ_COUNT    8); make rate
       three words counts 1.5 reads a clk_swc               (0x018) and READ_PEAK (0x01C).
       cycle per port, and the measured 9
       exceeds the 8 that eight ports can
       issue.

T4     axi_rready falls asynchronously with the  serious    Only rst_noc_n withdraws axi_rready.      +test=reset_swc (beats during
       clk_noc copy of rst_swc_n while the                  Under rst_swc_n alone beats are taken,    rst_swc_n)
       interconnect runs. Near a clk_noc edge               counted down and dropped.
       the two ends can disagree on a beat, a
       last beat is lost to its count, and its
       epoch leaks.
=====  ========================================  =========  ========================================  ==================================

2. Status of the covering runs
==============================

The status of the covering tests and runs at the time of writing is listed
below. Every run was made on the RTL with the fixes of T1, T3 and T4.

======================================  ================================================
Test or run                             Status
======================================  ================================================
message model and pipeline model        run, pass (``make model``), and every failing
                                        variant fails as expected
                                        (``make model-self-test``)
transaction-level model                 run, pass (``make model-self-test``), and its
                                        three faults fail as expected
rate model                              run, pass (``make rate``), 7961 granted reads
                                        per kcycle and a peak of 8 at a depth of 24
testbench, twelve runs                  run, pass, in CI and in top_signoff_10; on the
                                        RTL before the fixes 7 of the runs failed
                                        (workload, ahb, reset_swc, reset_noc,
                                        reset_ahb, reset_all, reset_phase), each on
                                        the rule of T1 to T4 that it checks
four-state check after reset            run, pass (``make xcheck``), and the case
                                        without reset fails as it must
design faults                           run, caught at both levels, 13 at the top
                                        (top_signoff_12) and 6 in the partition
                                        once the inter-clock fault was refitted to
                                        the layout's hold margin (port_signoff_07)
inter-clock uncertainty check           run, pass (``make interclock-uncertainty``),
                                        and its three bad cases fail
partition sign-off                      whole run on port_route_07 (port_signoff_07),
                                        every group but faults passes, and faults
                                        passes alone with the refitted fault; the
                                        same layout passed at the release bars
                                        from a clean checkout (release_02, release_03)
top sign-off                            whole run on top_route_12 (top_signoff_12),
                                        every group but levels and record passes,
                                        and the release run signs it off whole at
                                        the release bars from a clean checkout
                                        (release_05)
flat timing script                      run, pass at SS, FF and TT in both modes
                                        (top_route_12)
clock skew and slew script              run, pass at every corner and mode, clk_coreN
                                        8.0 ps before to 15.9 ps after clk_swc at the
                                        pins at SS (top_route_12)
replica fit check                       run, pass on top_route_11, fails 13 checks
                                        on top_route_10, and its six bad cases fail
                                        (``make replica-fit-cases``)
hold-buffer report                      run, pass, 4.46% in the partition
                                        (port_route_07) and 8.08% at the top
                                        (top_route_12)
layout figures                          run, pass: routed utilization 62.36%,
                                        channels 4.21 um, SLVT 1.30% and 1.10%,
                                        chains at most 649 flops (port_route_07,
                                        top_route_12)
scan shift test                         run, pass, 6 and 56 chains with every flop's
                                        place against the stitching order
                                        (port_route_07, top_route_11; release_05
                                        on top_route_12)
ECO 1 tests (retire cases)              run, pass in the locked testbench's
                                        reset_core run and alone; at release 1.3
                                        the failing case failed on release 1.2's RTL
                                        and routed netlist and passed on the ECO's
                                        (``make eco1-case`` of commit 1b7c4d6,
                                        eco1_01)
ECO 1 message model runs                run, pass (``make model``), and the three
                                        release 1.2 variants and the late retag
                                        fail as expected
ECO 1 sign-off                          at release 1.3, whole run on the ECO's
                                        layout (eco1_signoff_01); its three faults
                                        are now the top's
SRAM clock gate checks                  run: faults macro_write_unclocked and
                                        macro_clock_open fail every bench run,
                                        ``make power-split`` passes on top_route_12
                                        and fails on release 1.3's activity on all
                                        36 clock pins, and its kept case fails on
                                        its one macro (power_02)
register clock gate checks              run: ``make gating-proofs`` (3 proofs and 3
                                        reach runs) and its 4 bad cases, faults
                                        state_gate_misses_grant,
                                        response_gate_misses_select,
                                        settings_gate_misses_column_end and
                                        clock_gate_pin_open fail the bench, and the
                                        power split checks the 33 register gates
                                        with its kept case (gating_01)
held macro outputs                      run, pass: 12 bench runs on the poisoned
                                        models, and the repeated-read case fails
                                        there only (``make held-output``,
                                        gating_01)
======================================  ================================================

The results of the models are given in *Protocol and rate models*, and
those of placement in the run records.

3. Review of functional ECO 1
=============================

ECO 1 lets software retire a picture identifier while the other ports go on
reading. A port reset empties the port's six columns, and a port held in
reset no longer holds up the refills of the others (*Cliffrose-SWC: Ports,
Registers and Timing*, sections 6 and 10.2). The review read the
requirements, the changed documents and the patch of the top's RTL. Its
findings are listed below. The testbench cases named are those of the
patched testbench, all in the ``reset_core`` run and in ``+test=retire``
alone. The faults were those of the ECO's sign-off configuration and are
now the top's.

=====  ========================================  =========  ========================================  ==================================
No.    Failing case                              Severity   Fix                                       Covered by
=====  ========================================  =========  ========================================  ==================================
U1     A core held in reset keeps the columns    serious    rst_coreN_n empties all six columns of    retire_powered_down (fails on
       of its last position while POSITION[N]               port N, so every column that is not       release 1.2's RTL and routed
       reads 0. Software that rewrites                      EMPTY belongs to a position that          netlist, ``make eco1-case``);
       PIC_BASE[p] and releases the core gets               POSITION[N] shows.                        fault reset_keeps_columns; message
       the retired picture's samples back.                                                            model (port_reset_kept fails)

U2     A column FILLING at the port reset        serious    The FILLING column becomes EMPTY at       retire_filling; message model
       finishes VALID with rows fetched from                once, and the end of its fetch changes    (port_reset_fill fails)
       the old PIC_BASE, so emptying only the               nothing.
       VALID columns leaves U1 open.

U3     While any port is held in reset the       serious    A port reset is an event of the refill    retire_held_reset (refills of
       refill grant waits in every cycle, so                grant only in the cycle before it takes   ports 0 to 3 stall on release
       the other ports' new positions are                   effect.                                   1.2); fault
       never fetched and their blocks wait.                                                           held_reset_stalls_refill; message
                                                                                                      model (port_reset_wait fails)

U4     A core moved off picture p while one of   serious    None needed: the scoreboard queues the    retire_move_filling (passes on
       its columns of p is FILLING, and back                column at once when a position names      both RTLs, fails on a scoreboard
       after the rewrite: if the column kept                another tag, and ignores the old fetch's  that keeps the FILLING column);
       its old tag until the fetch ended, it                end. The rule is now stated in section 6  message model (picture_move, and
       would end VALID with the old picture.                of the interface.                         picture_move_late fails)

U5     Software cannot tell the changed block    minor      ID reads 0x5357_4302.                     +test=ahb and the other runs that
       from release 1.2, whose reset ports                                                            read ID; fault release_id
       pin their picture.
=====  ========================================  =========  ========================================  ==================================

The review also noted three weaknesses, which stand open. Dropping the new
reset term of the refill grant altogether survives every test: a queued
column of a resetting port may then be granted up to two cycles later, which
looks at the pins like a reset that acts two cycles later, and the
documents give no such latency. The message model assumes that no column
status from before a port reset reaches the port after it, which rests on
the back half staying in reset for about six clk_swc cycles after
``sb_port_reset`` rises, and that length was not checked. The model holds
one port reset a run and no PIC_BASE rewrite together with rst_noc_n or
rst_swc_n.


4. Review of the SRAM clock gates
=================================

Release 2.0 clocks each SRAM macro only in the cycles that access it
(*Cliffrose-SWC: Specification*, sections 5 and 9). The review read the
changed RTL, the macros' simulation models, the clock tree scripts, both
modes' constraints, the sign-off configuration and release 1.3's sign-off
activity, and ran short elaborations of the formal proofs. It found no
cycle in which a value that the design or a user reads differs from the
ungated design. Its findings are listed below.

=====  ========================================  =========  ========================================  ==================================
No.    Failing case                              Severity   Fix                                       Covered by
=====  ========================================  =========  ========================================  ==================================
G1     The credit proof of the FIFO read count   serious    The proof reads the clock gate, and its   ``make mutant-proofs`` (4 of 4 as
       no longer elaborates: it did not read                miter ties the FIFO's scan_en low. The    expected) and
       the clock gate, and the wrappers'                    wrappers' checks stand behind             ``mutant-proofs-cases``
       properties stopped the reader.                       ``ifndef SYNTHESIS``.

G2     The wrappers' assertions never looked at  serious    Each wrapper counts its gated clock's     faults macro_clock_open and
       the gated clock, so a gate left open in              edges against its access cycles in        macro_write_unclocked (each fails
       every cycle passed every run and cost                simulation and compares them on every     every bench run); ``make
       about 2 mW a macro.                                  falling edge. The sign-off's activity     power-split`` on the sign-off's
                                                            is checked likewise on the final          activity, which fails on release
                                                            netlist.                                  1.3's

G3     Stage 2's budget still ended the chip     minor      Section 10.1 gives the gate's setup of    setup at SS on the routed layout
       enable at the macro, while it now ends               77 to 92 ps and its early clock, which    (release 2.0's sign-off), and the
       at the gate's enable, one leaf buffer                leave that branch about 270 ps. The       margin class of the gates'
       earlier and with a larger setup.                     margins time the gates' enables as a      enables (margins_05: +44.7 ps at
                                                            class of their own.                       SS, hold +96.5 ps at FF)

G4     The macro models drove the output         minor      None in the design: no user reads a       the read tests of every run
       unknown on a cycle without access.                   macro's output but in the cycle after a
       Behind the gate such a cycle has no edge             read. The models' comments say so.
       and the output holds, so a later user
       that read a held value would pass
       simulation.

G5     The goal's comment gave half of release   minor      The comment gives 72.4 mW (power_01),     power_01 and power_02
       1.3's power as idle clock pins, and part             and the saving is read from the
       of the fall in total power comes from                clock-pin split, not from the totals
       the models' unknown outputs, which count             alone.
       as switching.
=====  ========================================  =========  ========================================  ==================================

Row G4 is answered by ``make held-output``: the locked bench passes all 12
runs with the macro models inverting every held output from 1.25 periods
after the macro's last edge, and a bank that takes a held output for a
repeated read passes on the plain models and fails on the poisoned ones
(``make held-output-case``, run gating_01).


5. Review of the register clock gates
=====================================

Release 2.1 clocks 1,813 registers of the scoreboard, the crossbar and the
register bank through 16 gates (*Cliffrose-SWC: Specification*, section
5). The review read the change against the ungated units register by
register, the units that feed and read the gated registers, the clock tree
scripts, the class margins and the cell library's gate timing. It found no
cycle after a reset of three clocks in which an output of a unit differs.
Its findings are listed below.

=====  ========================================  =========  ========================================  ==================================
No.    Failing case                              Severity   Fix                                       Covered by
=====  ========================================  =========  ========================================  ==================================
G6     A gate open in more cycles than its       serious    Every clock gate counts its edges         fault clock_gate_pin_open (every
       enable, or in every cycle, changes no                against the cycles with its enable or     bench run fails); ``make
       output, so neither the bench nor a unit              test enable high in simulation, and the   power-split`` checks the 33 register
       proof can see it, and only the SRAM                  power split checks the same on the        gates and 36 macro pins on the
       wrappers counted their edges.                        sign-off's activity. An enable term       sign-off's activity, with the case
                                                            held high in the RTL itself stays         ``power-split-register-case``;
                                                            invisible to every functional check;      fault state_gate_opens_idle
                                                            the power split shows each gate's open
                                                            share. The scoreboard's state gate
                                                            counts its events apart from its
                                                            enable.

G7     Some enable terms show rarely or never    minor      A formal proof per unit holds the gated   ``make gating-proofs`` (3 proofs, 3
       at the top's outputs (the crossbar's                 unit against its ungated copy at every    reach runs) and
       response term, the state gate's port                 output in every cycle, and each bad case  ``gating-proofs-cases`` (4 of 4
       reset and dropped-fetch terms), so no                drops one term. Three faults drop a       as expected); faults
       bench run is known to catch their loss.              term that the bench must catch.           state_gate_misses_grant,
                                                                                                      response_gate_misses_select,
                                                                                                      settings_gate_misses_column_end

G8     The new enables fall in no timing         minor      The margins time them as a class of       margin class "register clock gate
       class, and a gate either clocks its                  their own at SS and FF in both modes.     enables" (run margins_06); setup
       registers late or takes time from its                                                          and hold at sign-off
       enable (the ICG's setup at SS is 64 to
       71 ps).

G9     A state gate that misses the stopped      serious    A directed bench stops one fetch in each  extra bench swc_top_refetch_tb
       fetch of one slot passes the locked                  of the 48 slots with no other port        (48 stops); ``make
       bench, which stops fetches of ports 1 to             queued and expects the same column        refetch-bench-case`` (port 0's
       3 only, each with later columns queued.              fetched next, in area order. It counts    slot 4); ``make refetch-sweep``
       The column then waits for the next state             for the sign-off's mutants outside a      (48 of 48 variants fail); run
       event, out of area order or for ever.                release.                                  refetch_01
       Control mutant 102 of release 2.1 is
       this case.
=====  ========================================  =========  ========================================  ==================================

Row G9 was not found by the review. Control mutant 102 of release 2.1
survived the top's mutant check, and reading its netlist showed that it
inverts a single slot's compare in the state gate's enable, which the
review had not considered (run refetch_01).

The proofs also showed that the crossbar's gating holds only for resets of
three clocks or more: a reset of one or two clocks in the middle of a read
leaves the response data non-zero while its valid is low. The 8 ns minimum
of rst_swc_n rules such a reset out, and the proof assumes it.
