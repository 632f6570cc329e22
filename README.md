# Divider-VXR

Divider-VXR is the VXLAN inner-MAC filter and flood replicator of a DPU's
overlay engine. It takes one descriptor a cycle on a 192-bit valid/ready
link, looks the inner destination up in a two-way cuckoo table keyed on
VNI and inner DA (4,096 entries, SEC-DED per entry), and sends one
50-byte outer Ethernet, IPv4, UDP and VXLAN header a cycle on a 512-bit
valid/ready link. A miss, a broadcast or a multicast DA is flooded to the
VNI's endpoint list. Configuration packets on the input link write and
read every table. The block is flat in ASAP7 at 1.0 GHz with 18 SRAM
macros, and is laid out twice from one netlist frozen at commit 4f6ab1e:
revision A (341.28 x 262.44 um), and revision B (341.28 x 222.21 um),
with a strip removed along the north edge. Ports, timing budgets, scan
and hand-off views are in doc/integration.rst.

![Revision A, routed and filled (run 49)](runs/vxr_a_final.png)

**Release 1.2 is commit d99a5d1, signed off on both revisions.** One
`make signoff` from a clean checkout of its flow files (commit d64e61d,
run 49) built both revisions from the RTL in 14,428 s (4 h 0 min, 31.2 GB
peak), gave **SIGNOFF PASS** on each, and passed every own check beside
its bad case. `signoff run signoff/REV.toml --release` at d99a5d1 on those
databases gave **SIGNOFF PASS** on both (run 50). The commits after
d99a5d1 add records and excerpts only. Record runs/25_release_1_2.rst
describes both runs.

## Targets and results of release 1.2

Sign-off figures are sign-off's own, on its own extraction (run 49, equal
in run 50). Those on paths through an SRAM, IR and power rest on the
SRAMs' typical-only view and are estimates. Flow figures are the flow's
own estimate or extraction. Sign-off's ten worst setup and hold endpoints
of each mode, with the full worst paths, are cut from run 50's reports in
runs/vxr_a_worst_paths.txt and runs/vxr_b_worst_paths.txt.

| Target | Limit | A | B |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (runs 49, 50) | PASS (runs 49, 50) |
| Setup at SS, func, 1.0 GHz | >= 0 ps | +12.7 ps (run 49) | +1.2 ps (run 49) |
| Hold, func, SS / TT / FF | >= 0 ps | +11.7 / +8.5 / +1.2 ps (run 49) | +8.8 / +8.4 / +4.6 ps (run 49) |
| Shift at 100 MHz, SS | >= 0 ps | +730.9 ps; `scan_en` to `scan_out` +1.48 ns (run 49) | +804.3 ps; +1.43 ns (run 49) |
| Slew at SS | 0.32 ns | 0.293 ns worst (run 49) | 0.288 ns worst (run 49) |
| Capacitance | 23.04 fF | 16.28 fF worst (run 49) | 19.14 fF worst (run 49) |
| Clock-pin slew at TT | 60 ps | 46.2 ps (run 49) | 39.8 ps (run 49) |
| Port-register skew, SS / TT / FF | 50 ps of the mean | 26.8 / 21.8 / 18.3 ps (run 49) | 45.2 / 32.7 / 26.3 ps (run 49) |
| Router and DRC deck markers, LVS | 0, clean | 0, 0, clean (run 49) | 0, 0, clean (run 49) |
| Static IR drop | <= 3% | 1.53% (run 49) | 2.19% (run 49) |
| Power, bench workload, TT | -- | 186.9 mW (run 49) | 187.1 mW (run 49) |
| Die area | A <= 89,566 um2, B <= 75,836 um2 | 89,565.5 um2 (run 49) | 75,835.8 um2 (run 49) |
| Latency, descriptor to first header | <= 14 cycles | 12 (run 49, bench) | 12 (run 49, bench) |
| Lookup rate, copy rate | 100% | 100%, 100% (run 49) | 100%, 100% (run 49) |
| Line and branch coverage | >= 90% | 99.8%, 99.4% (run 49) | 99.8%, 99.4% (run 49) |
| Mutants caught | 85%, 70% control | 100%, 100% (run 49) | 100%, 100% (run 49) |
| SLVT share of cells | <= 28% | 1.71% (run 49, `make vt-mix`) | 1.75% (run 49) |
| Spare cells | about 1% | 544 gates, 1.13% (run 49) | 516 gates, 1.06% (run 49) |
| Global route: setup SS, hold FF, overflow | >= 0, >= 0, 0 | +20.1, +14.9 ps, 0 (run 49) | +18.7, +14.9 ps, 0 (run 49) |
| SRAM clock lead at FF, routed | >= lead the SRAM inputs need (design plan) | 46.9 ps, needs 30.8 ps (run 49) | 44.6 ps, needs 26.5 ps (run 49) |
| `make signoff` from a clean checkout | 6 hours | 14,428 s, 4 h 0 min (run 49) | (one run for both) |

