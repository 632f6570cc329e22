=======================================================================
23  Clock gates on their trunk, port budget at the tree (runs 41 to 43)
=======================================================================

Record 22 traced revision A's port-register skew failure (run 39, 122.5 ps
against 50 ps) to the tree stage's clock-pin slew repair. It found 45.4 ps
at the clock pin of the ingress input gate ``u_ingress.u_gate_input.u_icg``
on a trunk net, against its 45 ps target, and moved the pin to the nearest
leaf net of the register tree, four buffers lower. The gate's 192
``config_wdata`` registers on the input link were then clocked about
110 ps after the mean, and the port-skew repair found no leaf of the gate
within reach.

1. The repair
=============

Commit 65ca0b3 changes the slew repair of pins on trunk nets
(``clock_eco_move_to_leaf`` in ``flow/lib/clock_eco.tcl``), which the tree
stage and the ECO stage share:

- A clock gate's pin, and any other pin that is not a register's, stays on
  its trunk. The trunk's driver is sized up to the next clock buffer of
  the tree's list (``BUFx4f``, ``BUFx8``, ``BUFx12f``); a driver that is
  already the largest is left, and the log says so.
- A register's pin moves only to a leaf net of its own gate whose latest
  arrival stands within the 30 ps skew window of the register mean at SS.
  With no such leaf, the trunk's driver is sized up instead.

Both stages now measure the port budget after each clock edit
(``clock_budget``): for each link (``desc_*`` and ``hdr_*`` ports), the
earliest and latest of its port registers against the mean of every
register, at SS and FF, and the offset of every gated branch. The tree
stage measures after the branch balance, the slew repair, the port-skew
repair and the final repair and legalization, and writes
``reports/cts_clock_budget.txt``. The ECO stage measures on the routed
extraction before its repair and on the new extraction after it, and
writes ``reports/eco_clock_budget.txt``. Either stage stops with an error
if the last measure puts a port register more than 50 ps from the mean.

2. Run 41: the tree stage on revision A's placement
====================================================

This machine held no build folder, so run 41 built both revisions from
synthesis to placement at commit 888fbab. The placement figures equal run
38's (setup +19.2 ps and hold +10.0 ps on A, +20.5 ps and +9.9 ps on B,
placement parasitics). The tree stage then ran twice on revision A's
placement database, side by side at six threads: once with the flow of
commit 888fbab (the old repair) in a separate work tree, and once with the
new repair. The old repair reproduced run 38's tree stage: the same
figures after its repair (setup +6.8 ps at SS, hold -0.2 ps at FF, 2,483
hold buffers) and the same moves:

.. code-block:: text

   ECO clock slew: u_ingress.u_gate_input.u_icg 45.4 ps on trunk delaynet_22_core_clk, to leaf clknet_4_0_0_clk_regs
   ECO clock slew: u_way0.u_gate_stored.u_icg 46.6 ps on trunk delaynet_22_core_clk, to leaf clknet_4_0_0_clk_regs
   ECO port skew: 657 port registers, register mean 457.8 ps, widest 112.0 ps from it

The new repair left the four gates over the target on their trunks and
sized one driver:

.. code-block:: text

   ECO clock slew: u_context.u_gate_stored.u_icg 46.1 ps on trunk clk_regs, drives a branch: stays on the trunk
   ECO clock slew: trunk clk_regs, driver clkbuf_regs_0_core_clk (BUFx12f_ASAP7_75t_L) is the largest clock buffer, left
   ECO clock slew: u_replicator.u_gate_read.u_icg 68.3 ps on trunk clknet_leaf_3_clk, drives a branch: stays on the trunk
   ECO clock slew: trunk clknet_leaf_3_clk, driver clkbuf_leaf_3_clk from BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
   ECO clock slew: u_replicator.address_vni\[23\]_reg 46.2 ps on trunk clknet_2_2_0_u_replicator.address_clk, to leaf clknet_leaf_34_u_replicator.address_clk (latest +15.7 ps of the mean)
   ECO clock slew: u_ingress.u_gate_input.u_icg 45.4 ps on trunk delaynet_22_core_clk, drives a branch: stays on the trunk
   ECO clock slew: u_way0.u_gate_stored.u_icg 46.6 ps on trunk delaynet_22_core_clk, drives a branch: stays on the trunk
   ECO clock slew: trunk delaynet_22_core_clk, driver delaybuf_22_core_clk (BUFx12f_ASAP7_75t_L) is the largest clock buffer, left

