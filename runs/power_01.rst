.. ============================================================================
.. power_01.rst
.. Power split of the released top by class, access and gating
.. ============================================================================

Top, power split of release 1.3
===============================

The workload power of the released top, 192.6 mW at TT, was split by
class, by macro access and by register unit. The figures are those of run
release_04, the clean release build of release 1.3 (sign-off of
swc_top_eco1 and of swc_port). ``scripts/power_split.py`` reads the
sign-off's power table, pin activity, run log and report, the Liberty files
that its power step read, the routed netlist of ECO 1, the partition's own
sign-off and the per-macro estimates of the limits file. It ran in 12 s on
one thread.

.. code-block:: text

   python3 scripts/power_split.py /var/cache/swc-clean7/signoff/swc_top_eco1 \
       /var/cache/swc-clean7/signoff/swc_port \
       /var/cache/swc-clean7/eco1/flow/results/asap7/swc_top/base/6_final.v \
       --limits signoff/swc_top.limits.toml

The classes add up to the report's power_mw with no difference at 0.1 uW,
and each group of the report is matched to 1 uW. The bank macros' clock
pins and their fixed estimates make up 69.6% of the top's power, and 76.7%
of the macros' clock-pin power is drawn in cycles that access nothing.
Ideal gating of every register would save 3.5 mW at the top and 5.1 mW in
the eight partitions together.

1. Power by class
-----------------

The classes are listed below in mW, with their share of power_mw.

=====================================  ========  =========  =======  =======  =====
Class                                  Internal  Switching  Leakage  Total    Share
=====================================  ========  =========  =======  =======  =====
bank macros, clock pin                 86.080    0.000      0.000    86.080   44.7%
bank macros, other pins and leakage    0.132     0.113      4.125    4.370    2.3%
FIFO macros, write clock pin           2.868     0.000      0.000    2.868    1.5%
FIFO macros, write side other pins     0.000     0.000      0.000    0.000    0.0%
FIFO macros, read clock pin            5.380     0.000      0.000    5.380    2.8%
FIFO macros, read side other pins      0.007     0.016      0.000    0.023    0.0%
FIFO macros, leakage                   0.000     0.000      0.258    0.258    0.1%
fixed estimate, 32 x fakeram_256x64    48.000    0.000      0.000    48.000   24.9%
fixed estimate, 2 x fakeregfile_64x64  1.600     0.000      0.000    1.600    0.8%
partitions, 8 x swc_port               15.747    7.611      0.038    23.397   12.1%
top clock buffers and inverters        1.536     2.224      0.001    3.762    2.0%
top clock gates                        0.017     0.005      0.000    0.022    0.0%
top registers                          5.936     0.661      0.011    6.608    3.4%
top data-path buffers and inverters    2.873     5.806      0.078    8.757    4.5%
top other logic                        0.785     0.687      0.020    1.492    0.8%
sum                                    170.962   17.123     4.531    192.615
report power_mw                                                      192.615
difference                                                           +0.0000
=====================================  ========  =========  =======  =======  =====

The macro rows of the sign-off's power table hold only their Liberty power
(2.83 mW per bank macro, 4.26 mW per FIFO macro). The specification's fixed
estimates (1.5 mW per fakeram_256x64, 0.8 mW per fakeregfile_64x64) are
added outside that table, and the report names no per-macro figure, only
the note that macro power is what Liberty and power.macro_mw state. The
report's 192.615 mW less the table's sum (119.619 mW) and eight times the
partition's 2.925 mW leaves 49.600 mW, which is 32 x 1.5 + 2 x 0.8 mW. The
script takes the estimates from ``signoff/swc_top.limits.toml`` and fails
when the sum does not close within 0.1 mW.

The classes are recognised by cell name (the two macros and the partition,
BUF* and HB* buffers, INV* and CKINV* inverters, ICG* clock gates, DFF*,
SDF*, DHL* and DLL* registers) and by net. A buffer or inverter belongs to
the clock tree when its input net is reached from a clock port of the run
log (clk_swc, clk_core0 to clk_core7, clk_noc, hclk) through buffers,
inverters and ICG clock pins. No data pin sits on a clock net. A macro's
clock part is the Liberty clock-pin energy (1.345 pJ per edge) times the
pin's toggle rate, and the FIFO's other pins go to the side of their
related clock in Liberty. The classes against the report's own groups are
listed below (mW).

