=====================================================
13  Closure round: shift budget, tree balance, fanout
=====================================================

Runs 18 and 19 lay both revisions out again from global placement with
the fixes that the sign-off of the first routes called for:

- ``scan_en`` is held to the shift budgets in the flow constraints (6 ns
  to every scan-enable and clock-gate test pin, 2 ns through the
  ``scan_out`` gates), and the 16 gates take ``scan_en`` from a buffer of
  their own beside the port (review IR-1).
- The flow constraints carry the Liberty's 320 ps slew limit, repair after
  the tree and at global route keeps 20% slew and capacitance margin, and
  the 55 constant outputs' buffers and ties are placed beside their ports.
- The tree stage balances the gated branches, moves single registers off
  trunk nets and holds the port registers to a window (review IR-2).
- Global-route repair keeps 70 ps of setup margin (record 11).
- The stacked context and list macros stand one M4 pitch apart (review
  IR-3), and both revisions are placed at one density, 0.60.

The global-route layer adjustments were first raised on M2 and M3 (0.45
and 0.35) for pin access. On the databases of run 7 they read -68.9 ps
(A) and -169.7 ps (B) at global route against -22.0 and -32.1 ps with the
platform's 0.25, so they were put back before run 18.

1. Run 18
=========

Placement met setup in both revisions (A +6.8 ps, B +16.1 ps at SS) and
shift mode came out at +672.5 ps (A) and +763.3 ps (B), against -1,146.4
and -677.9 ps at the first placement (record 06). Revision B reached
+1.5 ps at global route. Revision A's repair at global route stopped at
-49.1 ps, and the final route of the stage read -101.4 ps, all on the
queue's read select:

.. code-block:: text

   Fanout     Cap    Slew   Delay    Time   Description
        2   10.74   43.56   58.21  566.05 ^ u_queue.read_pointer[1]_reg/QN (SDFHx4_ASAP7_75t_SL)
       40   40.04   32.22   25.05  744.79 v load_slew4321/Y (BUFx16f_ASAP7_75t_SL)
       39   39.46   28.53   35.38  780.17 v load_slew4318/Y (BUFx16f_ASAP7_75t_SL)
       52   50.75   35.10   75.04  855.21 v wire4317/Y (BUFx16f_ASAP7_75t_SL)
       44   44.00   26.12   78.49  933.70 v wire4316/Y (BUFx16f_ASAP7_75t_SL)
       38   38.95   31.87   92.64 1026.35 v load_slew4314/Y (BUFx16f_ASAP7_75t_SL)
       44   49.81   24.70   83.20 1109.55 v load_slew4313/Y (BUFx16f_ASAP7_75t_SL)
       11   19.24   28.59  110.24 1219.78 v load_slew4312/Y (BUFx16f_ASAP7_75t_SL)
       55   51.16   30.78   48.11 1267.90 v wire4311/Y (BUFx16f_ASAP7_75t_SL)
                    47.48    0.08 1508.53 ^ u_replicator.list_pointer[5]_reg/D (SDFHx1_ASAP7_75t_L)
                                  -103.65   slack (VIOLATED)

Slew repair had buffered each bit of the read pointer, which selects among
the 16 queue entries for about 1,170 multiplexer inputs, as a chain of
buffers along its loads, and the chain took 570 ps. The flow constraints
now set a fanout limit of 32, so that repair builds trees for such nets.
Revision B's route was stopped in its second pass, so that both revisions
would be routed with the limit.

2. Run 19
=========

With the fanout limit, placement repair found 74 fanout violations beside
1,807 slew violations and inserted 5,908 buffers (4,421 without the limit).
Revision A reached +38.1 ps at global route and revision B +28.4 ps, both
after the final route of the stage, so detailed routing started with the
estimate's margin in hand. Hold at FF read -1.9 ps (A) and -15.0 ps (B) on
that estimate.

Revision A's detailed route ended with no marker after eight passes, in
4,651 s at twelve threads (run 9: 64 passes and 8,009 s at six). The
markers of each pass, by layer and region (``scripts/route_markers.py`` on
the router's per-pass reports), show that the spine holds nearly all of
them and that the north row, where the three M4 markers at the stacked
macros stood in every earlier route, is clean from the fifth pass on (the
router writes no file after its first pass, and file N after pass N + 1;
this table first gave each count one pass early, see record 14):

.. code-block:: text

   after pass   2    3697 markers  M2 1602  M3 1131  M4 626  V3 141  |  spine 3104  north row 364  south row 150  egress 79
   after pass   3    2699 markers  M2 1191  M3 850  M4 417  V3 99  |  spine 2417  north row 201  south row 64  egress 17
   after pass   4     144 markers  M2 69  M3 39  M4 28  V3 5  |  spine 132  north row 12
   after pass   5      11 markers  M4 7  M2 2  M3 1  V4 1  |  spine 11
   after pass   6      10 markers  M4 7  M3 1  M2 1  V4 1  |  spine 10

The router's passes took 15.0, 21.0, 14.9, 9.0, 3.5, 1.9, 1.8 and 6.5
minutes, and its memory peaked at 28.7 GB. On the flow's own extraction
revision A routed at +13.0 ps setup at SS (worst path the clock-gate enable
of ``u_queue.gen_entry[5]`` from ``u_replicator.current[275]_reg``), +6.8
ps hold at SS and -6.2 ps hold at FF (``count[7]_reg`` to
``u_queue.entry[2940]_reg``).

3. Run 20: sign-off of revision A's route
=========================================

Run 20 took revision A's route of run 19 through fill and GDS without the
ECO stage (``make REV=vxr_a NO_ECO=1 final feeds``) and through the whole
sign-off run with ``--record`` (``signoff run signoff/vxr_a.toml --record
-j 4``, 3,175 s, 15.0 GB at its peak). Its figures, against those of run 17
(revision A after its ECO with a full route) and run 15 (the first route
without the ECO):

.. code-block:: text

   class        run 15                 run 17                   run 20
   setup, SS    -59.5 ps (94 ep.)      -33.9 ps (26)            +13.0 ps (TT +208.1, FF +251.2)
   shift, SS    -1,716.8 ps            +678.9 ps                +724.9 ps
   hold         -19.1 SS / -11.4 FF    -4.8 SS / -5.8 FF        -12.2 SS (5) / -6.2 TT (2) / -7.0 FF (23)
   slew, SS     260 pins, 0.574 ns     66 pins, 0.858 ns        19 pins, 0.383 ns
   capacitance  0                      0                        1 pin, 23.38 fF (limit 23.04)
   clock slew   62.3 ps TT (1 pin)     63.1 ps TT               40.3 ps TT, pass
   routing      3 M4 markers           3 M4 markers             0 markers, pass

Setup, clocks and routing pass. The hold misses are the west link's
inputs into the configuration write registers (``desc_data[58]`` to
``config_wdata[58]_reg``), queue entries written from the replicator's
count and base registers, and one ``scan_in`` port. The flow's own
extraction had read +6.8 ps of hold at SS where sign-off read -12.2 ps:
sign-off counts each corner's port budgets from the register nearest that
corner's mean arrival, while the flow, with its two corners in one
session, takes one register for both. drc, lvs, ir (1.53%) and power
(186.8 mW, an estimate on the typical SRAM view) pass; 53,074 cells,
793.6 mm of wire, 47.48% whole-core utilization.
