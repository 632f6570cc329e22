==================================================================
24  Global-route estimate against extracted wires (run 46)
==================================================================

In every run setup at SS has fallen by 30 to 65 ps between the global
route and the detailed route, and hold at FF by up to 27 ps, so the ECO
has had to reroute 60 to 220 nets. Run 46 measures where that difference
comes from, on the global-routed and detailed-routed databases of runs 42
and 43, and fits a calibration of the estimate. It changed no flow stage.

1. Method
=========

``scripts/wire_calibration.tcl`` opens a database as the flow's stages do
and times it three ways: the detailed-routed database with its extraction
(``STAGE=routed``), the global-routed database with the flow's estimate
(``STAGE=global``), and the same with a calibrated ``set_layer_rc`` file
(``STAGE=calibrated``). The routed view picks the worst 200 setup endpoints
at SS and the worst 200 hold endpoints at FF, and the other views time the
same endpoints. For each path it writes the slack, both clock latencies,
the data path's wire and cell delays and the nets of the path.
``scripts/wire_calibration.py`` compares the views, fits the values and
writes the tables. Both views give the stages' own figures exactly (A: +20.1
and +14.9 ps estimated, -12.2 and -6.6 ps routed; B: +18.7 and +14.9 ps,
-15.4 and +3.6 ps), and the detailed route changed no instance, net or
master. The study ran on copies of the databases in a folder of its own, at
four threads, with every session under 3.5 GB.

2. Where the slack goes
=======================

Each path's change from the estimate to the route is split in the
following table (routed less estimated, median over the 200 paths, ps).

=============  =======  =========  ==========  ======  =======
Check          Slack    Data wire  Data cells  Launch  Capture
=============  =======  =========  ==========  ======  =======
A, setup SS    -31.1    +20.2      +9.7        -58.8   -61.8
A, hold FF     -6.8     -0.1       -1.5        -35.9   -32.1
B, setup SS    -39.9    +14.4      +8.7        -38.2   -37.9
B, hold FF     -4.3     -0.1       -1.5        -24.7   -24.4
=============  =======  =========  ==========  ======  =======

Setup is lost in the data path. The wire delay of the worst paths is 1.155
times the estimate on A (1.149 on B), summed, and most of it sits on a few
spine buffer-tree nets of 60 to 115 um, each on 20 to 50 of the worst
paths, whose extracted capacitance is 15 to 25% over the estimate. Both
clocks arrive 40 to 60 ps earlier on the routed block, which cancels on
setup. Hold at FF is lost in skew: on A's worst hold endpoints
(``u_queue.entry[29xx]``) the launch branch arrives 36.8 ps earlier routed
and the capture branch only 16.3 ps earlier.

Summed over the nets of the worst paths, the estimate is close to the
extraction (data nets: C 0.992, R 0.909 of the estimate on A). Coupling is
57.5% of the extracted capacitance of the data nets and 51.9% of that of
the clock nets. Nets under 10 um carry only 0.66 of their estimate, since
the estimator's stub at each pin is longer than the routed pin access. The
routed wire is 1.5% longer than the guides, and the router moves wire off
M2 onto M3 and M4. Clock nets follow their neighbours rather than their
layer, as the following table shows for revision A.

==============  ==========  ======================
Coupling share  Clock nets  Extracted / estimate C
==============  ==========  ======================
0 to 20%        26          0.447
20 to 40%       120         0.768
40 to 100%      307         0.996
==============  ==========  ======================

3. Calibration
==============

Each net's extracted C and R was fitted by non-negative least squares to
the estimator's own length per layer, with each net counted once for every
worst path whose slack it enters, and with separate values for clock nets
on M4 to M7. A fit in which every net counts once was tried and put setup
a further 20 ps from the route, because the many short nets set it. The
fitted signal values of revision A are given in the following table
(kohm/um and fF/um, the units of the platform's values).

=====  ==========  ==========  ==========  ==========
Layer  R platform  R fitted    C platform  C fitted
=====  ==========  ==========  ==========  ==========
M2     4.6231e-02  4.1385e-02  1.8454e-01  1.8689e-01
M3     3.6325e-02  3.6270e-02  1.5396e-01  1.7428e-01
M4     2.0308e-02  2.2777e-02  1.8943e-01  2.0780e-01
M5     1.9301e-02  1.7871e-02  1.7159e-01  1.7594e-01
M6     1.1862e-02  1.2982e-02  1.7615e-01  2.1541e-01
M7     1.2531e-02  1.0988e-02  1.4703e-01  1.8010e-01
=====  ==========  ==========  ==========  ==========

The clock values came out at 0.68 (M4) and 0.65 (M5) of the platform's
capacitance on A. Revision B's values differ from A's by up to 17% on a
layer (M5 C), so they follow each route rather than the layers alone.

The agreement before and after calibration is given in the following
table: estimated less routed slack on the routed worst 200 endpoints (ps).

=========  ==================  ============  ======  ===========  ============
Rev.       Check, timing       Worst of 200  Median  p90 of size  Within 10 ps
=========  ==================  ============  ======  ===========  ============
A          setup, estimate     +32.3         +31.1   47.9         7
A          setup, calibrated   -0.8          +24.9   40.9         40
A          hold, estimate      +21.5         +6.8    24.0         121
A          hold, calibrated    +19.4         +15.6   34.3         89
B          setup, estimate     +42.7         +39.9   51.5         7
B          setup, calibrated   +29.7         +30.3   41.5         21
B          hold, estimate      +11.3         +4.3    14.5         169
B          hold, calibrated    +6.5          +6.4    17.7         128
=========  ==================  ============  ======  ===========  ============

The aim of 10 ps is met on A's worst setup endpoint and B's worst hold
endpoint only, and hold is worse per endpoint after the calibration. With
C and R within a few percent, the routed wire delay of the critical nets is
still 2 to 17% longer than the calibrated estimate: the totals agree, and
the difference lies in how R and C are spread along the route to each
sink, which a value per length cannot change. On hold a value per layer
cannot tell a lone trunk or delay-chain wire from a leaf among other
wires, so the skew between branches is not corrected. The calibration is
therefore not put into the flow. A correction that reaches 10 ps needs an
estimate that sees a wire's neighbours, for example a capacitance per net
class, which ``set_layer_rc`` does not offer.

4. Findings on the way
======================

- ``est::estimate_parasitic_net`` does not use the ``set_layer_rc``
  values but the ``set_wire_rc -clock`` value, so separate clock values
  were applied by estimating twice and merging two SPEFs.
- ``estimate_parasitics -spef_file`` leaves the pin nodes out of each net's
  ``*CAP`` section, though the ``*D_NET`` total counts them.
- OpenSTA's SPEF reader drops the internal nodes of a net named after its
  driving instance. On revision A that is 156 nets: 136 spare ties and the
  20 delay-chain nets of the SRAM clock branch
  (``sram_clock_buffer_N_delay_M``, named so by the tree stage). The
  route stage's and the ECO's timing therefore read those nets with no
  wire, which on the estimate read back through a SPEF costs 6.4 ps of
  setup on the endpoints that the branch clocks, all in the SRAM capture
  clock. Whether sign-off's timing is affected was not checked.

5. What was not done
====================

The variant fits were timed on A only, the calibration was not tried on
another run, and it was not put into any stage. The aim of a detailed
route within 10 ps of the global route at SS and FF is therefore still
open.
