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

![Revision A, routed, filled (run 23 route, signed off in run 24)](runs/vxr_a_final.png)

The block is **not signed off**. The sign-off command gives SIGNOFF OPEN on
revision A and SIGNOFF FAIL on revision B at its last run, and every check
that fails has a row in `signoff/pending`:

- `vxr_a:slack`: hold -3.9 ps at SS on one input port and -11.0 ps at FF
  on 26 queue entries; hold at TT and setup in every mode and corner are
  met, setup +8.8 ps at SS (run 24).
- `vxr_a:electrical`: 15 pins over the 0.32 ns slew limit at SS (worst
  0.395 ns, a queue clock-gate enable); capacitance is met (run 24).
- `vxr_b:slack`: setup -5.8 ps at SS on one endpoint; hold -7.5 ps at SS
  (2), -13.0 ps at TT (19), -24.6 ps at FF (77, queue entries); shift met
  (run 26, without the ECO stage).
- `vxr_b:electrical`: 12 pins over the slew limit at SS (worst 0.394 ns);
  capacitance met (run 26).
- `vxr_b:clocks`: port-register skew 112.0 ps at SS on one of 672 port
  registers (`record_data[63]_reg`), clock-pin slew 85.2 ps at TT on 2
  pins (run 26).

Revision A's misses are what the ECO stage repairs on the extracted
parasitics (370 hold buffers, 29 slew buffers in run 25). In run 25 its
route got past two DRT-1231 stops by freeing the nets that the router
named, but was still converging after 85 minutes and was stopped; the
same run found that its `scan_out` gate moves took the wrong gate input,
which is fixed and not yet run (runs/16_scan_order.rst). `make signoff`
has not been run from a clean checkout end to end; its stage times are
given under "Turnaround".

Run 26 stitches the scan chains again after the clock tree, by leaf net.
It took the tree stage's hold buffers from 8,095 to 2,355 (A) and from
8,333 to 2,470 (B), and the cells at global route from 53,296 to 47,847
(A) and from 53,823 to 47,843 (B), with setup at global route +39.5 ps
(A) and +20.3 ps (B) and no overflow (runs/16_scan_order.rst). Revision B's
run-26 route, without the ECO stage, went through sign-off with
`--record`: SIGNOFF FAIL on slack, clocks and electrical (open) and on
two pending rows that no longer failed (routing, record), which are
removed. Revision A's run-26 layout has not been routed yet. The
project's floorplan check failed on B's run-26 database: chain 5 ends on
the reset synchronizer's first stage, because the reorder's test did not
see the buffer on the reset port; the test is fixed and not yet run
(runs/16_scan_order.rst).

## Status of sign-off

Revision A: run 24, the whole sign-off run with `--record` on the routed
database of run 23 without its ECO stage, at commit d6b9b43 (record
runs/15_port_reference.rst). Revision B: run 26, the whole sign-off run with
`--record` on its route of run 26 without the ECO stage, at commit d4339b4
(record runs/16_scan_order.rst).

| Check class | A (run 24) | B (run 26) |
|---|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass | pass |
| size, equiv, rtl, structure, crossings | pass | pass |
| placement, macros, grid, power, ir, drc, lvs | pass | pass |
| routing | pass, no marker | pass, no marker |
| slack | setup +8.8 ps at SS; shift +725.7 ps; hold -3.9 ps SS (1), met at TT, -11.0 ps FF (26) | setup -5.8 ps at SS (1); shift met; hold -7.5 ps SS (2), -13.0 ps TT (19), -24.6 ps FF (77) |
| electrical | 15 slew pins at SS, worst 0.395 ns; capacitance met | 12 slew pins at SS, worst 0.394 ns; capacitance met |
| clocks | pass (clock-pin slew 47.5 ps at TT, port skew 34.1 ps at SS) | port skew 112.0 ps at SS (50) on 1 register, 2 clock pins at 85.2 ps at TT |
| record | figures in runs/signoff.csv | figures in runs/signoff.csv |

## Targets and results

Each figure names the run that gave it (runs/README.rst). Sign-off figures
are on sign-off's own extraction; those on paths through the SRAMs, and
the IR and power figures, rest on the SRAMs' typical-only view and are
estimates. Flow figures (global route) are the flow's own estimate.

| Target | Limit | A | B |
|---|---|---|---|
| Setup at SS, func, 1.0 GHz | >= 0 ps | +8.8 ps (run 24) | -5.8 ps (run 26) |
| Hold, func, every corner | >= 0 ps | -11.0 ps at FF, -3.9 ps at SS (run 24) | -24.6 ps at FF, -7.5 ps at SS (run 26) |
| Shift at 100 MHz, SS | >= 0 ps | +725.7 ps (run 24) | met (run 26) |
| Slew at SS | 0.32 ns | 15 pins, 0.395 ns (run 24) | 12 pins, 0.394 ns (run 26) |
| Clock-pin slew at TT | 60 ps | 47.5 ps (run 24) | 85.2 ps (run 26) |
| Setup at global route, SS | >= 0 ps | +39.5 ps (run 26) | +20.3 ps (run 26) |
| Hold at global route, FF | >= 0 ps | -1.8 ps (run 26) | -14.9 ps (run 26) |
| Global route overflow | 0 | 0 (run 26) | 0 (run 26) |
| SRAM clock lead at FF | >= 50 ps (plan) | 34.1 ps (runs 19, 21, tree stage) | 38.4 ps (run 21, tree stage) |
| Router violations | 0 | 0 (run 25) | 0 (run 26) |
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
the ECO stage. The detailed routes cannot run side by side (about 30 GB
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
