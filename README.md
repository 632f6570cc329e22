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

![Revision A, routed, filled (run 27 route, without the ECO stage)](runs/vxr_a_final.png)

The block is **not signed off**. Revision B's routed database after its
ECO (run 28, recorded) passes every check that sign-off makes; its verdict
was SIGNOFF FAIL only because the pending rows `vxr_b:slack` and
`vxr_b:electrical`, written for run 27, no longer had a failure under them.
Those rows are now removed, and the run with `--record` that would give
SIGNOFF PASS on B has not been made. Revision A's ECO of run 28 was stopped
before its route, with no database written; A's last verdict is SIGNOFF OPEN
(run 24), and its run-27 figures, without the ECO, are below. runs/signoff.csv
holds run 24 (A) and run 28 (B). Every check that fails on A has a row in
`signoff/pending`:

- `vxr_a:slack`: setup -13.4 ps at SS on 3 endpoints (the clock-gate
  enables of `u_queue.gen_entry[3]`); hold is met at SS, TT and FF, and
  shift is met (run 27).
- `vxr_a:electrical`: 10 pins over the 0.32 ns slew limit at SS (worst
  0.365 ns) and one pin at 23.4 fF against 23.04 fF (run 27).
- `vxr_b:slack`: setup -5.9 ps at SS on 2 endpoints (a `u_way0`
  configuration register to the write data of two SRAMs); hold -4.7 ps at
  FF on 4 endpoints of one input port path, met at SS and TT; shift met
  (run 27).
- `vxr_b:electrical`: 16 pins over the slew limit at SS (worst 0.382 ns);
  capacitance met (run 27).

Revision B's clocks check now passes (port-register skew and clock-pin
slew; run 26 had 112.0 ps and 85.2 ps), and its pending row is removed.
The remaining misses are those that the ECO stage repairs on the
extracted wires. On revision B it planned 35 slew buffers, one resize and
9 hold buffers (97 nets), but its route stopped on DRT-1231 in its third
pass and its retry, at 1,796 violations after its first pass, was stopped by hand; revision A's ECO has not been
run on run 27 (runs/17_grt_hold.rst). `make signoff` has not been run
from a clean checkout end to end; its stage times are given under
"Turnaround".

