==========================================================================
27  Slew on the extracted wires and wires over changed cells (runs 52, 53)
==========================================================================

Run 51 left revision B with two sign-off misses: 9 pins over the 0.32 ns
slew limit at SS and one M2 corner-spacing marker (record 26). This
record gives their causes, the two changes to the ECO stage that mend
them (commits ea2d3f4 and 74c0b4c), the trial that showed the first form
of the second change to be too wide (run 52), and the ECO, final
databases and sign-off of both revisions with the mend (run 53). The RTL,
the netlist and every stage before the ECO are those of run 51.

1. Slew on the extracted wires
==============================

The ECO reads the routed SPEF and runs ``repair_design`` inside an
incremental global route. ``repair_design`` judges each net on its own
estimate of the wire, and with no estimate set it warns EST-0027 and
uses wire-load models. On B's routed database of run 51 the SPEF read
67 pins over the limit (145 over 288 ps, the limit less 10%).
``repair_design`` resized 19 cells and inserted 38 buffers, and the ECO's
own extraction still read 9 pins over. All 9 had been over before the
ECO, and each stands at the end of 60 to 117 um of wire:

================================  =======  ======================  ========  ==========
Pin (run 51, after the ECO)       Fanout   Driver                  Distance  Slew, SS
================================  =======  ======================  ========  ==========
``_45771_/B``                     1        ``OA222x2`` (SLVT)      99 um     431.8 ps
``context_read_row[61]_reg/D``    1        ``AO21x2``              75 um     371.3 ps
``_45687_/A1``                    1        ``INVx2``               43 um     365.3 ps
``_45443_/C``                     1        ``OA222x2``             65 um     353.0 ps
``_34015_/A1``                    3        ``SDFHx2``              70 um     343.7 ps
``_48631_/A``                     3        ``SDFHx2``              57 um     342.5 ps
``wire2411/A``                    1        ``BUFx16f``             117 um    341.2 ps
``_45543_/C``                     1        ``OA222x2``             75 um     339.3 ps
``_45510_/C``                     1        ``OA222x2``             63 um     325.8 ps
================================  =======  ======================  ========  ==========

(Distance: Manhattan, driver pin to load pin, on the ECO database of run
51.) ``repair_design`` had sized up the drivers of ``_45687_/A1`` (515.7
to 365.3 ps) and ``_34015_/A1`` (462.3 to 343.7 ps), which a wire of that
length does not cure: ``wire2411/A`` reads 341 ps behind a ``BUFx16f``.

Commit ea2d3f4 adds a repair from the extraction ahead of
``repair_design``: a net whose worst load pin reads over the limit less
10% (288 ps) at either corner, and whose farthest load is 20 um or more
from its driver, gets a ``BUFx6f_ASAP7_75t_R`` halfway between the driver
and the centre of its far loads (those at half the farthest distance or
more), moved along that line towards the driver if the point falls on a
macro or within 2 um of one; the buffer drives the far loads. Nets
nearer than 20 um, and nets on a port, are left to ``repair_design``,
which runs after it as before. The ECO's report gives the count of such
buffers and, as before, the pins over the limit on its own extraction.

In run 53 this placed 62 buffers on B and 21 on A. Every net over the
threshold had a load 20 um or more away; 40 of B's and 20 of A's have a
single load at 60 to 117 um, most behind an ``INVx1`` or an ``OA222x2``
in the columns at x = 130 to 142 um and x = 215 to 222 um.
``repair_design`` then resized 16 cells and inserted 3 buffers on B (4
and 5 on A). The ECO's extraction read 0 pins over the limit on both
revisions (9 on B in run 51).

2. Wires over changed cells
===========================

The ECO routes only its changed nets, in a session where every other
routed net is held as special wiring, and the router checks the held
wires against its new wires, not against the cells. In run 51,
``context_read_row[46]_reg`` on B grew from ``SDFHx1`` to ``SDFHx2`` and
moved 54 nm west under the held M2 wire of ``_04972_``, a net that it
neither drives nor reads; its own nets were routed again, ``_04972_``
was not, and sign-off's routing check found the corner spacing at
(139.707, 147.627) um. A check of that database with the router's DRC
over a 5 x 5 um window around the cell found the same marker, and no
other.

Commit ea2d3f4 routed again, with the changed nets, every net with an M1
or M2 wire, or a via from M1 or M2, within 50 nm of a new, resized or
moved cell. Run 52 tried it:

