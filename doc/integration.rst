================================
Divider-VXR integration notes
================================

Divider-VXR is the VXLAN inner-MAC filter and flood replicator of the
DPU's overlay engine. It takes descriptors from the tunnel-termination
parser on a 192-bit valid/ready link on its west edge and sends 512-bit
output words to the packet editor on a valid/ready link on its east
edge. Clock, reset and scan enter on the north edge. The block is flat
in ASAP7 at 1.0 GHz with 18 SRAM macros, and it is delivered in two
revisions laid out from one netlist: revision A with the full outline,
and revision B with a strip removed along the north edge for the inline
crypto engine. The ports and their behaviour are specified in the
Divider-VXR interface and registers document, and the floorplan and
clocking in the Divider-VXR design plan.

Every measured figure below names the run that gave it; the run table is
runs/README.rst. These notes describe the layouts of the head, built from
the RTL of commit 923d4a0, which holds ``desc_ready`` at 0 from the first
cycle of the synchronized reset. Run 51 built both revisions from that
RTL to the detailed route (``make signoff`` from a clean checkout of
923d4a0, finished by the same make targets at commit f4c8a12, which
changes only the global-route stage). Run 53 made the ECO and final
databases again on that build with the ECO of commit 74c0b4c, which
buffers long wires whose pins read over the slew limit on the extracted
wires and routes again the signal nets over changed cells. It then ran
sign-off on both revisions (``signoff run signoff/REV.toml --record``)
and the project's own checks (floorplan, scan shift, spare cells, Vt
mix, views, pins and clock figures). The figures below are those of run
53 unless a row says otherwise; figures of the stages before the ECO are
run 51's.

Both revisions give SIGNOFF PASS in run 53, and the project's own checks
pass on both. Release 1.3 (commit 49c1225) was signed off on these final
databases with ``--release`` in run 54. Releases 1.0, 1.1 and 1.2 were
built on earlier layouts of the same outlines, pins and grid, and
release 1.2 takes a descriptor offered in the first cycle of reset.

1. Outline and keep-out
=======================

Both revisions share the width, the keep-out, the macros and the west
and east pins. Revision B is 40.23 um lower. The outlines are given in
the following table, as read from the final databases.

============================  ========================  ========================
Item                          Revision A (run 53)       Revision B (run 53)
============================  ========================  ========================
Die (um)                      0, 0 to 341.28, 262.44    0, 0 to 341.28, 222.21
Die area (um^2)               89,565.5                  75,835.8
Core (um)                     2.16, 2.16 to 339.12,     2.16, 2.16 to 339.12,
                              260.28                    220.05
Core area (um^2)              86,976.1                  73,420.2
Keep-out (um)                 0, 0 to 85.32, 52.65      0, 0 to 85.32, 52.65
Whole-core utilization        46.86%                    55.75%
============================  ========================  ========================

The whole-core utilization counts standard cells, taps and macros over
the core (``make check-floorplan-final`` on the final databases, run 53).
The same check gives the specification's starting utilization, the
synthesized cells and the macros over the core outside the keep-out,
46.01% in A and 55.03% in B.

The keep-out at the south-west corner is left for the chip's process
and thermal monitor. It holds no cell, macro, tap, filler, row, rail or
wire on M1 to M3, and it carries hard routing blockages on M1, M2 and
M3. No signal wire of the block crosses it in these runs, but only M1 to
M3 are blocked, so a later route may cross it on M4 to M7 (the floorplan
check counts signal shapes on M1 to M3 only). The supply
straps of M5 to M9 run over it in both revisions.

2. Pins
=======

Every pin is a rectangle at the die edge. West and east pins sit on M4
tracks (0.012 + 0.048 k um) and north pins on M5 tracks. West and east
pins have the same coordinates in both revisions. North pins keep their
x and move with the north edge. The sides are summarized in the
following table (final databases of run 53; ``make pins``
writes the full list to runs/pins_a_b.txt).

=======  =====  ======  ===================  ======================================
Side     Pins   Layer   Shape (um)           Place (pin centre, um)
=======  =====  ======  ===================  ======================================
West     194    M4      0.192 x 0.024        x 0.096, y 62.364 to 211.596
East     514    M4      0.192 x 0.024        x 341.184, y 4.188 to 219.804
North    35     M5      0.024 x 0.192        y 262.344 in A, 222.114 in B
=======  =====  ======  ===================  ======================================