Run 27 took each scan chain's ends near the mean clock arrival (port
skew), repaired hold a second time on the global route stage's final
route (hold at FF: B's routed hold went from -24.6 ps in run 26 to
-4.7 ps, A's is met), and gave the ECO stage a split of clock leaves that
read slow on the extracted wires. The floorplan check's miss of run 26
(chain 5 ending on the reset synchronizer's first stage) is fixed in the
tree stage of run 27: the floorplan check and the scan shift simulation
(827 shifts) passed on both revisions' run-27 databases without the ECO;
the Vt mix, spare-cell, views and pin checks were not run on run 27.

## Status of sign-off

Revision A: run 27, the sign-off run without `--record` on its route of run
27 without the ECO stage, stopped before its end (record runs/17_grt_hold.rst).
Revision B: run 28, `signoff run signoff/vxr_b.toml --record -j 8` on the
ECO of run 28 (route from the guides, `ECO_ROUTE=full`) of the run-27 route,
from the flow at commit c4c7104 (record runs/18_eco_route.rst).

| Check class | A (run 27) | B (run 28) |
|---|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass; mutants not run (stopped) | pass |
| size, equiv, rtl, structure, crossings | pass | pass |
| placement, macros, grid, power, ir, drc, lvs | pass; drc not run (stopped) | pass (IR 2.19%, 187.0 mW, estimates) |
| routing | not run (stopped); router 0 markers | pass, no marker |
| slack | setup -13.4 ps at SS (3); shift met; hold met at SS, TT and FF | setup +18.9 ps at SS; hold +1.9 ps SS, +2.7 ps TT, +0.8 ps FF; shift met; its items pass, the check failed on the stale pending row |
| electrical | 10 slew pins at SS, worst 0.365 ns; 1 pin at 23.4 fF | slew and capacitance met; the check failed on the stale pending row |
| clocks | pass | pass (clock-pin slew 43.7 ps) |
| record | not recorded (run 24 in runs/signoff.csv) | recorded, run 28 |

## Targets and results

Each figure names the run that gave it (runs/README.rst). Sign-off figures
are on sign-off's own extraction; those on paths through the SRAMs, and
the IR and power figures, rest on the SRAMs' typical-only view and are
estimates. Flow figures (global route) are the flow's own estimate.

| Target | Limit | A | B |
|---|---|---|---|
| Setup at SS, func, 1.0 GHz | >= 0 ps | -13.4 ps (run 27) | -5.9 ps (run 27) |
| Hold, func, every corner | >= 0 ps | met at SS, TT and FF (run 27) | -4.7 ps at FF, +3.6 ps at SS, +0.5 ps at TT (run 27) |
| Shift at 100 MHz, SS | >= 0 ps | met (run 27) | met (run 27) |
| Slew at SS | 0.32 ns | 10 pins, 0.365 ns (run 27) | 16 pins, 0.382 ns (run 27) |
| Capacitance | 23.04 fF | 1 pin, 23.4 fF at FF (run 27) | met (run 27) |
| Clock-pin slew at TT | 60 ps | met (run 27) | 43.1 ps (run 27) |
| Port-register skew | 50 ps of the mean | met (run 27) | met (run 27) |
| Setup at global route, SS | >= 0 ps | +20.5 ps (run 27) | +36.1 ps (run 27) |
| Hold at global route, FF | >= 0 ps | +14.5 ps (run 27) | +14.9 ps (run 27) |
| Global route overflow | 0 | 0 (run 27) | 0 (run 27) |
| SRAM clock lead at FF | >= 50 ps (plan) | 34.1 ps (runs 19, 21, tree stage) | 38.4 ps (run 21, tree stage) |
| Router violations | 0 | 0 (run 27) | 0 (run 27) |
| DRC deck, LVS | 0, clean | 0, clean (run 24) | 0, clean (run 26) |
| Static IR drop | <= 3% | 1.53% (run 24) | 2.19% (run 26) |
| Power, bench workload | -- | 186.8 mW (run 24) | 186.9 mW (run 26) |
| Die area | A <= 89,566 um2, B <= 75,836 um2 | 89,565.5 um2 (run 24) | 75,836 um2 (run 26) |
| Latency, descriptor to first header | <= 14 cycles | 12 (run 24, bench) | same RTL |
| Lookup rate, copy rate | 100% | 100%, 100% (run 24) | same RTL |
| Line and branch coverage | >= 90% | 99.8%, 99.4% (run 24) | same RTL |
| Mutants caught | 85%, 70% control | 100%, 100% | same RTL |
| SLVT share of cells | <= 28% | 1.18% (run 24, make vt-mix) | 1.43% (run 26, make vt-mix) |

The SRAM clock lead at FF is below the plan's 50 ps on both revisions
since the tree stage balances the gated branches (review IR-2); sign-off's
clock checks passed on revision A with it (run 24). Run 23 (record 15)
took the port budgets' reference register from the parasitics, which
brought the flow's hold on the input ports to within about 1 ps of
sign-off's (19 ps apart in run 20), and went back to one hold repair at
10 ps at global route.

## Turnaround

`make signoff` has not been timed from a clean checkout. The machine was
replaced before run 25. Stage times on the current machine, at six
threads a stage: floorplan 23 s, global placement 42 s, placement 377 s,
tree 705 s, global route 709 s (A) and 939 s (B) (run 25); revision A's
detailed route 5,612 s at twelve threads with 29.3 GB at its peak (run
25, five passes). The sign-off run has not been timed on this machine
(2,506 s at eight jobs on the previous one, run 24). That is about 2.8
hours for one revision from synthesis to its sign-off verdict without
the ECO stage. In run 27 the tree stage took 615 to 621 s, the global route stage
951 s with its second hold repair, the detailed routes 5,914 s (A) and
5,702 s (B) with 29 to 31 GB, and a sign-off run 4,187 s at three jobs
beside a route. The detailed routes cannot run side by side (about 30 GB
each), so one `make signoff` of both revisions without the ECO stage
would take about 4.5 hours here (an estimate from stage times, not a
timed run). The ECO stage's route took 28 to 32 GB and about 15 minutes
a pass over the whole block in run 25, so with it `make signoff` would
not fit six hours until the ECO's route is small.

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
