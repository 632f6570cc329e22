====================================================================
17  Chain ends, hold on the final global route, routed clock slew
====================================================================

Run 27 rebuilt both revisions from their placement of run 25 with three
changes, each at the cause that run 26's sign-off of revision B showed:
the scan chains' first and last flops are taken near the mean clock
arrival (port skew), hold is repaired a second time on the global route
stage's final route (hold at FF), and the ECO stage splits clock leaves
whose pins read slow on the extracted wires (clock-pin slew at TT). The
reset synchronizer fix of record 16 is in the tree stage of this run for
the first time.

1. Causes, from run 26 of revision B
====================================

Port skew. The port-register check takes every register on a port path,
and the first and last flop of each scan chain are on the ``scan_in`` and
``scan_out`` paths. Run 26's reorder took the chain's first and last flop
from the leaf order alone, and chain 13 began on a flop of
``u_replicator.copy_clk``, a gated branch whose registers stand about
110 ps after the mean at SS. The register that sign-off named,
``record_data[63]_reg``, clocked at 477.0 ps at SS on the extracted wires
(``record_data[62]_reg`` at 476.2 ps, not a port register). The tree
stage's log of run 27 gives chain 13 of revision B 124.3 ps off the mean
at its head on the leaf order.

Clock-pin slew. ``u_ingress.stage5_handle[20]_reg`` and ``[25]_reg`` sit
at x = 184 um, and the tree put them on the leaf
``clknet_3_6__leaf_u_ingress.stage5_clk``, whose buffer and eight other
registers sit at x = 220 to 234 um (the same at the tree stage and after
the route). On the extracted wires their clock pins read 89.4 ps at SS;
the tree stage's split, at 45 ps on the placement estimate, had not seen
them. Sign-off read 85.2 ps at TT. Five more register pins read 55 to
60 ps at SS on the extracted wires.

Hold at FF. The global route stage repaired hold to +10 ps on its first
route. After legalization it routes the whole block again, and that
route moved the clock wires too: its estimate read -14.9 ps at FF at
``u_queue.entry[3306]_reg/D``, whose capture clock stood at 334.1 ps
against its launch's 246.4 ps, 88 ps apart, 27 endpoints under zero. A
session that routed run 26's global-route database once more read
-39.5 ps at the same endpoint, so the late branch's arrival moves by tens
of picoseconds from one global route to the next. The detailed route took
another 9.7 ps (-24.6 ps at FF in sign-off).

2. Changes
==========

- ``flow/lib/scan_order.tcl``: among the first and the last 64 flops of
  each chain's new order, the one whose clock is nearest the mean arrival
  (the larger offset of SS and FF) becomes the chain's head and its tail;
  the tail is never a synchronizer's first stage, and the stage stops if
  one is left there. The log gives each chain's offsets before and after.
- ``flow/lib/global_route.tcl``: after the final route and its overflow
  check, hold is repaired again on that route's estimate, to 15 ps, with
  the same 40 ps setup guard; the cells already placed are locked, only
  the new buffers are legalized, and only their nets are routed again
  (incremental route). The stage stops if that route leaves overflow.
- ``flow/lib/eco.tcl``: leaves with a register clock pin over 55 ps at SS
  on the extracted wires are split: the slow pins, and the pins nearer to
  them than to the driver, go to a copy of the driver at the slow pins'
  centre, and a register on a trunk net goes to the nearest leaf of its
  gate. The nets so changed are routed again with the ECO's other nets.
  Hold in the ECO is repaired to 3 ps instead of 10 ps, since the
  flow's extracted figures stood within 0.3 ps of sign-off's in run 26.
  The ECO stage's stamp now names ``flow/lib/clock_eco.tcl``, whose
  helpers it uses.

A session with the ECO stage's procedures up to its route, on run 26's
routed database of revision B, read 7 register clock pins over 55 ps,
split the two leaves named above (2 of 10 and 4 of 6 pins moved), and
planned 33 slew buffers, 120 hold buffers and 311 nets to route again.

3. Run 27: tree and global route
================================

