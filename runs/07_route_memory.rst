================================
07  Detailed route out of memory
================================

Both revisions were first routed side by side, six threads each. The router
grew to 21.6 GB in revision A and 21.0 GB in revision B within the first
pass, and the machine's 47 GB had 4 GB left:

.. code-block:: text

   A      Completing 70% with 12624 violations.
          elapsed time = 00:17:08, memory = 21629.24 (MB).
   B      Completing 60% with 10924 violations.
          elapsed time = 00:10:56, memory = 21006.18 (MB).

Both were still growing by about 1 GB each tenth of the pass, so revision B's
route was stopped to keep revision A's. Revision A's route then took 37
minutes for its second pass and 22 for its third, so revision B's route was
started again during A's third pass, when A had settled at 22.7 to 23.7 GB.
A watch on the free memory pauses B's router whenever less than 4 GB is
left, and lets it go on above 7 GB.

Revision A's route ended after 64 passes with 3 violations, all M4 metal
spacing at SRAM output pins (``u_context.u_bank0``, ``u_bank2`` and
``u_replicator.u_list0``, ``read_data[0]``), in 8,012 s. Its ECO stage then
ran beside B's route, and the ECO's own detailed route was killed by the
kernel in its first pass:

.. code-block:: text

   Out of memory: Killed process 9594 (openroad.bin) total-vm:25380748kB, anon-rss:24681992kB

The watch had paused B at 19:10 with 3 GB free, too late to hold the ECO's
growth. An ECO route on the routed block needs as much memory as the first
route (25 GB peak), so the ECO stages now run only after B's route, one
revision at a time, and A's sign-off runs beside B's ECO.

Two routes of this block need about 50 GB at six threads each. A machine
with less free memory should route the revisions one after the other.
