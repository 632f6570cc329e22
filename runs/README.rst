=====================
Divider-VXR flow runs
=====================

Both revisions are laid out from revision A's frozen netlist with
``make REV=... THREADS=6``, side by side, each at six threads. From run 18
on, the detailed router runs alone at twelve threads (``ROUTE_THREADS``). Every stage
writes its database under ``build/REV/`` and its figures under
``build/REV/reports/``. Setup is given at SS and hold at FF, with the flow
SDC (``scan_en`` free), unless a row says otherwise. Placement and tree rows
use placement parasitics, global-route rows their own estimate, and routed
rows the extracted SPEF.

1. Runs
=======

The runs are listed in the following table. Area is the design area that
``report_design_area`` gives (cells and macros, no taps or fill), and the
command is the make target that ran.

====  ========  ==================  =========  ==========  =========  ========  =====  ==========  ===============================
Run   Rev.      Stage reached       WNS (ps)   TNS (ps)    Hold WNS   Overflow  DRC    Area (um2)  Command
====  ========  ==================  =========  ==========  =========  ========  =====  ==========  ===============================
1     A         placement           17.7       0.0         9.5        --        --     39,745      make REV=vxr_a place
1     B         placement           21.4       0.0         9.0        --        --     39,733      make REV=vxr_b place
2     A, B      tree, stopped       --         --          --         --        --     --          make REV=... cts
3     A         tree, stopped       8.3 (a)    0.0 (a)     -7.3 (a)   --        --     --          make REV=vxr_a cts
3     B         tree, stopped       --         --          --         --        --     --          make REV=vxr_b cts
4     A         tree                6.1        0.0         4.0        --        --     40,899      make REV=vxr_a cts
4     B         tree                7.3        0.0         0.3        --        --     40,864      make REV=vxr_b cts
5     A         global route, stop  -22.4 (a)  -50.1 (a)   --         0 (b)     --     --          make REV=vxr_a global-route
6     A, B      global route, stop  -44.7 (a)  -900.1 (a)  --         0 (b)     --     --          make REV=... global-route
7     A         global route        -20.0      -101.0      -9.7       0         --     40,965      make REV=vxr_a global-route
7     B         global route        -29.4      -55.3       -24.5      0         --     40,987      make REV=vxr_b global-route
8     A         detailed route      --         --          --         --        --     --          make REV=vxr_a route
9     A         detailed route      -59.5      -1,541.2    -7.5       --        3      40,965      make REV=vxr_a route
9     B         detailed route      -93.3      -4,006.7    -29.1      --        3      40,987      make REV=vxr_b route
10    A         ECO, stopped        -59.5      --          -7.5       --        --     --          make REV=vxr_a eco
11    A         ECO, stopped        0.1 (a)    0.0 (a)     10.0 (a)   --        --     --          make REV=vxr_a eco
12    A         ECO, stopped        0.1 (a)    0.0 (a)     10.0 (a)   --        849    --          make REV=vxr_a eco
13    B         ECO, stopped        --         --          --         --        1,027  --          make REV=vxr_b eco
14    A         ECO, stopped        0.1 (a)    0.0 (a)     10.0 (a)   --        --     --          ECO_ROUTE=full make REV=vxr_a eco
15    B         final, no ECO       -1,422.5   --          -29.1      --        3      --          make REV=vxr_b final NO_ECO=1
15    A         final, no ECO       -1,716.8   --          -19.1      --        3      --          make REV=vxr_a final NO_ECO=1
16    A         ECO, full route     -33.9      -246.2      -5.8       --        3      41,027      ECO_ROUTE=full make REV=vxr_a eco
17    A         final, sign-off     -33.9      --          -5.8       --        3      --          make REV=vxr_a final, signoff run
18    A         placement           6.8        0.0         10.0       --        --     --          make REV=vxr_a place
18    B         placement           16.1       0.0         9.5        --        --     --          make REV=vxr_b place
18    A         tree                -26.8      -322.7      1.9        --        --     --          make REV=vxr_a cts
18    B         tree                7.4        0.0         2.4        --        --     --          make REV=vxr_b cts
18    A         global route        -101.4     -1,920.4    -5.1       0         --     41,189      make REV=vxr_a global-route
18    B         global route        1.5        0.0         1.9        0         --     41,158      make REV=vxr_b global-route
18    B         route, stopped      --         --          --         --        3,826  --          make REV=vxr_b route
19    A         placement           19.7       --          10.0       --        --     --          make REV=vxr_a global-route
19    B         placement           21.7       --          9.5        --        --     --          make REV=vxr_b global-route
19    A         tree                14.4       0.0         4.5        --        --     --          make REV=vxr_a global-route
19    B         tree                10.8       0.0         2.9        --        --     --          make REV=vxr_b global-route
19    A         global route        38.1       0.0         -1.9       0         --     41,298      make REV=vxr_a global-route
19    B         global route        28.4       0.0         -15.0      0         --     41,331      make REV=vxr_b global-route
20    A         final, sign-off     13.0       --          -7.0       --        0      --          make REV=vxr_a final NO_ECO=1, signoff run
21    A         global route        -18.6      -18.6       11.8       0         --     41,652      make REV=vxr_a global-route
21    B         global route        -14.7      -80.9       12.4       0         --     41,711      make REV=vxr_b global-route
22    A         global route        16.0       0.0         6.5        0         --     41,655      make REV=vxr_a global-route
22    B         global route        41.6       0.0         7.1        0         --     41,687      make REV=vxr_b global-route
22    A         route, stopped      --         --          --         --        2,649  --          make REV=vxr_a route
23    A         global route        18.9       0.0         -5.1       0         --     41,326      make REV=vxr_a global-route
23    B         global route        15.7       0.0         -27.9      0         --     41,355      make REV=vxr_b global-route
23    A         detailed route      8.8        0.0         -10.9      --        0      41,326      make REV=vxr_a route
23    A         ECO, stopped        8.8 (c)    --          -10.9 (c)  --        --     --          make REV=vxr_a eco
24    A         final, sign-off     8.8        --          -11.0      --        0      --          make REV=vxr_a final NO_ECO=1, signoff run
25    A         tree                14.4       0.0         4.5        --        --     --          make REV=vxr_a cts
25    B         tree                10.8       0.0         2.9        --        --     --          make REV=vxr_b cts
25    A         global route        33.4       0.0         -5.1       0         --     41,326      make REV=vxr_a global-route
25    B         global route        9.4        0.0         -7.1       0         --     41,362      make REV=vxr_b global-route
25    A         detailed route      7.7        0.0         -12.2      --        0      41,326      make REV=vxr_a route
25    A         ECO, stopped        7.7 (c)    --          -12.2 (c)  --        --     --          make REV=vxr_a eco
26    B         tree                9.4        0.0         -1.1       --        --     --          make REV=vxr_b cts
26    B         global route        20.3       0.0         -14.9      0         --     40,760      make REV=vxr_b global-route
26    A         tree                16.4       0.0         4.4        --        --     --          make REV=vxr_a cts
26    A         global route        39.5       0.0         -1.8       0         --     40,765      make REV=vxr_a global-route
26    B         detailed route      -5.8       -5.8        -24.6      --        0      40,760      make REV=vxr_b route
26    B         final, sign-off     -5.8       --          -24.6      --        0      --          make REV=vxr_b final NO_ECO=1, signoff run
27    A         tree                16.4       0.0         4.4        --        --     --          make REV=vxr_a global-route
27    B         tree                9.4        0.0         -1.1       --        --     --          make REV=vxr_b global-route
27    A         global route        20.5       0.0         14.5       0         --     40,820      make REV=vxr_a global-route
27    B         global route        36.1       0.0         14.9       0         --     40,803      make REV=vxr_b global-route
27    B         detailed route      -5.9       -9.1        -4.7       --        0      40,803      make REV=vxr_b route
27    A         detailed route      -13.4      -27.1       2.7        --        0      40,820      make REV=vxr_a route
27    B         final, sign-off     -5.9       --          -4.7       --        0      --          make REV=vxr_b final NO_ECO=1, signoff run
27    A         sign-off, stopped   -13.4      --          met        --        --     --          make REV=vxr_a final NO_ECO=1, signoff run
27    B         ECO, stopped        -5.9 (c)   --          -4.7 (c)   --        --     --          make REV=vxr_b eco
28    B         ECO, full route     18.9       0.0         0.7        --        0      40,806      ECO_ROUTE=full make REV=vxr_b eco
28    B         final, sign-off     18.9       --          0.8        --        0      --          make REV=vxr_b final feeds, signoff run --record
28    A         ECO, stopped        --         --          --         --        --     --          ECO_ROUTE=full make REV=vxr_a eco
29    A         ECO, full route     10.4       0.0         4.5        --        0      40,822      make REV=vxr_a eco
29    A         final, sign-off     10.4       --          4.6        --        0      --          make REV=vxr_a final feeds, signoff run --record
29    B         sign-off            18.9       --          0.8        --        0      --          signoff run --record (final of run 28)
30    A         sign-off            10.4       --          4.6        --        0      --          make signoff
30    B         sign-off            18.9       --          0.8        --        0      --          make signoff
31    A         release sign-off    10.4       --          4.6        --        0      --          signoff run --release (b3d37b2)
31    B         release sign-off    18.9       --          0.8        --        0      --          signoff run --release (b3d37b2)
32    B         ECO, stopped        -5.9 (c)   --          -4.7 (c)   --        --     --          make REV=vxr_b -o build/vxr_b/5_2_route.odb eco
32    A         ECO, held route     9.9        0.0         4.5        --        0      40,822      make REV=vxr_a -o build/vxr_a/5_2_route.odb eco
32    B         ECO, held route     16.0       0.0         3.2        --        0      40,806      make REV=vxr_b -o build/vxr_b/5_2_route.odb eco
33    A         final, sign-off     9.9        --          4.5        --        0      --          make final feeds, signoff run --record
33    B         final, sign-off     16.0       --          3.1        --        0      --          make final feeds, signoff run --record
34    A         global route        20.5       0.0         14.5       0         --     40,820      make REV=vxr_a global-route (clean checkout)
34    B         global route        42.7       0.0         15.0       0         --     40,812      make REV=vxr_b global-route (clean checkout)
35    A         global route        20.5       0.0         14.5       0         --     40,820      make signoff (clean checkout)
35    B         global route        30.6       0.0         15.0       0         --     40,793      make signoff (clean checkout)
35    A         detailed route      -13.6      -26.0       2.3        --        0      40,820      make signoff (clean checkout)
35    A         ECO, held route     5.5        0.0         4.6        --        0      40,822      make signoff (clean checkout)
35    B         detailed route      -10.7      -10.7       -5.7       --        0      40,793      make signoff (clean checkout)
35    B         ECO, held route     5.0        0.0         2.7        --        0      40,796      make signoff (clean checkout)
35    A         final, sign-off     5.5        --          4.6        --        0      --          make signoff (clean checkout)
35    B         final, sign-off     5.0        --          2.7        --        0      --          make signoff (clean checkout)
36    A, B      lock check          --         --          --         --        --     --          signoff run --only lock
37    A         release sign-off    5.5        --          4.6        --        0      --          signoff run --release (e0e452f)
37    B         release sign-off    5.0        --          2.7        --        0      --          signoff run --release (e0e452f)
38    A         placement           19.2       --          10.0       --        --     --          make signoff (699d713)
38    B         placement           20.5       --          9.9        --        --     --          make signoff (699d713)
38    A         tree                6.8        0.0         -0.2       --        --     --          make signoff (699d713)
38    B         tree                2.8        0.0         4.1        --        --     --          make signoff (699d713)
38    A         global route        23.2       0.0         14.8       0         --     40,831      make signoff (699d713)
38    B         global route        38.6       0.0         14.6       0         --     40,887      make signoff (699d713)
38    A         detailed route      -8.9       -9.5        -12.0      --        0      40,831      make signoff (699d713)
38    A         ECO, held route     1.1        0.0         2.4        --        0      40,839      make signoff (699d713)
38    B         detailed route      -23.0      -37.7       -7.8       --        0      40,887      make signoff (699d713)
38    B         ECO, stopped        --         --          --         --        1      --          make signoff (699d713)
39    A         final, sign-off     1.1        --          2.3        --        0      --          signoff run (699d713), FAIL
40    B         held route, copy    --         --          --         --        1      --          held_route.tcl on run 38's input
41    A         placement           19.2       0.0         10.0       --        --     --          make REV=vxr_a place (888fbab)
41    B         placement           20.5       0.0         9.9        --        --     --          make REV=vxr_b place (888fbab)
41    A         tree, old repair    6.8        0.0         -0.2       --        --     --          make REV=vxr_a cts (888fbab)
41    A         tree                9.2        0.0         4.3        --        --     --          make REV=vxr_a cts (65ca0b3)
42    B         tree                15.6       0.0         4.0        --        --     --          make signoff (65ca0b3)
42    A         global route        20.1       0.0         14.9       0         --     40,767      make signoff (65ca0b3)
42    B         global route        18.7       0.0         14.9       0         --     40,829      make signoff (65ca0b3)
42    A         detailed route      -12.2      -12.2       -6.6       --        0      40,767      make signoff (65ca0b3)
42    A         ECO, stopped        --         --          --         --        --     --          make signoff (65ca0b3)
43    A         ECO, stopped        --         --          --         --        --     --          make signoff (db1b7c2)
43    B         detailed route      -15.4      -26.8       3.6        --        0      40,829      make signoff (db1b7c2)
44    A         ECO, stopped        --         --          --         --        --     --          make REV=vxr_a final (4e69468)
44    B         ECO, stopped        --         --          --         --        --     --          make REV=vxr_b final (4e69468)
45    A         ECO, stopped        --         --          --         --        1      --          make REV=vxr_a final (a145016)
45    B         ECO, held route     1.2        0.0         4.6        --        0      40,832      make REV=vxr_b final (a145016)
46    A, B      estimate study      --         --          --         --        --     --          scripts/wire_calibration.tcl
47    A         ECO, failed         -0.5 (d)   -0.5 (d)    -13.9 (d)  --        0      40,771      make REV=vxr_a final (c1e5af0)
47    B         ECO, held route     1.2        0.0         4.6        --        0      40,832      make REV=vxr_b final (c1e5af0)
48    B         final, sign-off     1.2        --          4.6        --        0      --          signoff run --record (c1e5af0)
49    A         tree                9.2        0.0         4.3        --        --     --          make signoff (d64e61d)
49    B         tree                15.6       0.0         4.0        --        --     --          make signoff (d64e61d)
49    A         global route        20.1       0.0         14.9       0         --     40,767      make signoff (d64e61d)
49    B         global route        18.7       0.0         14.9       0         --     40,829      make signoff (d64e61d)
49    A         detailed route      -12.2      -12.2       -6.6       --        0      40,767      make signoff (d64e61d)
49    A         ECO, held route     12.7       0.0         1.2        --        0      40,771      make signoff (d64e61d)
49    B         detailed route      -15.4      -26.8       3.6        --        0      40,829      make signoff (d64e61d)
49    B         ECO, held route     1.2        0.0         4.6        --        0      40,832      make signoff (d64e61d)
49    A         final, sign-off     12.7       --          1.2        --        0      --          make signoff (d64e61d), PASS
49    B         final, sign-off     1.2        --          4.6        --        0      --          make signoff (d64e61d), PASS
50    A, B      release run         --         --          --         --        --     --          signoff run --release (d99a5d1), PASS
51    A         tree                5.7        0.0         2.2        --        --     --          make signoff (923d4a0)
51    B         tree                13.2       0.0         0.3        --        --     --          make signoff (923d4a0)
51    A         global route        19.4       0.0         14.2       0         --     40,752      make signoff (923d4a0)
51    B         global route        -42.3      -262.3      13.9       0         --     --          make signoff (923d4a0)
51    B         global route        39.8       0.0         13.9       0         --     40,924      make REV=vxr_b global-route (f4c8a12)
51    A         detailed route      -5.9       -14.0       -0.3       --        0      40,752      make signoff (923d4a0)
51    A         ECO, held route     0.4        0.0         3.0        --        0      40,755      make signoff (923d4a0)
51    B         detailed route      15.8       0.0         -1.7       --        0      40,924      make REV=vxr_b route (f4c8a12)
51    B         ECO, held route     16.6       0.0         3.0        --        0      40,929      make REV=vxr_b final (f4c8a12)
51    A         final, sign-off     0.4        --          3.0        --        0      --          signoff run --record (f4c8a12), PASS
51    B         final, sign-off     16.6       --          3.0        --        1      --          signoff run --record (f4c8a12), FAIL
52    B         ECO, held route     14.4       0.0         3.2        --        0      40,935      make REV=vxr_b eco (ea2d3f4)
52    A         ECO, held route     -4.8       -4.8        -10.2      --        0      40,756      make signoff (ea2d3f4), stopped
53    A         ECO, held route     0.4        0.0         3.0        --        0      40,756      make REV=vxr_a final (74c0b4c)
53    B         ECO, held route     17.5       0.0         3.2        --        0      40,935      make REV=vxr_b eco (74c0b4c)
53    A         final, sign-off     0.4        --          3.0        --        0      --          make signoff (74c0b4c), PASS
53    B         final, sign-off     17.5       --          3.2        --        0      --          make signoff (74c0b4c), FAIL (e)
53    B         final, sign-off     17.5       --          3.2        --        0      --          signoff run --record (856116d), PASS
54    A, B      release run         --         --          --         --        --     --          signoff run --release (49c1225), PASS
====  ========  ==================  =========  ==========  =========  ========  =====  ==========  ===============================

