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

![Revision A, routed, filled (run 35, after its ECO)](runs/vxr_a_final.png)

Both revisions are **signed off** from a clean checkout: one `make
signoff` on a fresh clone of commit 4325ad2 with an empty build folder
(run 35, record runs/21_clean_signoff.rst) built both revisions from the
RTL, ran `signoff run signoff/REV.toml --record -j 7` on each and gave
**SIGNOFF PASS** on revision A and on revision B, with the project's own
checks (floorplan, scan shift, Vt mix, spare cells, views, pins,
four-state reset, each beside its bad case) passing on both. It took
**15,967 s (4 h 26 min)** wall on this machine, against the goal of six
hours. `signoff/pending` is removed, since no row is left. **Release 1.1
is commit e0e452f**, with the figures of run 35 (section "Release 1.1");
release 1.0 (commit b3d37b2, runs 29 to 31) was signed off on earlier
layouts of the same design. What is still open is
listed under "Open": above all, the SRAM clock lead at FF is below the
design plan's figure on both revisions.

The flow at the head of this repository differs from release 1.1's and
is **not signed off**. Release 1.1 is therefore still the signed-off
release. The head leaves out the mirroring step after placement and after
the tree, which did not repeat (record runs/22_repeatable_tree.rst). Its
tree stage keeps a clock gate's pin on its trunk when the pin's slew is
over the target, where release 1.1's flow could move it onto a register
leaf (which failed revision A's port-register skew at 122.5 ps in run 39),
and it measures each link's port registers against the mean after every
clock edit and stops above 50 ps. On revision A's placement the widest
port register now stands 20.5 ps from the mean after the tree, against
112.5 ps with the old repair (run 41, record
runs/23_tree_port_budget.rst). The ECO's held route now copies back wires
with a non-default rule and frees the nets near a marker that names no
held net.

The ECO still fails on revision A. Its extracted trunk put 74.3 ps of
slew at SS on the clock pin of `u_context.u_gate_stored.u_icg`, over the
ECO's 55 ps target (sign-off's limit is 60 ps at TT), and the repeater that the ECO puts halfway
along the trunk added 24 to 35 ps to that gate's branch and another's, so
the ECO's own port-budget check stopped it at 60.4 ps (run 47). Revision
B's layout of the head went through its ECO (setup +1.2 ps at SS, hold
+4.6 ps at FF, flow extraction, runs 45 and 47), and sign-off of its
final database gave **SIGNOFF PASS** on revision B, with setup +1.2 ps at
SS, hold +4.6 ps at FF, clock-pin slew 39.8 ps at TT and port-register
skew 45.2 ps at SS, and B's own checks passed (run 48, record
runs/23_tree_port_budget.rst, section 7). Revision A's ECO must keep the
gate's branch latency before the head can be signed off and released.

## Release 1.1

Release 1.1 is commit e0e452f, which records run 35. Its flow files are
those of commit 4325ad2, at which run 35's `make signoff` from a clean
checkout built both revisions; the commits between change only the
records, the excerpts and this README. At e0e452f, on run 35's final
databases, `signoff run signoff/vxr_a.toml --release -j 7` and `signoff
run signoff/vxr_b.toml --release -j 7` (run 37, side by side) gave
**SIGNOFF PASS** on both revisions, with the lock check and the comparison
of runs/signoff.csv (18 of 18 recorded figures each) passing: A in 1,747 s
at 15.1 GB, B in 1,370 s at 10.1 GB. The working tree held one
uncommitted edit during run 37, to the introduction of
doc/integration.rst, which is committed after it. Its figures are those
of the tables below (run 35).

## Release 1.0

Release 1.0 is commit b3d37b2. At that commit, `signoff run
signoff/vxr_a.toml --release -j 7` and `signoff run signoff/vxr_b.toml
--release -j 7` (run 31, side by side) gave **SIGNOFF PASS** on both
revisions, with the release bars and the comparison of runs/signoff.csv
(18 recorded figures each) passing: A in 2,217 s at 14.8 GB, B in
1,760 s at 10.1 GB. Its figures are those of runs 29 to 31 on its final
databases, which the flow of commit 534f61e built (its stage inputs
unchanged up to b3d37b2; for revision B this rests on the stages' stamps
only, section "Turnaround"): setup +10.4 ps (A) and +18.9 ps (B) at SS,
hold at FF +4.6 ps (A) and +0.8 ps (B) (runs/19_closure.rst). `make
signoff` from a clean checkout was not run at that commit; run 35 ran it
at commit 4325ad2, whose flow differs from release 1.0's in the ECO
stage's route (record runs/20_held_eco_route.rst). The figures in the rest
of this README are run 35's, those of release 1.1.

## Status of sign-off

