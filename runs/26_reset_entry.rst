========================================================================
26  Reset entry on the input link, new layout of both revisions (run 51)
========================================================================

Release 1.2 took a descriptor in the first cycle of the synchronized
reset and lost it, its assertions fired in scan shift, and CI held only
revision A to the floorplan targets. This record gives the repair of the
three, the new layout of both revisions from the changed RTL (run 51),
the change to the global-route stage that revision B's layout needed,
and the two misses that keep revision B from sign-off.

1. ``desc_ready`` in the first cycle of reset
=============================================

``desc_ready`` was a register that the synchronous reset clears. In the
first cycle in which the synchronized reset is 1 it still held the value
that it took at that edge, computed before the reset, so a descriptor
offered then was transferred inside the reset and never executed. At
power-up the register is unknown in that cycle. ``hdr_valid`` already
had the gate that covers this cycle.

Commit 923d4a0 gates the ready register with the synchronized reset
(``desc_ready = desc_ready_q & ~rst`` in ``rtl/ingress.sv``), as
``hdr_valid`` is gated. Both terms are registers (the ready register and
the synchronizer's second stage), so the port still has no path from an
input, and the synchronizer's first stage drives nothing else. No other
output must be held at 0 by the reset: ``hdr_data`` and ``scan_out`` are
not, and ``hdr_valid`` was gated already.

Sign-off counts 33,243 synthesized cells (33,279 in release 1.2); ``desc_ready`` is
now a NOR2 of the register's inverted output and the reset. The input
link has 195 port registers in place of 194, the synchronizer's second
stage being the new one.

The bench's reset check now requires ``desc_ready`` and ``hdr_valid`` at
0 from the cycle after the synchronizer's second stage takes the reset,
one cycle earlier than before, and the ``reset`` run offers a context
write in that cycle, holds it through the reset and reads the row back
after the clear. On the RTL of release 1.2 it fails:

.. code-block:: text

   BENCH FAIL: hdr_valid 0 desc_ready 1 while reset is asserted, in the cycle after edge 2 of the reset

The four-state check (``make xcheck``) watches the control outputs from
the second edge on, and on the same RTL reports ``cycle 2  desc_ready x``
and ``FAIL xcheck: unknown values after reset``. Both pass on the new
RTL.

2. Assertions in scan shift
===========================

The clock gates take ``scan_en`` as their test enable, so every register
loads in shift and the state is arbitrary until the next reset. The
design's assertions were disabled by the reset alone, and
``u_egress.held_word_stable`` fired within two cycles of the start of a
shift. Commit 923d4a0 turns every assertion off in reset, in shift and
from a shift until the next synchronized reset, through
``rtl/check_enable.sv``. Only the assertions read it, so synthesis
removes it; the synthesized netlist has no cell of it.

The bench's new ``scan`` run holds a word at the stalled output, shifts
for 100 cycles with ``hdr_ready`` at 1 every third cycle, pulses the
reset and sends 300 checked descriptors, then shifts again with floods
in flight. On the RTL of release 1.2 it stops on
``Assertion failed in vxr_tb.dut.u_egress.held_word_stable``; on the new
RTL it passes at depths 4, 8 and 16, and in sign-off's gate-level
simulation (section 5).

3. Revision B's floorplan in CI
===============================

``make ci`` now runs the floorplan check on revision B's floorplan
database (``check-floorplan-early``): starting utilization, keep-out
size and contents, pin sides, B's west and east pins and its macros
against A's, macro orientation and status, and the layer settings. The
parts that need placed cells, stitched chains or signal wires print
N/A by name. Its bad case, a copy with the keep-out taken from B's own
height and ``desc_data[100]`` moved 0.48 um north, must fail on exactly
those two:

.. code-block:: text

   FAIL keep-out size: 85.320 x 44.550 um, expected 85.320 x 52.650
   FAIL pins against A: 1 of 743 moved, A has 743 {desc_data[100]}
   the check rejected the keep-out and the moved west pin, as it must

The flow check (``flow/lib/ci_check.tcl``) now checks shift mode for
unconstrained endpoints as well. The shift constraints leave ``scan_en``
free, so the gates pass ``scan_clk``; shift mode reports 0 open
endpoints, and a copy of the shift constraints without their output
delays gave 475. The bad case of A's floorplan check now also requires
the failure to name the moved macro's pair.

4. Run 51: the layout of both revisions
=======================================

Run 51 started as ``make signoff`` on a fresh clone of commit 923d4a0
with an empty build folder. Revision A ran to its final database. Its
figures at each stage are close to release 1.2's (section 6).

Revision B's global route, beside A's detailed route, ended at
-42.3 ps at SS (+18.7 ps in run 49), with 674 endpoints repaired by the
stage's first setup repair. A second global route of the same database
read -69.4 ps on ``u_replicator.u_list1.u_macro/wd_in[40]``: from
``u_replicator.current[40]_reg`` the path goes east to an inverter at
x 283 um that also feeds the east half, and back west to the macro at
x 76 um, with 330 ps on one long wire. The stage repairs setup once,
before its final route; the final route moved such wires and nothing
repaired them again.

Commit f4c8a12 repairs setup a second time on the final route, to the
same 70 ps margin, when the final route reads below zero at SS, and
leaves the cells in place otherwise. Resized cells are left free for
the legalization. On revision B the final route read -42.3 ps, and the
repair gave:

.. code-block:: text

   Setup on the final route: -42.3 ps at SS, repaired again
   [INFO RSZ-0094] Found 190 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 65 buffers, 2 to split loads.
   [INFO RSZ-0051] Resized 170 instances: 48 up, 0 up match, 0 down, 122 VT

and the stage ended at +39.8 ps at SS and +13.9 ps hold at FF, with no
overflow. Revision A's final route read +19.4 ps, so A keeps its cells:
its global route, made again with commit f4c8a12, is byte for byte the
database of 923d4a0.

Run 51's orchestrating make (the ``signoff`` recipe) was stopped by
mistake at 5,233 s, when a ``pkill`` meant for B's global route matched
the recipe's own command line. Revision A's make, a child of its own,
ran on to its final database. The clone was then moved to commit f4c8a12
and the rest of the recipe ran by hand with the same make targets and
commands in the same order, except that A's sign-off ran beside B's ECO
and final stage rather than after it, to save time. A's global route was
made again at f4c8a12 beside A's detailed route, to keep its stamp, and
its database and report came out equal byte for byte. So run 51 is not
one timed ``make signoff``; its steps are given in the following table
(``/usr/bin/time``, wall time and largest process).

==================================================  =========  ========
Step (run 51)                                       Wall (s)   Peak GB
==================================================  =========  ========
A: synthesis to final database and feed points      8,570      30.4
B: placement to global route, beside A (923d4a0)    4,477      2.7
B: global route again (f4c8a12), beside A's route   3,339      2.7
A: global route again (f4c8a12), beside A's route   1,351      2.7
A: own checks, beside B's detailed route            888        3.9
B: detailed route                                   3,908      31.6
B: ECO and final database, beside A's sign-off      2,333      25.1
A: sign-off, ``--record -j 7``                      1,906      15.2
B: sign-off, ``--record -j 7``                      1,358      11.7
B: own checks, beside B's sign-off                  752        3.5
==================================================  =========  ========

Revision A's stages took 18 s (floorplan), 32 s (global placement), 342 s
(placement), 558 s (tree), 1,449 s (global route), 5,117 s (detailed
route) and 956 s (ECO), with B's stages and the second global routes
beside them. Revision B's took 342 s, 603 s, 3,337 s (the second global
route), 3,900 s and 2,283 s for placement to ECO.

