=========================================================================
22  Repeatable tree stage: the mirroring step left out (runs 38 to 40)
=========================================================================

Record 21 found that a clean ``make signoff`` did not repeat the signed-off
layout: the mirroring step after the tree's legalization
(``optimize_mirroring``, DPL-0020) flipped 16,778 instances of revision A
in one run and 16,779 in another, from equal databases, and every later
stage followed from that one flop. The step is left out after the tree and
after placement, where it had repeated but is the same command. It gained
0.6% of half-perimeter wire length a stage (revision A of run 35:
668,372 um to 664,517 um after placement, 757,836 um to 752,963 um after
the tree).

1. Repeat of placement and the tree
===================================

Commit 699d713 makes the change. Run 38 is ``make signoff`` at that commit
in a build folder that held only the stages before placement, copied from
run 35 (synthesis, floorplan and global placement, whose stamps did not
change). Beside it, a second clone of the same commit with the same copied
stages ran ``make REV=vxr_a cts`` and ``make REV=vxr_b cts`` at the same
six threads. Both revisions' placement and tree databases of the two came
out equal byte for byte (``cmp`` on ``3_place.odb`` and ``4_cts.odb``).
This is one repeat of each stage. The stages after the tree (global route,
detailed route) had repeated from equal inputs before (run 34, revision A
to its detailed route); the ECO stage's repeat from a clean checkout is
not shown.

2. Run 38 against run 35
========================

Run 38 went on through both revisions' global and detailed routes and
revision A's ECO, final stage and own checks. The stage figures are given
in the following table, against those of run 35 (flow's own timing; setup
at SS, hold at FF).

==============================  ==================  ==================  ==================  ==================
Figure                          A, run 35           A, run 38           B, run 35           B, run 38
==============================  ==================  ==================  ==================  ==================
Placement, setup and hold       +19.7, +10.0 ps     +19.2, +10.0 ps     +21.7, +9.5 ps      +20.5, +9.9 ps
Tree, hold buffers              2,374               2,483               2,486               2,818
Global route, setup, hold       +20.5, +14.5 ps     +23.2, +14.8 ps     +30.6, +15.0 ps     +38.6, +14.6 ps
Global route wire length        937,625 um          937,589 um          945,585 um          950,355 um
Detailed route time             4,577 s             4,448 s             4,544 s             5,416 s
Detailed route, setup, hold     -13.6, +2.3 ps      -8.9, -12.0 ps      -10.7, -5.7 ps      -23.0, -7.8 ps
ECO, nets rerouted              63                  222                 80                  118
ECO, setup and hold after       +5.5, +4.6 ps       +1.1, +2.4 ps       +5.0, +2.7 ps       not reached
==============================  ==================  ==================  ==================  ==================

Without the mirroring the wire length at global route came out equal on A
and 0.5% longer on B; overflow was 0 on both. Revision A's detailed route
left more hold misses at FF, and its ECO rerouted 222 nets in two rounds
of the held route (7 markers, then none; 1,058 s). It repaired setup to
only +1.1 ps at SS, against +5.5 ps in run 35.

Revision A's final database passed the project's own checks (floorplan,
scan shift, Vt mix, spare cells, views, clock figures), each with its bad
case rejected. Its routed tree has a least SRAM lead at FF of 32.9 ps
(run 35: 43.8 ps), further below the plan's 50 ps, and 1,469 SLVT cells
(3.01%, run 35: 1.72%), from the ECO's larger repair.

3. Run 39: revision A's sign-off
================================

Run 39 is ``signoff run signoff/vxr_a.toml -j 7`` on revision A's final
database of run 38, alone, without ``--record`` (1,806 s, 15.6 GB). It gave
**SIGNOFF FAIL**: every check passed except clocks, whose port-register
skew failed at every corner.

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.12253 ns (at most 0.05), config_wdata[122]_reg/CLK
        at 0.5409, mean 0.4184; 192 of 672 port registers over

Setup at SS was +1.1 ps and hold +2.3 ps (worst over corners), slew,
capacitance, IR, DRC, LVS and routing passed. The 192 registers over the
limit are ``config_wdata``, every register behind the ingress input gate
``u_ingress.u_gate_input.u_icg``. In run 35 that gate's clock pin hangs
on the trunk (``delaybuf_31_core_clk``), where the tree stage balances the
gated branches. In run 38 it hangs on a leaf of the register tree
(``clkbuf_4_0_0_clk_regs``), four buffers further down, so every register
behind it is clocked about 110 ps after the mean. The tree stage's log
shows the move: its clock-slew repair found 45.4 ps at the gate's pin on
the trunk net and moved the pin to the nearest leaf net
(``ECO clock slew: u_ingress.u_gate_input.u_icg 45.4 ps on trunk
delaynet_22_core_clk, to leaf clknet_4_0_0_clk_regs``), and its port-skew
repair then reported 192 registers about 107 to 110 ps late with no leaf
of the gate within reach. The flow's own checks do not judge port skew,
so only sign-off showed it. The repair must not move a gate's pin down to
a register leaf where that adds more latency than the port budget allows;
that change is not made yet, and it needs the tree stage and everything
after it to run again.

4. Revision B's ECO fell back to a route of the whole block
===========================================================

Revision B's ECO changed 118 nets. The held route's first round left five
markers (888 s), and the wires of the three held nets that they named were
removed. The second round routed 128 nets and left one marker (640 s).
That marker named no held net, so the stage did not try its third round
and fell back to the route of the whole block from the guides, as it is
written to (about 100 minutes and 30 GB). That route was stopped by hand
after a few minutes, since it and the sign-off runs after it could not end
in the time left, and revision A's sign-off was run in its place (run 39).
No ECO or final database of B was written in run 38.

Run 40 repeated the second round alone on a scratch copy of its input
(the ECO database as DEF and the guides, which the stage keeps), at the
same twelve threads: it left the same single marker, in 609 s.

.. code-block:: text

   violation type: Short
       srcs: net:clknet_leaf_52_u_queue.gen_entry\[2\].entry_clk net:net13312
       bbox = (189.3460, 92.2860) - (189.3830, 92.3040) on Layer M2

``net13312`` is one of the changed nets, which have no held wire. The
other is a held clock leaf net, but the stage read each marker's sources
as a Tcl list, which drops the backslashes of the escaped name, so the
database did not find it, and with no held net named the stage gave up
its third round. The sources are now split on spaces (``marker_nets`` in
``flow/lib/eco.tcl``). Read against revision B's routed database, the old
procedure names no net on this marker and the new one names
``clknet_leaf_52_u_queue.gen_entry\[2\].entry_clk``, a clock net with a
wire. Revision B's ECO has not been run again with the change, so whether
the third round then ends clean is not shown. Freeing a clock leaf's wire
lets the router move it, and its timing is then judged by sign-off as
every other net's.

5. What the run did not show
============================

- The repeat is shown for placement and the tree only, once each. The
  ECO stage and everything after it have not been repeated from a clean
  checkout with this change.
- Revision A's layout of this flow fails sign-off on port-register skew
  (run 39), from the tree stage's clock-slew repair (section 3). Revision
  B has no final database of this flow, and neither revision has been
  through ``make signoff`` to the end with it. Release 1.1
  (commit e0e452f, runs 35 to 37) stays the signed-off release; its flow
  still has the mirroring step.
- The thinner setup margin of A's ECO (+1.1 ps) and the lower SRAM lead
  come with this layout; whether they follow from leaving out the
  mirroring or from the different route is not separated.
