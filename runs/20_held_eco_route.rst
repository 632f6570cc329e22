=================================================================
20  The ECO's changed nets routed with every other wire held
=================================================================

The ECO stage routed the whole block again from its guides (runs 28 and
29: 5,917 s and 6,386 s for the stage, 31 to 33 GB), because the router's
incremental route on the routed database swept the whole block and stopped
on DRT-1231 (record 09). That was two of the four routes in ``make
signoff``. This record replaces it with a route of the changed nets alone,
with every other routed net held.

1. Method
=========

``flow/lib/held_route.tcl`` runs in a session of its own, which the ECO
stage starts (``ECO_ROUTE=held``, now the Makefile's default):

- The ECO stage writes its repaired database as DEF, with the wires of the
  changed nets removed, and the guides of every net without a wire
  (``held_guides_write`` in ``flow/lib/held_wires.tcl``, the format that
  ``read_guides`` takes).
- The held session reads the LEFs, the DEF and the guides, and gives each
  routed signal net a copy of its wire as special wiring and marks it
  special. The router reads special wiring as fixed and routes only the
  nets without a wire.
- Its new wires are written as text, one list of wire-encoder operations a
  net with every layer, via, pin and rule by name, and the ECO stage
  encodes them into its own database (``held_wires_read``).

The design is read from the DEF, not from the database. The same hold made
on the routed database crashed in the router's write-back of access
points (record 18, section 2), and the sign-off tool's notes on closing
(ECOs) report the same crash and the DEF as the way round it.

A held wire cannot move, so a changed net that finds no clean way ends
with a marker against it. The stage then removes, in its own database, the
wires of the routed nets that the markers name, and the next round routes
them with the changed nets, as those notes advise for DRT-1231. A round
stops after 30 passes, and after three rounds, a failed session, a marker
or a net left without a wire the stage falls back to the route of the
whole block from its guides. ``ECO_ROUTE`` is now part of the stage's
stamp.

2. Scratch test
===============

On a copy of revision A's route of run 27, the wires of 102 nets (every
500th routed net) were removed and routed by ``held_route.tcl`` with the
other 51,067 routed nets held (1,215,808 shapes): no marker after the
route, 459 s for the route and 498 s for the session, 14.2 GB peak. All
102 wires were read back into the database. The route of the same nets on
the database itself (record 18) had crashed in its write-back.

3. Run 32: the ECO stage with the held route
============================================

``make REV=... -o build/REV/5_2_route.odb eco`` on copies of both
revisions' routes of run 27, that is, the ECO stage of this commit on the
databases of runs 28 and 29 before their ECO (``-o`` keeps make from
routing again for the changed stage scripts before it; section 5).

The ECO's repair read the same figures before it as in runs 29 (A) and
28 (B), and changed as many nets: 63 on revision A, 97 on B.

