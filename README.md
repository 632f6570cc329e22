# Divider-VXR

Divider-VXR is the VXLAN inner-MAC filter and flood replicator of a DPU's
overlay engine. It takes one descriptor a cycle on a 192-bit valid/ready
link, looks the inner destination up in a two-way cuckoo table keyed on
VNI and inner DA (4,096 entries, SEC-DED per entry), and sends one
50-byte outer Ethernet, IPv4, UDP and VXLAN header a cycle on a 512-bit
valid/ready link. A miss, a broadcast or a multicast DA is flooded to the
VNI's endpoint list. Configuration packets on the input link write and
read every table. The block is flat in ASAP7 at 1.0 GHz with 18 SRAM
macros, and is laid out twice from one netlist: revision A, and revision
B with a strip removed along the north edge.

![Revision A, routed, filled (run 32, after its ECO)](runs/vxr_a_final.png)

Both revisions are **signed off**: `signoff run signoff/REV.toml --record
-j 7` gave **SIGNOFF PASS** on revision A and on revision B (run 33, side
by side) on their final databases after the ECO stage of this flow, whose
changed nets are now routed with every other wire held (run 32, record
runs/20_held_eco_route.rst). Release 1.0 (commit b3d37b2, runs 29 to 31)
was signed off on the same routes with the ECO's earlier route of the
whole block. `signoff/pending` is removed, since no row is left. The
project's own checks (floorplan, scan shift, Vt mix, spare cells, views,
pins, four-state reset, each beside its bad case) pass on both final
databases of run 32. What is still open is listed under "Open": above
all, `make signoff` has not been run and timed from a clean checkout, and
the SRAM clock lead at FF on revision A is below the design plan's figure.

## Release 1.0

Release 1.0 is commit b3d37b2. At that commit, `signoff run
signoff/vxr_a.toml --release -j 7` and `signoff run signoff/vxr_b.toml
--release -j 7` (run 31, side by side) gave **SIGNOFF PASS** on both
revisions, with the release bars and the comparison of runs/signoff.csv
(18 recorded figures each) passing: A in 2,217 s at 14.8 GB, B in
1,760 s at 10.1 GB. Its figures are those of runs 29 to 31 on its final
databases, which the flow of commit 534f61e built (its stage inputs
unchanged up to b3d37b2; for revision B this rests on the stages' stamps
only, since run 34 did not repeat B's placement from a clean checkout,
section "Turnaround"): setup +10.4 ps (A) and +18.9 ps (B) at SS, hold
at FF +4.6 ps (A) and +0.8 ps (B) (runs/19_closure.rst). `make signoff`
from a clean checkout was not run at that commit (about eight hours by its
stage times); run 30 ran it with every stage current. The figures in the
rest of this README are run 33's, after release 1.0; no release has been
made of them.

## Status of sign-off

