====================================
09  ECO route stopped by DRT-1231
====================================

Run 12 was revision A's ECO stage (``make REV=vxr_a eco``) after revision
B's route had ended, alone on the machine. Its repair on the routed SPEF
went as in run 11:

.. code-block:: text

   ECO before: setup_wns -59.5 hold_wns -7.5 slew 260 cap 0
   repair_design   Inserted 226 buffers in 172 nets; resized 46
   repair_timing   setup -59.503 ps -> +0.050 ps (87 endpoints), 45 resized, 37 cloned
   repair_timing   hold  -13.982 ps -> +10.018 ps with its margin, 497 hold buffers
   ECO: 1536 nets rerouted

The incremental detailed route, which keeps the wires of untouched nets,
reached 8,657 violations after its first pass and 849 after its second, and
stopped 47 minutes in, during the third:

.. code-block:: text

   [ERROR DRT-1231] Pin u_queue.entry\[1198\]_reg/SI does not have access point

That flop was neither moved nor resized by the ECO, and no new cell stands
beside it. A separate session that repeated the ECO up to its route and
then ran ``pin_access`` found a preferred access point on every connected
pin of every standard cell, that flop's included. The stop therefore comes
from the router's handling of kept wires, not from the placement, and no
change of placement would prevent it.

The incremental route was not faster than a whole route here: its first two
passes took 40 and 25 minutes, against 27 and 38 for the first route. The
ECO stage now falls back, on DRT-1231, to removing every signal wire and
routing the block again from its guides, as the first route did. Revision
A's ECO (run 14) took that path from the start (``ECO_ROUTE=full``), since
the failed route writes nothing back to the database and the fallback
would reach the same database an hour later. The fallback inside one
session, after the router's error, has not been run.

The two ECO routes could not run side by side: each holds 24 to 26 GB. The
second one's repair ran beside the first one's route, and a watch on the
free memory paused it at the start of its own route until the first ended.
