=========================
Divider-VXR design plan
=========================

Divider-VXR is the inner-MAC filter and flood replicator of the DPU's
overlay engine. It takes one descriptor a cycle from the
tunnel-termination parser, looks the inner destination up in a
two-choice cuckoo table keyed on VNI and inner DA, and sends one 50-byte
VXLAN outer header a cycle to the packet editor. A hit gives one copy
to one remote endpoint. A miss, or a broadcast or multicast DA, gives
one copy to each endpoint on the VNI's flood list. Configuration
packets on the same input link write and read every table, and their
replies leave on the output link. The DPU carries two instances, one
per 200G port.

The block is one flat design, top module ``vxr``, in ASAP7 at 1.0 GHz,
with 18 SRAM macros. It is laid out twice from one frozen netlist.
Revision A is the full outline. Revision B removes a full-width strip
along the north edge and keeps every macro, west pin and east pin where
A has it. The ports, bit fields and table semantics are given in the
Divider-VXR interface and registers document, which is the reference
for verification.

1. Targets
==========

The targets of the block are listed in the following table.

==============================  ============================================
Item                            Target
==============================  ============================================
Core clock                      1.0 GHz at SS, 0.63 V, 100 C, hold at FF too
Uncertainty                     30 ps setup, 8 ps hold, both modes
Scan shift                      100 MHz
West link                       Input delay 400 ps, ready output delay 450 ps
East link                       Output delay 500 ps, ready input delay 400 ps
Latency                         At most 14 cycles, descriptor to first header
Throughput                      One lookup and one copy a cycle
Starting utilization            46% (A), 55% (B)
SLVT share                      At most 28% of cells
Routing                         Signals M1 to M7, supplies on M8 and M9
Static IR drop                  At most 3% of the supply per rail
==============================  ============================================

2. Units and pipeline
=====================

2.1 Units
---------

The units are listed in the following table. Each unit is one module
file. The SRAMs, the clock gate and the reset synchronizer are wrapper
modules (``sram_256x256``, ``sram_256x128``, ``sram_256x64``,
``clock_gate``, ``sync_2ff``).

=================  =============================  ===========================================
Unit               Instance                       Function
=================  =============================  ===========================================
ingress            ``u_ingress``                  Input register, field split, configuration
                                                  admission, reset clear sequencer
crc_hash (3)       ``u_hash0``, ``u_hash1``,      Bucket hashes of both ways and the
                   ``u_source_hash``              UDP source-port hash
probe_way (2)      ``u_way0``, ``u_way1``         Bank read and merge, SEC-DED check and
                                                  correct, two slot compares, bucket
                                                  read-modify-write
context_table      ``u_context``                  VNI context table, read for every descriptor
hit_select         ``u_hit_select``               Slot priority, forwarding decision, error
                                                  counters, result record
repl_queue         ``u_queue``                    ``REPL_DEPTH`` results in order, passed by
                                                  when empty
replicator         ``u_replicator``               Flood walk, one copy a cycle, list and record
                                                  reads, list and record configuration
encapsulation      ``u_encap``                    Header patch, IPv4 checksum, output word
egress             ``u_egress``                   Output register, two-entry skid buffer,
                                                  egress stall register
=================  =============================  ===========================================

2.2 Pipeline
------------

The pipeline is given cycle by cycle in the following table, counted
from the transfer on the west link. The first word leaves in cycle 12,
two cycles inside the bound of 14. The bound comes from the packet
editor's header slot, so the two spare cycles are kept for a register
stage that the floorplan's distances may require, and none is spent.

=====  =========================================================================
Cycle  Work
=====  =========================================================================
0      Transfer on the west link, captured in the input register
1      Field split, both bucket hashes, source-port hash, context row address
2      Bucket and context addresses driven to 12 macros, sampled at the cycle's end
3      Macro read. Each way's four banks merged on the registered bank select
4      SEC-DED syndromes of the four entries, raw key compares
5      Single-bit correction, four slot results
6      Hit select and forwarding decision, queue write or bypass
7      Replicator picks the copy's endpoint and registers the record address
8      Record address sampled by the four record macros
9      Record read, 512 bits registered
10     Header fields patched, checksum partial sums
11     Checksum folded, output word complete
12     Output register drives ``hdr_valid``
=====  =========================================================================

A flood takes the same path. Its context row holds the first two
endpoints of the list, so copies 0 and 1 need no list read, and the
replicator fetches each later list word two cycles before it is used.
A flood to N endpoints therefore holds the replicator and encapsulation
for exactly N cycles, back to back with the next result.

2.3 Flow control
----------------