The port budget of both tree databases is given in the following table
(placement parasitics; the old tree measured with the same procedure by
``tests/cases/gate_on_register_leaf.tcl``).

==========================  ==========================  ==========================
Port registers              Old repair (888fbab)        New repair (65ca0b3)
==========================  ==========================  ==========================
Input link, SS              -10.8 to +112.5 ps          +2.9 to +20.5 ps
Input link, FF              -5.1 to +68.9 ps            +1.8 to +15.0 ps
Output link, SS             -17.7 to +6.9 ps            -13.7 to +10.9 ps
Output link, FF             -9.5 to +11.0 ps            -7.1 to +13.4 ps
Widest, against 50 ps       112.5 ps, over              20.5 ps
==========================  ==========================  ==========================

The new tree stage took 569 s. After its repair it read setup +9.2 ps at
SS and hold +8.2 ps (SS) and +4.3 ps (FF), with 1,940 hold buffers, and a
least SRAM lead at FF of 37.0 ps (placement estimate). The gates left
above the 45 ps target stand 0.4 to 1.6 ps over it on the placement
estimate; the limit is 60 ps at TT on the routed tree.

``make REV=vxr_a clock-budget-bad`` is the check's bad case. On the new
tree database it first measures the budget as written (20.5 ps, passed),
then moves the ingress input gate's clock pin to the nearest register
leaf, as the old repair did, and must see the budget rejected:

.. code-block:: text

   bad case: u_ingress.u_gate_input.u_icg/CLK moved from delaynet_22_core_clk to the register leaf clknet_4_0_0_clk_regs
   Error: gate_on_register_leaf.tcl, 57 clock budget: a port register stands 122.2 ps from the register mean, over the 50 ps limit
   the port budget rejected the gate on a register leaf, as it must

The bad case is one of the own checks that ``make signoff`` runs.

3. Run 42: ``make signoff`` at commit 65ca0b3
=============================================

Run 42 is ``make signoff`` on a fresh clone of commit 65ca0b3, whose build
link points at run 41's build folder. Synthesis, floorplan, placement and
revision A's tree were not run again, since their stamps, which hash the
content of every input, were unchanged; revision B's tree ran in it (505 s).
Revision A's global route took 727 s and its detailed route 3,740 s, with
no marker left after the route's passes.

Revision A's ECO read three clock pins over its 55 ps target on the
routed extraction, all of them clock gates on trunk nets:

.. code-block:: text

   ECO before: setup_wns -12.2 hold_wns -6.6 slew 17 cap 0 clock_slew 3
   ECO clock slew: u_context.u_gate_stored.u_icg 74.3 ps on trunk clk_regs, drives a branch: stays on the trunk
   ECO clock slew: trunk clk_regs, driver clkbuf_regs_0_core_clk (BUFx12f_ASAP7_75t_L) is the largest clock buffer, left

The gate stands 73 um from the trunk's driver, and the rest of the trunk's
load sits within 15 um of it, so the slew comes from the wire, not the
driver, and the tree stage's estimate on M5 had read only 46.1 ps there.
Sign-off judges clock-pin slew at TT against 60 ps, and record 22 found TT
within a few percent of the flow's SS figure on such pins, so this layout
would have failed. The stage was stopped (the ECO had not yet routed), and
the ECO now puts a repeater (``BUFx4f``) halfway between the trunk's
driver and a gate whose pin is over the target. The gate stays at its
level, and its branch keeps about its latency, since the repeater's delay
replaces about as much of the wire's.

4. Run 43: the ECO with the repeater
====================================

Run 43 is ``make signoff`` at commit db1b7c2 on the same clone and build
folder, so it began at revision A's ECO. The ECO stopped when it looked
for the repeater's net by the name it had given: ``insert_buffer``
appends a number to the instance and net names that it is given
(``eco_clock_repeater_0_net12076``). The make target went on with revision
B's detailed route, which does not depend on the ECO's scripts, and its
own checks of A, which do, were stopped by hand. Commit 4e69468 takes the
repeater's net from the gate's pin. On revision A's routed database, with
placement parasitics and the target lowered to 40 ps to exercise it, the
procedure put in four repeaters, each with a clock net of two pins.

The tree stage's port-skew repair names its delay buffers' nets the same
way (``eco_clock_delay_0_net7905`` on revision B of run 42). Its lookup
then finds no net and leaves it out of the list of changed nets, which the
tree stage does not use; the new nets are clock nets, as
``insert_buffer`` gives them the type of the net that it splits. That
lookup is left as it is until the tree stage has to run again.