(a) The resizer's own figure at the end of its repair, with its
margin, before legalization. (b) The first route, before repair. (c) The
ECO stage's figure before its repair. (d) The ECO stage's figure on its new
extraction, after which its port-budget check stopped it.

Run 2 stopped in the tree builder (record 02). Run 3 stopped in hold repair
at its buffer limit (record 04). Runs 5 and 6 stopped at global route
(record 05): run 5 on overflow after the incremental route, run 6 by hand
after 33 minutes of slow repair, with revision A's figures given. Run 8
stopped at once, because ``detailed_route`` no longer takes the layer
options (DRT-0509); the layers come from ``set_routing_layers``.
Run 9 of revision B was stopped once for memory and then ran to its end
under a watch that paused it when memory ran short (record 07). Run 11 was killed by the
kernel for memory in the ECO's detailed route (record 07). Run 10 crashed
in OpenSTA's fanout check (``sta::CheckFanouts::check``), called for the
ECO's violation count; the SDC sets no fanout limit, so that count was
dropped. In run 11 the ECO had moved the 16 ``scan_out`` gates and inserted
226 buffers for slew and 497 for hold before its route.
Runs 12 and 13 stopped in their incremental route on DRT-1231 (record 09);
their DRC column is the router's count at the last pass it finished. Run
14 took the full route from the start and was killed by the kernel for
memory in its second pass, when a make target for revision B's supply feed
points, called without ``NO_ECO=1``, started B's ECO beside it. Run 15 took
both routed databases to fill, GDS and the whole sign-off run without the
ECO (record 10); its setup column is the worst of every mode at SS, the
``scan_en`` to ``scan_out`` path of shift mode, and its hold column the
worst at FF, both from sign-off. Run 16 is revision A's ECO with a full route
(9,515 s): the flow's figures on its own extraction, with 66 slew pins left
against 260 before. Run 17 took it through fill, GDS and the whole sign-off
run (record 12); its columns are sign-off's worst at SS (setup) and FF
(hold). Runs 18 and 19 lay both revisions out again from global placement
with the closure fixes (record 13). Run 18's tree and global-route columns
are the stage reports; revision A's global route missed by 101.4 ps on the
queue's read select, so both revisions were started again with a fanout
limit (run 19), and revision B's route of run 18 was stopped in its second
pass. The run 19 rows up to global route come from one ``make
global-route`` of each revision.
Run 20 took revision A's route of run 19 through fill, GDS and the whole
sign-off run (record 13); its setup column is sign-off's worst at SS, its
hold column the worst at FF (-12.2 ps at SS, -6.2 ps at TT). Run 21 laid
both revisions out again from synthesis on a new machine, with hold
repaired to 25 ps at global route; its hold repair took setup below zero,
and the stage was run again with a setup guard (run 22, record 14).
Revision A's route of run 22 was stopped in its fourth pass; its DRC
column is the router's count after the third.
Run 23 went back to one hold repair at 10 ps at global route, with the
port budgets' register chosen again once parasitics are in (record 15),
from run 22's tree databases. Revision A's route of run 23 ended with no
marker after five passes (8,996 s); its ECO stage was stopped when its
incremental route fell back to a full route on DRT-1231. Run 24 took the
route through fill, GDS and the whole sign-off run with ``--record``
(``signoff run signoff/vxr_a.toml --record -j 8``, 2,506 s, 15.0 GB): setup column
sign-off's worst at SS, hold column its worst at FF (-3.9 ps at SS, TT
met). Revision B's route of run 23 started after it and did not end: the
machine was replaced, and ``build/`` began empty.
Run 25 laid both revisions out again from synthesis on the new machine,
with the SDC read on the current parasitics before as well as after each
read and the ECO route's retry on DRT-1231 (record 16). Revision A's route
of run 25 ended with no marker after five passes (5,612 s, 29.3 GB); its ECO
stage got past two DRT-1231 stops and was stopped by hand in the third
attempt's third pass, before writing its database. Run 26 stitches the scan
chains again by clock leaf after the tree (record 16); its rows come from
the same placement databases as run 25's. Revision B's route of run 26
ended with no marker after eight passes (5,328 s, 30.1 GB), and went
through fill, GDS and the whole sign-off run with ``--record`` without the
ECO stage (1,241 s, 10.0 GB); its columns are sign-off's worst at SS
(setup) and FF (hold).
Run 27 takes the chain ends near the mean clock, repairs hold a second
time on the global route stage's final route and splits slow clock leaves
in the ECO stage (record 17), from run 25's placement databases. Both
routes ended with no marker (A 5,914 s, 29.2 GB; B 5,702 s, 30.9 GB) and
went through fill, GDS and the whole sign-off run without the ECO stage
and without ``--record`` (``-j 3``); their final rows give sign-off's
worst at SS (setup) and FF (hold). Revision A's sign-off was stopped by a
memory watch beside B's ECO route before its routing, DRC and record
checks, and gave no verdict. Revision B's ECO stopped on DRT-1231 in
its route's third pass and was stopped by hand in its second attempt,
before writing its database.
Run 28 took revision B's ECO on its route of run 27 with the route from
the guides (``ECO_ROUTE=full``; 5,917 s, no marker), then fill, GDS and
the whole sign-off run with ``--record`` (``-j 8``, 1,296 s, 10.1 GB):
every check's items passed, and slack and electrical failed only on their
pending rows of run 27, now removed (record 18). Revision A's ECO of run 28
was stopped before its route, with no database written.
Run 29 took revision A's ECO on its route of run 27 with the route from
the guides (6,386 s, 32.9 GB, no marker), then fill, GDS and the whole
sign-off run with ``--record`` (``-j 7``, 2,200 s): every item of every
check passed, and the verdict failed only on A's pending rows of run 27,
now removed. Revision B's sign-off with ``--record`` on its final database
of run 28 gave SIGNOFF PASS (1,534 s). The project's own checks passed on
both final databases (record 19). Run 30 is ``make signoff`` with every
stage up to date (no stage was redone): both sign-off runs gave SIGNOFF
PASS, side by side at seven jobs (A 1,938 s, 14.6 GB; B 1,539 s,
10.1 GB). It was stopped by hand after them, during the project's own
checks, which run 29 had made on the same databases.
Run 31 is ``signoff run signoff/REV.toml --release -j 7`` on both
revisions side by side at commit b3d37b2, release 1.0: SIGNOFF PASS on
both, with the recorded figures compared equal (A 2,217 s, 14.8 GB; B
1,760 s, 10.1 GB).
Run 32 is the ECO stage with the held route (``ECO_ROUTE=held``, record
20) on copies of both revisions' routes of run 27, with make held at the
route (``-o build/REV/5_2_route.odb``), since this commit's change to
``flow/lib/post_cts.tcl`` restamps every stage from global route on.
Revision B's first try was stopped by an edit of the stage's scripts
while it ran, after a held route of 64 passes that left four markers;
its columns are the ECO's figures before its repair. Both revisions' ECO
stages then ended with no marker in two rounds of the held route (A
1,713 s, B 1,670 s), and ran a second time with equal figures. Run 33
took both through fill, GDS and the whole sign-off run with ``--record``
(``-j 7``, side by side): SIGNOFF PASS on both (A 2,376 s, 15.0 GB; B
1,981 s, 10.1 GB); its columns are sign-off's worst at SS (setup) and FF
(hold).
Run 34 ran both revisions from a clean checkout of commit c70e3f8 to
global route, side by side (A 2,401 s, B 2,392 s; record 20, section 6).
Revision A's databases, and its detailed route after them (5,344 s,
30.7 GB), came out equal byte for byte to those of runs 25 and 27;
revision B's differ from placement on.
Run 35 is ``make signoff`` from a clean checkout of commit 4325ad2, timed
(record 21): 15,967 s wall, 31.0 GB peak, SIGNOFF PASS on both revisions
(A 1,923 s, B 1,483 s, side by side) and the own checks passing. Its
final rows give sign-off's worst at SS (setup) and FF (hold). Its
layouts differ from those of run 33 from the mirroring step after the
tree on (one flop on revision A). Run 36 is the lock check alone in the
working tree, which the clean clone could not run: it passed on both.
Run 37 is ``signoff run signoff/REV.toml --release -j 7`` on both
revisions side by side at commit e0e452f, release 1.1, on run 35's final
databases: SIGNOFF PASS on both, with the lock check and the recorded
figures compared (A 1,747 s, 15.1 GB; B 1,370 s, 10.1 GB).
Run 38 is ``make signoff`` at commit 699d713, which leaves out the
mirroring step after placement and after the tree, in a build folder that
held run 35's stages before placement (record 22). A second clone ran both
revisions' placement and tree stages beside it, and the databases came out
equal byte for byte. Its tree rows give the tree stage's figures after its
repair (reports/cts.txt). Revision B's ECO left one marker after two
rounds of the held route and fell back to a route of the whole block,
which was stopped by hand (its DRC column is that marker).
Run 39 is ``signoff run signoff/vxr_a.toml -j 7`` on revision A's final
database of run 38: SIGNOFF FAIL on port-register skew alone (122.5 ps
against 50 ps, the 192 registers behind the ingress input gate), with
setup +1.1 ps and hold +2.3 ps passing. Run 40 repeated revision B's
second held-route round of run 38 on a scratch copy: the same single
marker, on a clock net whose escaped name the ECO stage did not find.
Run 41 began on a new machine with an empty build folder and built both
revisions to placement at commit 888fbab, then ran revision A's tree
stage with the old clock-slew repair (888fbab, in a work tree of its own)
and with the new one (record 23). Runs 42 to 45 and 47 are ``make
signoff`` and the ECO and final stages on a fresh clone, at the commits
named, as the ECO was mended (record 23). Run 42's ECO of A was stopped
by hand, run 43's stopped on the repeater's net name, run 44's A fell back
to a route of the whole block, which was stopped, and B stopped on a
non-default rule; run 45's A was stopped in its third held round (its DRC
column is that round's marker). Run 46 is a study on the databases of
runs 42 and 43 (record 24). Run 47's A passed its held route and then
failed its own port-budget check; run 47's B repeated run 45's database
byte for byte. Run 48 is revision B's sign-off at commit c1e5af0: SIGNOFF
PASS, with sign-off's worst at SS (setup) and FF (hold).
Run 49 is ``make signoff`` from a clean checkout of commit d64e61d, timed
(record 25): 14,428 s wall, 31.2 GB peak, SIGNOFF PASS on both revisions
(A 1,614 s, 14.8 GB; B 1,267 s, 10.1 GB, side by side) with every own
check passing beside its bad case. Its final rows give sign-off's worst at
SS (setup) and FF (hold). Revision A repeated runs 41 and 42 byte for byte
up to its detailed route, and revision B repeated runs 42 to 47 in content
(DEF, SPEF and reports equal; record 25, section 3). It made no placement
report, so no placement row is given. Run 50 is ``signoff run
signoff/REV.toml --release -j 7`` on both revisions side by side at
commit d99a5d1, on run 49's final databases: SIGNOFF PASS on both, with
the lock check and the recorded figures compared (A 1,693 s, 15.9 GB;
B 1,359 s, 10.1 GB; record 25, section 6). Release 1.2 is d99a5d1.
Run 51 is the layout of both revisions from the RTL of commit 923d4a0,
which holds ``desc_ready`` at 0 from the first cycle of reset (record
26). It started as ``make signoff`` from a clean checkout of 923d4a0;
its orchestrating make was stopped by mistake after A's global route, A
ran on to its final database, and the rest ran by hand at commit
f4c8a12, whose global-route stage repairs setup again when its final
route reads below zero. Revision B's first global-route row is that of
923d4a0; A's global route, made again at f4c8a12, came out byte for byte
the same. Revision A signs off (SIGNOFF PASS); revision B fails on 9
slew pins and one M2 corner-spacing marker, which stand in
signoff/pending. Its final rows give sign-off's worst at SS (setup) and
FF (hold).
Runs 52 and 53 are the ECO and the rest of the flow of both revisions
on run 51's routed databases, with the ECO's repair of slew from the
extracted wires and its route of the nets over changed cells (record
27). Run 52 (commit ea2d3f4) routed again every net over a changed
cell; it was stopped after A's final database, with A at -4.8 ps setup
and -10.2 ps hold. Run 53 (commit 74c0b4c) routes again only the signal
nets over changed cells that have M2 shapes. Its ECOs ran by make
targets, and ``make signoff`` on the same build then made B's final
database, both sign-offs and the own checks (not from a clean
checkout). Both revisions pass every check; B's first sign-off failed
only on the two rows that signoff/pending still carried (e), and passed
once commit 856116d removed them. The final rows give sign-off's worst
at SS (setup) and FF (hold). Run 54 is ``signoff run signoff/REV.toml
--release -j 7`` on both revisions side by side at commit 49c1225, on run
53's final databases: SIGNOFF PASS on both, with the lock check and the
18 recorded figures of each compared (A 1,661 s, 15.3 GB; B 1,438 s,
10.2 GB). Release 1.3 is 49c1225.

