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

![Revision A after its ECO and fill (run 16)](runs/vxr_a_final.png)

The block is **not signed off**. Both revisions are routed and streamed
to GDS, and each has a complete sign-off report, in which the function,
logic, layout, deck and power checks pass and timing, electrical and clock
checks fail (signoff/pending and the table below). The timing repair on the
routed database (the ECO stage) has not yet reached GDS on either
revision: its incremental route stopped on a router error, and the full
route that replaces it needs more time and memory than one session gave
both revisions (runs/09_eco_route.rst).

## Status of sign-off

Sign-off runs of both routed revisions without their ECO (run 15 in
runs/README.rst; excerpts in runs/vxr_a_signoff_route.txt and
runs/vxr_b_signoff_route.txt). The verdict of both is SIGNOFF FAIL.

| Check class | A | B |
|---|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass | pass |
| size, equiv, rtl, structure, crossings | pass | pass (structure passes with the constant outputs listed, which the run had not yet) |
| placement, macros, grid, power, ir, drc, lvs | pass | pass |
| routing | 3 M4 spacing markers at SRAM pins | 3, the same |
| slack | setup -59.5 ps (94 endpoints), hold -19.1 ps (32), shift -1.72 ns (12) | setup -93.3 ps (187), hold -29.1 ps (31), shift -1.42 ns (11) |
| electrical | 260 slew pins at SS, worst 0.574 ns | 310 slew pins, worst 0.638 ns; 3 capacitance pins, worst 27.7 fF |
| clocks | 1 clock pin at 62.3 ps (60) | port skew 77.4 ps (50), 3 clock pins at 91.5 ps |
| record | figures written | no row yet |

Every failing check has a row in signoff/pending. The ECO stage repairs
setup, hold, slew and the shift path (its repair reached +0.05 ps setup
and +10 ps hold with margin on revision A, before its route), and revision
A's ECO with a full route (run 16) ended with setup -33.9 ps at SS, hold
-5.8 ps at FF, 66 slew pins and 3 router violations on the flow's own
extraction; it has not yet been through fill, GDS and sign-off. The clock findings need the tree
built again (runs/08_trial_timing_b.rst).

## Targets and results

Each figure names the run that gave it. "Route" figures come from the
sign-off runs of the routed revisions without their ECO
(`make REV=... final NO_ECO=1`, then `signoff run`), on signoff's own
extraction; they are estimates for paths through the SRAMs, whose timing
view is typical only. Earlier rows come from the flow's reports and are
estimates too.

| Target | Limit | A | B | Run |
|---|---|---|---|---|
| Setup at SS, func, 1.0 GHz | >= 0 ps | -59.5 ps | -93.3 ps | route, sign-off |
| Hold, func, worst corner | >= 0 ps | -19.1 ps | -29.1 ps | route, sign-off |
| Shift at 100 MHz, SS | >= 0 ps | -1,716.8 ps | -1,422.5 ps | route, sign-off, `scan_en` to `scan_out` |
| Setup at global route, SS | >= 0 ps | -20.0 ps | -29.4 ps | `make global-route` |
| Global route overflow | 0 | 0 | 0 | `make global-route` |
| SRAM clock lead at FF | >= 50 ps | 59.4 ps | 54.2 ps | `make cts` |
| Router violations | 0 | 3 | 3 | route, sign-off `routing` |
| DRC deck | 0 | 0 (161 of 805 windows) | 0 (161 of 805 windows) | route, sign-off `drc` |
| LVS | clean | clean | clean | route, sign-off `lvs` |
| Static IR drop | <= 3% | 1.53% | 2.19% | route, sign-off `ir`, estimate |
| Power, bench workload | -- | 186.8 mW | 187.0 mW | route, sign-off `power`, estimate (in B, 171 mW of it is the SRAMs' Liberty figure) |
| Latency, descriptor to first header | <= 14 cycles | 12 | 12 | sign-off `bench` |
| Lookup rate, copy rate | 100% | 100%, 100% | 100%, 100% | sign-off `bench` |
| Line and branch coverage | >= 90% | 99.8%, 99.4% | same RTL | sign-off `coverage` |
| Mutants caught | 85%, 70% control | 100%, 100% | same RTL | sign-off `mutants` |
| Starting utilization | 46% A, 55% B | 46.01% | 55.03% | `make check-floorplan-final` |
| Whole-core utilization (sign-off's figure) | -- | 47.10% | 55.83% | route, sign-off `placement` |
| SLVT share of cells | <= 28% | 2.12% | 1.91% | `make check-floorplan-final` |
| Keep-out: cells, low wiring | none | none | none | `make check-floorplan-final` |
| West and east pins unmoved in B | none moved | -- | none moved | `make check-floorplan-final REV=vxr_b` |
| Scan shift, 16 chains | all pass | all pass | all pass | `make scan-sim` on the final netlist |
| Control outputs known after reset | none unknown | none | same RTL | `make xcheck` |

The own checks above ran on the final databases of run 15. The shift-mode figure is the path from `scan_en` through the 16
output gates to `scan_out`; the ECO stage moves those gates' enables to an
early branch of the `scan_en` tree, and the lasting fix is the shift budget
of `scan_en` in the flow constraints.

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
| `make route REV=...`, `make eco REV=...` | Detailed route, and the ECO repair with its route |
| `make final REV=...` | Fill, final database, GDS and picture; `NO_ECO=1` starts from the route |
| `make ir REV=vxr_b` | Floorplan IR estimate |
| `make check-floorplan-final REV=...` | Floorplan, keep-out, pins, SLVT share and scan check of the final database |
| `make sim-depths` | Every bench run at queue depths 4, 8 and 16, with the project's SRAM models |
| `make xcheck` | Four-state reset check of the RTL (Icarus) |
| `make scan-sim REV=...` | Shift through all 16 chains of the final netlist |

Each own check has a `-bad` target that runs it on a damaged copy, which
it must reject. The routers of both revisions do not fit in 47 GB side by
side, so `make signoff` lays the revisions out one after the other.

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
- `signoff/pending`: the sign-off checks that are not met yet, each with its figure.