Every stage from the input register to the queue write holds on a
registered stall, which the queue raises one cycle before it would
fill. A kit macro shows read data for one cycle only, so the address
and chip enable that a macro sampled at the last edge are kept in a
second register, and the macro is driven from that register while the
stall is high. The macro then re-reads the row whose data is still to
be captured, and its output always shows the oldest read not yet
captured. The replicator's list and record reads hold on the egress
stall in the same way.

``desc_ready`` is the ready register ANDed with the inverse of the
synchronized reset, as ``hdr_valid`` is the output-valid register, and
is therefore 0 from the first cycle of reset. Because both terms are
registers, the port has no path from an input. The next state of the
ready register takes the raw ``desc_valid``, the configuration flag and
the queue's next stall, so ``desc_ready`` falls in the cycle after a
configuration packet is accepted and never lets a descriptor into a
held input register. The egress takes the raw ``hdr_ready`` for the
hold of its output register and the pointers of its skid buffer, within
the 570 ps left after the input delay. Everything upstream sees only
the egress stall, a register set from the skid buffer's occupancy, so
the two skid entries take the words that are already on their way when
the output stops. A stall taken from a registered copy of ``hdr_ready``
would wait for a ready that a receiver may only raise after it sees
``hdr_valid``, so the occupancy is used instead.

2.4 Replicate queue depth
-------------------------

The replicate queue is the largest logic after the probe ways, because
each entry holds a full result record (276 bits). Its depth
``REPL_DEPTH`` may be 4 to 16. It does not change the unicast rate,
because the queue is passed by when it is empty. The first synthesis
gave the counts in the following table.

=============  ===============  ==============  ===============
Depth          Cells            Flip-flops      Cell area
=============  ===============  ==============  ===============
8              28,466           7,832           4,287 um^2
16             33,297           10,019          5,184 um^2
=============  ===============  ==============  ===============

Both stay below the planned 50,000, so the depth is 16, the nearest.
About 600 cells come with each entry. At depth 8 revision B's core
would also have been only 3 um taller than the macro stack, and depth
16 gives it 6 um. The bench passes at depths 4, 8 and 16
(``make sim-depths``).

3. Memories
===========

Every macro is a single-port kit macro behind a wrapper. The library
views are typical only, so every SRAM timing figure in this document is
an estimate, and sign-off derates the macros by 10%. The tables are
given in the following table.

================  ============================  ============  ===================
Table             Macros                        Words x bits  Instances
================  ============================  ============  ===================
Cuckoo way 0      4 ``fakeram7_256x256``        1,024 x 256   ``u_way0.u_bank*``
Cuckoo way 1      4 ``fakeram7_256x256``        1,024 x 256   ``u_way1.u_bank*``
VNI context       4 ``fakeram_256x64``          1,024 x 64    ``u_context.u_bank*``
Endpoint lists    2 ``fakeram_256x64``          512 x 64      ``u_replicator.u_list*``
Endpoint record   4 ``fakeram_256x128``         256 x 512     ``u_replicator.u_record*``
================  ============================  ============  ===================

The macros add up to 32,175 um^2. Only the addressed bank of a way is
enabled, because the idle banks drive unknown data. The merge is a mux
on the bank select registered with the address.

4. Clocks, reset and modes
==========================

The clocks and modes are given in the following table. Both SDC clocks
are defined on the port ``clk``, one in each mode.

=========  ============  ========  ==================  ===============
Mode       SDC clock     Period    Setup, hold unc.    Case analysis
=========  ============  ========  ==================  ===============
``func``   ``core_clk``  1.000 ns  30 ps, 8 ps         ``scan_en`` = 0
``shift``  ``scan_clk``  10.0 ns   30 ps, 8 ps         None
=========  ============  ========  ==================  ===============

In shift mode ``scan_en`` is left free with its 0 to 4 ns input delay,
so the paths from ``scan_en`` to the scan-enable pin of every flop and
the test pin of every clock gate are timed at both corners, together
with the scan-in paths. A change of ``scan_en`` between the last shift
edge and the capture edge is therefore covered.

``rst_n`` passes through a two-flop synchronizer, and every register
takes the synchronized reset synchronously, because no ASAP7 scan flop
has an asynchronous reset. Clock gates come from one wrapper around the
kit's integrated clock gate, whose test enable is ``scan_en``. Register
groups that load on a valid or a stall enable are gated, and the
wrapper ORs the synchronized reset into every enable, so each gated
group is clocked while reset is asserted.