================================  ==========  =======  ======================
Group                             This split  Report   Report figure
================================  ==========  =======  ======================
macros, estimates and partitions  171.975     171.975  macro_power_mw
clock tree                        3.784       3.784    clock_power_mw
registers                         6.608       6.608    sequential_power_mw
buffers and other logic           10.249      10.249   combinational_power_mw
================================  ==========  =======  ======================

The macros' internal power in the table is exactly the Liberty energy of
the clock pins and of ce_in and we_in (wen_in and ren_in on the FIFO) times
their toggle rates, to 0.001 uW. The power analysis counts nothing for the
address and data pins, whose Liberty energy (0.013 pJ per transition) is
given in bus groups. Counted, they would add 2.715 mW on the banks and
0.146 mW on the FIFO, so the sign-off's total is that much below the
Liberty's own terms.

2. Partition
------------

The partition's instances.tsv has one row per cell and no class column, so
its split needs the partition's routed netlist, which the script reads from
the partition's sign-off (``layout/final.v``) with the same rules. The
partition's run is the copy u_port0: its activity equals that of u_port0's
pins in the top's run on 321 of 327 pins (the other copies match on at
most 67), and the six that differ are scan outputs. One copy is listed
below in mW.

===============================  ========  =========  =======  =====
Class                            Internal  Switching  Leakage  Total
===============================  ========  =========  =======  =====
clock buffers and inverters      0.188     0.333      0.000    0.522
clock gates                      0.023     0.001      0.000    0.024
registers                        1.432     0.095      0.002    1.528
data-path buffers and inverters  0.120     0.372      0.002    0.494
other logic                      0.205     0.151      0.001    0.356
sum                                                            2.925
report power_mw                                                2.925
===============================  ========  =========  =======  =====

The clock tree (0.546 mW) and the registers (1.528 mW) equal the
partition report's clock_power_mw and sequential_power_mw. The top counts
u_port0's 2.925 mW for all eight copies, although the other copies ran
other traffic (xb_req_valid is high 83% of the time on u_port7, 96% on
u_port0).

2.1 Registers of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers of one partition copy are listed below by unit in mW, with
the rules of section 4. They come from the partition's sign-off (its power
table, activity, routed netlist and report) and from the Liberty files of
its power step. The last row counts the copy eight times, as the top does.

=============  =========  =====  ==========  ======  =======  ============
Unit           Registers  Gated  Clock pins  Total   Holding  Ideal saving
=============  =========  =====  ==========  ======  =======  ============
u_rob          2417       2072   0.416       1.111   0.550    0.314
u_ingress      198        0      0.115       0.116   0.996    0.115
u_ctl          98         0      0.108       0.109   0.998    0.108
u_align        139        0      0.077       0.117   0.672    0.052
u_agu          48         0      0.054       0.076   0.795    0.043
all            2900       2072   0.770       1.528   0.605    0.631
all, 8 copies  23200      16576  6.164       12.226  0.605    5.050
=============  =========  =====  ==========  ======  =======  ============

The ingress and control registers keep their value in nearly every cycle.
The reorder buffer's registers, of which 2,072 are already behind the
partition's clock gates, keep theirs in at least 55% of the edges that
reach them, in the mean. An ideal gate would save 0.631 mW per copy, half
of it in u_rob, and 5.05 mW in all eight copies, more than on the top's
own registers. The registers' 1.528 mW equals the partition report's
sequential_power_mw, and the script fails on a gap above 1 uW. The
clock-pin model was held against the 76 registers of the partition whose
other pins never toggle (ratio 0.9994 in the mean, 0.9868 to 1.0005). At
10 and 40 ps the clock pins come to 0.781 and 0.771 mW per copy, against
0.770 mW at 20 ps.

3. Macro accesses
-----------------

The accesses of each macro are listed below per kcycle of its own clock.
A bank read is ce_in high with we_in low, and a refill write is we_in high.
The FIFO writes on wen_in at clk_noc and reads on ren_in at clk_swc. These
pins change at the clock edge, so their duty times 1,000 is the accessed
cycles per kcycle. Clocked counts the rising edges at the clock pin, and
Saving is the clock-pin power of the idle cycles (mW).