Both revisions from their placement of run 25 (``make REV=... global-route``,
six threads each, side by side). The tree stage's figures after its repair
are those of run 26 to the tenth of a picosecond on both revisions (A
setup +16.4 ps, hold +4.4 ps at FF; B +9.4 ps, -1.1 ps). The chain ends,
from the tree stage's log (offset from the mean clock, the larger of SS
and FF, on the placement estimate before the post-tree repair):

.. code-block:: text

                              leaf order (run 26 rule)     run 27
   A, worst head or tail      31.9 ps (chain 7, tail)      20.6 ps (chain 13, head)
   B, worst head or tail      124.3 ps (chain 13, head)    9.7 ps (chain 12, head)

.. code-block:: text

                                        A run 26    A run 27    B run 26    B run 27
   tree: hold buffers                   2,355       2,374       2,470       2,486
   global route, first hold repair
     endpoints under 10 ps              --          537         233         197
     hold buffers                       546         575         46          1
   global route, second repair (15 ps)
     endpoints under 15 ps              --          756         --          600
     worst before it, FF                --          -3.1 ps     --          -6.0 ps
     hold buffers                       --          638         --          598
   global route: setup WNS, SS          +39.5 ps    +20.5 ps    +20.3 ps    +36.1 ps
   global route: hold WNS, SS           +11.8 ps    +21.7 ps    +6.4 ps     +20.3 ps
   global route: hold WNS, FF           -1.8 ps     +14.5 ps    -14.9 ps    +14.9 ps
   global route: overflow               0           0           0           0
   design area                          40,765 um2  40,820 um2  40,760 um2  40,803 um2
   standard cells, no taps (a)          47,847      48,556      47,843      48,446
   global route stage                   939 s       951 s       932 s       952 s

(a) ``scripts/cell_count.tcl`` on the global route database.

The first repair's endpoint count is the resizer's (RSZ-0046), to the
flow's 10 ps. The incremental route after the second repair left no
overflow on either revision. The first try at this run's tree stage was
stopped after a few minutes to take in the chain-end change, and the
first try at its global route stage was stopped to take in the second
hold repair; neither wrote a database.

4. Run 27: detailed routes
==========================

``make REV=... route`` at twelve threads, one revision at a time:

.. code-block:: text

                                        A                        B
   wall time, peak memory               5,914 s, 29.2 GB         5,702 s, 30.9 GB
   violations by pass                   21,105 / 4,166 / 3,188 / 21,635 / 4,311 / 3,504 /
                                        132 / 8 / 3 / 0          176 / 9 / 8 / 8 / 0
   flow extraction: setup WNS, SS       -13.4 ps (TNS -27.1)     -5.9 ps (TNS -9.1)
   flow extraction: hold WNS, SS        +0.8 ps                  +3.6 ps
   flow extraction: hold WNS, FF        +2.7 ps                  -4.7 ps (TNS -10.4)

Hold now comes through the detailed route within 5 ps of zero on both
revisions (run 26 of B: -24.6 ps at FF). Setup lost 34 ps (A) and 42 ps
(B) between the global route's estimate and the extracted wires; B's worst
path is ``u_way0.config_slot_reg`` to ``u_way0.u_bank1.u_macro/wd_in[255]``,
through an AND3x1 and an AO21x1 whose outputs read 230 and 197 ps of slew
at SS.

5. Run 27: sign-off of both routes without the ECO stage
========================================================

Each route went to fill and GDS without the ECO stage (``make REV=...
NO_ECO=1 final feeds``) and through the whole sign-off run, without
``--record``, at three jobs beside the other revision's route or ECO
(``signoff run signoff/REV.toml -j 3``). Revision B: SIGNOFF FAIL,
4,187 s, 10.1 GB at its peak. Revision A's run was stopped by the memory
watch (``oom_guard``, outside the repository) 41 minutes in, when B's ECO
route left 322 MB free: its timing, clock, IR and gate-level checks had
ended, and its routing, DRC, mutant, goal and record checks had not, so
it gave no verdict.

