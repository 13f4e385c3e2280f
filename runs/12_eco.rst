.. ----------------------------------------------------------------------------
.. 12_eco.rst : flow run 12, second result ready ECO on run 10
.. ----------------------------------------------------------------------------

======================================
Run 12: result ready ECO, second try
======================================

1. Commands
===========

Run 12 applied the ECO stage of commit 62e37c1 to the final database of flow run 10,
in a fresh clone of that commit whose build folder was a copy of run 10's. It differs
from run 11 in two places: the head gate's reset term comes from a buffer of its own
beside the reset register, and the select tree's trunk buffer stands beside the old
enable's driver.

::

    make eco-final eco-synth NUM_THREADS=8
    make eco-routes
    make gate-enables FINAL_DB=build/minivet_swa/eco/7_final.odb \
      FINAL_SPEF=build/minivet_swa/eco/7_final.spef GATE_CORNERS=ss

2. Result
=========

The netlist change was that of run 11: 382 cells added, the same five dead cells
removed and 941 nets touched. The stage took about 60 minutes on eight threads beside
a sign-off run on six cores. The router kept the other wires and ended with no
violation (1,959 markers after its first iteration).

The trunk beside the driver made the head register paths worse, not better. The far
groups' buffer and inverter inputs came to 500 to 510 ps of slew against the limit of
320 ps, and the stage's own timing after extraction reads::

    clk_core   max   worst slack   -115.5 ps
      u_out           245 failing endpoints, worst   -115.5 ps

with ``m_axis_res_tready`` to ``u_out.head_q[136]_reg/D`` the worst path. A strong
buffer at the near end of a long net does not cure the wire's resistance; run 11's
trunk at the far groups' middle gave +3.8 ps on the same paths. The ECO script after
this run puts the trunk back there and keeps the reset buffer of this run. That
combination has not been run.

``make eco-routes`` fails: 1,003 nets have new wiring, 444 of them outside the 941
that the change touched (37 with the same shapes and only ``TAPER`` keywords lost).
The clock net ``clknet_0_u_stage.g_q_row[3].clk_row_301`` lost a segment again, as in
run 11, so two buffer inputs have no parasitics in the final SPEF, and the gate-enable
and ready-path checks stop on that::

    FAIL build/minivet_swa/eco/7_final.spef leaves 2 loaded nets without parasitics

The fault repeats on the same net, so it follows from the layout around that net and
not from chance.

3. Not run
==========

Sign-off of the ECO configuration, the own checks and the views were not run on this
result.