2.1 West edge
-------------

The descriptor link is spread over the window y = 62 to 212 um, clear
of the keep-out and inside revision B. Pin i (i = 0 to 193, from the
south) is centred on the M4 track nearest 62 + (i + 0.5) x 150 / 194 um,
so neighbouring pins stand 0.768 or 0.816 um apart. The order from
south to north is given in the following table.

=================  ======  ====================  ====================
Port               Dir     Pins                  y (um)
=================  ======  ====================  ====================
``desc_data``      in      ``[0]`` to ``[191]``  62.364 to 210.060
``desc_ready``     out     1                     210.828
``desc_valid``     in      1                     211.596
=================  ======  ====================  ====================

2.2 East edge
-------------

The output link is spread over y = 4 to 220 um in the same way, with a
step of 216 / 514 um, so neighbouring pins stand 0.384 or 0.432 um
apart. The order from south to north is given in the following table.

=================  ======  ====================  ====================
Port               Dir     Pins                  y (um)
=================  ======  ====================  ====================
``hdr_data``       out     ``[0]`` to ``[511]``  4.188 to 218.940
``hdr_ready``      in      1                     219.372
``hdr_valid``      out     1                     219.804
=================  ======  ====================  ====================

2.3 North edge
--------------

The north pins stand in four groups over macro channels, 0.48 um apart
within a group, in the order given. ``clk`` is in the group nearest the
middle of the die (170.64 um). The groups are given in the following
table.

=====  ==========  ==========  ================================================
Group  First x     Last x      Ports, west to east
=====  ==========  ==========  ================================================
1      65.196      69.516      ``rst_n``, ``scan_en``, then ``scan_in[k]``,
                               ``scan_out[k]`` for k = 0 to 3
2      133.836     137.676     ``clk``, then ``scan_in[k]``, ``scan_out[k]``
                               for k = 4 to 7
3      218.940     222.300     ``scan_in[k]``, ``scan_out[k]`` for k = 8 to 11
4      287.292     290.652     ``scan_in[k]``, ``scan_out[k]`` for k = 12 to 15
=====  ==========  ==========  ================================================

3. Clocks and reset
===================

The block has one clock pin, ``clk``, and one clock domain. The two
modes define their clocks on that pin, as given in the following table.

=========  ============  ========  =============  ===============================
Mode       SDC clock     Period    Uncertainty    Case analysis
=========  ============  ========  =============  ===============================
func       ``core_clk``  1.000 ns  30 ps setup,   ``scan_en`` = 0
                                   8 ps hold
shift      ``scan_clk``  10.0 ns   30 ps setup,   None, ``scan_en`` is timed
                                   8 ps hold
=========  ============  ========  =============  ===============================

One clock tree is rooted at ``clk``. The SRAM clock pins hang on their
own branch ahead of the registers, so that the SRAMs, whose outputs are
late, are clocked early. The routed trees' figures are given in the
following table. Arrival and spread are measured on the final databases
with the SPEF of the views (``make clock-figures``, run 53; copies in
runs/vxr_a_clock_final.txt and runs/vxr_b_clock_final.txt), and the
port-register skew and clock-pin slew are sign-off's (run 53). The SRAM
lead is the mean register arrival less an SRAM clock pin's arrival; the
design plan asks for at least the lead that the SRAM inputs need, which
it derives from sign-off's hold slack on those inputs.

=========================================  ===========  ===========
Figure (run 53)                            A            B
=========================================  ===========  ===========
Register mean clock arrival, SS (ps)       407.5        417.4
Register mean clock arrival, FF (ps)       249.5        253.0
Register arrival spread, SS (ps)           90.5         119.6
Register arrival spread, FF (ps)           64.2         94.7
Least SRAM lead, SS (ps)                   42.7         64.1
Least SRAM lead, FF (ps)                   30.8         45.9
Lead the SRAM inputs need, FF (ps)         30.7         25.1
Port-register skew, func, SS (ps)          24.3         43.7
Clock-pin slew, TT (ps), limit 60          40.7         42.5
=========================================  ===========  ===========

