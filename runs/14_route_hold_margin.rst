=================================================
14  Hold margin and setup guard at global route
=================================================

Sign-off of revision A's route of run 19 (run 20, record 13) left hold
misses of 12.2 ps at SS, 6.2 ps at TT and 7.0 ps at FF, and 20 electrical
pins, after a global route that had read -1.9 ps of hold at FF. The ECO
stage, which repairs them on the extracted parasitics, needs a second
detailed route, and its incremental route had stopped on DRT-1231 before
(record 09). The fix was therefore put ahead of detailed routing:

- Hold is repaired at global route to 25 ps (10 ps before), once after
  the first route and once more after the route over the legalized cells,
  and the stage then routes a third time.
- Slew and capacitance are repaired there with a 30% margin (20% before).
- The worst hold endpoints before the second repair are written to
  ``global_route_hold_ends.rpt`` and ``global_route_hold_paths.rpt``.

The ECO stage now also releases the net of a pin that DRT-1231 names, and
routes again, up to five times, before it falls back to a full route.
That path has not been run yet.

Both revisions were laid out again from synthesis on a new machine, whose
build folder was empty (run 21), at six threads a stage.

1. Run 21: hold margin without a setup guard
============================================

Placement, tree and global route of both revisions (``make REV=...
global-route``, side by side). The tree stage repeated run 19's figures on
revision A (setup +14.4 ps at SS, hold +4.5 ps at FF, SRAM lead at FF
34.1 ps, 8,095 hold buffers).

.. code-block:: text

   global route                 A                     B
   hold buffers, first repair   4,246                 4,134
   hold WNS before second       +10.8 ps              -8.9 ps (queue entries' SI)
   hold buffers, second repair  453                   925
   setup WNS at SS              -18.6 ps (1 ep.)      -14.7 ps (TNS -80.9)
   hold WNS at SS / FF          +16.3 / +11.8 ps      +25.4 / +12.4 ps
   overflow                     0                     0
   stage time                   3,933 s               4,584 s

Run 19 had read +38.1 ps (A) and +28.4 ps (B) of setup here. Revision A's
one failing endpoint is ``u_replicator.current[49]_reg/D``, at the end of
the queue read pointer's buffer tree (640 ps from the pointer's register
to the last buffer), where the hold repair had put four hold buffers
(``hold17551`` to ``hold17554``, 160 ps together) between the gates of
the next-state logic. The hold repair had inserted them while the path
still had setup slack, and the final route took the rest. The stage now
keeps hold buffers off paths with less than 40 ps of setup slack
(``repair_timing -hold -setup_margin``), a little over the 25 ps that the
route of run 19 took from revision A's worst path, and repairs setup to
its 70 ps margin again after the second hold repair. Neither revision was
routed from run 21.

2. Run 22: with the setup guard
===============================

The global-route stage of both revisions again, from the tree databases of
run 21 (``make REV=... global-route``, side by side):

.. code-block:: text

   global route                 A                     B
   slew repair, first route     243 slew, 3 cap pins; 315 buffers    294 slew, 2 cap; 334 buffers
   hold buffers, first repair   4,247                 3,874
   hold WNS before second       +12.2 ps              -6.7 ps
   slew repair, second          76 pins; 120 buffers  59 pins; 67 buffers
   hold buffers, second repair  365                   597
   setup WNS at SS              +16.0 ps              +41.6 ps
   hold WNS at SS / FF          +25.2 / +6.5 ps       +25.4 / +7.1 ps
   overflow                     0                     0
   stage time                   3,955 s               4,389 s

Both revisions end global route with setup met on the estimate, so
detailed routing may start. Hold at FF ends below the 25 ps repaired
before the final route, since the route over the legalized cells moves
it again (A: +25.0 after the second repair, +6.5 after the route).
Revision A's setup ends 22 ps lower than run 19's +38.1 ps for the hold
buffers that the 25 ps margin adds; revision B's ends 13 ps higher.

3. Run 22: revision A's detailed route, stopped
===============================================

Revision A's detailed route from the global route above (``make
REV=vxr_a route``, twelve threads) was stopped in its fourth pass, when
the session's time ran out. Violations after each pass, with run 19's
route of the earlier global route beside them:

.. code-block:: text

   after pass    run 22                      run 19
   1             15,976 (37.0 min)           -- (15.0 min)
   2              3,751                      3,697 (21.0 min)
   3              2,964 (34.1 min)           2,699 (14.9 min)
   4             stopped                       144 (9.0 min)

The router's memory peaked at 31.0 GB (28.7 GB in run 19).

This table was first written with run 19's column one pass early, which
made run 22 look as if its third pass had not converged as run 19's did.
The router writes its marker file ``route_drc.rpt-N.rpt`` after its N-th
optimization iteration, which is its pass N + 1 (run 23 showed it: the
file ``-1`` of its route held 3,506 markers, the count that the log gave
at the end of the second pass). Run 19's counts above come from those
files, as do run 22's for passes 2 and 3, which still stood in the build
folder (written at 14:20 and 14:54); run 22's log, which had given 3,373
and 2,649 for its passes 2 and 3, was overwritten by run 23 and those two
figures could not be traced. Read this way, run 22's route converged as
run 19's had up to its stop, and the hold buffers of the 25 ps margin are
not shown to have slowed it. Its pass times, 37 and 34 minutes against
15 and 15, are this machine's: run 23's route took 38 and 47.5 minutes
for its first two passes.
