.. ============================================================================
.. power_04.rst
.. Other logic and repair buffers with the register gates
.. ============================================================================

Top, other logic and repair buffers with the register gates
===========================================================

Run power_03 found that the register clock gates raised the top's other
logic by 0.311 mW and lowered its data-path buffers by 0.387 mW, and
traced neither. The two layouts of that comparison were compared here
cell family by cell family.

1. Inputs
---------

- Release 2.0, built again from commit efc432b in a separate build folder
  (run clock_skew_01), and its sign-off's power group in that tree
  (``signoff run signoff/swc_top.toml --only power``), which gave
  95.685 mW for the top's own cells and macros and 119.08 mW with the
  partitions, as release 2.0 recorded.
- Layout B of top_route_13, with the register gates and the threshold
  recovery but without the drive recovery, from its whole sign-off
  (folder top_15, run top_signoff_13).

.. code-block:: text

   python3 scripts/power_compare.py \
     --before REL20/swc_top/results/asap7/swc_top/base/6_final.v REL20/signoff/pw/power/instances.tsv \
     --after build/swc_top/results/asap7/swc_top/base/6_final.v build/signoff/top_15/power/instances.tsv \
     --trace AND3,AND5,OA211

The working build's routed netlist was that of top_route_13 B when
top_15 was signed off, and the script checks that every cell of a netlist
has a row in its power table.

2. By cell family
-----------------

The largest changes are listed below in mW.

=================================  ==========  =======  ============  =========  =======
Family                             2.0 cells   2.0 mW   gates cells   gates mW   change
=================================  ==========  =======  ============  =========  =======
Registers                          4,265       6.189    4,267         4.973      -1.216
AND3                               522         0.067    965           0.388      +0.321
AND5                               604         0.236    194           0.036      -0.200
Buffers of slew and load repair    12,578      4.949    12,155        4.752      -0.197
OA211                              607         0.131    1,108         0.323      +0.192
Buffers of timing repair           3,527       1.468    3,094         1.315      -0.153
Clock tree buffers                 275         2.948    371           2.827      -0.121
Hold buffers                       5,829       0.443    5,354         0.390      -0.053
Buffers of wire-length repair      1,655       0.733    1,536         0.701      -0.032
=================================  ==========  =======  ============  =========  =======

3. Other logic
--------------

The AND3, AND5 and OA211 cells were split by the registers that they
feed within six cells. The crossbar's 16:1 response select, the AND-OR
into ``u_xbar.port_rsp_data``, takes 856 of them and 0.350 mW in release
2.0 (AND5 and OA211) and 1,278 and 0.635 mW with the gates (AND3 and
OA211). The select's function and the registers' input are the same in
both RTL versions (``port_rsp_data <= select_data``), and only the
registers' clock moved behind the response gates. Synthesis mapped the
same logic into half as many cells again, which accounts for 0.285 of the
0.311 mW. The gates' enables and their terms account for little of the
rest. Why synthesis chose the other mapping was not traced.

4. Data-path buffers
--------------------

The fall of 0.387 mW lies in the placement's slew and load repair
(-0.197 mW, 423 fewer buffers), the timing repair (-0.153 mW, 433 fewer)
and hold repair (-0.053 mW, 475 fewer). Which paths lost them was not
traced.

5. Not covered
--------------

Only the top's own cells were compared. The drive recovery of release 2.1
is not in this comparison (run top_route_15 gives its effect).