========================================  =======  =======  =====  ======  =====  =========  ======
Macro                                     Clock    Clocked  Reads  Writes  Idle   Clock pin  Saving
========================================  =======  =======  =====  ======  =====  =========  ======
u_bank0.u_macro0.u_macro                  clk_swc  1000.0   233.3  8.4     758.3  2.690      2.040
u_bank0.u_macro1.u_macro                  clk_swc  1000.0   218.3  11.1    770.6  2.690      2.073
u_bank1.u_macro0.u_macro                  clk_swc  1000.0   233.3  8.4     758.3  2.690      2.040
u_bank1.u_macro1.u_macro                  clk_swc  1000.0   218.3  11.1    770.6  2.690      2.073
u_bank2.u_macro0.u_macro                  clk_swc  1000.0   233.3  8.4     758.3  2.690      2.040
u_bank2.u_macro1.u_macro                  clk_swc  1000.0   218.3  11.1    770.6  2.690      2.073
u_bank3.u_macro0.u_macro                  clk_swc  1000.0   233.3  8.4     758.3  2.690      2.040
u_bank3.u_macro1.u_macro                  clk_swc  1000.0   218.3  11.1    770.6  2.690      2.073
u_bank4.u_macro0.u_macro                  clk_swc  1000.0   233.3  8.4     758.3  2.690      2.040
u_bank4.u_macro1.u_macro                  clk_swc  1000.0   218.3  11.1    770.6  2.690      2.073
u_bank5.u_macro0.u_macro                  clk_swc  1000.0   233.3  8.4     758.3  2.690      2.040
u_bank5.u_macro1.u_macro                  clk_swc  1000.0   218.3  11.1    770.6  2.690      2.073
u_bank6.u_macro0.u_macro                  clk_swc  1000.0   233.3  8.4     758.3  2.690      2.040
u_bank6.u_macro1.u_macro                  clk_swc  1000.0   218.3  11.1    770.6  2.690      2.073
u_bank7.u_macro0.u_macro                  clk_swc  1000.0   233.3  8.4     758.3  2.690      2.040
u_bank7.u_macro1.u_macro                  clk_swc  1000.0   218.3  11.1    770.6  2.690      2.073
u_bank8.u_macro0.u_macro                  clk_swc  1000.0   233.3  8.4     758.3  2.690      2.040
u_bank8.u_macro1.u_macro                  clk_swc  1000.0   218.3  11.1    770.6  2.690      2.073
u_bank9.u_macro0.u_macro                  clk_swc  1000.0   233.3  8.4     758.3  2.690      2.040
u_bank9.u_macro1.u_macro                  clk_swc  1000.0   218.3  11.1    770.6  2.690      2.073
u_bank10.u_macro0.u_macro                 clk_swc  1000.0   233.3  8.4     758.3  2.690      2.040
u_bank10.u_macro1.u_macro                 clk_swc  1000.0   218.3  11.1    770.6  2.690      2.073
u_bank11.u_macro0.u_macro                 clk_swc  1000.0   233.3  8.4     758.3  2.690      2.040
u_bank11.u_macro1.u_macro                 clk_swc  1000.0   218.3  11.1    770.6  2.690      2.073
u_bank12.u_macro0.u_macro                 clk_swc  1000.0   233.3  8.4     758.3  2.690      2.040
u_bank12.u_macro1.u_macro                 clk_swc  1000.0   218.3  11.1    770.6  2.690      2.073
u_bank13.u_macro0.u_macro                 clk_swc  1000.0   233.3  8.4     758.3  2.690      2.040
u_bank13.u_macro1.u_macro                 clk_swc  1000.0   218.3  11.1    770.6  2.690      2.073
u_bank14.u_macro0.u_macro                 clk_swc  1000.0   233.3  8.4     758.3  2.690      2.040
u_bank14.u_macro1.u_macro                 clk_swc  1000.0   218.3  11.1    770.6  2.690      2.073
u_bank15.u_macro0.u_macro                 clk_swc  1000.0   233.3  8.4     758.3  2.690      2.040
u_bank15.u_macro1.u_macro                 clk_swc  1000.0   218.3  11.1    770.6  2.690      2.073
u_cdc_fifo.u_storage_high.u_macro (wclk)  clk_noc  1000.0          292.7   707.3  1.434      1.014
u_cdc_fifo.u_storage_high.u_macro (rclk)  clk_swc  1000.0   156.0          844.0  2.690      2.270
u_cdc_fifo.u_storage_low.u_macro (wclk)   clk_noc  1000.0          292.7   707.3  1.434      1.014
u_cdc_fifo.u_storage_low.u_macro (rclk)   clk_swc  1000.0   156.0          844.0  2.690      2.270
========================================  =======  =======  =====  ======  =====  =========  ======