.. code-block:: text

   class            B run 26 (a)                B run 27                    A run 24 (a)                A run 27
   setup, SS        -5.8 ps (1)                 -5.9 ps (2)                 +8.8 ps                     -13.4 ps (3)
   shift            met                         met                         met                         met
   hold, SS         -7.5 ps (2)                 +3.6 ps                     -3.9 ps (1)                 met
   hold, TT         -13.0 ps (19)               +0.5 ps                     met                         met
   hold, FF         -24.6 ps (77)               -4.7 ps (4)                 -11.0 ps (26)               met
   slew, SS         12 pins, 0.394 ns           16 pins, 0.382 ns           15 pins, 0.395 ns           10 pins, 0.365 ns
   capacitance      met                         met                         met                         1 pin, 23.4 fF at FF
   port skew        112.0 ps at SS (1 reg.)     pass                        pass                        pass
   clock slew, TT   85.2 ps (2 pins)            pass, 43.1 ps               pass, 47.5 ps               pass
   routing, DRC     pass                        pass                        pass                        not run

(a) With ``--record``; run 27's sign-offs were run without it, so
runs/signoff.csv still holds run 24 (A) and run 26 (B).

Revision B's clocks check failed only on its pending row, which no
longer had anything to hold: port skew and clock-pin slew passed at every
corner without the ECO stage's new leaf split, which found no register
clock pin over 55 ps on run 27's extracted wires. The row is removed.
Revision B's FF hold misses are on one input port path (``desc_data[19]``
to ``config_wdata[19]_reg/D``); the late queue branch no longer shows.
Revision A's only setup misses are the clock-gate enables of
``u_queue.gen_entry[3]`` from ``u_replicator.current[275]_reg``, the path
group that issue 8 names; its hold is met at every corner.

The project's floorplan check and scan shift simulation on each run-27
final database without the ECO (``make REV=... NO_ECO=1
check-floorplan-final scan-sim``) passed on both revisions: 16 chains of
626 and 627 flops holding all 10,019 scan flops with no fault (so no
chain ends on the reset synchronizer's first stage), and 827 shifts
through every chain with no mismatch. Their bad cases, the Vt mix, the
spare-cell listing, the hand-off views and the pin comparison were not
run on run 27.

6. Run 27: revision B's ECO, stopped
====================================

``make REV=vxr_b eco`` read on the routed SPEF: setup -5.9 ps, hold
-4.7 ps, 16 slew pins and no register clock pin over 55 ps. It inserted 35
slew buffers and resized 7 cells (``repair_design``), resized one cell for
setup, inserted 9 hold buffers (9 endpoints under 3 ps) and stripped the
wires of 97 nets. Its route (twelve threads, 31 GB at its peak, as much as
a first route) went as follows:

.. code-block:: text

   attempt  stop or pass                                   violations
   1        pin access over all 162,646 cell pins,         --
            none without an access point (3 min)
            pass 0 (19 min, over the whole block)          1,489
            pass 1 (13 min)                                320
            DRT-1231 at u_queue.entry[2597]_reg/D in       --
            pass 2, 56 min after the stage began; wires
            of net10988 removed
   2        pass 0 (20 min), starting from attempt 1's     1,796
            wires
            stopped by hand in pass 1, 73 minutes after
            the stage began; the database was not written

The router found an access point for every pin at its start, so the stop
comes later, when a pass rips up a net that the ECO did not touch (here a
D pin, in runs 23 and 25 SE pins). Each attempt starts over the whole
block, so a stop costs about 20 minutes more than the route it stops,
and the second attempt's first pass ended with more violations than the
first attempt's.

7. What follows
===============

- Revision A's and B's ECO on run 27's routes. The misses are few (A: 3
  setup endpoints, 10 slew pins, 1 capacitance pin; B: 2 setup, 4 hold,
  16 slew), so the ECO is small, but its route costs a full pass over the
  block and may stop on DRT-1231 again.
- The slew and setup misses arise after the global route stage's last
  repair of them: the second hold repair (598 and 638 buffers) loads nets
  that ``repair_design`` and the setup repair saw before it. Repairing
  slew, capacitance and setup again after the second hold repair, before
  the incremental route, is the next change to the global route stage.
- The setup lost between global and detailed route (34 and 42 ps here)
  is still not calibrated.
