.. ============================================================================
.. recovery_slack_01.rst
.. Slack that each power recovery step spends, both modes
.. ============================================================================

Slack spent by the recovery steps, both modes
=============================================

The threshold and drive recoveries on the routed top are timed in the
functional mode only. Runs top_route_14 and top_route_15 recorded the
functional slack of each step, and the shift mode's only at sign-off.
The route stage's hook (``flow/swc_top/post_drt.tcl``) now logs the worst
setup and hold slack of both modes before the recoveries and after each of
them, in its own session with the slow and fast corners loaded.

1. Runs
-------

The logging was tried first in a scratch clone, whose hook also wrote a
database after each step. Its layout came out equal to release 2.1's
(``6_final.def`` compared byte for byte with the working build's). The
working build's route stage was then run again with the committed hook
(``make top-final NUM_CORES=8``, 3 minutes), and both the stage's DEF and
the final DEF are again equal to release 2.1's.

.. code-block:: text

   recovery step start, shift: setup 553.45 ps, hold 5.86 ps
   recovery step start, func: setup 55.06 ps, hold 5.86 ps
   recovery step threshold, shift: setup 491.68 ps, hold 5.86 ps
   recovery step threshold, func: setup 55.06 ps, hold 5.86 ps
   recovery step drive, shift: setup 340.88 ps, hold 5.99 ps
   recovery step drive, func: setup 55.32 ps, hold 5.99 ps

2. Slack spent
--------------

The slack that each step spends is listed below in ps, from the route
stage's session.

==================  ===========  ===========  ===========  ===========
Step                Func setup   Func hold    Shift setup  Shift hold
==================  ===========  ===========  ===========  ===========
Threshold recovery  0            0            -61.77       0
Drive recovery      +0.26        +0.13        -150.80      +0.13
Both                +0.26        +0.13        -212.57      +0.13
==================  ===========  ===========  ===========  ===========

Neither step spends functional slack or hold slack in either mode, since
both hold their floors at the start's worst setup and hold. Together they
spend 212.6 ps of the shift mode's setup slack, which still leaves
+340.9 ps in this session and +358.7 ps at sign-off (top_signoff_13). The
shift mode's worst setup sits on paths with a lot of slack, whose cells
the steps slow freely because the functional session does not time that
mode.

3. Not covered
--------------

The steps still do not read the shift mode when they choose a cell, so a
future layout could spend more of it. The slack is logged, not held to a
floor. The paths behind the worst shift-mode slack after each step were
not reported.
