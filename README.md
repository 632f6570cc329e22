# Divider-VXR

Divider-VXR is the VXLAN inner-MAC filter and flood replicator of a DPU's
overlay engine. It takes one descriptor a cycle on a 192-bit valid/ready
link, looks the inner destination up in a two-way cuckoo table keyed on
VNI and inner DA (4,096 entries, SEC-DED per entry), and sends one
50-byte outer Ethernet, IPv4, UDP and VXLAN header a cycle on a 512-bit
valid/ready link. A miss, a broadcast or a multicast DA is flooded to the
VNI's endpoint list. Configuration packets on the input link write and
read every table. The block is flat in ASAP7 at 1.0 GHz with 18 SRAM
macros, and is laid out twice from one netlist, synthesized from the RTL
of commit 923d4a0: revision A (341.28 x 262.44 um), and revision B
(341.28 x 222.21 um), with a strip removed along the north edge. Ports,
timing budgets, scan and hand-off views are in doc/integration.rst.

![Revision A, routed and filled (run 53)](runs/vxr_a_final.png)

**Both revisions give SIGNOFF PASS** (run 53, record
runs/27_extracted_slew.rst), and release 1.3 is commit 49c1225 (run 54,
`signoff run --release` on both). The RTL of commit 923d4a0 holds
`desc_ready` at 0 from the first cycle of the synchronized reset; both
revisions were laid out from it in run 51 (record
runs/26_reset_entry.rst), and run 53 made their ECO and final databases
again with the ECO of commit 74c0b4c, which buffers long wires whose pins
read over the slew limit on the extracted wires and routes again the
signal nets over changed cells with M2 shapes. The project's own checks
pass on both revisions.

## Targets and results of the head

Sign-off figures are sign-off's own, on its own extraction (run 53,
`signoff run signoff/REV.toml --record -j 7`). Those on paths through an
SRAM, IR and power rest on the SRAMs' typical-only view and are
estimates. Flow figures are the flow's own estimate or extraction.
Sign-off's ten worst setup and hold endpoints of each mode, with the full
worst paths, are cut from run 53's reports in runs/vxr_a_worst_paths.txt
and runs/vxr_b_worst_paths.txt. Run 53 reused run 51's databases up to
the detailed route, whose stage inputs are unchanged, so the global-route
rows are run 51's.

| Target | Limit | A | B |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (run 53; release run 54) | PASS (run 53; release run 54) |
| Setup at SS, func, 1.0 GHz | >= 0 ps | +0.4 ps (run 53) | +17.5 ps (run 53) |
| Hold, func, SS / TT / FF | >= 0 ps | +6.0 / +7.0 / +3.0 ps (run 53) | +7.2 / +9.8 / +3.2 ps (run 53) |
| Shift at 100 MHz, SS | >= 0 ps | +819.2 ps; `scan_en` to `scan_out` +1.50 ns (run 53) | +890.0 ps; +1.49 ns (run 53) |
| Slew at SS | 0.32 ns | 0.295 ns worst (run 53) | 0.294 ns worst (run 53) |
| Capacitance | 23.04 fF | 19.52 fF worst (run 53) | 15.58 fF worst (run 53) |
| Clock-pin slew at TT | 60 ps | 40.7 ps (run 53) | 42.5 ps (run 53) |
| Port-register skew, SS / TT / FF | 50 ps of the mean | 24.3 / 17.1 / 15.3 ps (run 53) | 43.7 / 38.3 / 34.7 ps (run 53) |
| Router and DRC deck markers, LVS | 0, clean | 0, 0, clean (run 53) | 0, 0, clean (run 53) |
| Static IR drop | <= 3% | 1.53% (run 53) | 2.19% (run 53) |
| Power, bench workload, TT | -- | 187.0 mW (run 53) | 187.3 mW (run 53) |
| Die area | A <= 89,566 um2, B <= 75,836 um2 | 89,565.5 um2 (run 53) | 75,835.8 um2 (run 53) |
| Latency, descriptor to first header | <= 14 cycles | 12 (run 53, bench) | 12 (run 53, bench) |
| Lookup rate, copy rate | 100% | 100%, 100% (run 53) | 100%, 100% (run 53) |
| Line and branch coverage | >= 90% | 99.8%, 99.4% (run 53) | 99.8%, 99.4% (run 53) |
| Mutants caught | 85%, 70% control | 100%, 100% (run 53) | 100%, 100% (run 53) |
| SLVT share of cells | <= 28% | 1.70% (run 53, `make vt-mix`) | 1.52% (run 53) |
| Spare cells | about 1% | 544 gates, 1.14% (run 53) | 516 gates, 1.03% (run 53) |
| Global route: setup SS, hold FF, overflow | >= 0, >= 0, 0 | +19.4, +14.2 ps, 0 (run 51) | +39.8, +13.9 ps, 0 (run 51) |
| SRAM clock lead at FF, routed | >= lead the SRAM inputs need (design plan) | 30.8 ps, needs 30.7 ps (run 53) | 45.9 ps, needs 25.1 ps (run 53) |
| `make signoff` from a clean checkout | 6 hours | not timed for the head (record 27, section 3); 14,428 s for release 1.2 (run 49) | (one run for both) |