(e) Failed only on its two rows in signoff/pending, under which nothing
failed any more (record 27, section 3).

2. Records
==========

The runs that decided something have a record of their own:

- 01_spare_supplies.rst: spare cells left without supplies by ``global_connect``.
- 02_cts_dummy_load.rst: the tree builder's dummy loads (CTS-0118).
- 03_sram_branch.rst: how the SRAM clock pins are hung on the tree.
- 04_hold_buffers.rst: hold repair after the tree and the HB delay cells.
- 05_global_route_congestion.rst: overflow left by the incremental route.
- 06_scan_out_enable.rst: shift mode, ``scan_en`` to ``scan_out``.
- 07_route_memory.rst: two detailed routes side by side ran out of memory.
- 08_trial_timing_b.rst: sign-off timing on revision B's first detailed route.
- 09_eco_route.rst: the ECO's incremental route stopped by DRT-1231.
- 10_signoff_route.rst: sign-off of both routed revisions without the ECO.
- 11_setup_paths.rst: setup lost between global and detailed route, path groups, densities.
- 12_signoff_eco_a.rst: sign-off of revision A after its ECO.
- 13_closure_round.rst: the closure round of both revisions.
- 14_route_hold_margin.rst: hold margin and setup guard at global route.
- 15_port_reference.rst: the port budgets' reference register, and run 23.
- 16_scan_order.rst: run 25 on a new machine, the scan chains stitched again by clock leaf (run 26), and revision A's ECO of run 25.
- 17_grt_hold.rst: run 27, chain ends near the mean clock, hold repaired on the final global route, clock leaves split in the ECO.
- 18_eco_route.rst: run 28, revision B's ECO routed from its guides to sign-off; a route of only the changed nets with every other wire held, tried on a scratch copy.
- 19_closure.rst: runs 29 and 30, revision A's ECO routed from its guides, both revisions to SIGNOFF PASS, the own checks and the routed clock figures; a route of only the changed nets with every other wire re-encoded as fixed, tried on a scratch copy.
- 20_held_eco_route.rst: runs 32 to 34, the ECO's changed nets routed with every other wire held, both revisions to SIGNOFF PASS, and a clean checkout to global route.
- 21_clean_signoff.rst: runs 35 to 37, ``make signoff`` from a clean checkout, timed, both revisions to SIGNOFF PASS, release 1.1; the tree's mirroring step does not repeat exactly.
- 22_repeatable_tree.rst: runs 38 to 40, the mirroring step left out, placement and tree repeated byte for byte, revision A's sign-off, and revision B's ECO route.
- 23_tree_port_budget.rst: runs 41 to 47, clock gates kept on their trunk in the tree stage, the port budget measured after each clock edit, and the ECO's repeaters, held route and non-default rules.
- 24_wire_estimate.rst: run 46, the global-route estimate against the extracted wires of the worst paths, and a calibration of the layer values that was not taken.
- 25_release_1_2.rst: runs 49 and 50, the ECO's move of a slow clock gate to an earlier trunk net, ``make signoff`` from a clean checkout of the head, its repeat against runs 41 to 47, the SRAM clock lead that the SRAM inputs need, and release 1.2.
- 26_reset_entry.rst: run 51, ``desc_ready`` held at 0 from the first cycle of reset, the design's checks off in scan shift, revision B's floorplan in CI, the new layout of both revisions, the second setup repair of the global-route stage, and revision B's slew and routing misses.
- 27_extracted_slew.rst: runs 52 and 53, the ECO's slew repair from the extracted wires, the route of the nets over changed cells, and both revisions to SIGNOFF PASS.