Run 33 signed both revisions off with `signoff run signoff/REV.toml
--record -j 7`, side by side (A 2,376 s and 15.0 GB, B 1,981 s and
10.1 GB), on their final databases after the ECO stage of run 32. The
databases are revision A's and B's routes of run 27, which the flow of
commit 534f61e made (for B by the stamps only: run 34 repeated A's
databases from a clean checkout byte for byte, but not B's), and the ECO
of this commit on them, run with make held
at the route (`-o build/REV/5_2_route.odb`): this commit's fix to the
router's marker count (`flow/lib/post_cts.tcl`) restamps every stage from
global route on, without changing what the stages make. The ECO's
repair is that of runs 28 and 29; only its route differs (record
runs/20_held_eco_route.rst). runs/signoff.csv holds both revisions'
figures of run 33.

| Check class | A (run 33) | B (run 33) |
|---|---|---|
| lock, size, structure, design, equiv, crossings, rtl | pass | pass |
| bench, coverage, mutants, gatesim | pass (lines 99.8%, branches 99.4%, mutants 100%) | pass (same RTL and bench) |
| placement, macros, grid, lvs, drc, routing | pass, no router or deck marker | pass, no router or deck marker |
| parasitics, corners, sdc, constrained, exceptions | pass | pass |
| slack | pass: setup +9.9 ps at SS; hold +4.0 ps SS, +6.4 ps TT, +4.5 ps FF; shift met | pass: setup +16.0 ps at SS; hold +4.4 ps SS, +7.8 ps TT, +3.1 ps FF; shift met |
| electrical | pass: slew 0.300 ns worst at SS, capacitance 17.1 fF worst | pass: slew 0.284 ns, capacitance 18.6 fF |
| clocks | pass: clock-pin slew 47.9 ps, port skew 36.4 ps | pass: 43.0 ps, 33.3 ps |
| ir, power | pass: 1.53%, 187.0 mW (estimates) | pass: 2.19%, 187.0 mW (estimates) |
| goals (outline) | pass | pass |
| verdict | **SIGNOFF PASS** | **SIGNOFF PASS** |

## Targets and results

Each figure names the run that gave it (runs/README.rst). Sign-off figures
are on sign-off's own extraction; those on paths through the SRAMs, and
the IR and power figures, rest on the SRAMs' typical-only view and are
estimates. Flow figures (global route) are the flow's own estimate.

| Target | Limit | A | B |
|---|---|---|---|
| Setup at SS, func, 1.0 GHz | >= 0 ps | +9.9 ps (run 33) | +16.0 ps (run 33) |
| Hold, func, every corner | >= 0 ps | +4.0 ps SS, +6.4 ps TT, +4.5 ps FF (run 33) | +4.4 ps SS, +7.8 ps TT, +3.1 ps FF (run 33) |
| Shift at 100 MHz, SS | >= 0 ps | +726.7 ps; `scan_en` to `scan_out` +1.50 ns (run 33) | +800.9 ps; +1.50 ns (run 33) |
| Slew at SS | 0.32 ns | no pin over, worst 0.300 ns (run 33) | no pin over, worst 0.284 ns (run 33) |
| Capacitance | 23.04 fF | no pin over, worst 17.08 fF (run 33) | no pin over, worst 18.64 fF (run 33) |
| Clock-pin slew at TT | 60 ps | 47.9 ps (run 33) | 43.0 ps (run 33) |
| Port-register skew | 50 ps of the mean | 36.4 ps (run 33) | 33.3 ps (run 33) |
| Setup at global route, SS | >= 0 ps | +20.5 ps (run 27) | +36.1 ps (run 27) |
| Hold at global route, FF | >= 0 ps | +14.5 ps (run 27) | +14.9 ps (run 27) |
| Global route overflow | 0 | 0 (run 27) | 0 (run 27) |
| SRAM clock lead at FF, routed | >= 50 ps (plan) | 42.6 ps, missed (run 32, `make clock-figures`) | 52.0 ps (run 32) |
| Router violations | 0 | 0 (run 32, ECO's held route) | 0 (run 32, ECO's held route) |
| DRC deck, LVS | 0, clean | 0, clean (run 33) | 0, clean (run 33) |
| Static IR drop | <= 3% | 1.53% (run 33) | 2.19% (run 33) |
| Power, bench workload | -- | 187.0 mW (run 33) | 187.0 mW (run 33) |
| Die area | A <= 89,566 um2, B <= 75,836 um2 | 89,565.5 um2 (run 33) | 75,835.8 um2 (run 33) |
| Latency, descriptor to first header | <= 14 cycles | 12 (run 33, bench) | 12 (run 33, bench) |
| Lookup rate, copy rate | 100% | 100%, 100% (run 33) | 100%, 100% (run 33) |
| Line and branch coverage | >= 90% | 99.8%, 99.4% (run 33) | 99.8%, 99.4% (run 33) |
| Mutants caught | 85%, 70% control | 100%, 100% (run 33) | 100%, 100% (run 33) |
| SLVT share of cells | <= 28% | 1.72% (run 32, `make vt-mix`) | 1.60% (run 32, `make vt-mix`) |
| Spare cells | about 1% | 544 gates, 1.12% (run 32) | 516 gates, 1.06% (run 32) |
| `make signoff` from a clean checkout | 6 hours | not run; about 5.6 hours estimated (section "Turnaround") | (one run for both) |

The SRAM clock lead at FF is the design plan's figure, which sign-off does
not judge. On revision A's routed tree it is 42.6 ps, below the plan's
50 ps; on B 52.0 ps (run 32; 43.2 and 51.3 ps after the ECO's route of the
whole block in runs 28 and 29). The tree stage's estimate before routing
read it lower on both (34.1 ps on A in runs 19 and 21, 38.4 ps on B in run
27).

## Open

- `make signoff` from a clean checkout has not been run or timed. With the
  held route in the ECO stage it should take about 5.6 hours (section
  "Turnaround"), an estimate from stage times. Revision B's databases from
  a clean checkout differ from the signed-off ones from placement on (run
  34), so that run has to sign B off anew.
- The SRAM clock lead at FF on revision A (42.6 ps against the plan's
  50 ps), and the balance of the gated branches against it.
- Hold margin at FF is small on both revisions: +4.5 ps on A, +3.1 ps on B.
- The calibration of the global-route parasitic estimate against the
  extracted wires.
- Per-revision clock and ECO files: the revisions share every tree and ECO
  setting, so each revision has only its floorplan file (flow/vxr_a/,
  flow/vxr_b/); a per-revision clock or ECO file would hold nothing of its
  own.
- The held route has been run on two ECOs only (run 32). A larger ECO may
  use all three rounds and then fall back to the route of the whole block
  (about 100 minutes and 30 GB a revision).

## Turnaround

`make signoff` has not been timed from a clean checkout. Stage times on
this machine, at six threads a stage and twelve for the router: synthesis
25 s, floorplan 23 s, global placement 42 s, placement 377 s, tree 615 to
621 s, global route 951 s (run 25 to 27), detailed route 5,908 s (A) and
5,697 s (B) at 29 to 31 GB (run 27), the ECO stage with the held route
1,713 s (A) and 1,670 s (B) at 15.9 GB and 14.7 GB (run 32, each alone;
the route of the whole block took 6,386 s and 5,917 s in runs 29 and 28),
fill, GDS and feed points about 80 s, and the two sign-off runs side by
side at seven jobs 2,376 s (A, 15.0 GB) and 1,981 s (B, 10.1 GB, run 33).

`make signoff` runs revision B's stages up to global route beside revision
A's flow, revision A's own checks beside B's route, B's ECO alone (its
fallback would need 30 GB again), and the two sign-off runs side by side
with B's own checks beside them. The two detailed routes cannot overlap
(about 30 GB each, record runs/07_route_memory.rst). From a clean
checkout, both revisions reached global route side by side in 2,401 s
(run 34, record runs/20_held_eco_route.rst, section 6). Added up with
that, revision A's flow to its final database (about 2.8 hours), B's
route, ECO and final stages (about 2.1 hours) and the sign-off runs
(about 0.7 hours) come to about 5.6 hours, against the goal of six. That
is an estimate from stage times, not a timed run of `make signoff`. The two
detailed routes are now most of it.

Run 34 also showed that the flow repeats on revision A: from a clean
checkout, its netlist and every database up to its detailed route (5,344 s,
30.7 GB) came out byte for byte equal to those that its signed-off
database was built from.
Revision B's differ from placement on (setup at global route +42.7 ps
against +36.1 ps), for a cause not established, so a clean `make signoff`
builds a revision B that has not been signed off yet.

