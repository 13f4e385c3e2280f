.. ----------------------------------------------------------------------------
.. 11_eco.rst : flow run 11, first result ready ECO on run 10
.. ----------------------------------------------------------------------------

======================================
Run 11: result ready ECO, first try
======================================

1. Commands
===========

Run 11 applied the ECO stage of commit 62e37c1's parent (4289f61) to the final database
of flow run 10, in a clone of that commit whose build folder was a copy of run 10's.
Every stage of the frozen flow found its inputs unchanged and was not run again.

::

    make eco-final eco-synth NUM_THREADS=8

2. The change
=============

The RTL patch ``eco/ready_gate.patch`` changes ``swa_out.sv`` only. The head gate of the
output skid buffer opens when the spare entry is full, the token buffer is full, a
packet is closing or the result link is in reset, and the spare gate when the spare
entry is empty, the head is full and the token buffer is full or a packet is closing.
Both enables are register outputs. The head register takes its new beat under
``head_load | rst_link`` in its data path, so the ready input reaches only the head
registers' data pins. A spare entry written in a cycle in which the head beat is taken
is never read, and the ports see no change. The bench, coverage and mutants of the
sign-off command pass on the patched RTL with the bars of release 1.0, and its
equivalence check passes between the patched RTL's netlist and the ECO's final netlist
(on run 09's database too).

The ECO stage ``eco/ready_gate.tcl`` makes the same change in the netlist of the final
database, places the new cells among the locked start cells in the room of the fill
beside them, removes the wires of the nets whose pins changed and routes them again
incrementally. It added the cells below.

====================================  =====
cells                                 count
====================================  =====
keep gates (AO22, SLVT)               276
inverters of head register values     82
select tree (trunk, 9 buffers and     19
9 inverters, SLVT)
new enables and the reset inverter    5
====================================  =====

It removed the five cells of the old spare gate enable that drove nothing after the
change, and 1,627 fill and decap cells beside the new cells, which fill placement put
back where room was left. 941 nets had new pins and lost their wires.

3. ECO stage
============

The stage took 57 minutes on eight threads, 34 of them in detailed routing. The router
kept the wires of the other nets: its first iteration found 2,074 markers, and 17
iterations ended with none. In run 07 the same kind of routing had reached 1.1 million
markers at 30% of its first iteration. That run's log is not kept, and its script
(removed fill over the whole block and placed it again before routing, and repaired
setup and hold anywhere in the block) differs from this one in what it changed around
the kept wires; the cause was not established.

4. Findings
===========

Three faults were found in the result, and run 12 repeats the ECO with the first two
mended.

* The head gate's reset term was taken from the lightest-loaded net of the ``rst_link``
  buffers. That net also carries the result link's ``m_axis_res_tvalid`` output path,
  and the added load (100 um of wire) made it -37.3 ps at SS in the stage's own timing
  (``u_clkrst.rst_q_reg`` through ``u_clkrst._63_``, an INVx1, to the port). The
  reset term now has a buffer of its own beside the reset register.
* The select tree's trunk buffer stood at the middle of the far head registers, and
  the old enable's driver (an AO221x2) took 114 ps to reach it. The head register paths
  from ``m_axis_res_tready`` passed by 3.8 ps at SS. The trunk now stands beside the
  driver.
* The detailed router rewired 263 nets beyond the 941 that the change touched (the
  frozen check counts 1,204 nets routed again), among them clock nets. On one,
  ``clknet_0_u_stage.g_q_row[3].clk_row_301``, it left a 7.3 um M5 segment of zero
  length, so two buffer inputs of that net had no parasitics in the final SPEF and the
  own checks that read it stopped. The router gives no message for it. This is not
  mended in run 12.

5. Not run
==========

Sign-off, the own checks and the views were not run on this result beyond the frozen
and goal checks (frozen: the five removed cells, which the configuration of that
commit did not name yet; goals: 1,204 nets routed again).
