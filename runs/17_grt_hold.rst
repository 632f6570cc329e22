====================================================================
17  Chain ends, hold on the final global route, routed clock slew
====================================================================

Run 27 rebuilt both revisions from their placement of run 25 with three
changes, each at the cause that run 26's sign-off of revision B showed:
the scan chains' first and last flops are taken near the mean clock
arrival (port skew), hold is repaired a second time on the global route
stage's final route (hold at FF), and the ECO stage splits clock leaves
whose pins read slow on the extracted wires (clock-pin slew at TT). The
reset synchronizer fix of record 16 is in the tree stage of this run for
the first time.

1. Causes, from run 26 of revision B
====================================

Port skew. The port-register check takes every register on a port path,
and the first and last flop of each scan chain are on the ``scan_in`` and
``scan_out`` paths. Run 26's reorder took the chain's first and last flop
from the leaf order alone, and chain 13 began on a flop of
``u_replicator.copy_clk``, a gated branch whose registers stand about
110 ps after the mean at SS. The register that sign-off named,
``record_data[63]_reg``, clocked at 477.0 ps at SS on the extracted wires
(``record_data[62]_reg`` at 476.2 ps, not a port register). The tree
stage's log of run 27 gives chain 13 of revision B 124.3 ps off the mean
at its head on the leaf order.

Clock-pin slew. ``u_ingress.stage5_handle[20]_reg`` and ``[25]_reg`` sit
at x = 184 um, and the tree put them on the leaf
``clknet_3_6__leaf_u_ingress.stage5_clk``, whose buffer and eight other
registers sit at x = 220 to 234 um (the same at the tree stage and after
the route). On the extracted wires their clock pins read 89.4 ps at SS;
the tree stage's split, at 45 ps on the placement estimate, had not seen
them. Sign-off read 85.2 ps at TT. Five more register pins read 55 to
60 ps at SS on the extracted wires.

Hold at FF. The global route stage repaired hold to +10 ps on its first
route. After legalization it routes the whole block again, and that
route moved the clock wires too: its estimate read -14.9 ps at FF at
``u_queue.entry[3306]_reg/D``, whose capture clock stood at 334.1 ps
against its launch's 246.4 ps, 88 ps apart, 27 endpoints under zero. A
session that routed run 26's global-route database once more read
-39.5 ps at the same endpoint, so the late branch's arrival moves by tens
of picoseconds from one global route to the next. The detailed route took
another 9.7 ps (-24.6 ps at FF in sign-off).

2. Changes
==========

- ``flow/lib/scan_order.tcl``: among the first and the last 64 flops of
  each chain's new order, the one whose clock is nearest the mean arrival
  (the larger offset of SS and FF) becomes the chain's head and its tail;
  the tail is never a synchronizer's first stage, and the stage stops if
  one is left there. The log gives each chain's offsets before and after.
- ``flow/lib/global_route.tcl``: after the final route and its overflow
  check, hold is repaired again on that route's estimate, to 15 ps, with
  the same 40 ps setup guard; the cells already placed are locked, only
  the new buffers are legalized, and only their nets are routed again
  (incremental route). The stage stops if that route leaves overflow.
- ``flow/lib/eco.tcl``: leaves with a register clock pin over 55 ps at SS
  on the extracted wires are split: the slow pins, and the pins nearer to
  them than to the driver, go to a copy of the driver at the slow pins'
  centre, and a register on a trunk net goes to the nearest leaf of its
  gate. The nets so changed are routed again with the ECO's other nets.
  Hold in the ECO is repaired to 3 ps instead of 10 ps, since the
  flow's extracted figures stood within 0.3 ps of sign-off's in run 26.
  The ECO stage's stamp now names ``flow/lib/clock_eco.tcl``, whose
  helpers it uses.

A session with the ECO stage's procedures up to its route, on run 26's
routed database of revision B, read 7 register clock pins over 55 ps,
split the two leaves named above (2 of 10 and 4 of 6 pins moved), and
planned 33 slew buffers, 120 hold buffers and 311 nets to route again.
