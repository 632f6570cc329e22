=====================================================
15  Port budgets' reference register, run 23
=====================================================

Revision A's sign-off of run 20 read -12.2 ps of hold at SS on
``desc_data[58]`` to ``config_wdata[58]_reg``, where the flow's own
extraction had read +6.8 ps. Run 22's global-route hold margin of 25 ps,
which was to cover such differences, added about 4,600 hold buffers to
revision A, and its detailed route did not converge (record 14). This
record finds the cause of the difference and lays both revisions out again
with it removed and with global route's hold repair back at 10 ps.

1. Cause
========

The flow's constraints count every port budget from the register nearest
the mean clock arrival (``at_mean_arrival`` in ``constraints/flow.sdc``),
and the register is chosen when the SDC is read, on the parasitics that
are in at that moment. Every stage after the tree opens its database and
reads the SDC before it sets any parasitics.

Two sessions on run 22's databases of revision A, reading the SDC as the
stages do, gave (times in ps, clock arrival midway between early and late):

.. code-block:: text

   database, parasitics               register chosen             off the mean, SS / FF
   tree (4_cts), none                 u_queue.entry[1128]_reg     +0.1 / -0.1
   global route, route estimate       u_queue.entry[1128]_reg     +17.5 / +12.2
   same, SDC read again after it      u_queue.entry[4271]_reg     -0.1 / -0.1

   hold on desc_data[58] -> config_wdata[58]_reg
                                      SS        FF
   register chosen without wires      +36.4     +23.0
   register chosen on the estimate    +20.6     +11.9

A register whose clock arrives 17.5 ps after the mean launches the input
data 17.5 ps later than sign-off does, which chooses its register with the
extracted wires in, so the flow read the ports' hold that much better than
sign-off. The size matches run 20's difference of 19.0 ps at SS.

The stages now read the SDC again once their parasitics are in
(``read_sdc_on_parasitics`` in ``flow/lib/post_cts.tcl``): global route
after its first route and after its final route, the detailed route after
extraction, and the ECO stage after reading the routed SPEF and after its
own extraction. The parasitics are set again after the SDC, since a load
that the SDC sets is timed wrongly until they are. Each call prints the
register and its offset from the mean at both corners.

2. Run 23: global route
=======================

Global route now repairs hold once, to the flow's 10 ps, keeping hold
buffers off paths with less than 40 ps of setup slack (record 14, run 21),
with slew and capacitance at a 30% margin, and routes once more over the
legalized cells. Both revisions ran from run 22's tree databases
(``make REV=... global-route``, six threads each, side by side).

.. code-block:: text

   global route                 A                      B
   port register, first read    entry[4121], -1.2 / -0.9 ps   reset synchronizer, -2.9 / -2.1 ps
   port register, final read    entry[1128], +23.5 / +17.5    context_read_row[47], +5.8 / +4.2
   buffers, slew and cap        315 + 145              334 + 122
   hold buffers                 362                    330
   setup WNS at SS              +18.9 ps               +15.7 ps
   hold WNS at SS               +7.7 ps                -9.4 ps
   hold WNS at FF               -5.1 ps                -27.9 ps (TNS -439.1)
   overflow                     0                      0
   area (um2)                   41,326                 41,355
   stage time                   1,057 s                1,197 s

Run 22 had taken 3,955 s (A) and 4,389 s (B) with two repairs and three
routes, and added about 4,600 hold buffers to each revision.

The final read of the SDC came after the final route, which leaves the
session without parasitics, so it chose its register without wires again
(revision A: the same register as the tree stage, 23.5 ps late at SS).
The repair itself ran after the first read, with the register within
1.2 ps (A) and 2.9 ps (B) of the mean; the final figures above are
optimistic on the input ports by up to those offsets and exact elsewhere.
``flow/lib/post_cts.tcl`` is an input of every later stage, so it was left
as it was for this run; the ECO stage reads the SPEF before the SDC as well
as after it.

Revision B's hold misses after the final route are scan links and data
inputs of the queue entries ``entry[3044]`` to ``entry[3310]``, whose clock
arrives 300 to 339 ps after the edge against 236 to 246 ps at their
launching registers: one late branch of the tree, the imbalance of item 5
of the closure plan, which this run does not change. The ECO stage repairs
them on the extracted wires.

