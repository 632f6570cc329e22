=====================================================
15  Port budgets' reference register, run 23
=====================================================

Revision A's sign-off of run 20 read -12.2 ps of hold at SS on
``desc_data[58]`` to ``config_wdata[58]_reg``, where the flow's own
extraction had read +6.8 ps. Run 22's global-route hold margin of 25 ps,
which was to cover such differences, added about 4,600 hold buffers to
revision A, and its detailed route did not converge (record 14). This
record finds the cause of the difference and lays both revisions out again
with it removed and with global route's hold repair back at 10 ps.

1. Cause
========

The flow's constraints count every port budget from the register nearest
the mean clock arrival (``at_mean_arrival`` in ``constraints/flow.sdc``),
and the register is chosen when the SDC is read, on the parasitics that
are in at that moment. Every stage after the tree opens its database and
reads the SDC before it sets any parasitics.

Two sessions on run 22's databases of revision A, reading the SDC as the
stages do, gave (times in ps, clock arrival midway between early and late):

.. code-block:: text

   database, parasitics               register chosen             off the mean, SS / FF
   tree (4_cts), none                 u_queue.entry[1128]_reg     +0.1 / -0.1
   global route, route estimate       u_queue.entry[1128]_reg     +17.5 / +12.2
   same, SDC read again after it      u_queue.entry[4271]_reg     -0.1 / -0.1

   hold on desc_data[58] -> config_wdata[58]_reg
                                      SS        FF
   register chosen without wires      +36.4     +23.0
   register chosen on the estimate    +20.6     +11.9

A register whose clock arrives 17.5 ps after the mean launches the input
data 17.5 ps later than sign-off does, which chooses its register with the
extracted wires in, so the flow read the ports' hold that much better than
sign-off. The size matches run 20's difference of 19.0 ps at SS.

The stages now read the SDC again once their parasitics are in
(``read_sdc_on_parasitics`` in ``flow/lib/post_cts.tcl``): global route
after its first route and after its final route, the detailed route after
extraction, and the ECO stage after reading the routed SPEF and after its
own extraction. The parasitics are set again after the SDC, since a load
that the SDC sets is timed wrongly until they are. Each call prints the
register and its offset from the mean at both corners.

2. Run 23: global route
=======================

Global route now repairs hold once, to the flow's 10 ps, keeping hold
buffers off paths with less than 40 ps of setup slack (record 14, run 21),
with slew and capacitance at a 30% margin, and routes once more over the
legalized cells. Both revisions ran from run 22's tree databases
(``make REV=... global-route``, six threads each, side by side).

.. code-block:: text

   global route                 A                      B
   port register, first read    entry[4121], -1.2 / -0.9 ps   reset synchronizer, -2.9 / -2.1 ps
   port register, final read    entry[1128], +23.5 / +17.5    context_read_row[47], +5.8 / +4.2
   buffers, slew and cap        315 + 145              334 + 122
   hold buffers                 362                    330
   setup WNS at SS              +18.9 ps               +15.7 ps
   hold WNS at SS               +7.7 ps                -9.4 ps
   hold WNS at FF               -5.1 ps                -27.9 ps (TNS -439.1)
   overflow                     0                      0
   area (um2)                   41,326                 41,355
   stage time                   1,057 s                1,197 s

Run 22 had taken 3,955 s (A) and 4,389 s (B) with two repairs and three
routes, and added about 4,600 hold buffers to each revision.

The final read of the SDC came after the final route, which leaves the
session without parasitics, so it chose its register without wires again
(revision A: the same register as the tree stage, 23.5 ps late at SS).
The repair itself ran after the first read, with the register within
1.2 ps (A) and 2.9 ps (B) of the mean; the final figures above are
optimistic on the input ports by up to those offsets and exact elsewhere.
``flow/lib/post_cts.tcl`` is an input of every later stage, so it was left
as it was for this run; the ECO stage reads the SPEF before the SDC as well
as after it.

Revision B's hold misses after the final route are scan links and data
inputs of the queue entries ``entry[3044]`` to ``entry[3310]``, whose clock
arrives 300 to 339 ps after the edge against 236 to 246 ps at their
launching registers: one late branch of the tree, the imbalance of item 5
of the closure plan, which this run does not change. The ECO stage repairs
them on the extracted wires.