The SRAM lead figures rest on the SRAMs' typical-only view (section 10).
The lead that the SRAM inputs need is each SRAM's lead less sign-off's
worst hold slack on its inputs at FF, the largest over the SRAMs
(``scripts/sram_lead_need.py``; runs/vxr_a_sram_lead.txt and
runs/vxr_b_sram_lead.txt). It counts with the 380 hold buffers in front
of SRAM inputs on each revision, nearly all on the write data of the
replicator's record SRAMs. The need is set on both revisions by the
record SRAM ``u_replicator.u_record2``, through its write data on A and
through its chip enable on B. The routed leads cover it by 0.1 ps (A)
and 20.8 ps (B). Sign-off sets no limit on the lead, and timing into and
out of the SRAMs passes on both revisions (section 4.3).

``rst_n`` is an asynchronous, active-low input. It reaches only the
first stage of a two-flop synchronizer (``u_reset_sync``), and every
register takes the synchronized reset synchronously. The wire from the
port is bounded to 1,000 ps and has no hold check. During scan shift the
synchronizer is part of a chain, so ``rst_n`` must be held high by the
tester.

The first cycles around a reset are given in the following table,
counted in rising edges of ``clk``. The Divider-VXR interface and
registers document (section 6) is the reference.

==========================================  ================================
Event                                       When
==========================================  ================================
Block enters reset                          2 edges after ``rst_n`` falls
``desc_ready`` and ``hdr_valid``            0 while the synchronized reset
                                            is asserted
Block leaves reset                          2 edges after ``rst_n`` rises
Tables cleared to zero                      In the following 256 cycles
``desc_ready`` rises                        At most 260 cycles after
                                            ``rst_n`` rises
==========================================  ================================

A descriptor offered in the first cycle after reset waits until
``desc_ready`` rises and is then processed normally. Descriptors and
output words in flight when reset is asserted are lost.

4. Timing budgets
=================

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives
5 fF, in both modes. Port delays are given outside the block and are
referenced to the clock at the register nearest the mean clock arrival
of the tree. The budgets therefore assume that the chip's registers on
the far side of a link are clocked when the block's own registers are,
that is, one insertion delay (section 3) after the clock reaches
``clk``. Setup is signed off at SS (0.63 V, 100 C), hold at FF as well,
with 5% on-chip variation on cells and nets and 10% on the SRAMs.

4.1 Functional mode
-------------------

The budgets of the functional mode (``constraints/func.sdc``) are given
in the following table. The time left inside is the 1,000 ps period less
the outside delay and 30 ps of setup uncertainty.

=================================  ======  ===========  =========  =============
Ports                              Dir     Max (ps)     Min (ps)   Inside (ps)
=================================  ======  ===========  =========  =============
``desc_valid``, ``desc_data``      in      400          0          570
``desc_ready``                     out     450          0          520
``hdr_valid``, ``hdr_data``        out     500          0          470
``hdr_ready``                      in      400          0          570
``scan_in``                        in      400          0          570
``scan_out``                       out     500          0          470
``rst_n``                          in      1,000        --         --
=================================  ======  ===========  =========  =============

The bound on ``rst_n`` is a maximum delay from the port to the first
synchronizer stage, without a hold check. ``scan_en`` is held at 0 by
case analysis, so ``scan_out`` is 0 and the scan ports are idle. They
still take the data links' budgets.

4.2 Shift mode
--------------

In shift mode (``constraints/shift.sdc``) every data and scan input,
``scan_en`` included, has an input delay of 0 to 4,000 ps, and every
output an output delay of 0 to 4,000 ps, that is 40% of the 10 ns period
outside the block. ``rst_n`` has the same bound as in the functional
mode.

4.3 Status
----------

Both revisions are signed off in run 53 (SIGNOFF PASS), with every
check passing, and again with ``--release`` in run 54. The timing
figures of run 53 are given in the following table, worst over each
mode's endpoints. Paths through an SRAM are estimates (section 10). The
ten worst setup and hold endpoints of each mode, with the full worst
paths, are cut from sign-off's reports of run 53 in
runs/vxr_a_worst_paths.txt and runs/vxr_b_worst_paths.txt.

=================================  ===================  ===================
Figure (run 53)                    A                    B
=================================  ===================  ===================
Sign-off verdict                   PASS                 PASS
Setup, func, SS                    +0.4 ps              +17.5 ps
Setup, func, TT and FF             +194.0, +257.9 ps    +219.0, +246.2 ps
Hold, func, SS, TT, FF             +6.0, +7.0, +3.0     +7.2, +9.8, +3.2
                                   ps                   ps