- On B it selected 422 nets over 109 changed cells beside the 211 nets
  that the ECO had changed. The held route ended clean in its first
  round (947 s, against 1,505 s and 502 s in two rounds in run 51), and
  the ECO's extraction read +14.4 ps setup at SS, +3.2 ps hold at FF and
  0 pins over the slew limit.
- On A it selected 79 nets over 43 changed cells, none of which has a
  shape on M2, and 5 of the 79 were clock nets. One of them,
  ``clknet_2_0__leaf_u_queue.gen_entry[10].entry_clk``, is on the clock
  path of ``u_queue.entry[1542]_reg``, which was then clocked 13.5 ps
  later than in run 51 (317.2 against 303.7 ps at FF) with the same data
  path, and hold read -10.2 ps at FF (TNS -129.8 ps). The worst setup
  path, into ``u_replicator.current[158]_reg``, read -4.8 ps at SS
  (+0.4 ps in runs 51 and 53): 7.0 ps more at ``fanout2759``, though
  none of the nets on that path was among the 79. Its cause was not
  traced further. (The selection was counted again on run 53's database
  of A, whose ECO changed the same 43 cells.)

Run 52 was stopped after A's ECO and final database; B's final database
and neither sign-off were made.

Signal wires here start on M2, and a held net's M1 and V1 shapes stand
only on its own pins, which did not move. A new or resized cell can
therefore meet a held wire only where it has shapes on M2; in this
library those are the flops, latches, clock gates, ``FAx1``,
``NAND3x2``, ``NOR3x2``, ``XOR2x1`` and ``XNOR2x1``, not the buffers,
delay cells and inverters that the ECO adds. Commit 74c0b4c keeps only
such cells, selects the signal nets whose M2 wire, or via with an M2
end, lies within 50 nm of one, and holds the clock nets over them,
naming them in the log. On run 51's ECO database of B it selects
``_04972_``. In run 53 it selected no net on A (no changed cell with M2
shapes) and 28 signal nets on B over 5 such cells, with 4 clock nets
held: ``clknet_4_12_0_clk_regs``,
``clknet_leaf_9_u_queue.gen_entry[15].entry_clk``,
``clknet_3_2__leaf_u_queue.gen_entry[15].entry_clk`` and
``clknet_3_5_0_u_context.stored_clk``. A marker between one of them and
its cell would be left to sign-off's routing check.

3. Run 53
=========

Run 53 is the ECO and the rest of the flow of both revisions at commit
74c0b4c, on run 51's routed databases (the stamps of every earlier stage
were unchanged): ``make REV=vxr_a final feeds`` and, four minutes after
it, ``make REV=vxr_b eco``, both at 6 threads with 12 for the route
(2,360 s wall for the two), then ``make signoff`` on the same build, in
which every stage up to B's ECO was already made, so that it made B's
final database, ran sign-off on both revisions with ``--record -j 7``
and ran the project's own checks. It is not a run from a clean checkout.

The steps are given in the following table (``/usr/bin/time``, wall
time and largest process).

==================================================  =========  ========
Step (run 53)                                       Wall (s)   Peak GB
==================================================  =========  ========
A: ECO (1,033 s), final database and feed points    1,102      12.9
B: ECO, from four minutes after A's start           2,121      28.3
``make signoff``: B's final database, sign-off of   2,386      15.4
both, own checks, four-state and pin checks
A: own checks, in ``make signoff``                  697        3.9
B: final database, in ``make signoff``              47         1.6
A: sign-off, ``--record -j 7``                      1,621      15.4
B: sign-off, ``--record -j 7``, beside A's          1,243      10.2
B: sign-off again, ``--record -j 7`` (commit        1,166      10.2
856116d)
==================================================  =========  ========