3. Report excerpts
==================

The files ``vxr_a_*.txt`` and ``vxr_b_*.txt`` beside this one are copies of
the stage reports named in them.

4. Releases and clean runs
==========================

The releases are given in the following table. Each was signed off by
``signoff run signoff/REV.toml --release`` at its commit, on final
databases that its flow files built: through one ``make signoff`` up to
release 1.2, and for release 1.3 as given below the table.

=======  =========  ==================  ======================================
Release  Commit     Runs                Verdict
=======  =========  ==================  ======================================
1.0      b3d37b2    29 to 31            SIGNOFF PASS on A and B (run 31)
1.1      e0e452f    35 to 37            SIGNOFF PASS on A and B (run 37)
1.2      d99a5d1    49, 50              SIGNOFF PASS on A and B (run 50)
1.3      49c1225    51, 53, 54          SIGNOFF PASS on A and B (run 54)
=======  =========  ==================  ======================================

Release 1.3 is described in record 27. Its final databases were built by
the make targets of its flow files, but not by one ``make signoff`` from
a clean checkout: run 51 built them to the detailed route (at commits
923d4a0 and f4c8a12, whose stage inputs up to the detailed route are
those of 49c1225), and run 53 made the ECO and final stages and the
sign-off at 74c0b4c. Release 1.2 is described in record 25. The earlier
releases are described below, as the README gave them.