A session on both revisions' global-route databases followed each queue
entry's gated clock net through its buffers (not a flow stage). Each
entry's gate clocks 273 registers spread over the whole spine (revision B:
x 97 to 284 um, y 78 to 176 um), through 69 to 74 buffers in B and 58 to
61 in A. The arrivals at FF within one branch span 18 to 28 ps on most
branches of both revisions, but 60 ps (257 to 318 ps) on revision B's
``gen_entry[4]``, the branch of the failing entries; the scan chains link
registers of different branches. Keeping each entry's registers near its
gate, or balancing the leaves within each gated branch, and ordering the
chains within a branch are the fixes at the cause; none is made yet.

3. Run 23: revision A's detailed route
======================================

Revision A's detailed route from the global route above (``make
REV=vxr_a route``, twelve threads, alone on the machine but for one CI run
of about 17 minutes during its first pass) ended with no marker after
five passes, in 8,996 s, with 29.4 GB at its peak. Markers after each
pass, from the log and from the router's per-pass files
(``scripts/route_markers.py``, which now names each file by the pass that
wrote it):

.. code-block:: text

   after pass   violations   time      by layer and region (files)
   1            19,129       38.4 min
   2             3,506       47.6 min  M2 1664  M3 1114  M4 466  | spine 2956  north row 339  south row 167
   3             2,743       33.6 min  M2 1233  M3 891   M4 438  | spine 2468  north row 171  south row 82
   4               111       16.3 min  M3 41    M2 31    M4 28   | spine 109
   5                 0        6.1 min

The counts follow run 19's (3,697, 2,699 and 144 after passes 2 to 4) and
run 22's (3,751 and 2,964 after passes 2 and 3), so neither the hold
buffers of run 22 nor those of this run changed how the route converges;
record 14 is corrected on this point. The spine between the macro rows
holds 84% to 98% of the markers of every pass. The passes take about two
and a half times as long as run 19's on the earlier machine (15.0, 21.0,
14.9 and 9.0 minutes), which makes the route the longest stage of
``make signoff``.

On the flow's extraction, with the port budgets' register read on it
(``u_queue.entry[3289]_reg``, 0.0 ps off the mean at both corners):

.. code-block:: text

   route (flow extraction)      A
   setup WNS at SS              +8.8 ps (u_replicator.current[275]_reg to the
                                clock-gate enable of u_queue.gen_entry[0])
   hold WNS at SS               -4.9 ps (1 endpoint)
   hold WNS at FF               -10.9 ps (TNS -89.7)
   slew pins at SS (flow)       15
   area (um2)                   41,326

Global route had read +18.9 ps of setup; the route took 10.1 ps of it, well
inside the 70 ps repair margin. The worst setup path still ends at a
clock-gate enable, whose gate's clock arrives 244 ps before the launching
register's (item 2 of the closure plan, not changed in this run).

4. Run 23: revision A's ECO, stopped
====================================

The ECO stage (``make REV=vxr_a eco``) read the routed SPEF before and
after the SDC (register ``u_queue.entry[3289]_reg``, 0.0 ps off the mean)
and found setup +8.8 ps, hold -10.9 ps, 15 slew pins and no capacitance
pin. It moved the enables of three ``scan_out`` gates to earlier nets of
the ``scan_en`` tree (1.0 to 2.4 um away), inserted 28 buffers and resized
8 cells for 24 slew and 1 capacitance violations at its 10% margin, and
inserted 360 hold buffers for 387 endpoints under its 10 ps hold margin;
757 nets had their wires removed for the incremental route.

The incremental route stopped at 10% of its first pass on DRT-1231
(``Pin u_queue.entry\[3531\]_reg/SE does not have access point``), the
scan-enable pin of a flop that the ECO had not touched. The release of the
pin's net, written for this case in the previous round, did not act: the
Tcl error that ``detailed_route`` raises carries only the code
``DRT-1231``, and the pin's name goes to the log only, so the stage fell
back to removing every signal wire (55,541 nets) and routing the block
again from its guides. On this machine that takes about as long as the
first route (8,996 s), so the stage was stopped after 17 minutes, and
revision A went through fill, GDS and sign-off without it (``make
REV=vxr_a NO_ECO=1 final feeds``).