``make signoff`` ended with status 2, since B's first sign-off failed,
and only on the two rows that signoff/pending carried from run 51: with
the slew limit and the M2 corner spacing both met, sign-off reports each
row that nothing fails under as a failure of its own ("nothing fails
under the pending row ...: remove the row"). Commit 856116d removes the
rows, and B's sign-off, run again on the same final database, gives
SIGNOFF PASS. Every own check passed on both revisions in ``make
signoff``, each beside its bad case, and so did the four-state reset
check and B's pins against A's.

4. Results
==========

The flow's figures are given in the following table (setup at SS, hold
at FF, on the flow's extraction).

====================================  ==================  ==================
ECO (run 53)                          A                   B
====================================  ==================  ==================
Before the ECO (run 51's route)       -5.9 / -0.3 ps      +15.8 / -1.7 ps
After the ECO                         +0.4 / +3.0 ps      +17.5 / +3.2 ps
Pins over the slew limit              13 before, 0 after  67 before, 0 after
Buffers on long wires                 21                  62
Nets rerouted (changed, over cells)   76 (76, 0)          239 (211, 28)
Held route                            2 rounds, 429 s     2 rounds, 1,409 s
                                      (6 markers) and     (15 markers) and
                                      347 s               434 s
====================================  ==================  ==================

Sign-off's figures are given in the following table (run 53,
``signoff run signoff/REV.toml --record -j 7``; B's from its second
run; excerpts in runs/vxr_a_signoff.txt and runs/vxr_b_signoff.txt).
Paths through an SRAM, IR and power rest on the SRAMs' typical-only
view and are estimates.

====================================  ========================  ========================
Figure (run 53)                       A                         B
====================================  ========================  ========================
Verdict                               SIGNOFF PASS              SIGNOFF PASS
Setup, func, SS / TT / FF             +0.4 / +194.0 / +257.9    +17.5 / +219.0 / +246.2
                                      ps                        ps
Hold, func, SS / TT / FF              +6.0 / +7.0 / +3.0 ps     +7.2 / +9.8 / +3.2 ps
Setup, shift, SS                      +819.2 ps                 +890.0 ps
``scan_en`` to ``scan_out``, SS       +1.50 ns                  +1.49 ns
Clock-pin slew, TT (limit 60 ps)      40.7 ps                   42.5 ps
Port-register skew, SS / TT / FF      24.3 / 17.1 / 15.3 ps     43.7 / 38.3 / 34.7 ps
Slew, SS (limit 0.32 ns)              0.295 ns                  0.294 ns
Capacitance (limit 23.04 fF)          19.52 fF                  15.58 fF
Router and deck markers               0, 0                      0, 0
Static IR drop, VDD / VSS             1.53% / 1.47%             2.19% / 1.67%
Power, bench workload, TT             187.0 mW                  187.3 mW
Least SRAM lead at FF, need           30.8 ps, 30.7 ps          45.9 ps, 25.1 ps
====================================  ========================  ========================

Against run 51, A's worst setup and hold at FF are unchanged (+0.4 ps,
+3.0 ps), and its worst slew rose from 0.288 to 0.295 ns. B's setup rose
from +16.6 to +17.5 ps, its hold at FF from +3.0 to +3.2 ps, and its
worst slew fell from 0.432 to 0.294 ns. B's old worst pin, ``_45771_/B``,
is now the load of ``eco_slew_13813``, a buffer that the ECO placed
halfway along the 99 um of wire from its ``OA222x2``. The least
SRAM leads at FF are those of run 51 (30.8 and 45.9 ps), and B's need
fell from 25.5 to 25.1 ps with sign-off's hold slack on its SRAM inputs
(runs/vxr_a_sram_lead.txt and runs/vxr_b_sram_lead.txt).

5. Release 1.3 (run 54)
=======================

Commit 49c1225 holds run 53's sign-off record (runs/signoff.csv). At
that commit ``signoff run signoff/REV.toml --release -j 7`` ran on both
revisions side by side, on run 53's final databases: SIGNOFF PASS on
both, with the lock check passing and the 18 recorded figures of each
revision equal to the record (A 1,661 s, 15.3 GB; B 1,438 s, 10.2 GB).
Release 1.3 is 49c1225. Its final databases were not built by one
``make signoff`` from a clean checkout (section 3).

6. Repeat of the ECO
====================

The ECO of both revisions was run a second time at commit 2a82b4d (the
ECO's inputs those of 74c0b4c) in a fresh clone, on a copy of run 53's
build with only the ECO's outputs removed: ``make REV=vxr_a eco`` and,
four minutes later, ``make REV=vxr_b eco`` (1,059 s and 2,130 s). Both
ECO databases came out equal byte for byte to run 53's, their SPEF
equal but for the ``*DATE`` line, and their reports equal but for the
route time.

7. Not done
===========

- Neither revision was laid out again from a clean checkout with the
  ECO of commit 74c0b4c, so the head's ``make signoff`` turnaround is
  not measured; of run 53 only the ECO stage was run twice and compared
  (section 6).
- The held route's first round on B took 1,409 s and left 15 markers
  for a second round; with the wider selection of run 52 it ended clean
  in one round of 947 s. Routing the signal nets near the changed cells
  shortens the route, but costs the timing that section 2 gives on A.
- Clock nets over a changed cell with M2 shapes stay held. No marker of
  that kind has been seen, and none is checked for in the flow.
- The buffers on long wires are placed on a straight line between the
  driver and its far loads; the route between them is not read.
