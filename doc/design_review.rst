=============================
Divider-VXR design review
=============================

The plan was reviewed before design work against the requirements
alone, by working concrete cases through it. A second reading of the
plan added the cases SR-1 to SR-3. The findings and their fixes are
listed in the following table. A bench run is named by its plusargs
(``test=NAME``). A flow or sign-off run is named by its stage, and its
figures are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Copies W1 to W3 due in cycles 12 to 14 with ``hdr_ready`` low in
       cycle 13 only. A registered ready lets W3 overwrite W2, or shows
       a word twice.
     - High
     - The raw ``hdr_ready`` drives the output register's hold and the
       skid select. Upstream logic sees the registered copy.
     - Bench ``test=backpressure`` (ready random and toggling every
       cycle)
   * - DR-02
     - The queue fills under floods of three. A bucket read issued just
       before the stall shows for one cycle, then the idle macro drives
       unknown data that the descriptor captures.
     - High
     - During a stall the macros are driven from the address and chip
       enable they sampled last, so they re-read the same row (cuckoo,
       context, list and record).
     - Bench ``test=backpressure``, and the same run at depths 4 and 16
       (``make sim-depths``)
   * - DR-03
     - D1, C, D2 back to back. ``desc_ready`` for the cycle after C was
       set before C's flag was seen, so D2 enters an occupied register.
     - Medium
     - The next state of the ready register behind ``desc_ready`` takes
       the raw ``desc_valid`` and configuration flag.
     - Bench ``test=configuration`` (data and configuration packets
       alternating at full rate)
   * - DR-04
     - Gate-level run from all ones, reset held 20 cycles with no
       traffic. Gated pointers and counters never see the reset.
     - High
     - The clock-gate wrapper ORs the synchronized reset into every
       enable.
     - Sign-off gate simulation from all ones, the four-state run
       (``make xcheck``), bench ``test=reset``
   * - DR-05
     - In shift mode the kit's clock gate with its test enable held at
       1 passes no edge in OpenSTA, so the flow never repairs shift
       hold between gated branches.
     - High
     - The flow's constraints leave ``scan_en`` free through every
       repair. Case analysis is set only in sign-off constraints.
     - Shift-mode hold at FF in the sign-off timing run, and the scan
       shift simulation of every chain
   * - DR-06
     - A two-bit error in slot 0, then a write to slot 1 that re-encodes
       the whole bucket, turns slot 0 into a clean entry to the wrong
       endpoint.
     - Medium
     - Check bits are made for the written slot only. The other slot is
       re-encoded if clean or corrected and written back bit for bit if
       uncorrectable. A diagnostic write stores given check bits.
     - Bench ``test=ecc``
   * - DR-07
     - A lookup between two record quarter writes builds a header to a
       mixed address.
     - Medium
     - Quarters 0 to 2 go to staging registers, and the quarter 3 write
       writes all four record macros together.
     - Bench ``test=configuration`` (lookups between quarter writes)
   * - DR-08
     - The six 256x64 macros carry 24 mW on about 68 x 84 um. The
       static drop there reads 2.9 to 6.5% in B against 3%.
     - High
     - Denser M5 and M6 straps and M8 and M9 mesh over the macro rows,
       most over that group. The drop is estimated at the first
       floorplan of both outlines with fixed feed points.
     - Floorplan drop estimate of A and B, then sign-off ``ir`` on both
   * - DR-09
     - Rows at y 4 to 88 and 136 to 220 need 224 um, which B has only if
       the cell area is at least 7,822 um^2.
     - High
     - Rows at y 0 to 84 and 132 to 216, so the stack needs 216 um.
       B's height is checked against the stack at RTL freeze.
     - Floorplan check on both outlines
   * - DR-10
     - 50 ps of SRAM input hold, 10% derate and 8 ps of uncertainty
       need 63 ps. A 60 ps clock offset at SS leaves about 20 ps at FF,
       short of an LVT flop's clock-to-output.
     - Medium
     - The SRAM branch arrives early at FF by at least the lead that
       the SRAM inputs need, derived from sign-off's worst SRAM-input
       hold slack at FF (design plan, section on the clock tree: 30.7 ps
       on A and 25.1 ps on B, against routed least leads of 30.8 and
       45.9 ps, run 53), and inputs driven from a register beside a
       macro get a hold buffer (380 on A, 380 on B, run 53).
     - Sign-off hold at FF on every SRAM input, and the table of each
       SRAM's lead, worst input hold slack and hold buffers
       (``scripts/sram_lead_need.py``, runs/vxr_a_sram_lead.txt and
       runs/vxr_b_sram_lead.txt); estimates on the typical-only view
   * - DR-11
     - 40,000 um^2 over A's whole core is 43.8%, not 46%, and B reads
       51.8%.
     - Medium
     - Starting utilization is defined over the core outside the
       keep-out, before taps. The floorplan check reports both figures.
     - Floorplan check in CI
   * - DR-12
     - 345 um / 4 is 86.25 um, and the plan drew 86 um.
     - Medium
     - The keep-out is computed from A's die and rounded outward to the
       site and row grid.
     - Floorplan check on both outlines
   * - SR-1
     - Lookups A and B back to back, stall high in cycle T. The macros
       sample B at the end of T, so A captures B's bucket, or the held
       bank select picks an idle macro. Record reads fail the same way
       under the egress stall.
     - High
     - As DR-02: the macros are driven from the last sampled address
       and chip enable while the stall is high.
     - Bench ``test=backpressure`` (back-to-back lookups of different
       banks around one-cycle stalls)
   * - SR-2
     - Sign-off holds ``scan_en`` at 0 in one mode and 1 in the other,
       so the path from ``scan_en`` to the scan-enable and clock-gate
       test pins is never timed.
     - High
     - The shift-mode constraints leave ``scan_en`` free with its 0 to
       4 ns input delay, so those pins are timed at both corners.
     - Sign-off timing in shift mode at SS and FF
   * - SR-3
     - A multicast DA with a drop entry reads as a flood by one rule
       and as a drop by another.
     - Medium
     - Multi-destination descriptors ignore the cuckoo result, drop
       action included, and follow the flood list.
     - Bench ``test=multicast``