Setup, shift, SS                   +819.2 ps            +890.0 ps
``scan_en`` to ``scan_out``,       +1.50 ns             +1.49 ns
shift, SS
Slew at SS, limit 0.32 ns          0.295 ns worst       0.294 ns worst
Capacitance, limit 23.04 fF        19.52 fF worst       15.58 fF worst
=================================  ===================  ===================

Revision A's worst setup path runs from ``u_queue.read_pointer[1]_reg``
to ``u_replicator.current[158]_reg``. Its worst hold path runs from
``desc_data[53]`` to ``config_wdata[53]_reg`` at SS, from
``desc_data[63]`` to ``config_wdata[63]_reg`` at TT, and from
``count[3]_reg`` to ``u_queue.entry[1556]_reg`` at FF. Revision B's
worst setup path runs from ``u_replicator.current[275]_reg`` to the
enable of the clock gate ``u_queue.gen_entry[6].u_gate.u_icg``. Its
worst hold path runs from ``desc_data[70]`` to ``config_wdata[70]_reg``
at SS and TT, and from ``u_way0.stored[72]_reg`` to
``u_way0.fields[0]_reg`` at FF.

5. Scan
=======

Every flip-flop is a scan flip-flop on one of 16 chains, from
``scan_in[k]`` to ``scan_out[k]``, stitched in placement order and
stitched again by clock leaf once the tree is built (section 5.1). The
chains were traced with ``scripts/scan_chains.tcl`` on copies of the
final databases (``make scan-sim``, run 53), with the same result in both
revisions, as given in the following table. The same target shifts a
pattern through every chain of the final netlist in simulation (827
shifts, every chain passed on both revisions in run 53). A chain is
inverting when the value shifted out is the complement of the value
shifted in. The kit's scan flops have only a QN output, so every flop
inverts, and the polarity follows from the length and from the inverters
on the links.

==========  ==========  ==============  ==================
Chains      Flops each  Polarity        Pins
==========  ==========  ==============  ==================
0 to 2      627         Inverting       North, section 2.3
3 to 15     626         Non-inverting   North, section 2.3
==========  ==========  ==============  ==================

All 10,019 scan flops are on a chain, and no chain ends on the first
stage of the reset synchronizer. ``scan_out[k]`` is the AND of
``scan_en`` and the last flop of chain k, so it is 0 whenever
``scan_en`` is 0. The flop order of a chain changes with every
placement and is written by ``make scan-netlist REV=...``.

5.1 Chain order
---------------

Each chain keeps its length, its ports and its output gate when it is
stitched again after the tree (``flow/lib/scan_order.tcl``). The flops
are grouped by the leaf net of the tree that clocks them, the groups are
taken west to east into the chains, a group at a chain's edge being split
by place, and each chain runs south along the west half of its band and
back north along the east half. Within every four neighbouring groups
the latest clock goes first, so that most links between groups run from
a later clock to an earlier one. On revision B's tree of run 26 this
took the links between flops on one leaf from 1,103 to 8,264 of 10,003,
lengthened the links from 26,261 um to 63,823 um in all, and the tree
stage's hold buffers fell from 8,333 to 2,470 (runs/16_scan_order.rst).

Shift runs at up to 100 MHz with ``scan_en`` at 1 and ``rst_n`` at 1.
A shift leaves every register at an arbitrary value, so ``rst_n`` must
be pulsed after a shift before functional operation.
``scan_en`` is timed only in shift mode, from the port to the
scan-enable pin of every flop, the test pin of every clock gate and the
16 output gates, with the shift mode's budget of 4,000 ps. A change of
``scan_en`` before the capture edge is therefore covered at the shift
period only. At-speed capture at 1 GHz is not a signed-off mode.

6. Power
========

6.1 Grid
--------

The block has one supply pair, VDD and VSS, and no power switch. The
grid is the same in both revisions except for its height. Its layers are
given in the following table, measured on the final databases of runs 16
and 15, with the M5 pitches over the macros from the grid script. The
grid script (flow/lib/pdn.tcl) and the outlines have not changed since.

=====  ====  ==========  ================================  =========================
Layer  Dir   Width (um)  Pitch of one net (um)             Use
=====  ====  ==========  ================================  =========================
M1     H     0.018       0.54                              Rails along the rows
M2     H     0.018       0.54                              Rails over the M1 rails
M5     V     0.12        5.4, 2.4 over the 256x256 and     Straps, crossing the
                         256x128 macros, 1.2 over the      SRAMs' M4 supply pins
                         256x64 macros
