=========================================================================
21  ``make signoff`` from a clean checkout (run 35) and release 1.1
=========================================================================

Run 35 is one ``make signoff`` on a fresh clone of commit 4325ad2 with an
empty build folder, timed with ``/usr/bin/time -v``, at the flow's pinned
thread counts (six a stage, twelve for the detailed router) on the
machine's 15 cores and 47 GB. Nothing else heavy ran beside it. It ended
with exit status 0 in **15,967 s (4 h 26 min)**, with 31.0 GB for its
largest process (revision B's detailed route). Both revisions gave
**SIGNOFF PASS**, the project's own checks passed on both, and each own
check failed on its bad case as it must (``own checks of vxr_a: PASS``,
``own checks of vxr_b: PASS``, ``xcheck``, the pin comparison).

1. Steps and times
==================

The times come from the files ``build/signoff/time_*.txt`` that ``make
signoff`` writes, and the stage times from the make log.

==================================  ==========  ========  ==========================================
Step                                Wall (s)    Peak      Stages (s)
==================================  ==========  ========  ==========================================
B to global route, beside A         2,111       2.7 GB    synthesis 19, floorplan 19, global
                                                          placement 32, placement 377, tree 697,
                                                          global route 966
A to its final database             7,982       29.7 GB   synthesis 18, floorplan 19, global
                                                          placement 36, placement 364, tree 696,
                                                          global route 1,088, detailed route 4,580,
                                                          ECO 1,106, fill 27, GDS 32, picture and
                                                          feed points 15
A's own checks, beside B's route    881         3.9 GB    --
B's detailed route                  4,549       31.0 GB   detailed route 4,548
B to its final database             1,493       16.3 GB   ECO 1,432, fill 20, GDS 27, picture and
                                                          feed points 12
A's sign-off, beside B's            1,923       15.3 GB   ``signoff run ... --record -j 7``
B's sign-off                        1,483       10.1 GB   ``signoff run ... --record -j 7``
B's own checks, beside them         827         3.4 GB    --
whole ``make signoff``              15,967      31.0 GB   with the cross check and the pin comparison
==================================  ==========  ========  ==========================================

The estimate from stage times was 5.6 hours (record 20, section 6). The
run took 4.4 hours: the detailed routes ended with no marker after six
passes (A) and seven (B) in about 4,560 s each (runs 25 to 27 and 34:
5,300 to 5,900 s), the ECO stages' held
routes were shorter (A 812 s, B 1,111 s, against 1,338 s and 1,378 s in
run 32), and the two sign-off runs took 1,923 s and 1,483 s against 2,376 s
and 1,981 s in run 33.

The ECO stages: on revision A the repair changed 63 nets, the held route's
first round routed 69 and left one marker (464 s), and the second round,
with the named held net ``_08490_`` freed, routed 70 clean (346 s). On
revision B the repair changed 80 nets, the first round left six markers
(840 s), and the second round routed 86 clean (269 s). Neither fell back
to the route of the whole block.

2. Why these layouts differ from those of run 33
================================================

Both revisions' netlists and every database up to placement came out equal
byte for byte to those of runs 27 and 32. After the tree, revision A's
database differs in one instance only: ``record_data[410]_reg`` is MX in
run 27 and R180 in run 35, at the same place (a listing of every instance's
name, place, orientation and master, made from both databases). The tree
stage's logs differ in one line besides times: the mirroring step after
the tree's legalization (``optimize_mirroring``, DPL-0020) mirrored 16,778
instances in run 27 and 16,779 in run 35 (revision B: 16,908 and 16,910).
The mirroring step after the tree is therefore what does not repeat; the
step after placement did (equal databases). OpenROAD's pull request "dpl:
make optimize_mirroring deterministic" (The-OpenROAD-Project/OpenROAD)
treats the same step as not deterministic; whether the installed build
(26Q2) holds that change was not checked. Run 34's difference on revision
B (four flops turned after the tree) has the same signature, but its logs
are no longer at hand, so that is not shown for run 34.

From that one flop on, each later stage makes its own choices: revision
A's global route read the same setup (+20.5 ps) and hold (+14.5 ps at FF)
as run 27, its detailed route -13.6 ps against -13.4 ps before the ECO.
Revision B's global route read +30.6 ps (run 27: +36.1 ps, run 34:
+42.7 ps). So a ``make signoff`` from a clean checkout builds layouts close
to, but not equal to, the last ones, and signs them off anew, as this run
did. A fix (the tree's mirroring made repeatable, or left out and judged
by its wire length) is not made.