5. Results
==========

The flow's figures are given in the following table (setup at SS, hold
at FF; the tree on placement parasitics after its repair, global route on
its estimate, route and ECO on the flow's extraction).

====================================  ==================  ==================
Stage (run 51)                        A                   B
====================================  ==================  ==================
Tree, after repair                    +5.7 / +2.2 ps      +13.2 / +0.3 ps
Hold buffers at the tree              1,876               2,373
Global route, overflow 0              +19.4 / +14.2 ps    +39.8 / +13.9 ps
Detailed route, no marker             -5.9 / -0.3 ps      +15.8 / -1.7 ps
ECO                                   +0.4 / +3.0 ps      +16.6 / +3.0 ps
ECO: nets rerouted, held route        75, 2 rounds        172, 2 rounds
                                      (6, 0 markers)      (14, 0 markers)
ECO: pins over the slew limit         13 before, 0 after  67 before, 9 after
Widest port register after the ECO    24.4 ps (SS)        28.7 ps (SS)
====================================  ==================  ==================

Sign-off's figures are given in the following table (run 51,
``signoff run signoff/REV.toml --record -j 7``; excerpts in
runs/vxr_a_signoff.txt and runs/vxr_b_signoff.txt). Paths through an
SRAM, IR and power rest on the SRAMs' typical-only view and are
estimates.

====================================  ========================  ========================
Figure (run 51)                       A                         B
====================================  ========================  ========================
Verdict                               SIGNOFF PASS              SIGNOFF FAIL (slew,
                                                                routing)
