==============================================
10  Sign-off of both routed revisions, no ECO
==============================================

Run 15 took each revision's routed database (run 9) through
``make REV=... final NO_ECO=1``: fill of all three Vt, supply connection,
final database, DEF, Verilog and GDS, then ``signoff run
signoff/REV.toml -j 3`` on it (revision A with ``--record``, which wrote
runs/signoff.csv). Revision B's run took 54 minutes and revision A's about
an hour, both beside revision A's ECO route. The verdict lines are in
runs/vxr_a_signoff_route.txt and runs/vxr_b_signoff_route.txt.

Findings:

- Function, logic, layout, deck and power checks pass on both: the bench
  and gate simulation of the final netlist, equivalence with the
  synthesized netlist and the RTL, LVS, the DRC deck (on 161 of 805
  windows, SRAMs as black boxes), the grid and the static drop (A 1.53%,
  B 2.19%, against 3%).
- Structure failed on revision B for 55 constant outputs, all 0 by the
  specification (bits 453:400 of an output word and the top bit of the
  IPv4 total length). They are listed under ``[[allow]]`` since; a run of
  ``--only structure`` on B then passed, and A's run, made after, passed.
- Routing: three M4 spacing markers between the wire of ``read_data[0]``
  and its SRAM, at the same place of three macros, in both revisions.
- Slack, electrical and clocks fail as the first detailed routes left
  them; these databases did not pass through the ECO stage.
- A make target for the supply feed points depends on the final database,
  so without ``NO_ECO=1`` it started revision B's ECO beside A's and the
  kernel stopped A's for memory (run 14). Every make call on the final
  stages now names ``NO_ECO`` while an ECO runs.