Run 35: `make signoff` from a clean checkout of commit 4325ad2, timed
(record runs/21_clean_signoff.rst). Its two sign-off runs, side by side at
seven jobs each, took 1,923 s and 15.3 GB (A) and 1,483 s and 10.1 GB (B).
runs/signoff.csv holds both revisions' figures of run 35. The lock check
was not applicable in the clean clone (the locked copy is not beside a
clone); it passed on both revisions in the working tree at the same limits
(run 36, `signoff run signoff/REV.toml --only lock`).

| Check class | A (run 35) | B (run 35) |
|---|---|---|
| size, structure, design, equiv, crossings, rtl | pass | pass |
| lock | pass (run 36, working tree) | pass (run 36, working tree) |
| bench, coverage, mutants, gatesim | pass (lines 99.8%, branches 99.4%, mutants 100%) | pass (same RTL and bench) |
| placement, macros, grid, lvs, drc, routing | pass, no router or deck marker | pass, no router or deck marker |
| parasitics, corners, sdc, constrained, exceptions | pass | pass |
| slack | pass: setup +5.5 ps at SS; hold +2.0 ps SS, +6.0 ps TT, +4.6 ps FF; shift met | pass: setup +5.0 ps at SS; hold +8.3 ps SS, +6.5 ps TT, +2.7 ps FF; shift met |
| electrical | pass: slew 0.286 ns worst at SS, capacitance 16.6 fF worst | pass: slew 0.297 ns, capacitance 19.1 fF |
| clocks | pass: clock-pin slew 48.5 ps, port skew 35.5 ps | pass: 45.5 ps, 31.1 ps |
| ir, power | pass: 1.53%, 187.0 mW (estimates) | pass: 2.19%, 187.0 mW (estimates) |
| goals (outline) | pass | pass |
| verdict | **SIGNOFF PASS** | **SIGNOFF PASS** |

## Targets and results

Each figure names the run that gave it (runs/README.rst); run 35 is the
clean `make signoff` at commit 4325ad2. Sign-off figures are on sign-off's
own extraction; those on paths through the SRAMs, and the IR and power
figures, rest on the SRAMs' typical-only view and are estimates. Flow
figures (global route) are the flow's own estimate.

| Target | Limit | A | B |
|---|---|---|---|
| Setup at SS, func, 1.0 GHz | >= 0 ps | +5.5 ps (run 35) | +5.0 ps (run 35) |
| Hold, func, every corner | >= 0 ps | +2.0 ps SS, +6.0 ps TT, +4.6 ps FF (run 35) | +8.3 ps SS, +6.5 ps TT, +2.7 ps FF (run 35) |
| Shift at 100 MHz, SS | >= 0 ps | +726.6 ps; `scan_en` to `scan_out` +1.50 ns (run 35) | +807.3 ps; +1.50 ns (run 35) |
| Slew at SS | 0.32 ns | no pin over, worst 0.286 ns (run 35) | no pin over, worst 0.297 ns (run 35) |
| Capacitance | 23.04 fF | no pin over, worst 16.58 fF (run 35) | no pin over, worst 19.09 fF (run 35) |
| Clock-pin slew at TT | 60 ps | 48.5 ps (run 35) | 45.5 ps (run 35) |
| Port-register skew | 50 ps of the mean | 35.5 ps (run 35) | 31.1 ps (run 35) |
| Setup at global route, SS | >= 0 ps | +20.5 ps (run 35) | +30.6 ps (run 35) |
| Hold at global route, FF | >= 0 ps | +14.5 ps (run 35) | +15.0 ps (run 35) |
| Global route overflow | 0 | 0 (run 35) | 0 (run 35) |
| SRAM clock lead at FF, routed | >= 50 ps (plan) | 43.8 ps, missed (run 35, `make clock-figures`) | 46.2 ps, missed (run 35) |
| Router violations | 0 | 0 (run 35, ECO's held route) | 0 (run 35, ECO's held route) |
| DRC deck, LVS | 0, clean | 0, clean (run 35) | 0, clean (run 35) |
| Static IR drop | <= 3% | 1.53% (run 35) | 2.19% (run 35) |
| Power, bench workload | -- | 187.0 mW (run 35) | 187.0 mW (run 35) |
| Die area | A <= 89,566 um2, B <= 75,836 um2 | 89,565.5 um2 (run 35) | 75,835.8 um2 (run 35) |
| Latency, descriptor to first header | <= 14 cycles | 12 (run 35, bench) | 12 (run 35, bench) |
| Lookup rate, copy rate | 100% | 100%, 100% (run 35) | 100%, 100% (run 35) |
| Line and branch coverage | >= 90% | 99.8%, 99.4% (run 35) | 99.8%, 99.4% (run 35) |
| Mutants caught | 85%, 70% control | 100%, 100% (run 35) | 100%, 100% (run 35) |
| SLVT share of cells | <= 28% | 1.72% (run 35, `make vt-mix`) | 1.35% (run 35, `make vt-mix`) |
| Spare cells | about 1% | 544 gates, 1.12% (run 35) | 516 gates, 1.07% (run 35) |
| `make signoff` from a clean checkout | 6 hours | 15,967 s, 4 h 26 min (run 35) | (one run for both) |