M6     H     0.288       5.4                               Straps
M7     V     0.544       10                                Under the M9 straps, to
                                                           join M6 to M8
M8     H     1.6         10                                Top mesh
M9     V     1.6         10                                Top mesh and feed points
=====  ====  ==========  ================================  =========================

M3 holds only small pads (0.090 x 0.034 um) in the via stacks from the
rails to M5. The M9 straps of VDD lie at x = 3.632 + 10 k um and those
of VSS at x = 8.632 + 10 k um, 34 of each in both revisions. The M8
straps of VDD lie at y = 4.16 + 10 k um and those of VSS at y = 9.16 +
10 k um, 26 of each in A and 22 in B.

6.2 Feed points
---------------

The chip's bump map is not yet given, so each rail is fed at 16 um pads
on a 50 um grid, the VSS pads offset by 25 um in x and y from the VDD
pads (VDD pads centred at 25 + 50 n um, VSS pads at 50 + 50 n um). A
feed point lies every 2 um along each M9 strap of the rail under a pad.
The feed points are listed in signoff/vxr_a.feeds.toml and
signoff/vxr_b.feeds.toml, written by ``make feeds`` from the final
databases, and run 53 signed off with them. Their counts are given in
the following table.

==========  =============  =============  =============  =============
Revision    VDD pads       VDD points     VSS pads       VSS points
==========  =============  =============  =============  =============
A           35 (7 x 5)     280            30 (6 x 5)     240
B           28 (7 x 4)     224            24 (6 x 4)     192
==========  =============  =============  =============  =============

The chip's grid must reach the M9 straps at least at these places for
the drop figures below to hold.

6.3 Static drop and power
-------------------------

The static drop was computed by sign-off (run 53) at the power of the
bench workload at the typical corner, with the specification's SRAM
powers (9 mW per 256x256, 6 mW per 256x128 and 4 mW per 256x64) added to
each macro. The SRAM view is typical only, so the drop and the power
are estimates. The limit is 3% of the supply per rail. Until the chip
assigns the block a share of its drop budget, the block's share is the
whole 3%, and the chip's own grid may drop only what is left, because
the drops add. The figures are given in the following table.

===========================  ==================  ==================
Figure (run 53)              A                   B
===========================  ==================  ==================
VDD drop                     1.53% (10.7 mV)     2.19% (15.3 mV)
VSS drop                     1.47% (10.3 mV)     1.67% (11.7 mV)
Worst place (VDD)            u_context.u_bank2   u_context.u_bank3
Left for the chip, VDD       1.47% (10.3 mV)     0.81% (5.7 mV)
Left for the chip, VSS       1.53% (10.7 mV)     1.33% (9.3 mV)
Power, bench workload, TT    187.0 mW            187.3 mW
SRAM share of the power      171.1 mW            171.1 mW
Leakage                      2.41 mW             2.41 mW
===========================  ==================  ==================

The worst drop on both rails of both revisions is at a context macro, in
the densest load of the block. Revision B leaves the chip 0.81% on VDD,
so the chip's grid above B needs the closer attention.

7. Spare cells
==============

Spare gates are placed after global placement in groups on a regular
grid over the free core, clear of the macros and the keep-out. Each
group holds a NAND2, a NOR2, an inverter and a buffer, all RVT, and one
``TIELOx1_ASAP7_75t_R`` that ties every input of the group low. Outputs
are left open, the supply pins are connected, and every spare gate and
tie cell is set dont_touch when it is placed. This follows "Spare Cells:
Provisioning for Future ECOs" (sections "Choosing the Spare Mix" and
"Tying Off Spares So They Don't Float or Burn Power"). No spare
flip-flop is placed, because a dont_touch flop stops the tree builder.

The figures of ``make spares-list`` on the final databases (run 53) are
given in the following table (runs/vxr_a_spares.txt and
runs/vxr_b_spares.txt).

====================================  ==================  ==================
Figure (run 53)                       A                   B
====================================  ==================  ==================
Groups                                136                 129
``NAND2x1``, ``NOR2x1``, ``INVx2``,   136 each            129 each
``BUFx2`` (``_ASAP7_75t_R``)
Spare gates                           544                 516
Share of standard cells               1.14% of 47,814     1.03% of 49,928
Inputs tied low, floating             816, 0              774, 0
Outputs open                          544                 516
Groups span x (um)                    11.29 to 338.85     9.34 to 324.81
Groups span y (um)                    11.07 to 247.86     9.45 to 210.06
Spacing to the nearest group (um)     17.28 to 18.36      13.66 to 14.31
====================================  ==================  ==================