5. Runs 44 and 45: both ECOs, and the held route's rounds
=========================================================

Once revision B's route had ended (3,415 s, no marker), both revisions'
ECO and final stages ran side by side (``make REV=... final feeds`` at
commit 4e69468, run 44). Their held routes, at twelve threads each, peaked
at 18.9 and 15.6 GB and left 2.0 GB of the machine's memory free at their
lowest, so a watch was set to stop revision B's if less than 1.2 GB
remained. It did not act.

Revision A's ECO put in two repeaters, for ``u_context.u_gate_stored.u_icg``
(74.3 ps at SS) and ``u_ingress.u_gate_input.u_icg`` (55.1 ps), and
rerouted 120 nets. Its held route's first round left 14 markers (1,108 s),
and the wires of the nine held nets that they named were removed. Its
second round left one marker that named no held net, so the stage fell
back to a route of the whole block, which was stopped. Revision B's ECO
split three clock leaves and rerouted 71 nets. Its first round left 11
markers, two of them on clock leaves, whose wires were freed with eight
others, its second round left one marker on a signal net, and its third
round ended clean (552 s). Copying the wires back then stopped:

.. code-block:: text

   Error: eco.tcl, 580 held wires: net clknet_0_u_context.compare_clk: no rule <dbTechLayerRule:523>

