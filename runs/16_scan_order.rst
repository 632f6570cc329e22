=====================================================
16  Scan chains by clock leaf, runs 25 and 26
=====================================================

The machine was replaced before these runs, and ``build/`` began empty.
Run 25 rebuilt both revisions from the committed files at the commit that
gave the ECO route its retry on DRT-1231 and that reads the flow SDC on
the current parasitics before as well as after each read
(``read_sdc_on_parasitics``). Run 26 stitches the scan chains again after
the clock tree, by leaf net, on revision B first and then on revision A.
Stage times are on this machine, which routes about 1.6 times faster than
the one of runs 18 to 24.

1. Run 25: both revisions rebuilt
=================================

Every stage ran at six threads, the two revisions side by side, and the
detailed route alone at twelve. The figures are those of the stage
reports (``build/REV/reports/``), setup at SS and hold at FF with the
flow SDC.

.. code-block:: text

   stage                       A                        B
   place                       377 s                    394 s
   tree                        705 s                    702 s
     hold buffers              8,095                    8,333
     cells added by repair     8,638                    8,904
   global route                709 s                    939 s
     setup WNS                 +33.4 ps                 +9.4 ps
     hold WNS                  -5.1 ps (FF)             -7.1 ps (FF)
     hold buffers              361                      411
     overflow                  0                        0
     design area               41,326 um2               41,362 um2
     standard cells, no taps   53,296                   53,823
   detailed route              5,612 s, 29.3 GB         --
     violations by pass        18,709 / 3,804 /
                               2,825 / 155 / 0
     flow extraction           setup +7.7 ps, hold
                               -5.1 ps (SS), -12.2 ps
                               (FF)

The global route stage now reads the port budgets' register within
0.2 ps of the mean arrival at every read (``Port budgets from ...`` in
its log), where run 23's final read was 23.5 ps off on revision A.
Revision A's placement, tree and global route gave the same design area
as run 23 (41,326 um2) and its detailed route converged like run 23's
(19,129 / 3,506 / 2,743 / 111 / 0), in 5,612 s against 8,996 s.

2. Cause: hold buffers on scan links
====================================

The chains are stitched by place after global placement, before the tree
exists, and each chain takes a vertical band of flops. A queue entry's 273
registers and an egress skid's 457 lie across the whole spine on one
gated branch, so neighbours on a chain sit on different branches. At SS
the registers' clock arrivals spread over 180 ps after the tree (B, run
25), and a link between two branches also carries the derate of the
clock paths that the two flops do not share. Every SI pin is a direct
flop-to-flop path, so hold fails on most links.

A count on revision B's tree database of run 25 followed every chain of
hold buffers (cells named ``hold*``) from its head to its loads: of 8,657
chains, 7,219 end on an SI pin, 194 on a D pin and 1,244 elsewhere
(``scripts/hold_chains.tcl``). Before the
reorder, 1,103 of the 10,003 links joined two flops on the same leaf net.

3. Change
=========

``flow/lib/scan_order.tcl``, called in the tree stage after the tree and
its branch, slew and port-skew repairs and before the post-tree repair:

- each chain is traced back from its ``scan_out`` gate through any
  buffers;
- the flops are grouped by the leaf net that clocks them, the groups are
  sorted west to east by their centre, and each chain, from chain 0 in
  the west, takes whole groups up to its old length; the group at a
  band's edge is split by x;
- each chain runs south along the west half of its band and back north
  along the east half, a group's flops one after another, and within
  every four neighbouring groups the latest clock at FF goes first;
- the head net behind each ``scan_in`` port, the ``scan_out`` gate and
  each chain's length stay, so the polarity of every chain stays;
- the stage stops with an error if a chain traces to no flop or if any
  chain's length changed.

The tree stage's stamp now also names ``flow/lib/clock_eco.tcl``, which
it sources and which was missing from its inputs, and ``flow/lib/scan.tcl``.

4. Run 26: revision B
=====================