The spares are sized at 1.5% of the logic cells present at global
placement, since tree and timing repair add cells after them, so that
their share of the final standard cells ends near 1%. The name, master
and lower-left corner of every spare, with the state of each of its pins,
are listed in build/REV/reports/spares.txt. The listing fails on a
floating spare input or on no spares at all, and ``make spares-list-bad``
shows it reject a copy with one input taken off its tie net (run 53, both
revisions).

8. Vt mix
=========

Synthesis maps to LVT and RVT, and SLVT enters only through timing
repair. The specification allows at most 28% of the cells in SLVT, and
the share is counted over the standard cells, without taps, fillers,
decaps and macros. The mix of ``make vt-mix`` on copies of the final
databases (run 53) is given in the following table (runs/vxr_a_vt_mix.txt
and runs/vxr_b_vt_mix.txt).

============================  ===========================  ===========================
Vt (run 53)                   A, cells and area            B, cells and area
============================  ===========================  ===========================
LVT                           37,519, 6,530.3 um^2         38,237, 6,635.1 um^2
RVT                           9,484, 1,631.7 um^2          10,933, 1,750.5 um^2
SLVT                          811, 128.1 um^2              758, 121.4 um^2
Standard cells                47,814, 8,290.0 um^2         49,928, 8,507.0 um^2
SLVT share of cells           1.70%                        1.52%
Taps                          9,979, 291.0 um^2            8,671, 252.8 um^2
Fillers, all three Vt         1,263,687, 36,614.2 um^2     810,869, 23,403.6 um^2
Macros                        18, 32,175.4 um^2            18, 32,175.4 um^2
============================  ===========================  ===========================

Both revisions pass the 28% limit with a wide margin. Every master in
use (74 in A and 76 in B) has LVT, RVT and SLVT versions of the same width,
height, pin names and pin shapes, so any cell can be swapped to another
Vt in place, without legalization or a new route, as "Leakage Power
Optimization Techniques" (section "Footprint-Compatible Swaps: Why They
Are Free") explains. A leakage recovery on the routed database can
therefore swap cells between the three flavours without touching their
placement or routing. ``make vt-mix-bad`` shows the check reject a copy
in which every third standard cell that is not dont_touch is swapped to
SLVT (33.96% in A and 33.91% in B, run 53).

9. Views
========

The hand-off views of a revision are built from its final database by
``make views REV=vxr_a`` or ``make views REV=vxr_b`` (flow/views.mk).
They are listed in the following table.

==================  ============================================================
View                Content
==================  ============================================================
GDS                 Full layout with fill, streamed from the final DEF
DEF                 Final placement, routing and supply grid
LEF                 Abstract: outline, pins and obstructions
Liberty             Timing model of the block in func mode, at SS and at FF
Verilog             Final netlist without supply pins, and with VDD and VSS
SPEF                Parasitics extracted from the final database
SDC                 ``constraints/func.sdc`` and ``constraints/shift.sdc``
==================  ============================================================

Both SDC files take their port delays from a procedure of the sign-off
installation that finds the register nearest the mean clock arrival, so
the chip must read them with that procedure or give the same reference
itself.

``make views`` built every view of both revisions from their final
databases in run 53 and read each back: the LEF's pins against the DEF,
both netlists against the final database's instances and ports, and the
Liberty models' setup, hold and clock-to-output figures of sample ports
against a timing report of the final database, within 2 ps (build/REV/
reports/views_check.txt). ``make views-bad`` shows each read-back reject
a damaged copy (a moved pin, a deleted instance, a changed setup value).
No view has been checked against the chip yet.

10. Estimates
=============

The SRAMs have a typical timing and power view only, which both the SS
and the FF corner load, with a 10% derate in sign-off. The following
figures rest on that view and are estimates:

- every setup and hold figure of section 4.3 on a path into or out of
  an SRAM, and the Liberty views' arcs through such paths,
- the SRAM lead of the clock tree and the lead that the SRAM inputs need
  (section 3),
- the static drop, the power and the drop left for the chip (section
  6.3).

The outline, pins, grid, feed points, scan chains, spare cells and Vt
mix are read from the databases and do not depend on the SRAM view.