The SRAM clock lead at FF is the design plan's figure, which sign-off does
not judge. On the routed trees of run 35 it is 43.8 ps (A) and 46.2 ps
(B), below the plan's 50 ps on both; on the layouts of run 32 it was
42.6 ps and 52.0 ps. The tree stage's estimate before routing read it
lower (34.1 ps on A in runs 19 and 21, 38.4 ps on B in run 27).

## Open

- The SRAM clock lead at FF, below the plan's 50 ps on both revisions
  (A 43.8 ps, B 46.2 ps, run 35), and the balance of the gated branches
  against it.
- The head's layouts were built in pieces from an empty build folder
  (runs 41 to 47), the ECO stage three times over as it was mended; every
  stage's stamp matches the head's files, but one `make signoff` from a
  clean checkout of the head has not been run, and the ECO stage's repeat
  is not shown (record runs/23_tree_port_budget.rst).
- The global-route estimate stands 30 to 40 ps above the routed setup
  slack at SS and up to 20 ps above the routed hold at FF. A fit of the
  layer values to the extracted wires of the worst paths did not bring it
  within 10 ps and is not in the flow (record runs/24_wire_estimate.rst).
- The SPEF reader drops the wires of nets named after their driving
  instance, among them the 20 delay-chain nets of the SRAM clock branch,
  so the flow times them with no wire (record runs/24_wire_estimate.rst,
  section 4). Whether sign-off's timing is affected was not checked.
- Clock gates that are the only loads of a net and are all over the ECO's
  55 ps target are neither split nor given a repeater: revision B's ingress
  gates on `delaynet_7_core_clk` read 56.7 to 58.6 ps at SS in the flow,
  though sign-off's worst clock pin at TT was 39.8 ps (run 48). The ECO's
  slew target at SS and sign-off's TT figure are not yet related on such
  pins.
- Revision B's output-link port registers stand 45.2 ps from the mean at
  SS after the ECO (limit 50 ps; sign-off and flow agree, run 48), 18 ps
  more than the tree stage's estimate.
- Margins are thin: setup +5.5 ps (A) and +5.0 ps (B) at SS, hold +2.0 ps
  at SS on A and +2.7 ps at FF on B (run 35).
- Per-revision clock and ECO files: the revisions share every tree and ECO
  setting, so each revision has only its floorplan file (flow/vxr_a/,
  flow/vxr_b/); a per-revision clock or ECO file would hold nothing of its
  own.
- The held route has run in twelve ECOs. Revision B's of runs 45 and 47
  needed all three rounds, and revision A's of run 44 fell back to the
  route of the whole block (about 100 minutes and 30 GB a revision), which
  was stopped. Two held routes side by side left 2 GB of the machine's
  memory free (run 44).

## Turnaround

`make signoff` from a clean checkout of commit 4325ad2 took 15,967 s
(4 h 26 min) wall with 31.0 GB for its largest process (run 35, `/usr/bin/time
-v make signoff`, record runs/21_clean_signoff.rst), at six threads a stage
and twelve for the router on this machine's 15 cores. It runs revision B's
stages up to global route beside revision A's flow (2,111 s), A's flow to
its final database (7,982 s: tree 696 s, global route 1,088 s, detailed
route 4,580 s, ECO with the held route 1,106 s), A's own checks beside B's
route (4,549 s), B's ECO and final stages alone (1,493 s), and the two
sign-off runs side by side at seven jobs (A 1,923 s, B 1,483 s) with B's own
checks beside them. The two detailed routes cannot overlap (about 30 GB
each, record runs/07_route_memory.rst) and are more than half of the time.

The flow repeats up to placement: in run 35, both revisions' netlists and
databases up to placement came out byte for byte equal to those of run 27
(in run 34, revision B's placement file differed while a listing of every
instance and net was equal). The mirroring step after the
tree does not repeat exactly, so the layouts differ from there on by a few
turned cells; run 34 had repeated revision A's databases up to its
detailed route, and run 35 did not (record runs/21_clean_signoff.rst,
section 2). Release 1.0's provenance for revision B therefore rests on
the stages' stamps only. The head's flow leaves that step out, and in run
38 both revisions' placement and tree databases were equal byte for byte
to those of a second clone run beside it (record
runs/22_repeatable_tree.rst).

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
| `make clock-budget-bad REV=...` | The tree stage's port budget on its database, and on a copy with a gate moved onto a register leaf, which it must reject |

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