A diagnosis session then ran the ECO script on the same inputs up to its
route (not a flow stage; its database was not saved) and looked at the
failing pin. The flop ``u_queue.entry[3531]_reg`` kept its master and
place; no new, moved or resized cell stood within 2 um of it (39 cells
near it, all unchanged); its scan-enable net ``net5824``, a leaf of the
``scan_en`` tree, was not among the 757 nets stripped and kept its wire.
The ECO's 388 new cells and 8 resized ones (six inverters and two AO21
gates, one of them ``_48664_``, the slew driver of the worst setup path)
stood elsewhere. So the pin lost its access point without any change near
it, and the cause lies in how the router's incremental mode takes the
access points of untouched instances, which has not been read. Freeing the
pin's net, as the stage's release path meant to do, is therefore not
expected to help either, and that path is removed from the stage.

5. Run 24: sign-off of revision A's route
=========================================

Run 24 took revision A's route of run 23 through fill and GDS without the
ECO stage (``make REV=vxr_a NO_ECO=1 final feeds``, 105 s) and through the
whole sign-off run with ``--record`` (``signoff run signoff/vxr_a.toml
--record -j 8 --out build/signoff/vxr_a_run23``, 2,506 s wall, 15.0 GB at
its peak): SIGNOFF OPEN, with slack and electrical open and every other
check passed or not applicable. Against run 20 (run 19's route, the same
flow before this record's changes):

.. code-block:: text

   class          run 20                              run 24
   setup, SS      +13.0 ps                            +8.8 ps (TT +171.6, FF +236.9)
   shift, SS      +724.9 ps                           +725.7 ps
   hold, SS       -12.2 ps (5 endpoints)              -3.9 ps (1: desc_data[64] to config_wdata[64]_reg)
   hold, TT       -6.2 ps (2)                         +0.1 ps, met
   hold, FF       -7.0 ps (23)                        -11.0 ps (26: count[7]_reg to u_queue.entry[456]_reg)
   slew, SS       19 pins, 0.383 ns                   15 pins, 0.395 ns (gen_entry[0] gate enable)
   capacitance    1 pin, 23.38 fF                     0, met (worst 22.15 fF)
   clock slew TT  40.3 ps                             47.5 ps, met
   port skew SS   --                                  34.1 ps (limit 50), met
   routing        0 markers                           0 markers, met
   IR, power      1.53%, 186.8 mW                     1.53%, 186.8 mW
   cells          53,074                              53,297

Sign-off's setup (+8.8 ps) and its hold at SS on the input port (-3.9 ps)
now agree with the flow's figures after extraction (+8.8 ps, -4.9 ps at
SS) to about 1 ps, where run 20 differed by 19 ps on the ports. The
misses left are the hold of the queue entries at FF, which the route
takes from global route's estimate (-5.1 ps there) and the ECO stage
repairs, and 15 slew pins, most of them on the clock-gate enable nets of
the queue, which the ECO's slew repair found as well. Both wait on an ECO
route that keeps the routed wires (section 4). The power and IR figures
rest on the SRAMs' typical-only view and are estimates.

6. Run 24: revision A's own checks
==================================

On the final database of run 24 (``make REV=vxr_a NO_ECO=1`` with each check, each
beside its ``-bad`` target):

.. code-block:: text

   check-floorplan-final   pass (outline, keep-out, macros, pins, 16 chains of 626 and 627 flops)
   scan-sim                pass, 827 shifts through all 16 chains, 0 mismatches
   vt-mix                  pass, SLVT 627 of 53,297 cells (1.18%; 28% at most), runs/vxr_a_vt_mix.txt
   spares-list             pass, 544 spare gates in 136 groups (1.02%), all inputs tied, runs/vxr_a_spares.txt
   views                   pass: GDS, DEF, LEF, netlists, SPEF, SDC, Liberty at SS and FF read back
                           (port timing within 2.0 ps of the timer; worst 0.32 ps)

Each ``-bad`` target's damaged copy was rejected: a wire through the
keep-out and an SLVT share of 33.7% (floorplan check), a moved scan link
(scan shift), the SLVT share (Vt mix), a floating spare input (spare
listing), and a deleted instance and an altered setup value (views). The pin comparison of revision B against revision A
(``make pins``) needs both final databases and was not run, since
revision B has no final database from the current flow.