4.1 Release 1.1
---------------

Release 1.1 is commit e0e452f, which records run 35. Its flow files are
those of commit 4325ad2, at which run 35's ``make signoff`` from a clean
checkout built both revisions; the commits between change only the
records, the excerpts and the README. At e0e452f, on run 35's final
databases, ``signoff run signoff/vxr_a.toml --release -j 7`` and ``signoff
run signoff/vxr_b.toml --release -j 7`` (run 37, side by side) gave
**SIGNOFF PASS** on both revisions, with the lock check and the comparison
of runs/signoff.csv (18 of 18 recorded figures each) passing: A in 1,747 s
at 15.1 GB, B in 1,370 s at 10.1 GB. The working tree held one
uncommitted edit during run 37, to the introduction of
doc/integration.rst, which is committed after it. Its figures are those
of run 35 (record 21).

4.2 Release 1.0
---------------

Release 1.0 is commit b3d37b2. At that commit, ``signoff run
signoff/vxr_a.toml --release -j 7`` and ``signoff run signoff/vxr_b.toml
--release -j 7`` (run 31, side by side) gave **SIGNOFF PASS** on both
revisions, with the release bars and the comparison of runs/signoff.csv
(18 recorded figures each) passing: A in 2,217 s at 14.8 GB, B in
1,760 s at 10.1 GB. Its figures are those of runs 29 to 31 on its final
databases, which the flow of commit 534f61e built (its stage inputs
unchanged up to b3d37b2; for revision B this rests on the stages' stamps
only, section 4.4): setup +10.4 ps (A) and +18.9 ps (B) at SS,
hold at FF +4.6 ps (A) and +0.8 ps (B) (runs/19_closure.rst). ``make
signoff`` from a clean checkout was not run at that commit; run 35 ran it
at commit 4325ad2, whose flow differs from release 1.0's in the ECO
stage's route (record runs/20_held_eco_route.rst).