Every flip-flop is a scan flip-flop on one of 16 chains of equal
length. The chains are stitched in placement order after global
placement, and stitched again once the clock tree is built, leaf by
leaf: each chain takes whole groups of flops that share a leaf net of
the tree, west to east, so that most links join two flops with the same
clock arrival and need no hold buffer. No chain ends on the first stage
of the reset synchronizer. ``scan_out`` is the AND of ``scan_en`` and
the chain's last flop, so it is 0 in functional operation. That AND
gate is the only path between two ports (``scan_en`` to ``scan_out``),
and it is timed in shift mode, where ``scan_en`` is free.

The flow's own constraints leave ``scan_en`` free through placement,
clock-tree and routing repair, so the D and scan-in paths both get hold
repair through open gates. The functional case analysis is set only in
the sign-off constraints.

5. Floorplan
============

5.1 Outline
-----------

Starting utilization is the area of the synthesized, scan-replaced
standard cells and the 18 macros, before taps, over the core area
outside the keep-out. With the keep-out a twentieth of A's core, a
total area T, an aspect ratio of 1.3 and a utilization u, revision A's
core area is T / (0.95 u), which for T = 40,000 um^2 and u = 0.46 is
91,500 um^2, or about 345 x 265 um. Revision B keeps the width and the
keep-out, so its height is (T / 0.55 + 0.05 A) / W, about 224 um, and
the strip that B removes is about 41 um. The sign-off tool's figure
counts the whole core with taps, so the floorplan check reports both
figures. The netlist at depth 16 has 5,915 um^2 of scan-replaced standard cells,
so T is 38,090 um^2. The floorplan script computes the outlines in the
following table from it, snapped to the site and row grid.

============  ====================  ===============  ===============
Revision      Die (um)              Starting util.   Whole core
============  ====================  ===============  ===============
A             341.28 x 262.44       46.01%           43.79%
B             341.28 x 222.21       55.03%           51.88%
============  ====================  ===============  ===============

The strip that B removes is 40.23 um. These numbers were computed once,
from the netlist frozen with the RTL, and are written into each
revision's own floorplan file as the die, the core (inset 2.16 um on
every side) and the keep-out, given in the following table. The
floorplan stage takes them from there and reports beside them the
outline that its netlist would give, so that a later netlist can
neither move the die nor B's pins and macros.

============  ==================================  ==========================
Revision      Core (um)                           Keep-out (um)
============  ==================================  ==========================
A             2.16, 2.16 to 339.12, 260.28        0, 0 to 85.32, 52.65
B             2.16, 2.16 to 339.12, 220.05        0, 0 to 85.32, 52.65
============  ==================================  ==========================

5.2 Keep-out
------------

The chip's process and thermal monitor needs a keep-out at the
south-west corner, a quarter of A's die width by a fifth of A's die
height, rounded outward to the site and row grid (85.32 x 52.65 um for
the outline above).
It holds no cell, macro, tap, fill, rail or wire below M4, and it is in
the same place in both revisions.

5.3 Regions
-----------

The regions are given in the following table in revision B's
coordinates. A adds a standard-cell strip above the north row.

==============  =========================  ================================================
Region          Place (um)                 Contents
==============  =========================  ================================================
Keep-out        x 0 to 85.3, y 0 to 52.7   Nothing
Ingress strip   x 0 to 22, y 55 to 224     Input register, hashes, configuration decode,
                                           reset synchronizer
North row       y 132 to 216               Context and list macros (three columns of two),
                                           cuckoo pairs N1 and N2, record pair N
South row       y 0 to 84, east of x 90    Cuckoo pairs S1 and S2, record pair S
Spine           y 84 to 132                Probe groups, hit select, queue, replicator,
                                           encapsulation
Egress strip    x 322 to 345               Output register and skid buffer
==============  =========================  ================================================

A pair is two macros facing a channel of about 17 um, the west one
mirrored (MY) so that its pins face east and the east one in R0. Way 0
is pairs N1 and S1, way 1 is N2 and S2, so each way's four macros open
onto two channels above and below one place on the spine, where its
read data merge and its SEC-DED and compares sit. Hit select sits
between the two ways, and the queue, replicator and encapsulation run
east along the spine to the record pairs and the egress strip. The
keep-out lies between the west pins and pair S1, so the bucket address
reaches S1 along the spine and down its channel. The macro stack needs
216 um and B's core about 220 um, so B's height is checked against the
stack at RTL freeze. The north row's top edge is B's north core edge,
y = 220.05 um, in both revisions.

The context and list columns stack two 256 x 64 macros each. Their M4
obstructions cover the whole macro and count as wide metal, which needs
72 nm to any other M4 shape, while ``rd_out[0]`` lies 48 nm above a
macro's south edge. Abutting macros therefore left a spacing marker at
the upper macro's first read-data pin in every route, so the two macros
of a column stand one M4 pitch (48 nm) apart, hanging from the north
row's top edge.