## Releases

| Release | Commit | Runs | Verdict |
|---|---|---|---|
| 1.0 | b3d37b2 | 29 to 31 | SIGNOFF PASS on A and B (run 31) |
| 1.1 | e0e452f | 35 to 37 | SIGNOFF PASS on A and B (run 37) |
| 1.2 | d99a5d1 | 49, 50 | SIGNOFF PASS on A and B (run 50) |
| 1.3 | 49c1225 | 51, 53, 54 | SIGNOFF PASS on A and B (run 54) |

Release 1.3 holds `desc_ready` at 0 in the first cycle of reset, keeps
the design's checks quiet in scan shift, and repairs slew on the
extracted wires in the ECO. Its final databases were not built from one
clean checkout: run 51 built them to the detailed route, and run 53 made
the ECO and final stages with the flow files of 74c0b4c, whose earlier
stages have the same inputs (records 26 and 27). The history of runs and
releases is in runs/README.rst (run table, records, section 4 for the
releases).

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
| `make route REV=...`, `make eco REV=...` | Detailed route, and the ECO: slew buffers on long wires read from the extraction, repair, and the held route of its changed nets and of the signal nets over changed cells (`ECO_ROUTE=held`; `full` routes the whole block) |
| `make final REV=...` | Fill, final database, GDS and picture; `NO_ECO=1` starts from the route |
| `make ir REV=vxr_b` | Floorplan IR estimate |
| `make check-floorplan-final REV=...` | Floorplan, keep-out, pins, SLVT share and scan check of the final database |
| `make check-floorplan-early REV=vxr_b` | The same check on the floorplan database, with the parts that need placement reported as N/A (CI) |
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

- Thin margins: setup +0.4 ps at SS on A, hold +3.0 ps at FF on A and
  +3.2 ps on B, B's output-link port registers at 43.7 ps against 50 ps,
  and A's SRAM lead 30.8 ps at FF against the 30.7 ps that its inputs
  need, under the 31 ps that the design plan builds the branch to (run
  53).
- Setup falls by 24 to 25 ps between global and detailed route (A +19.4
  to -5.9 ps, B +39.8 to +15.8 ps, run 51), against the aim of 10 ps; the
  ECO closes it. Record 24's calibration of the layer values is not in
  the flow.
- The head's final databases were not built by one `make signoff` from a
  clean checkout: run 51 built them to the detailed route and run 53 made
  the ECO and final stages on that build (records 26 and 27). The
  clean-checkout turnaround of the head is not measured. Only the ECO
  stage was run twice and compared: both revisions' ECO databases came
  out equal byte for byte (record 27, section 6).
- The ECO's slew buffers stand on the straight line from a driver to its
  far loads, not on the route between them, and the ECO's own route
  keeps the clock nets over a changed cell with M2 shapes as they were
  (4 on B in run 53); a marker there would first be seen by sign-off.
- The held ECO route needed two rounds on both revisions in run 53, the
  first on B taking 1,409 s; a marker left after the third round falls
  back to a route of the whole block (about 100 minutes and 30 GB).
- The flow's timing reads its own SPEF with no wire on nets named after
  their driving instance (SRAM delay chains, branch delay buffers, clock
  splits, spare ties). Sign-off's extraction keeps those wires (record
  runs/25_release_1_2.rst, section 5, looked at on B only).
- `flow/lib/clock.tcl` still cites the former 50 ps SRAM lead of the
  design plan in a comment, the header comment of `flow/lib/eco.tcl`
  does not name the slew buffers and the route of the nets over changed
  cells (their sections do), and the ECO's trunk-tap choice repeats the
  candidate search of the tree stage's branch balance in
  `flow/lib/eco.tcl`. A change to either file makes both revisions' tree
  or ECO stages run again. (The clock-figures report now compares the
  least lead with the plan's 31 ps.)
- Per-revision clock and ECO files: the revisions share every tree and
  ECO setting, so each has only its floorplan file (flow/vxr_a/,
  flow/vxr_b/).
- No 'tool:' row; no locked limit misstates the requirements.

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking, power and sizes.
- `doc/interface.rst`: ports, bit fields, tables and behaviour, the reference for verification.
- `doc/integration.rst`: integration notes with the head's figures (run 53).
- `doc/design_review.rst`: review findings and the test or run of each.
- `runs/`: run table, records, report excerpts and the layout pictures.