Changes to the implementation after the first full pass were reviewed in
the same way before their runs. Each case is given in the following
table with the failing case that it answers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - IR-1
     - Shift mode leaves 2 ns from ``scan_en`` to ``scan_out``. The 16
       output gates hung at the far ends of the scan-enable tree,
       which placement had built under a ten-cycle budget, and the path
       missed by 1.4 to 1.7 ns.
     - High
     - The gates take ``scan_en`` from a buffer of their own beside
       the port, ahead of the scan-enable tree, and the flow holds
       ``scan_en`` to the shift budgets (2 ns to ``scan_out``, 6 ns to
       every scan-enable and clock-gate test pin). The gating itself is
       unchanged: each ``scan_out`` is its chain's last flop ANDed with
       ``scan_en``.
     - Sign-off timing in shift mode, the chain check of the floorplan
       check (gate on ``scan_en`` and the last flop), ``make scan-sim``
   * - IR-2
     - The tree builder left the input link's gated branch 47 ps behind
       the output link's, which broke the 50 ps port-register window
       in revision B (77.4 ps) and gave hold misses between branches.
     - High
     - After the tree, a late gated branch takes its clock from an
       earlier net of the ungated tree and an early one gets a delay
       buffer, single registers left on trunk nets move to a leaf of
       their own gate that stands within 30 ps of the mean, and port
       registers outside the window move to a nearer leaf of their gate
       or get a delay buffer. A clock gate's pin stays on its trunk,
       whose driver is sized up if the pin's slew is over the target;
       after routing, a gate's pin over the ECO's target moves to an
       earlier net of the ungated trunk within 40 um, as the branch
       balance moves a late branch, never to a register leaf.
       Every register keeps the clock gate that it had, so the gating
       is unchanged. The tree stage and the ECO measure each link's port
       registers against the mean after each clock edit and stop above
       50 ps.
     - Sign-off clocks check (port skew, clock-pin slew) and hold at
       every corner, the tree stage's port budget report and its bad
       case (``make clock-budget-bad``)
   * - IR-3
     - The stacked 256 x 64 macros abut, and the lower one's M4
       obstruction, counted as wide metal, stands 48 nm from the wire
       on the upper one's ``rd_out[0]`` where 72 nm are needed.
     - Medium
     - The two macros of each column stand one M4 pitch apart and hang
       from the north row's top edge, in both revisions.
     - Sign-off routing check
   * - IR-4
     - The outline was derived from the netlist at every floorplan run,
       so a later netlist would have moved the die and B's pins.
     - Medium
     - Each revision's floorplan file holds its die, core and keep-out
       as fixed numbers, and the stage reports the outline that its
       netlist would give beside them.
     - Locked outline goal (``die_area_um2``), ``make pins``, floorplan
       check of B's pins against A