## Releases

| Release | Commit | Runs | Verdict |
|---|---|---|---|
| 1.0 | b3d37b2 | 29 to 31 | SIGNOFF PASS on A and B (run 31) |
| 1.1 | e0e452f | 35 to 37 | SIGNOFF PASS on A and B (run 37) |
| 1.2 | d99a5d1 | 49, 50 | SIGNOFF PASS on A and B (run 50) |

The history of runs and releases is in runs/README.rst (run table,
records, section 4 for the releases).

## Build and sign off

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, line and branch coverage and the mutants through the
sign-off command, revision A through global placement with its constraint
checks in the flow, func and shift modes, revision B through its floorplan,
and early sign-off of both. The floorplan check then runs on A's globally
placed database and on B's floorplan database, where it reports the parts
that need placement as N/A, each beside a bad case that it must reject. The
whole flow and sign-off:

    make signoff

builds both revisions from the RTL to GDS (`build/`), runs `signoff run
signoff/REV.toml --record -j 7` on each and the project's own checks, and
takes about four hours on 15 cores and 47 GB. The two detailed routes do
not fit in memory side by side, so it routes the revisions one after the
other. Other targets:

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

## Open

- Thin margins: setup +1.2 ps at SS on B, hold +1.2 ps at FF on A, and
  B's output-link port registers at 45.2 ps against 50 ps (run 49).
- Setup falls by 32 to 34 ps between global and detailed route (A +20.1
  to -12.2 ps, B +18.7 to -15.4 ps, run 49), and the ECO closes it. A fit
  of the layer values to the extracted wires did not bring the estimate
  within 10 ps and is not in the flow (record runs/24_wire_estimate.rst).
- The flow's timing reads its own SPEF with no wire on nets named after
  their driving instance (SRAM delay chains, branch delay buffers, clock
  splits, spare ties). Sign-off's extraction keeps those wires (record
  runs/25_release_1_2.rst, section 5, looked at on B only).
- Clock gates that are the only loads of a net and all over the ECO's
  55 ps target at SS are neither split nor moved: B's ingress gates on
  `delaynet_7_core_clk` read 56.7 to 58.6 ps at SS in the flow, while
  sign-off's worst clock pin at TT is 39.8 ps (run 49).
- Revision B's layout repeats in content but not byte for byte: from
  placement on its database files differ from runs 42 to 47 in 37 to 175
  bytes, with DEF, SPEF and reports equal (record 25,
  section 3), so its stage stamps after placement differ between runs.
- `flow/lib/clock.tcl` and `scripts/clock_figures.tcl` still cite the
  former 50 ps SRAM lead of the design plan in a comment and an INFO
  line; they are left as they are so that release 1.2's stage stamps
  stay unchanged. The ECO's trunk-tap choice repeats the candidate search
  of the tree stage's branch balance in `flow/lib/eco.tcl` for the same
  reason.
- The held ECO route needed all three of its rounds on B (run 49); a
  marker left after the third falls back to a route of the whole block
  (about 100 minutes and 30 GB).
- Per-revision clock and ECO files: the revisions share every tree and
  ECO setting, so each has only its floorplan file (flow/vxr_a/,
  flow/vxr_b/).
- No `signoff/pending` row and no 'tool:' row; no locked limit misstates
  the requirements.

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking, power and sizes.
- `doc/interface.rst`: ports, bit fields, tables and behaviour, the reference for verification.
- `doc/integration.rst`: integration notes with release 1.2's figures.
- `doc/design_review.rst`: review findings and the test or run of each.
- `runs/`: run table, records, report excerpts and the layout pictures.
