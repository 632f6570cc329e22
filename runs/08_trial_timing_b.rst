=========================================================
08  Sign-off timing on revision B's first detailed route
=========================================================

Sign-off's timing group was run on revision B's routed database before its
ECO (run 9), from a copy of ``signoff/vxr_b.toml`` that names
``build/vxr_b/5_2_route.odb`` as its database, with ``--only corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 4``. It
decided what the ECO stage has to carry, and what it cannot.

.. code-block:: text

   FAIL  parasitics   102 of 55773 loaded nets have no or partial parasitics: spare_tie_0, ...
   FAIL  electrical   slew/func/SS: 310 pins over; worst _51011_/Y 0.6384 ns (at most 0.32)
                      capacitance/func/SS: 3 pins over; worst _34730_/Y 27.61 fF (at most 23.04)
                      slew/func/FF: 4 pins over; worst u_replicator.u_gate_address.u_icg/SE 0.3996 ns
   FAIL  slack        setup/func/SS: -0.093301 ns, 188 of 23213 endpoints
                      hold/func/FF: -0.029148 ns, 31 of 23212 endpoints
                      output_setup/shift/SS: -1.4225 ns, scan_en to scan_out[14]
   FAIL  clocks       port_skew/func/SS/core_clk: 0.077423 ns (at most 0.05), hdr_data[379]_reg/CLK; 5 of 673
                      slew/func/TT: 91.488 ps (at most 60), u_queue.entry[3753]_reg/CLK; 3 of 10019 pins
   PASS  corners, sdc, constrained, exceptions

Findings:

- Parasitics: the spare tie cells, and a few delay buffers of the SRAM
  clock branch, share their names with their output nets. The SPEF then
  names a pin where it means a net's node, and the nets read as
  unannotated. The ECO stage renames every net that shares a name with an
  instance (suffix ``_net``) before anything else.
- Slew, capacitance, setup, hold and the ``scan_out`` path are what the ECO
  stage repairs (``flow/lib/eco.tcl``).
- Clock pins: the three slow pins are on leaf nets of up to 14 registers
  whose wire, not the driver, makes the slew (the driver's output is 46 ps,
  the far pin 94 ps at SS).
- Port skew: a look at the port registers' clock arrivals at SS, on the
  flow's own extraction without derates (a dry run of
  ``flow/lib/clock_eco.tcl``), grouped them by the clock gate above them:

  .. code-block:: text

     gate                            registers   mean     min      max   (ps from the mean of all)
     u_ingress.u_gate_input.u_icg    192         +32.8    +25.7    +40.2
     clock port (no gate)            8           +42.3    +35.2    +46.0
     u_egress.u_gate_output.u_icg    457         -14.5    -58.3    -6.4

  The tree builder left the input gate's branch about 47 ps behind the
  output gate's, which no move of a register between leaf nets of one gate
  can mend. The cause is in the tree, and the repair belongs there: the two
  gated branches balanced against each other when the tree is built. That
  needs the clock tree and both routes again, and is left to the next pass;
  ``flow/lib/clock_eco.tcl`` holds the analysis and a leaf-level repair, and
  no stage sources it yet.