4.3 Run 35, ``make signoff`` from a clean checkout of commit 4325ad2
--------------------------------------------------------------------

Run 35: ``make signoff`` from a clean checkout of commit 4325ad2, timed
(record runs/21_clean_signoff.rst). Its two sign-off runs, side by side at
seven jobs each, took 1,923 s and 15.3 GB (A) and 1,483 s and 10.1 GB (B).
runs/signoff.csv holds both revisions' figures of run 35. The lock check
was not applicable in the clean clone (the locked copy is not beside a
clone); it passed on both revisions in the working tree at the same limits
(run 36, ``signoff run signoff/REV.toml --only lock``). Its figures per
check are in record 21.

4.4 Turnaround of run 35
------------------------

``make signoff`` from a clean checkout of commit 4325ad2 took 15,967 s
(4 h 26 min) wall with 31.0 GB for its largest process (run 35, ``/usr/bin/time
-v make signoff``, record runs/21_clean_signoff.rst), at six threads a stage
and twelve for the router on this machine's 15 cores. It runs revision B's
stages up to global route beside revision A's flow (2,111 s), A's flow to
its final database (7,982 s: tree 696 s, global route 1,088 s, detailed
route 4,580 s, ECO with the held route 1,106 s), A's own checks beside B's
route (4,549 s), B's ECO and final stages alone (1,493 s), and the two
sign-off runs side by side at seven jobs (A 1,923 s, B 1,483 s) with B's own
checks beside them. The two detailed routes cannot overlap (about 30 GB
each, record runs/07_route_memory.rst) and are more than half of the time.

The flow repeats up to placement: in run 35, both revisions' netlists and
databases up to placement came out byte for byte equal to those of run 27
(in run 34, revision B's placement file differed while a listing of every
instance and net was equal). The mirroring step after the
tree does not repeat exactly, so the layouts differ from there on by a few
turned cells; run 34 had repeated revision A's databases up to its
detailed route, and run 35 did not (record runs/21_clean_signoff.rst,
section 2). Release 1.0's provenance for revision B therefore rests on
the stages' stamps only. The head's flow leaves that step out, and in run
38 both revisions' placement and tree databases were equal byte for byte
to those of a second clone run beside it (record
runs/22_repeatable_tree.rst).