## RTL freeze

The RTL is frozen at commit 4f6ab1e. Both revisions are laid out from the
netlist that `make synth` makes of it. A later change to `rtl/` needs a
reason from a report, a review finding or a failing test, named in its
commit. At freeze, revision B's strip was taken from the frozen netlist
(40.23 um: A is 341.28 x 262.44 um, B 341.28 x 222.21 um), and the macro
stack, which needs 216 um, fits B's core (`make check-floorplan
REV=vxr_b`, "macros inside B").

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, line and branch coverage and the mutants through the
sign-off command, revision A through global placement with its constraint
checks, early sign-off of both revisions, and the floorplan check (also on
a bad case that it must reject). Other targets:

| Target | Result |
|---|---|
| `make signoff` | Both revisions to GDS, the sign-off command on each, and the project's own checks |
| `make synth` | `build/vxr_a/1_synth.v` |
| `make place REV=vxr_a` | Placed database and timing reports of a revision |
| `make route REV=...`, `make eco REV=...` | Detailed route, and the ECO repair with the held route of its changed nets (`ECO_ROUTE=held`; `full` routes the whole block) |
| `make final REV=...` | Fill, final database, GDS and picture; `NO_ECO=1` starts from the route |
| `make ir REV=vxr_b` | Floorplan IR estimate |
| `make check-floorplan-final REV=...` | Floorplan, keep-out, pins, SLVT share and scan check of the final database |
| `make sim-depths` | Every bench run at queue depths 4, 8 and 16, with the project's SRAM models |
| `make xcheck` | Four-state reset check of the RTL (Icarus) |
| `make scan-sim REV=...` | Shift through all 16 chains of the final netlist |
| `make vt-mix REV=...`, `make spares-list REV=...` | Vt mix and spare-cell listing of the final database, with excerpts in runs/ |
| `make views REV=...` | Hand-off views (GDS, DEF, LEF, Liberty at SS and FF, netlists, SPEF, SDC) with their read-back checks |
| `make pins` | West, east and north pins of B against A (runs/pins_a_b.txt) |
| `make clock-figures REV=...` | Register clock arrival and SRAM lead of the routed tree (a report, after `make views`) |

Each own check has a `-bad` target that runs it on a damaged copy, which
it must reject; `make own-checks REV=...` runs them all for one revision.
The routers of both revisions do not fit in 47 GB side by side, so `make
signoff` routes the revisions one after the other.

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus
Verilog, KLayout and OpenROAD-flow-scripts' asap7 platform in
`$FLOW_HOME`. The sign-off command `signoff` is required: it is the
project's sign-off, and only its `SIGNOFF PASS` counts as signed off. The
project's own checks (floorplan, SLVT share, keep-out wiring, pins of B
against A, scan shift, four-state reset) cover targets that the sign-off
limits do not carry; they stand beside the sign-off command, not in place
of it.

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking, power and sizes.
- `doc/interface.rst`: ports, bit fields, tables and behaviour, the reference for verification.
- `doc/design_review.rst`: review findings and the test or run of each.
- `runs/`: run records, report excerpts and the layout pictures.
- `signoff/pending`: the sign-off checks that are not met yet, each with its figure; removed in run 30, since none is left.
