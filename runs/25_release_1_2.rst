=====================================================================
25  Clock gates moved along their trunk, release 1.2 (runs 49 and 50)
=====================================================================

Record 23 left revision A's ECO failing its own port budget: the
repeater that the ECO put halfway along a trunk, in front of a clock gate
whose pin read over 55 ps of slew at SS, added 24 to 35 ps to the gate's
branch, and the input link's widest port register stood 60.4 ps from the
register mean (run 47). This record gives the ECO's new repair of such
gates, one ``make signoff`` of the head from a clean checkout (run 49),
its comparison with the stage runs of runs 41 to 47, the SRAM clock lead
that the SRAM inputs need, and the release run (run 50).

1. The ECO moves a slow gate's pin to an earlier trunk net
==========================================================

Commit d64e61d replaces the repeater (``eco_repeat_gate_pins``) with
``eco_tap_gate_pins`` in ``flow/lib/eco.tcl``. A clock gate on a trunk
net (one that also drives clock buffers) whose pin reads over the ECO's
55 ps target at SS moves its clock pin to another net of the ungated
trunk, chosen as the tree stage's branch balance chooses a late branch's
new tap:

- the net's driver is within 40 um of the gate's pin;
- the net is not a leaf of registers or SRAMs, nor below the gate;
- its estimated arrival at the pin (the driver's output at SS on the
  routed extraction, then Elmore on M5 for the distance) is earlier than
  the pin's present arrival;
- among those, the estimate nearest the arrival that would put the
  gate's branch on the register mean.

The gate stays a gate on the trunk, its branch can only move towards the
mean, and its pin hangs on a short wire of a large buffer. A gate with no
such net within reach is left as it is and named in the log. Revision
B's ECOs of runs 45 and 47 had no gate over the target on a trunk, so
the change leaves B's ECO as it was.

The choice was tried on revision A's routed database of run 41 and its
SPEF, in a session of its own (``eco_tap_gate_pins`` sourced on its own,
no route). It chose:

.. code-block:: text

   ECO clock slew: u_context.u_gate_stored.u_icg 74.3 ps on trunk clk_regs (arrival 319.4 ps, branch +14.9 ps at SS): to delaynet_27_core_clk, 6 um away, estimate 307.6 ps
   ECO clock slew: u_ingress.u_gate_input.u_icg 55.1 ps on trunk delaynet_22_core_clk (arrival 316.8 ps, branch +20.4 ps at SS): to delaynet_31_core_clk, 29 um away, estimate 294.5 ps
   ECO clock slew: u_way0.u_gate_stored.u_icg 55.5 ps on trunk delaynet_22_core_clk (arrival 317.0 ps, branch +19.2 ps at SS): to clknet_leaf_12_clk, 14 um away, estimate 300.3 ps

With the pins moved and the changed nets' old extraction still in (their
new wire not yet drawn), the port budget read the input link's widest
port register at 12.2 ps at SS (25.5 ps before), the output link's at
25.0 ps (26.1 ps), and the three branches at -1.5, -6.9 and +0.5 ps from
the mean at SS (+14.9, +20.4 and +19.2 ps before). The routed figures
are those of run 49 (section 2).