.. code-block:: text

                                        run 25        run 26
   links on one leaf net                1,103         8,264 of 10,003
   links whose capture clock is over    615           159
   10 ps later than the launch, FF
   link wire, sum of place distances    26,261 um     63,823 um
   tree: hold WNS after the tree, SS    -162.8 ps     -154.9 ps
   tree: hold TNS after the tree, SS    -61,210 ps    -32,442 ps
   tree: hold buffers                   8,333         2,470
   tree: cells added by repair          8,904         3,047
   tree: chains of hold cells ending    7,219         1,238
   on an SI pin
   global route: setup WNS, SS          +9.4 ps       +20.3 ps
   global route: hold WNS, FF           -7.1 ps       -14.9 ps
   global route: hold TNS, FF           -13.9 ps      -153.5 ps
   global route: hold buffers           411           46
   global route: overflow               0             0
   design area                          41,362 um2    40,760 um2
   standard cells, no taps (a)          53,823        47,843
   tree stage                           702 s         924 s
   global route stage                   939 s         932 s

(a) ``scripts/cell_count.tcl`` on the global route database. Run 26's
tree and global route ran beside revision A's detailed route, on more
threads than the machine has cores.

The tree stage ran twice on run 26's inputs and wrote the same database
byte for byte, so the global route stage was not run again.

Revision B's global route leaves 21 hold misses at FF, worst -14.9 ps,
all but two on queue entries ``u_queue.entry[3171..3310]``, D and SI
pins, which the hold repair leaves because their setup slack is under
its 40 ps guard. They are for the ECO stage's repair on the extracted
wires.

5. Run 26: revision A, tree and global route
============================================

Revision A's tree and global route with the same change
(``make REV=vxr_a global-route`` from run 25's placement), beside
revision B's route:

.. code-block:: text

                                        run 25        run 26
   links on one leaf net                1,078         8,359 of 10,003
   links whose capture clock is over    769           166
   10 ps later than the launch, FF
   link wire, sum of place distances    25,087 um     69,453 um
   tree: hold TNS after the tree, SS    -55,622 ps    -26,708 ps
   tree: hold buffers                   8,095         2,355
   tree: cells added by repair          8,638         2,896
   global route: setup WNS, SS          +33.4 ps      +39.5 ps
   global route: hold WNS, SS           +7.7 ps      +11.8 ps
   global route: hold WNS, FF           -5.1 ps       -1.8 ps
   global route: hold buffers           361           546
   global route: overflow               0             0
   design area                          41,326 um2    40,765 um2
   standard cells, no taps (a)          53,296        47,847
   tree stage                           705 s         919 s
   global route stage                   709 s         939 s

(a) ``scripts/cell_count.tcl`` on the global route database. The tree
and global route stages of run 26 ran beside a detailed route, on more
threads than the machine has cores, so their times are high.
Revision A's route of run 26 has not been made.

6. Run 25: revision A's ECO, stopped
====================================

The ECO stage on revision A's route of run 25 (``make REV=vxr_a eco``,
twelve router threads) read setup +7.7 ps, hold -12.2 ps and 13 slew pins
on the routed SPEF. It moved the enables of ``scan_out_gate_7``, ``10`` and
``15`` onto nearer scan-enable tree nets (1.0 to 2.4 um away), inserted 29
slew buffers and resized 8 cells, inserted 370 hold buffers, and stripped
the wires of 774 nets. Its route then went as follows (from the stage's
log, kept outside the repository):

.. code-block:: text

   attempt  stop or pass                                   violations
   1        DRT-1231 at u_queue.entry[3531]_reg/SE,        --
            3.5 min in; wires of net5824 removed
   2        pass 1 (16.0 min)                              2,054
            pass 2 (14.9 min)                              766
            DRT-1231 at u_egress.gen_skid[0].skid_data     --
            [96]_reg/SE, in pass 3; wires of net6191
            removed
   3        pass 1                                         2,399
            pass 2                                         1,111
            stopped by hand in pass 3, 85 minutes after
            the stage began, so that revision B could be
            routed; the database was not written

The retry removed each stop as the sign-off tool's notes on closing describe, but each
attempt starts the router again over the whole block, and the third was
converging more slowly than the first route, which had 155 violations
after its fourth pass. The route of the ECO took 28 to 32 GB, as much as
the first route.