5.4 Pins
--------

West pins lie between y 62 and 212, clear of the keep-out and inside B.
East pins lie between y 4 and 220. North pins sit over the channels,
with ``clk`` near the middle. In B the north pins move to the new edge
in the same order and at the same x, and every west and east pin keeps
its exact coordinates.

6. Clock tree
=============

One clock tree is rooted at ``clk``. The SRAM clock pins hang on their
own branch ahead of the register sinks, so that the SRAMs, whose outputs
are late, are clocked early, and their read paths gain the lead. A macro
input needs 50 ps of hold in its typical view, or 63 ps with the 10%
derate and 8 ps of uncertainty. The launching register's clock-to-output,
the wire and, for inputs driven from a register right beside the macro,
a hold buffer cover part of that; the branch's lead covers the rest,
without a delay chain on each of the 3,124 SRAM inputs.

The lead that the SRAM inputs need is derived from sign-off. An SRAM
whose clock pin is L ahead of the register mean at FF, with a worst
input hold slack of S at FF, meets hold on every input down to a lead of
L - S, the launching registers' clocks staying where they are, since a
later SRAM clock moves each of its hold checks by the same amount. The
need is the largest L - S over the 18 SRAMs, counted with the hold
buffers that the flow put on SRAM inputs. On the layouts of the head
(run 53, ``scripts/sram_leads.tcl`` and ``scripts/sram_lead_need.py``,
tables in runs/vxr_a_sram_lead.txt and runs/vxr_b_sram_lead.txt) the
figures are given in the following table.

=========================================  ===========  ===========
Figure, FF (run 53)                        A            B
=========================================  ===========  ===========
Least SRAM lead on the register mean       30.8 ps      45.9 ps
Worst SRAM-input hold slack (sign-off)     +13.0 ps     +23.4 ps
Lead that the SRAM inputs need             30.7 ps      25.1 ps
Hold buffers on SRAM inputs                380          380
=========================================  ===========  ===========

On both revisions the need is set by the replicator's record SRAM
``u_replicator.u_record2``. On A it is set by its write data, which come
from a staging register beside the macro through the hold buffers
counted above. On B it is set by its chip enable. Of the SRAMs outside
the replicator's records, none needs a lead on A, and on B the most is
10.1 ps (``u_way0.u_bank2``). The branch is meant to be built to a least
lead of at least 31 ps at FF on the routed tree. Revision A's routed
tree reads 30.8 ps in run 53, 0.1 ps above its need. The tree stage
aims it at 65 ps on its placement estimate, with a floor of 55 ps
(``flow/lib/clock.tcl``), which the routed trees of run 49 read 15 to
16 ps lower.
The SRAMs have a typical view only, so every figure of this section is
an estimate. The figure of 50 ps that this section gave before any
layout counted neither the clock-to-output nor the data path in front
of each input.

7. Power
========

Rails on M1 and M2 follow the rows, straps run on M5 and M6, and M8 and
M9 form the top mesh, with M7 straps only where vias to M8 need them.
Each macro gets M5 straps over its M4 supply pins, and the mesh is
denser over the macro rows, most of all over the context and list
columns. The bump map of the chip is not yet given, so each rail is fed
at 16 um pads on a 50 um grid, offset by 25 um from the other rail.

The power budget is given in the following table.

===========================  =======  ========
Load                         Count    mW
===========================  =======  ========
``fakeram7_256x256``         8        72
``fakeram_256x128``          4        24
``fakeram_256x64``           6        24
Logic (estimate)             --       50
Total                        --       170
===========================  =======  ========

That is about 2 W/mm^2 in revision B. The six 256x64 macros carry
24 mW on about 68 x 84 um, 4.2 W/mm^2, so the context and list group
is the first place where the static drop can reach the limit of 3% of
the supply. The drop is estimated at the first floorplan of both
outlines with these feed points and macro powers, before the grid is
frozen, and measured by sign-off on the routed layouts. The block's
share of the chip's drop budget is the whole 3% until the chip assigns
a share to its own grid.

8. Cells and size
=================

Synthesis maps to LVT first and RVT, and SLVT enters only through
timing repair, at most 28% of cells. The Vt mix is held by
footprint-compatible swaps on the routed database, as "Leakage Power
Optimization Techniques" (section on footprint-compatible swaps)
describes. About 1% spare cells are placed after global placement, tied
off, for metal-only changes, as "Spare Cells: Provisioning for Future
ECOs" describes.

The planned size is about 50,000 instances. The first synthesis counts
the cells, and ``REPL_DEPTH`` is then set within 4 to 16 to come
nearest 50,000.
