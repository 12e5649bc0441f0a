Stages decided by their inputs' content
=======================================

Make used to compare the dates of the checked-out sources with those of the
results. A fresh clone dates every file at checkout, so a kept build folder
was rebuilt from synthesis on, and a comment in the partition's settings
redid its layout from the floorplan. Each stage now depends on a stamp in
the build folder, ``stamps/NAME.stamp`` beside the level's results, which
holds a digest of the stage's sources and settings. The stamp's rule runs
on every call and rewrites the file only when the digest differs. Stages
downstream keep depending on the results before them, by date, inside the
build folder.

1. Digest rules
---------------

The digest is taken as follows.

==========================================  ===============================================
Input                                       Counted as
==========================================  ===============================================
RTL, design.json, Python scripts            every byte
Settings (config.mk), Tcl scripts, SDC      without whole comment lines, blank lines and
                                            trailing blanks
Make variables passed to a tool             their values (FLOW_HOME, PLATFORM_DIR, the
                                            don't-use list, library and LEF lists, clocks)
Files of the kit and the installed tools    their paths only, through the variables above
==========================================  ===============================================

A ``#`` line that follows or ends with a backslash is kept, because Tcl
and make read it as part of a command. The floorplan check reads config.mk
as data, so its stamp counts that file in full. NUM_CORES is not counted.

2. Demonstration
----------------

The branch was cloned into the build area, and the partition's build
folder was copied beside it from the working build. That build held
the partition through global route (``5_1_grt``), so ``port-grt`` was the
target. The top's copy was being rebuilt and had no placed database, so
the top was not demonstrated. The copy predates the stamps, so the first
call adopted them (``STAMP_ADOPT=1`` dates a new stamp at the epoch). The
stamps were restored from that adopted copy before the RTL case.

.. code-block:: text

   make -n port-grt NUM_CORES=3 STAMP_ADOPT=1
   stamp: build/swc_port/stamps/synth.stamp adopted
   ...
   stamp: build/swc_port/stamps/def.stamp adopted

After a comment line, a blank line and trailing blanks were added to
config.mk, ``make -n`` printed only the five stamp commands. With
PLACE_DENSITY changed from 0.66 to 0.68 it printed:

.. code-block:: text

   stamp: build/swc_port/stamps/place.stamp changed
   rm -f .../2_* .../3_*
   make ... -o .../1_2_yosys.v -o .../1_synth.odb place
   rm -f .../4_*
   make ... -o .../3_place.odb -o .../3_place.sdc cts
   rm -f .../5_* .../6_*
   make ... -o .../4_cts.odb -o .../4_cts.sdc grt
   DB=.../5_1_grt.odb DEF=.../5_1_grt.def ...

The same change was then built for real (68 s at three threads). The
netlist and ``1_synth.odb`` kept their dates (10:41:55 and 10:42:01), the
floorplan through global route were rewritten (14:41:20 to 14:42:23), the
placer read ``-density 0.68``, and a following ``make -n`` printed only
the stamp commands.

The table below sums up the calls to ``make -n port-grt``.

==============================================  =======================================
Case                                            Work named besides the stamp commands
==============================================  =======================================
Parent commit, fresh clone, kept build          synthesis and every layout stage
Fresh clone, kept build, stamps adopted         none
Comment and blank lines in config.mk            none
PLACE_DENSITY 0.66 to 0.68                      floorplan and placement, tree, global
                                                route, DEF of 5_1_grt
Comment line added to rtl/swc_agu.sv            synthesis, the flow's synth step, then
                                                as above
Real build of the density change, then -n       none
config.mk restored after that build             floorplan and placement again
==============================================  =======================================

The stamp script was run once on a missing input and stopped with
``stamp: missing input /no/such.tcl`` (exit 1), writing no stamp. From an
empty build folder, ``make -n signoff`` names synthesis, every layout
stage of both levels, the partition's views, both sign-offs and the six
own checks. ``make -n`` of each CI step other than the sign-off groups
passed from an empty build folder.

3. Flow hazards
---------------

The stock flow compares dates too. Every call from the project now passes
``-o`` for the results before its stage. The top's placement call had no
``-o`` for the floorplan, whose steps depend on the checked-out
macro_place.tcl and pdn.tcl, so a placement change in a fresh clone would
have redone the floorplan. It now holds off ``2_floorplan.odb`` and
``2_floorplan.sdc``. The partition's ``6_final.odb`` had no rule, which
stopped ``make -n signoff`` on an empty build folder. With that rule in
place the dry run reached the sign-off recipe, which called the checks
through ``$(MAKE)`` and was therefore run under ``-n``. This started both
whole sign-offs once here, against the empty folder (the partition's read
SIGNOFF FAIL on goals, the top's on most groups). The checks are now called
through another variable, and the dry run prints the recipe without
running it.

4. Open points
--------------

The following points are still open:

- A digest seen by ``make -n`` is kept. If a change is then reverted, its
  stage is redone once, as the last row of the table shows.
- A change to a rule's recipe in a ``.mk`` file, or an update of the kit
  or a tool in place, is not seen. Such a run needs the stage's results
  removed by hand.
- The top, the checks after placement, flat timing and the clock reports
  were only run with ``make -n``, never built with the stamps.
- ``make ci`` was not run from a clean clone after these commits.
- The layout figures and scan shift targets are phony and run on every
  call. The hand-off rule copies the constraints without depending on
  them, and the port views depend on the partition's databases by date
  only.
- A stamp made without ``STAMP_ADOPT`` in a kept folder is newer than
  every result, so such a folder is rebuilt once.
