.. ----------------------------------------------------------------------------
.. 14_release.rst : flow run 14, the delivered RTL laid out
.. ----------------------------------------------------------------------------

======================================
Run 14: delivered RTL, one layout
======================================

1. Commands
===========

This run took the delivered RTL from synthesis to GDS, sign-off, own checks and views
with an empty build folder on a new machine. The delivered RTL is the frozen RTL of
release 1.0 with the result ready change (clock-gate enables of the output skid buffer
on registers only) and the reset mends (the control domain reset by an ``rst_n`` pulse
of any length on either phase, engine reset requests not taken while it is in reset,
``irq`` and the bus outputs low from the first ``clk_ctrl`` edge after E0, assertions
off in reset). The flow stages' inputs are those of commit d0714a9 up to detailed
routing and of commit efb4f06 for the closure ECO and the final stage. Every stage ran
on eight threads.

::

    ln -s <empty cache folder> build
    make final NUM_THREADS=8
    make signoff NUM_THREADS=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record
    make release SIGNOFF_CORES=6
    make image IMAGE_STAGE=6_final NUM_THREADS=1

The machine was replaced while the first build's sign-off runs were still going, and
its build folder was lost with them. The flow then ran again with the same commands from
an empty build folder on a machine of the same kind, at the same flow inputs and through
make alone. Every stage report of the second build gave the same figures as the first,
the closure ECO printed the same moves and counts, and its final database is the one
that sections 3 and 4 sign off and check. Stage times below are those of both builds.

The first run of the flow stopped at the slice stage: the delivered RTL synthesizes to
14,658 um2 of cells against 14,609 for the frozen RTL, and the floorplan, which sized
the core from the cell area, made it one row pair taller than the fixed outline, which
the slice file no longer matched. The floorplan now takes the core height of 339 row
pairs from the block setup (commit 444db87), so the die stays 281.07 by 187.38 um at a
starting utilization of 54.0%.

2. Flow
=======

Stage times come from the products' times in the build folder, and the figures from
each stage's report, with both corners loaded.

=================  =======  =======  ================================================
stage              first    second   result
                   minutes  minutes
=================  =======  =======  ================================================
synthesis          2        1        103,158 cells, 16,061 flops, 14,657.9 um2
                                     scan-mapped
floorplan, slices  1        0        core 274.59 x 183.06 um, 54.0%
global placement   7        6        WNS -88.9 ps in ``u_out`` (262 endpoints),
                                     TNS -5.2 ns
detail placement   2        2        WNS -4.0 ps in ``u_softmax``; 15,123 um2, 54.9%
clock tree         7        4        WNS -1.0 ps; hold -29.9 ps on ``clk_ctrl``
                                     (pessimism)
global route       34       25       no overflow, 24.4% of the resources;
                                     WNS +0.2 ps
detailed route     32       32       0 markers after the fourth iteration
closure ECO        32       32       37 slew buffers, 196 hold buffers, every signal
                                     net routed again, 0 markers; WNS +8.2 ps
final and GDS      3        2        118,363 placed cells without filler and decoupling cells, 16,417 um2
=================  =======  =======  ================================================

The first build's times include its first closure ECO (WNS +5.8 ps), before the
register move below; the second build ran the closure ECO with the move. The flow to GDS
took 2 hours in the first build and 1 hour 44 minutes in the second. On the first final database the own clock check failed:
``clk_core`` skew over every sink was 80.8 ps at SS against 80, because the tree
builder had left one register, ``u_seq.k_capture_bank_q_reg``, on a level-2 net of the
register tree beside the five leaf buffers that net drives. It was clocked at 235.8 ps,
21 ps under the next sink (258.0 ps)::

    clk_core  SS  15875  9  338.6  235.8  80.8  fail
              earliest u_seq.k_capture_bank_q_reg/CLK, latest u_seq.take_active_q_reg/CLK

The sign-off command with ``--record`` passed on that database (28 checks; setup
+13.6 ps, hold +2.95 ps, 94.08 mW). The closure ECO stage now moves a register found on
a branch net to the nearest leaf buffer's net before its repairs (commit efb4f06), and
it was run again on the same routed database::

    eco: u_seq.k_capture_bank_q_reg moved from clknet_2_0__leaf_clk_core_regs to clknet_leaf_28_clk_core_regs
    eco: 1 registers moved from branch nets to leaf buffers
    eco: 232 cells new or resized, 457 nets with a new global route
    eco: 118986 nets detailed-routed again

In the first build it ran outside make into a scratch folder while the first sign-off
ran on the build folder, and its products were copied into the build folder with the
stamps that make writes for that stage; the second build ran it through make. Its
router ended with no marker, and the stage's own report gave setup +8.2 ps, worst on
``m_axis_res_tready`` to ``u_out.head_q[144]_reg`` through the head register's data
path.

==========================  ==============  ==============
figure                      first final     final
==========================  ==============  ==============
``clk_core`` skew, SS       80.8 ps         54.8 ps
``clk_core`` skew, FF       56.6 ps         39.7 ps
``clk_core`` insertion, SS  338.6 ps        336.5 ps
``clk_ctrl`` insertion, SS  297.4 ps        295.3 ps
setup, stage report         +5.8 ps         +8.2 ps
wire, M2 to M7              828.0 mm        827.9 mm
==========================  ==============  ==============