Every macro is clocked in every cycle of its clock. All 16 banks see the
same traffic, 233.3 reads per kcycle on macro 0 and 218.3 on macro 1. The
checks of these counts are listed below.

.. code-block:: text

   Bank reads summed over the 32 macros: 7225.8 per kcycle over the whole run of 28712 clk_swc cycles, 207472 reads.
   Workload window (run.log): READ_COUNT rose by 95557 in 12035 clk_swc cycles, 7939.9 per kcycle
   (figure port_reads_per_kcycle 7940). The window holds 46.1% of the run's reads in 41.9% of its cycles.
   The toggles of u_reg_bank.read_count bits 8 to 17 bound its final count to 207104 to 207615,
   and the macros' 207472 reads are inside that range.
   Each FIFO macro takes 4480 writes and 4480 reads over the run, and the 280 bursts of run.log
   at 16 beats (axi_arlen held at 15) are 4480. The banks take 8960 refill writes, 2.00 per FIFO read.

The activity covers the whole run of 28,712 cycles, with the fill before
the measurement window and the drain after it, so the macros' 7,226 reads
per kcycle are a mean over the run and cannot be set against the window's
7,940 directly. Every bank read serves exactly one port (the bank grants
one port per cycle), and the count of the run closes instead. The macros'
207,472 reads lie inside the range that READ_COUNT's own bit toggles allow,
and the FIFO's 4,480 entries are the 280 bursts of 16 beats.

4. Registers
------------

The top's registers are listed below by unit. Holding is the mean of one
less the Q toggles per edge at the register's own clock pin. It is a lower
bound on the share of cycles in which the register keeps its value. The
clock-pin power is the Liberty CLK energy at 20 ps, weighted by the when
conditions with the pins' duties as the power analysis does, times the
clock pin's toggle rate. The ideal saving is that power in the holding
cycles (mW).

===================  =========  =====  ==========  =====  =======  ============
Unit                 Registers  Gated  Clock pins  Total  Holding  Ideal saving
===================  =========  =====  ==========  =====  =======  ============
u_scoreboard         932        0      1.258       1.261  1.000    1.258
u_xbar               988        0      1.361       2.539  0.612    0.838
u_reg_bank           335        0      0.406       0.419  0.981    0.399
u_refill             297        144    0.228       0.263  0.757    0.213
u_axi_rd             248        0      0.163       0.187  0.921    0.151
u_cdc_fifo           57         0      0.055       0.060  0.961    0.053
u_bank4              82         64     0.064       0.130  0.576    0.040
u_bank2              82         64     0.062       0.122  0.576    0.039
u_bank3              82         64     0.063       0.125  0.576    0.039
u_bank13             82         64     0.061       0.117  0.575    0.038
u_bank12             82         64     0.061       0.116  0.576    0.038
u_bank9              82         64     0.061       0.118  0.576    0.038
u_bank11             82         64     0.061       0.120  0.575    0.038
u_bank1              82         64     0.061       0.121  0.576    0.038
u_bank6              82         64     0.060       0.117  0.575    0.037
u_bank15             82         64     0.059       0.110  0.576    0.037
u_bank5              82         64     0.060       0.115  0.576    0.037
u_bank0              82         64     0.058       0.112  0.576    0.037
u_bank14             82         64     0.058       0.106  0.575    0.037
u_bank7              82         64     0.057       0.106  0.575    0.037
u_bank10             82         64     0.057       0.110  0.576    0.036
u_bank8              82         64     0.057       0.104  0.576    0.036
u_ahb_regs           82         0      0.020       0.021  0.999    0.020
u_reset_swc          2          0      0.003       0.003  1.000    0.003
u_reset_swc_noc      2          0      0.003       0.003  1.000    0.003
u_reset_swc_hresetn  2          0      0.002       0.002  1.000    0.002
u_reset_noc          2          0      0.001       0.001  1.000    0.001
u_reset_noc_swc      2          0      0.001       0.001  1.000    0.001
u_reset_hclk         2          0      0.000       0.000  1.000    0.000
u_reset_hclk_swc     2          0      0.000       0.000  1.000    0.000
all                  4265       1168   4.463       6.608  0.756    3.544
===================  =========  =====  ==========  =====  =======  ============