- Revision A: the held route's first round routed 69 nets and left one
  marker after 30 passes (803 s); the wire of the one held net that it
  named, ``_00654_``, was removed, and the second round routed 70 nets
  clean in its 20th pass (532 s). Route 1,338 s, stage 1,713 s, 15.9 GB
  peak (run 29's stage with the full route: 6,386 s, 32.9 GB).
- Revision B: the first round routed 97 nets and left four M2 shorts after
  30 passes (906 s); the wires of the four held nets that they named were
  removed, and the second round routed 101 nets clean in its eighth pass
  (470 s). Route 1,378 s, stage 1,670 s, 14.7 GB peak (run 28's stage:
  5,917 s, about 31 GB).

Both ECO stages then ran a second time, side by side, because the
stage's script had changed after the first (comments, the round logs'
names and the routing logic's pass limit kept at 30), which the stage's
stamp follows. Every figure of the flow's extraction came out equal to
the first run's, the marker nets and pass counts as well; only the
route times grew, with 24 router threads on 15 cores (A 1,699 s, B
1,822 s). The databases of the second run are the ones signed off.

Figures on the flow's extraction (runs/vxr_a_eco.txt, runs/vxr_b_eco.txt):
A setup +9.9 ps at SS, hold +2.6 ps at SS and +4.5 ps at FF; B setup
+16.0 ps, hold +4.4 ps at SS and +3.2 ps at FF; no slew or capacitance pin
on either.

Run 33: ``make REV=... -o build/REV/5_2_route.odb final feeds``, then
``signoff run signoff/REV.toml --record -j 7`` on both revisions side by
side: **SIGNOFF PASS** on both (A 2,376 s, 15.0 GB; B 1,981 s, 10.1 GB),
with every item of every check passing, routing and DRC clean (no open, no
short, no router or deck marker) and LVS's traced nets all connected
(revision A 51,199 nets, B 51,133). Sign-off's figures, against the ECO
with the full route:

==================  ==========================  ===========================
Revision A          run 29 (full route)         run 33 (held route)
==================  ==========================  ===========================
setup SS            +10.4 ps                    +9.9 ps
hold SS, TT, FF     +4.2, +6.6, +4.6 ps         +4.0, +6.4, +4.5 ps
shift SS            +726.6 ps                   +726.7 ps
slew, worst         0.302 ns                    0.300 ns
capacitance         16.46 fF                    17.08 fF
clock-pin slew      48.4 ps                     47.9 ps
port skew           35.4 ps                     36.4 ps
IR drop, power      1.53%, 187.0 mW             1.53%, 187.0 mW
SRAM lead at FF     43.2 ps                     42.6 ps
ECO stage           6,386 s, 32.9 GB            1,713 s, 15.9 GB
==================  ==========================  ===========================

==================  ==========================  ===========================
Revision B          run 29 (full route, ECO     run 33 (held route)
                    of run 28)
==================  ==========================  ===========================
setup SS            +18.9 ps                    +16.0 ps
hold SS, TT, FF     +1.9, +2.7, +0.8 ps         +4.4, +7.8, +3.1 ps
shift SS            +800.6 ps                   +800.9 ps
slew, worst         0.303 ns                    0.284 ns
capacitance         18.41 fF                    18.64 fF
clock-pin slew      43.7 ps                     43.0 ps
port skew           32.9 ps                     33.3 ps
IR drop, power      2.19%, 187.0 mW             2.19%, 187.0 mW
SRAM lead at FF     51.3 ps                     52.0 ps
ECO stage           5,917 s, about 31 GB        1,670 s, 14.7 GB
==================  ==========================  ===========================

The IR and power figures, and those on paths through the SRAMs, rest on
the SRAMs' typical-only view and are estimates. The SRAM lead is the
report of ``make clock-figures``; sign-off does not judge it.

The project's own checks on both final databases of run 32, each beside
its bad case, which was rejected as it must be: floorplan (clean), scan
shift (827 shifts through 16 chains), Vt mix (SLVT 1.72% on A, 1.60% on B),
spare cells (544 gates, 1.12%, on A; 516, 1.06%, on B), the views with
every read-back, the four-state reset check, and the pin comparison (0
pins moved, the same north order; runs/pins_a_b.txt unchanged).

What this shows and what it does not: the held route gave the same
sign-off result as the route of the whole block on both revisions of this
design, in a quarter of the time and half the memory. It has been run on
these two ECOs only. A larger ECO, or one whose changed nets crowd a
region, may need all three rounds, and then falls back to the full
route.

4. Two slips in run 32
======================

- Revision B's first ECO of run 32 ran one round of 64 passes, which left
  four M2 shorts from its tenth pass on (1,329 s). The stage's scripts were
  edited while it ran. OpenROAD reads a script as it runs it, so the held
  session failed at its last line on the changed text, and the stage, which
  then fell back to its full route, failed on its own changed script
  (STA-0341). No database was written. No stage script may be edited while
  a stage runs.
- ``make REV=vxr_b final feeds`` after it was first started without ``-o``:
  it began the global route of revision B again, because the stamp of that
  stage follows ``flow/lib/post_cts.tcl``, which this commit changes. It was
  stopped within a minute, before it wrote a database. ``-o`` is not
  passed to a sub-make, so the own checks of section 5 were run one target
  at a time.

5. What this commit changes besides the route
=============================================

- ``count_router_violations`` (``flow/lib/post_cts.tcl``) fails when the
  router's marker report is missing, where it returned 0, and the detailed
  route and the ECO stage delete the report before they route. This
  restamps every stage from global route on; the databases of run 32 were
  made by the flow of commit 534f61e up to the route.
- ``make signoff`` runs revision A's own checks beside revision B's route,
  B's ECO alone, and B's own checks beside the two sign-off runs (target
  ``own-checks``).

6. Run 34: a clean checkout to global route
===========================================

A clone of commit c70e3f8 with an empty build folder, ``make REV=vxr_a
global-route`` and ``make REV=vxr_b global-route`` side by side at six
threads each: 2,401 s (A) and 2,392 s (B), 2.7 GB peak each. Side by side
the tree took 776 s and 771 s and the global route 1,184 s and 1,174 s,
against 615 to 621 s and 951 s for a revision alone.

Revision A's netlist and every database up to its global route came out
byte for byte equal to those that its signed-off final database was built
from (runs 27, 29 and 32). Its detailed route followed at twelve threads
(5,344 s for the stage, 30.7 GB peak, the same 21,105, 4,166 and 3,188
markers after the first three passes as run 27, none at the end), and its
routed database came out byte for byte equal to run 27's as well. So the
flow repeats on A at the pinned thread counts; the ECO, fill and sign-off
of that route are runs 32 and 33.

Revision B's netlist, floorplan and global placement are equal too, but
its placement and everything after it differ: setup at global route
+42.7 ps at SS (run 27: +36.1 ps), hold +17.8 ps at SS and +15.0 ps at FF
(run 27: +20.3 ps and +14.9 ps), no overflow. The files in revision B's
build folder carry times that do not follow the stage order (its placement
and tree databases are younger than its routed ones), so they were not all
written by one make run of the current inputs. A listing of every
instance (master, place, orientation, status) and net shows the two
placements equal, though the files differ; after the tree, four flops
differ in orientation only (for example
``u_egress.gen_skid[0].skid_data[340]_reg``, R180 in the clean run, MX in
the build folder); after global route, with its repair, 3,060 of the
108,500 lines (instances and nets) of the clean run's listing differ. The cause
of the difference is not established. A clean ``make signoff`` therefore builds a
revision B that has not been signed off yet.