Global route congestion, from the stage's report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              674064        270250           40.09%             0 /  0 /  0
    M3             1080960        345464           31.96%             0 /  0 /  0
    M4              963428        344200           35.73%             0 /  0 /  0
    M5             1197965        184099           15.37%             0 /  0 /  0
    M6              989204        275133           27.81%             0 /  0 /  0
    M7              994627         21116            2.12%             0 /  0 /  0

.. image:: 14_final.png

*Final block of run 14, drawn by* ``make image IMAGE_STAGE=6_final``, *with the units
coloured as in the README's picture.*

3. Sign-off
===========

Both runs read the second build's final database. ``make signoff SIGNOFF_FLAGS=--record``
ran ``signoff run`` on seven cores, and ``make release`` the release configuration on six
beside it. Both ended **SIGNOFF PASS**: the record run with 28 checks (``record`` not
applicable, since it writes the figures), the release run with 29 and an empty pending
list, in 41 and 46 minutes. The release run's figures::

    setup/func/SS   0.013109 ns, u_out.g_pair[1].nibble_q[12]_reg/QN to u_out.g_pair[1].product_q[39]_reg/D
    setup/func/TT   0.12671 ns, m_axis_res_tready to u_out.head_q[152]_reg/D
    hold/func/SS    0.022211 ns, u_out.mult_q[14]_reg/QN to u_out.g_pair[1].sum_q[17]_reg/SI
    hold/func/TT    0.012122 ns, u_out.g_pair[1].delay_q[19]_reg/QN to u_exp.g_lane[3].u_lane.maximum_q[13]_reg/SI
    hold/func/FF    0.003457 ns, u_window.head_q[9]_reg/QN to u_tok_k0.u_ram/wd_in[9]
    drop/VDD        1.8389 % (at most 3), 12.9 mV at clkbuf_macro_0_b (115.938, 43.47)
    drop/VSS        2.2374 % (at most 3), 15.7 mV at clkbuf_macro_3_b (38.124, 130.68)
    power total     94.08 mW on the run test=workload, mode func, corner TT
    routing opens   0 of 119447 signal nets open; 0 shorts; 0 violations
    drc deck        ran 258 rules; the deck ran on 111 of the die's 551 windows
    size cells      97764 cells (at most 1.5e+05), buffers and ties aside
    mutants         survivors 11, 14 (all), 100, 111 (control)
    figures         cell_area_um2=16417 wire_length_um=8.2791e+05 power_mw=94.079
                    setup_slack_ns=0.013109 hold_slack_ns=0.003457 timed_endpoints=69938

The record run wrote these figures into ``runs/signoff.csv``.

4. Own checks and views
=======================

``make signoff`` ran ``make final-checks`` and ``make views`` beside the record run;
both passed (logs ``build/minivet_swa/own_checks.log`` and ``views.log``)::

    SLVT share: PASS, 3.18% of 118363 standard cells (limit 25%)
    clk_core  SS  15875  9  336.5  259.9  54.8  pass
    clk_ctrl  SS    195  0  295.3  261.2  13.2  pass
    clk_core  FF  15875  9  225.4  171.7  39.7  pass
    clk_ctrl  FF    195  0  195.6  173.2  10.3  pass
    clock gate coverage: PASS, 98.33% of flops gated (limit 90%)
    check_slices: 6384 registers in 472 slices, 0 failures
    scan shift: PASS, 16 of 16 chains shift 1068 cycles at 100 MHz, 16061 of 16061 flops on chains
    four-state: PASS, control outputs known after reset
    PASS 18 input ports reach 26 of 616 clock-gate enables at SS, none from m_axis_res_tready
    check_liberty_views: minivet_swa_ss.lib agrees with the derated block at SS in 9 figures
    check_liberty_views: minivet_swa_ff.lib agrees with the derated block at FF in 9 figures
    minivet_swa_ss.func.sdc: largest difference -0.0003 ps (hold at s_axil_araddr[10]), tolerance 0.01 ps

The models' outputs are late by up to 7.21 ps at SS and 6.04 ps at FF (the port wire
term, integration notes, section 10).

5. Ready input
==============

``make gate-enables`` passes on both final databases at SS, TT and FF: no path from
``m_axis_res_tready`` ends at a clock-gate enable. The ready input's worst path is now
into the head register's data (``u_out.head_q[144]_reg`` at SS in the final's stage
report). The token link's ``tvalid`` and the register bus reach the enables of
``u_window`` and ``u_regs`` with the slack below at SS, on the first build's first final database and on
the final database that was signed off.

============================  ===========  ======  ===============================
gate group                    first final  final   worst port
                              SS ps        SS ps
============================  ===========  ======  ===============================
``u_window.u_spare_gate``     82.1         81.9    ``s_axis_tok_tvalid``
``u_window.u_head_gate``      113.6        115.7   ``s_axis_tok_tvalid``
``u_window.u_snapshot_gate``  189.9        191.1   ``s_axis_tok_tvalid``
``u_regs.u_pending_gate``     366.0        363.4   ``s_axil_awaddr[9]``
``u_regs.u_active_gate``      388.6        391.2   ``s_axil_awaddr[10]``
``u_regs.u_bias_gate``        400.1        396.1   ``s_axil_wstrb[0]``
============================  ===========  ======  ===============================

6. Not run or not met
=====================

* The sign-off command's DRC ran the kit's deck on 111 of the die's 551 windows; the
  other 440 were not checked.
* Four mutants of the sign-off draw survive (README, "What is open").
* The tree builder still leaves a register on a branch net; only the closure ECO moves
  it.