One of B's leaf splits feeds its copy from the leaf driver's input, the
clock root net ``clknet_0_u_context.compare_clk``, so that net was routed
again with its non-default rule (``CTS_NDR_52``). The procedure that writes
a wire as text wrote the rule's layer part by a name that it does not
have, and the reading side passed the rule itself where the encoder wants
its layer part. No earlier held route had routed a net with a rule.
Commit a145016 writes the rule's name and takes its layer part on reading,
checked on revision B's routed database by writing that net's wire,
removing it and reading it back (222 operations, 60 of them with the rule,
equal after the round trip). The same commit keeps each round's markers in
``eco_held/markers_N.rpt`` and, where no marker names a held net, frees the
held nets whose guides reach a marker (on the marker's layer or the next),
in place of the fallback.

Run 45 ran both ECOs again at commit a145016. Every round repeated run 44's
to the marker. Revision B's third round ended clean again, its 82 nets'
wires were copied back, and its final database was written. Revision A's
second round left its one marker:

.. code-block:: text

   violation type: Short
       srcs: net:VDD net:eco_clock_repeater_0_net12076
       bbox = (138.1080, 142.2780) - (138.2120, 142.2960) on Layer M4

The stage freed the 71 held nets whose guides reach it, and the third
round held one short on M5 from its tenth pass to its seventeenth, when
the stage was stopped. The repeater's net carried the trunk's
non-default rule (``CTS_NDR_1``, double spacing on M4 and M5), which
``insert_buffer`` copies from the net that it splits. Commit c1e5af0 gives
the repeater's net the default rule. Since every ECO input is shared by
both revisions, both ECOs ran again from their routed databases (run 47).

Revision B's ECO of run 45 is given in the following table, against its
route (flow extraction; setup at SS, hold at FF).

========================================  ==============  ==============
Figure                                    Route (run 43)  ECO (run 45)
========================================  ==============  ==============
Setup WNS, TNS                            -15.4, -26.8    +1.2, 0.0
Hold WNS at FF                            +3.6            +4.6
Clock pins over 55 ps at SS               12              3
Widest port register, output link, SS     45.0 ps         45.2 ps
========================================  ==============  ==============

The three clock pins left over the ECO's 55 ps target are the ingress
gates ``u_ingress.u_gate_stage2``, ``stage3`` and ``stage4`` (58.6, 58.0
and 56.7 ps at SS), which are the only loads of ``delaynet_7_core_clk``, 40
to 46 um from its driver. The leaf split leaves a net alone when every one
of its pins is slow, and the repeater serves only gates on nets that also
drive buffers, so these stay. Sign-off judges them at TT.

6. Run 47: the repeaters shift their branches
=============================================

Run 47 ran both ECOs again at commit c1e5af0, side by side. Revision A's
held route now ended clean in its second round (7 markers, then none;
1,301 s), and its 128 nets' wires were copied back. On the new extraction
the stage's port budget then stopped it, as it is written to:

.. code-block:: text

   input  link desc_*   SS   194 registers, 0 untimed   earliest   +4.4  latest  +60.4  widest  60.4 ps (limit 50)  OVER
   Error: eco.tcl, 697 clock budget: a port register stands 60.4 ps from the register mean, over the 50 ps limit

The offsets of the two gates that took a repeater, and of the gate that
shares a trunk with one of them, are given in the following table
(flow extraction, against the register mean).

==================================  ==========================  ===========================
Branch                              Routed, before ECO (SS/FF)  After ECO (SS/FF)
==================================  ==========================  ===========================
``u_ingress.u_gate_input.u_icg``    +20.4 / +12.2 ps            +55.5 / +32.0 ps
``u_context.u_gate_stored.u_icg``   +14.9 / +12.2 ps            +39.1 / +21.0 ps
``u_way0.u_gate_stored.u_icg``      +19.2 / +10.6 ps            +20.0 / +12.6 ps
==================================  ==========================  ===========================

Each repeater added 24 to 35 ps at SS to its gate's branch. The wire
halved by it had given the gate a slow slew but little delay, so the
repeater's own delay was not paid back, against the stage's assumption.
The ECO's repair, which ran on the route's extraction with the repeaters'
new nets unextracted, did not see the shift, and revision A ended with
setup -0.5 ps at SS and hold -23.7 ps at SS and -13.9 ps at FF on the new
extraction. No final database of A was written at this commit. The port
budget check did what it is for: the layout stopped at the ECO stage,
not at sign-off.

A repair of these gates' slew has to keep their branches' latency: the
repeater's input must be taken from an earlier net of the trunk, as the
tree stage's branch balance does for late branches, or the trunk itself
must be moved to a layer whose resistance matches the tree stage's
estimate. Neither is done yet.

7. Revision B's ECO repeated, and its sign-off (run 48)
=======================================================

Revision B's ECO of run 47 repeated run 45's rounds (11 markers, then
one, then none) and figures (71 nets rerouted, setup +1.2 ps at SS, hold
+4.6 ps at FF). Its database came out equal to run 45's byte for byte:
the final stage's stamp, which hashes the ECO database's content, did not
change, so ``make REV=vxr_b final feeds`` had nothing to do. Both ECO runs
took B's held route through the same code, since B has no repeater. This
is the first repeat of an ECO stage, from the same routed database.

Run 48 is ``signoff run signoff/vxr_b.toml --record -j 7`` on that final
database, in the clone at commit c1e5af0 (1,287 s, 10.1 GB), with ``make
REV=vxr_b own-checks`` beside it (709 s, 3.4 GB). It gave **SIGNOFF PASS**
(27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and
record not applicable), and the own checks passed, each beside its bad
case, ``clock-budget-bad`` among them. Its figures are given in the
following table (sign-off's extraction; SRAM paths, IR and power on the
typical-only SRAM view, so estimates).

===================================  ==================  ==================
Figure                               B, run 35           B, run 48
===================================  ==================  ==================
Setup at SS                          +5.0 ps             +1.2 ps
Hold at SS, TT, FF                   +8.3, +6.5, +2.7    +8.8, +8.4, +4.6
Clock-pin slew at TT (limit 60 ps)   45.5 ps             39.8 ps
Port-register skew SS, TT, FF        31.1 ps at SS       45.2, 32.7, 26.3
IR drop VDD, power                   2.19%, 187.0 mW     2.19%, 187.1 mW
===================================  ==================  ==================

The ingress gates that the flow read at 56.7 to 58.6 ps at SS are under
sign-off's worst clock-pin slew at TT, 39.8 ps (``copy_first_reg``), so
the flow's SS figure overstates those pins by a third or more. Whether
revision A's gate, at 74.3 ps in the flow, would pass sign-off without a
repeater was not tried. Its setup margin at SS (+1.2 ps) is thinner than
release 1.1's, and its output-link port registers stand 45.2 ps from the
mean against 50 ps. ``runs/signoff.csv`` in the clone took revision B's
figures of this run; the committed file keeps release 1.1's, since no
release was made of this layout.

8. What was not done
====================

- Revision A has no final database of the head's flow: its ECO fails on
  the port budget with the repeaters (section 6). The head is therefore
  not signed off, and no release was made of it.
- One ``make signoff`` from a clean checkout of the head has not been run;
  the stages were built in pieces (runs 41 to 47), each from the stamps'
  inputs of its commit.
- The tree stage's port-skew repair still looks its delay buffer's net up
  by a name that ``insert_buffer`` changes (section 4).
