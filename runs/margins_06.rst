.. ============================================================================
.. margins_06.rst
.. Class margins on top_route_15 in the release build
.. ============================================================================

Class margins on top_route_15
=============================

``make margins`` was run in the clean build of release 2.1 (run release_06)
at commit 1017113, on port_route_07 and top_route_15 (8 min). The margins
read the release sign-off's parasitics and time the worst path of every
class at SS, TT and FF in both modes. The class of the register clock
gates' enables is new. Every class is positive at every corner and mode.

.. code-block:: text

   PASS  margins 384 class checks in 12 sessions, none negative

The top's worst slack of each class is listed below in ps against release
2.0 (top_route_12, run margins_05): func at SS and FF, shift hold at FF
and shift setup at SS. The macros have a typical timing view only, so the
rows marked with an asterisk are estimates.

=====================================  ===============  ===============  ===============  ===============
Class                                  SS setup         FF hold          shFF hold        shSS setup
                                       (12 / 15)        (12 / 15)        (12 / 15)        (12 / 15)
=====================================  ===============  ===============  ===============  ===============
core inputs                            449.5 / 478.7    17.7 / 9.8       105.4 / 82.3     6810.7 / 6846.8
crossbar from partitions               352.2 / 383.5    37.1 / 37.0      37.1 / 37.0      9082.2 / 9113.5
macro inputs \*                        46.9 / 54.6      12.2 / 11.5      12.2 / 11.5      8776.9 / 8784.6
macro outputs \*                       182.9 / 215.4    173.0 / 175.6    173.0 / 175.6    8912.9 / 8945.4
SRAM clock gate enables                44.7 / 64.8      96.5 / 94.3      96.5 / 94.3      8774.7 / 8794.8
register clock gate enables            none / 110.7     none / 88.7      none / 88.7      none / 8840.7
AXI ports                              152.6 / 131.5    58.1 / 58.7      43.2 / 35.9      7039.0 / 7012.2
reset bounds                           151.4 / 358.7    none             none             151.4 / 358.7
scan chains                            98.4 / 96.4      5.4 / 6.2        5.4 / 6.2        7280.3 / 7311.6
all paths                              41.5 / 54.6      5.4 / 6.2        5.4 / 6.2        151.4 / 358.7
=====================================  ===============  ===============  ===============  ===============

The register gates' enables hold +110.7 ps of setup at SS, on
``u_port4/sb_pos_valid`` to the scoreboard's first input stage gate, and
+88.7 ps of hold at FF. The register rows include the banks' output gates
and the refill's write gate, which release 2.0 had too. The core inputs'
hold at FF fell by 7.9 ps and the AXI ports' setup at SS by 21.1 ps; the
drive recovery spends slack above its floor on every path, and neither
change was traced. The reset bounds read 207 ps more than in release 2.0,
which was not traced either.