The three gate moves were wrong. The stage took each gate's pin A for its
enable, but the resizer swaps the AND gate's inputs, and on this route
``scan_out_gate_7``, ``10`` and ``15`` had the last flop of their chain on
A and the enable on B (read from the routed database). The arrival that
the stage found late was the chain data's, and the move would have tied
those three chains' data inputs to ``scan_en``, so that their
``scan_out`` ports would have shown ``scan_en`` and no chain data. The
route was stopped before the database was written, so no later stage
received it; sign-off does not trace chains, and the project's scan shift
simulation (``make scan-sim``) on the final database is the check that
would have failed. The stage now takes for the enable the input whose net
is on the ``scan_en`` tree, stops if neither or both are, and moves a gate
only where the flow SDC's 2 ns from ``scan_en`` to ``scan_out`` leaves it
less than 50 ps (``gate_slack_margin`` in ``flow/lib/eco.tcl``). A session
on the same routed database with the new procedures found the enable on B
for gates 7, 10 and 15 and on A for the other 13, worst slack 128.3 ps at
the gates' outputs, and planned no move.

The moves had stripped three chain data nets of three or four pins and
three scan-enable nets of 6 to 17 pins. Both DRT-1231 stops are on SE pins
of scan-enable nets that the ECO had not touched (``net5824``, 12 pins,
and ``net6191``, 18 pins). Why the router finds no access point there
after an ECO, where the first route found one, is not established. The
ECO stage with these changes has not yet been run.

7. Run 26: revision B's route and sign-off
==========================================

Revision B's route of run 26 (``make REV=vxr_b route``, twelve threads)
ended with no marker after eight passes (20,916 / 4,113 / 3,423 / 230 /
17 / 1 / 1 / 0), in 5,328 s with 30.1 GB at its peak. Its flow extraction
read setup -5.8 ps at SS, hold -7.2 ps at SS and -24.6 ps at FF. It went
to fill and GDS without the ECO stage (``make REV=vxr_b NO_ECO=1 final
feeds``) and through the whole sign-off run with ``--record``
(``signoff run signoff/vxr_b.toml --record -j 8``, 1,241 s, 10.0 GB):
SIGNOFF FAIL. Against run 15, revision B's last sign-off:

.. code-block:: text

   class          run 15                           run 26
   setup, SS      -93.3 ps (187 endpoints)         -5.8 ps (1)
   shift          -1.42 ns (11)                    met
   hold, SS       --                               -7.5 ps (2)
   hold, TT       --                               -13.0 ps (19)
   hold, FF       -29.1 ps (31)                    -24.6 ps (77)
   slew, SS       310 pins, worst 0.638 ns         12 pins, worst 0.394 ns
   capacitance    3 pins, worst 27.7 fF            met
   port skew, SS  77.4 ps                          112.0 ps (1 of 672)
   clock slew, TT 91.5 ps (3 pins)                 85.2 ps (2 pins)
   routing        3 M4 markers at SRAM pins        0
   IR drop        2.19%                            2.19%
   power          187.0 mW                         186.9 mW

The routing and record checks failed only because their pending rows no
longer had anything to hold (routing met, figures written to
runs/signoff.csv); both rows are removed. The FF hold misses are on the
queue entries of one late gated branch (worst ``context_valid_reg`` to
``u_queue.entry[3309]_reg/D``), as at global route. The port-skew miss is
one register, ``record_data[63]_reg``, 112 ps after the port registers'
mean at SS.

The project's own checks on the run-26 final database of revision B:
``make scan-sim`` passed (827 shifts through all 16 chains, lengths 627 and
626, polarity as before) and its bad case was rejected; ``vt-mix`` passed
(SLVT 1.43%, 684 of 47,843 cells); ``spares-list`` passed (516 gates in 129
groups, 1.08%); each bad case was rejected. ``check-floorplan-final``
FAILED: chain 5 ends on ``u_reset_sync.first_stage_reg``, the reset
synchronizer's first stage. The reorder kept the scan stitching's rule
against that, but tested only for flops whose D sits on the ``rst_n``
port's net, and by the tree stage a buffer (``wire6502``) stands between
them, so the test found no first stage. The reorder now follows the
port's net through buffers and stops if it finds no first stage; a
session on run 26's tree database found ``u_reset_sync.first_stage_reg``
with the new procedure and none with the old. The tree stage has not been
run again with it. The hand-off views and the pin comparison were not
run on run 26.