Only the 64 output registers of each bank and the refill's 144 write
registers are behind a clock gate now. The clock-pin model was held against the 538
registers whose other pins never toggle, where the table's internal power
is the clock pin's alone. The ratio is 0.9991 in the mean (0.9822 to
1.0026). At 10 and 40 ps the registers' clock pins come to 4.515 and
4.478 mW, against 4.463 mW at 20 ps. The scoreboard's 932 registers toggle
at most a few times in the whole run (the workload sends each port's
position once, at its start).

5. Failing inputs
-----------------

The script was run on a copy of the top's or the partition's sign-off
folder with one input spoiled at a time, and exited with status 2 and the
message below each time (paths shortened), printing no table.

.. code-block:: text

   instances.tsv cut after 120,000 lines:   47605 netlist instances have no power row, e.g. _23966_
   instances.tsv cut inside a line:         instances.tsv:113937: unparsed line: FI
   activity.tcl without its last lines:     the file is cut short (no closing foreach)
   activity.tcl with a bad toggle rate:     activity.tcl:1000: unparsed line: set "::so::activity(c3_desc\[44\])" {abc 0.5}
   report.json missing:                     missing file .../report.json
   power_mw raised by 1 mW:                 the classes sum to 192.615 mW, the report states 193.615 mW
   limits file of the partition:            signoff/swc_port.limits.toml: no [power] macro_mw
   partition's activity.tcl cut short:      the file is cut short (no closing foreach)
   partition's activity.tcl, a CLK removed: no activity for u_rob.alloc_index_q[0]$_DFF_P_.CLK
   partition's sequential_power_mw +0.01:   the partition's registers sum to 1.528 mW, its report's sequential_power_mw is 1.538

6. Not read or estimated
------------------------

The slews at the registers' clock pins were not read, and 20 ps is assumed
for their Liberty energy. The activity comes from a run without cell
delays, so glitch power is left out, as the sign-off notes. The fixed
macro estimates are the specification's and do not follow the accesses.
Their presence in power_mw is inferred from the closing sum and is not
stated by the report. A bank read is taken as ce_in high with we_in low on
the rule of the RTL (chip_enable is write_macro or read_macro). The joint
state of the two pins was not read from the run. The window's read rate is
not derived from the activity, which covers the whole run. The partitions
are all counted with u_port0's run. The register holding share is a lower
bound, while the ideal gate is an upper bound on what an enable-driven gate
saves. Neither the timing of a gate's enable (ce_in is decoded in the same
cycle from the bank's round-robin grant) nor the clock wires and buffers behind a new
gate were studied, and the savings below count the clock pins only.

7. Expected savings
-------------------

The savings expected from an integrated clock gate on each macro clock
that opens only in access cycles, and from ideal gating of the registers
by unit, are listed below in mW. The macro figures are in the terms of the
macros' Liberty, which charges 1.345 pJ per clock edge whether or not the
macro is enabled.

=======================  =====  ==========  ======  ======
Clock or unit            Count  Clock pins  Saving  Share
=======================  =====  ==========  ======  ======
fakeram_256x64 clk       32     86.080      65.803  76.4%
fakeregfile_64x64 wclk   2      2.868       2.028   70.7%
fakeregfile_64x64 rclk   2      5.380       4.541   84.4%
macro clock pins, all    36     94.328      72.372  76.7%
registers, u_scoreboard  932    1.258       1.258   100.0%
registers, u_xbar        988    1.361       0.838   61.6%
registers, u_reg_bank    335    0.406       0.399   98.3%
registers, u_refill      297    0.228       0.213   93.4%
registers, u_axi_rd      248    0.163       0.151   92.3%
=======================  =====  ==========  ======  ======

A gate on every bank macro clock would save 65.8 mW, and on the FIFO's
write and read clocks 2.0 and 4.5 mW, 72.4 mW in all or 37.6% of the top's
192.6 mW. The top's 17 clock gates draw 1.29 uW each in the mean, so the
36 new gates would cost about 0.05 mW. Ideal gating of the top's registers
would save 3.5 mW, most of it in the scoreboard (1.26 mW), the crossbar
(0.84 mW) and the register bank (0.40 mW). Each bank saves 0.04 mW on its
82 registers. Ideal gating of the partition's registers would save a
further 5.05 mW in the eight copies (0.63 mW each, as counted with
u_port0's run).
