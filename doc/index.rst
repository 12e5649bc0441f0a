.. ============================================================================
.. index.rst
.. Contents of the search-window cache documents
.. ============================================================================

=============
Cliffrose-SWC
=============

Cliffrose-SWC is the shared search-window cache of an eight-core HEVC/AV1
encoder SoC, built in ASAP7 at 1.0 GHz in two levels: the partition
``swc_port``, placed eight times, and the top ``swc_top``. The documents are
listed below.

==================  ==========================================================
Document            Content
==================  ==========================================================
specification       design, bank mapping and issue turns, clocking, floorplan,
                    budgets, constraints, power grid, scan, reset lengths,
                    verification and sign-off
interface           ports, descriptors, returns, AXI4 and AHB-Lite, registers,
                    resets, requests that meet
integration         clocks, resets, picture layout, programming, scan,
                    hand-off views, pin sides
models              protocol and rate models and their results
design_review       faults found in the plan and their fixes
risks               the known risks answered from the routed layouts
==================  ==========================================================

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   models
   design_review
   risks
