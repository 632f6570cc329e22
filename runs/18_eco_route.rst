==============================================================
18  Revision B's ECO routed from its guides; a held-wire route
==============================================================

1. Revision B, run 28
=====================

``ECO_ROUTE=full make REV=vxr_b eco`` on B's route of run 27, with the ECO
stage of commit c4c7104. The stage read setup -5.9 ps, hold -4.7 ps, 16
slew pins and no slow clock pin on the route's extraction, placed 35 slew
buffers, one setup resize and 9 hold buffers (97 nets), removed every
signal wire and routed the block again from its guides: 5,917 s for the
stage, no marker, 8 router passes (21,883, 4,473, then 163, 13, 13 and 0
violations in the last passes). Figures on the flow's extraction
(runs/vxr_b_eco.txt): setup +18.9 ps at SS, hold +1.6 ps at SS and +0.7 ps
at FF, no slew or capacitance pin.

``make REV=vxr_b final feeds``, then ``signoff run signoff/vxr_b.toml
--record -j 8`` (1,296 s wall, 10.1 GB peak). Every item of every check
passed. Sign-off's figures: setup +18.9 ps at SS
(``u_way0.config_slot_reg`` to ``u_way0.u_bank1`` ``wd_in[255]``), hold
+1.9 ps at SS, +2.7 ps at TT and +0.8 ps at FF (``scan_in[5]`` to
``u_queue.entry[4130]_reg/SI``), shift met, no slew or capacitance pin,
clock-pin slew 43.7 ps, routing and DRC clean, IR 2.19% and power 187.0 mW
(estimates, typical-only SRAM view). The verdict was SIGNOFF FAIL, because
the pending rows ``vxr_b:slack`` and ``vxr_b:electrical`` of run 27 had no
failure under them; they are removed. The run with ``--record`` that
would give the verdict without them has not been made.

==========  ==============================  =============================
Class       Before (run 27, no ECO)         After (run 28, ECO)
==========  ==============================  =============================
setup SS    -5.9 ps (2 endpoints)           +18.9 ps
hold SS     +3.6 ps                         +1.9 ps
hold TT     +0.5 ps                         +2.7 ps
hold FF     -4.7 ps (4 endpoints)           +0.8 ps
slew SS     16 pins, worst 0.382 ns         none
clocks      pass (43.1 ps)                  pass (43.7 ps)
routing     pass                            pass
==========  ==============================  =============================

The Makefile now sets ``ECO_ROUTE ?= full``: the incremental route swept
the whole block in its first pass (19 minutes, 31 GB, run 27) and stopped
on DRT-1231, so it saved nothing here. Revision A's ECO of run 28, with the
same setting, was stopped before its route, and no database was written.

2. A route of the changed nets only, on a scratch copy
======================================================

Not part of the flow. On a scratch copy of revision A's route of run 27,
the wires of 102 nets (every 500th) were removed, and every other routed
signal net was given a copy of its wire as special wiring and marked
special, so that the detailed router reads it as fixed (51,067 nets,
1,215,808 shapes, 18 s). The router's patches, which odb's path iterator
does not return, were read from the wire's encoding. At 8 threads the
route of the 102 nets ended with no violation after four passes (143, 6,
1, 0) in 7 minutes 37 s, at 12.5 GB peak, against about 95 minutes and
30 GB for a route of the block. It then crashed (signal 11) in the
router's write-back of access points (``dbITerm::setAccessPoint``), and
its write-back would also have removed the held nets' own wires, since the
router removes every regular wire that is not of type FIXED. Both have to
be solved (detaching the held wires, clearing the access points) before
the method can serve the ECO stage; it is open.