3. Sign-off figures before and after
====================================

Before: run 33 (databases of run 27's routes and the ECO of run 32).
After: run 35. Both on sign-off's own extraction; figures on paths
through the SRAMs, IR and power rest on the SRAMs' typical-only view and
are estimates.

==================  ============================  ============================
Revision A          run 33                        run 35
==================  ============================  ============================
setup SS            +9.9 ps                       +5.5 ps
hold SS, TT, FF     +4.0, +6.4, +4.5 ps           +2.0, +6.0, +4.6 ps
shift SS            +726.7 ps                     +726.6 ps
``scan_en`` out     +1.50 ns                      +1.50 ns
slew, worst         0.300 ns                      0.286 ns
capacitance         17.08 fF                      16.58 fF
clock-pin slew      47.9 ps                       48.5 ps
port skew           36.4 ps                       35.5 ps
IR drop, power      1.53%, 187.0 mW               1.53%, 187.0 mW
routing, DRC, LVS   clean                         clean
SRAM lead at FF     42.6 ps                       43.8 ps
SLVT share          1.72%                         1.72%
spare cells         544 (1.12%)                   544 (1.12%)
verdict             SIGNOFF PASS                  SIGNOFF PASS
==================  ============================  ============================

==================  ============================  ============================
Revision B          run 33                        run 35
==================  ============================  ============================
setup SS            +16.0 ps                      +5.0 ps
hold SS, TT, FF     +4.4, +7.8, +3.1 ps           +8.3, +6.5, +2.7 ps
shift SS            +800.9 ps                     +807.3 ps
``scan_en`` out     +1.50 ns                      +1.50 ns
slew, worst         0.284 ns                      0.297 ns
capacitance         18.64 fF                      19.09 fF
clock-pin slew      43.0 ps                       45.5 ps
port skew           33.3 ps                       31.1 ps
IR drop, power      2.19%, 187.0 mW               2.19%, 187.0 mW
routing, DRC, LVS   clean                         clean
SRAM lead at FF     52.0 ps                       46.2 ps
SLVT share          1.60%                         1.35%
spare cells         516 (1.06%)                   516 (1.07%)
verdict             SIGNOFF PASS                  SIGNOFF PASS
==================  ============================  ============================

The worst setup paths: on A from ``u_queue.read_pointer[2]_reg`` to
``u_replicator.current[244]_reg``, on B from
``u_replicator.current[274]_reg`` to the enable of the clock gate of queue
entry 15. The worst hold at FF: on A ``desc_data[55]`` to
``config_wdata[55]_reg``, on B ``count[5]_reg`` to
``u_queue.entry[2938]_reg``. The flow's own extraction after the ECO read
setup +5.5 ps (A) and +5.0 ps (B), hold +4.6 ps and +2.7 ps at FF
(runs/vxr_a_eco.txt, runs/vxr_b_eco.txt), equal to sign-off's at SS and
FF.

4. What the run did not show
============================

- The lock check was not applicable in the clean clone: it compares the
  limits with a locked copy that is not beside a clone. It was run on its
  own in the working tree at the same commit's limits (run 36,
  ``signoff run signoff/REV.toml --only lock``) and passed on both
  revisions.
- Setup margin is thinner than in run 33 (B +5.0 ps against +16.0 ps),
  from the different layout, not from a change of the flow.
- The SRAM clock lead at FF is below the design plan's 50 ps on both
  revisions now (A 43.8 ps, B 46.2 ps; ``make clock-figures``); sign-off
  does not judge it.

5. Run 37: release 1.1
======================

Commit e0e452f records run 35 and changes no flow file against 4325ad2.
At it, with the build folder of run 35, ``signoff run signoff/REV.toml
--release -j 7`` on both revisions side by side gave **SIGNOFF PASS** on
both: 29 checks passed each, the lock check and the comparison with
runs/signoff.csv (18 of 18 figures) among them; frozen, antenna, rebuilt,
levels and faults not applicable. Revision A took 1,747 s at 15.1 GB,
B 1,370 s at 10.1 GB. The working tree held one uncommitted edit to the
introduction of doc/integration.rst during the run. Release 1.1 is commit
e0e452f.
