.. ============================================================================
.. fetch_reset_01.rst
.. A fetch granted just before hresetn, and the workload window
.. ============================================================================

A fetch granted just before hresetn
===================================

1. Cause
--------

The scoreboard grants a column in the cycle of ``select``, which needs
``fill_ready`` and so CTRL.REFILL_EN at 1. ``fill_start`` follows one cycle
later, and the refill read ``pic_base[column_pic]`` and ``strip_pitch`` in
its first ADDRESS cycle, two clk_swc cycles after the grant. hresetn's
clk_swc synchronizer clears those registers at any edge in between, so a
fetch granted while refill was enabled computed its address from the reset
values: 1024 x ty, with PIC_BASE and STRIP_PITCH at 0. The five bursts were
read from there, the column became VALID, and every block that read it
returned those samples without an error. No other value that the refill or
the AXI master uses is read from the register bank after the grant:
REFILL_EN is read only in ``fill_ready``, and the master takes the address
from the refill.

2. Fix
------

The refill keeps a copy of PIC_BASE[0..3] and STRIP_PITCH (144 registers on
a clock gate of their own) and computes the address from it. The copy
loads one cycle after any change of the registers, which the register
bank signals with the enable of its own settings gate (``settings_update``),
and not in the cycle of ``fill_start``, so at the cycle that loads the base
it holds the registers of the grant cycle (commit 5b76c64). A register
write between the grant and the base cycle now also waits for the next
column, as *Cliffrose-SWC: Ports, Registers and Timing*, section 6, says.
Synthesis gave 21,960 cells and 4,412 registers, against 21,765 and 4,267.

3. Test
-------

The testbench's ``reset_ahb`` run now ends with a sweep written from the
interface document. Each step gives one port a position whose six columns
are new, lets hresetn fall at an offset from the clk_coreN edge that
accepts it (t0) and holds it for 20 ns, its minimum. Before software
enables refill again, either no burst may appear, or exactly the five
bursts of column 0 at the addresses of the registers as they stood before
the reset, with that column's blocks served and a block of column 1
waiting. After the registers are written again, every column of the area
must be fetched once at its own address, read back, and REFILL_COUNT must
read 6. The 64 steps run from t0 - 16.15 ns to t0 + 31.10 ns in 0.75 ns
steps, which is 44.8 ns before to 2.5 ns after the first burst address
(t0 + 28.6 ns with no reset), over all eight ports and four pictures. With
the fix, 33 steps see no fetch and 31 see one.

.. code-block:: text

   previous RTL, -D SYNTHESIS (assertions out), +test=reset_ahb +seed=1:
   CHECK FAIL reset_ahb_fetch: hresetn at t0 + 8.60 ns, port 7 position (2,87,23): burst 0 at 0000005c00,
     expected 01805e2800 from PIC_BASE[2] 0180000000 and STRIP_PITCH 17664 as they stood before the reset
   BENCH FAIL (186 check failures)
   fixed RTL:
   141752.500 ns end of reset_ahb: 584 blocks, 0 error beats, 2050 bursts, 1184 AHB accesses
   BENCH PASS

On the previous RTL two steps fail, t0 + 8.60 ns (port 7) and t0 + 9.35 ns
(port 0), in the simulator and in Verilator alike. The sweep's steps meet
clk_swc at four phases only, every reset is 20 ns long with no other reset
beside it, and the AXI model answers in 3 to 6 clk_noc cycles without
back-pressure. The sweep runs inside ``reset_ahb`` because the sign-off
takes twelve runs at most.

Two variants of the copy were run by hand with ``+test=reset_ahb`` and the
RTL's assertions out. The copy that also loads in the cycle of
``fill_start`` fails the sweep at t0 + 8.60 ns as the previous RTL does (93
check failures). The copy whose load flag is not held across that cycle
passes: it loses a register change that lands exactly in the cycle of
``fill_start``, so a write in that cycle would reach no later column until
the next write. No test aims a write at that cycle, the other runs were
not tried with this variant, and it stays open.

4. Workload window
------------------

The workload run now reads READ_COUNT at the start of its window and
again 100,000 clk_swc cycles later, as section 3.1 of the interface
document gives it, where it stopped after 12,000 cycles before. Every core
moved at least once inside the window.

=====  ======================  =====
Seed   Reads per 1,000 cycles  Peak
=====  ======================  =====
1      7939                    8
2      7938                    8
3      7940                    8
=====  ======================  =====

These are Verilator's figures; the team's simulator gave 7939 for each
seed.

The twelve runs now take 77 s in Verilator at sign-off, against the 40 s
that the sign-off asks for (55 s before); the workload run takes 15 s and
the sweep 13.5 s.