Setup, func, SS / TT / FF             +0.4 / +187.1 / +235.8    +16.6 / +192.0 / +238.0
                                      ps                        ps
Hold, func, SS / TT / FF              +4.7 / +6.8 / +3.0 ps     +6.6 / +10.0 / +3.0 ps
Setup, shift, SS                      +819.2 ps                 +880.1 ps
``scan_en`` to ``scan_out``, SS       +1.50 ns                  +1.49 ns
Clock-pin slew, TT (limit 60 ps)      40.7 ps                   44.0 ps
Port-register skew, SS / TT / FF      24.4 / 17.2 / 15.3 ps     44.4 / 38.9 / 35.2 ps
Slew, SS (limit 0.32 ns)              0.288 ns                  0.432 ns, 9 pins over
Capacitance (limit 23.04 fF)          19.52 fF                  15.58 fF
Static IR drop, VDD / VSS             1.53% / 1.47%             2.19% / 1.67%
Power, bench workload, TT             187.0 mW                  187.3 mW
Router and deck markers               0, 0                      1, 0
====================================  ========================  ========================

Revision B's slew misses are on logic nets that the ECO did not reroute:
the worst, ``_45771_/B``, is the only load of ``_23755_``, driven by an
``OA222x2`` in SLVT. The routing marker is an M2 corner spacing between
the net ``_04972_`` and the cell ``context_read_row[46]_reg`` at
(139.707, 147.627) um, which the router's own report and the ECO's held
route did not show. Both stand in signoff/pending. Sign-off's gate-level
simulation ran the new bench on both netlists of both revisions (22 of
22 items each), and the project's own checks passed on both revisions:
floorplan, scan shift (16 chains), Vt mix, spare cells, views, clock
figures, the tree's port budget, the four-state reset check, and B's
pins against A's (708 west and east pins, 0 moved), each beside its bad
case.

6. Release 1.2 against the head
===============================

The figures of the two layouts are given in the following table. Release
1.2's are those of run 49 (record 25).

====================================  ==============  ==============  ==============  ==============
Figure                                A, 1.2          A, head         B, 1.2          B, head
====================================  ==============  ==============  ==============  ==============
Verdict                               PASS            PASS            PASS            FAIL
Setup, func, SS                       +12.7 ps        +0.4 ps         +1.2 ps         +16.6 ps
Hold, func, FF                        +1.2 ps         +3.0 ps         +4.6 ps         +3.0 ps
Port-register skew, SS                26.8 ps         24.4 ps         45.2 ps         44.4 ps
Clock-pin slew, TT                    46.2 ps         40.7 ps         39.8 ps         44.0 ps
Slew, SS                              0.293 ns        0.288 ns        0.288 ns        0.432 ns
Global route, setup SS                +20.1 ps        +19.4 ps        +18.7 ps        +39.8 ps
Detailed route, setup SS              -12.2 ps        -5.9 ps         -15.4 ps        +15.8 ps
Synthesized cells                     33,279          33,243          (A's)           (A's)
Power, TT                             186.9 mW        187.0 mW        187.1 mW        187.3 mW
====================================  ==============  ==============  ==============  ==============

7. Not done
===========

- Revision B is not signed off (section 5). The ECO's ``repair_design``
  runs inside ``global_route -start_incremental`` with no parasitics
  estimate, so it warns EST-0027 and judges nets on wire-load models. In
  run 51 it reported every one of B's 62 slew misses repaired (19 cells
  resized, 38 buffers), and the ECO's own extraction still read 9. The
  ECO script was run once more, in a scratch copy, on B's ECO database
  and its SPEF: it found 20 misses within its 10% margin and reported
  them repaired with no cell added or resized, then its held route of no
  net failed and it fell back to a route of the whole block, which was
  stopped. In two more sessions on the same database and SPEF,
  ``repair_design`` outside the incremental route also warned EST-0027
  and changed nothing (9 pins over before and after), and with
  ``estimate_parasitics -placement`` the database read 2 pins over
  against the extraction's 9, so these nets' routed wires are longer
  than their placement estimate. The repair must judge the routed wires
  (for example a buffer on each net over the limit, placed from the
  extraction), and the stage must check slew on its new extraction
  before it ends. Neither was done.
- The M2 corner-spacing marker on B was not looked into.
- No release run (``--release``) was made, since B does not pass.
- Run 51 was not one timed ``make signoff`` (section 4).
- The layouts were not compared with a second run of the same commit.
- Setup still falls by 24 to 25 ps between global and detailed route,
  against the aim of 10 ps.
