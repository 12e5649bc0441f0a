.. ============================================================================
.. margins_05.rst
.. Class margins on top_route_12 in the release build
.. ============================================================================

Class margins on top_route_12
=============================

``make margins`` was run in the clean build of release 2.0 (run release_05)
at commit 24103d7, which adds the class of the SRAM clock gates' enables,
on port_route_07 and top_route_12 (9 min). The margins read the release
sign-off's parasitics and time the worst path of every class at SS, TT and
FF in both modes. Every class is positive at every corner and mode.

.. code-block:: text

   PASS  margins 372 class checks in 12 sessions, none negative

The top's worst slack of each class is listed below in ps against
top_route_11 (run margins_04): func at SS and FF, shift hold at FF and
shift setup at SS. The macros have a typical timing view only, so the rows
marked with an asterisk are estimates.

=====================================  ===============  ===============  ===============  ===============
Class                                  SS setup         FF hold          shFF hold        shSS setup
                                       (11 / 12)        (11 / 12)        (11 / 12)        (11 / 12)
=====================================  ===============  ===============  ===============  ===============
core inputs                            467.9 / 449.5    21.5 / 17.7      98.3 / 105.4     6828.5 / 6810.7
crossbar from partitions               389.4 / 352.2    47.0 / 37.1      47.0 / 37.1      9119.4 / 9082.2
macro inputs \*                        98.3 / 46.9      12.2 / 12.2      12.2 / 12.2      8828.3 / 8776.9
macro outputs \*                       345.1 / 182.9    178.9 / 173.0    178.9 / 173.0    9075.0 / 8912.9
SRAM clock gate enables                none / 44.7      none / 96.5      none / 96.5      none / 8774.7
AXI ports                              173.8 / 152.6    62.2 / 58.1      35.8 / 43.2      7047.6 / 7039.0
reset bounds                           219.8 / 151.4    none             none             219.8 / 151.4
scan chains                            104.2 / 98.4     5.0 / 5.4        5.0 / 5.4        7217.3 / 7280.3
all paths                              57.0 / 41.5      5.0 / 5.4        5.0 / 5.4        219.8 / 151.4
=====================================  ===============  ===============  ===============  ===============

The gates' enables hold +44.7 ps of setup at SS and +96.5 ps of hold at FF.
The macro inputs lost 51.4 ps of setup at SS and the macro outputs 162 ps.
The threshold recovery moved cells to LVT on every path with more than
55 ps of slack, and the macros' clocks now come through their gates, so
both spend part of that slack; the two were not separated. The reset
bounds read 68 ps less because the partition views now carry their reset
arcs raised. Hold fell by up to 9.9 ps (crossbar from partitions at FF)
and stays positive in every class.
