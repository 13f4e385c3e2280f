.. ----------------------------------------------------------------------------
.. 10_start.rst : flow run 10, the start database of the ECO
.. ----------------------------------------------------------------------------

===============================================
Run 10: frozen flow with repeatable synthesis
===============================================

1. Commands
===========

This run took the frozen RTL from synthesis to GDS, sign-off, own checks and views in a
fresh clone of commit da3cf82 with an empty build folder. It is the flow of release
1.0 with the synthesis that sorts the design before the mapped netlist is numbered
(commit 32db337). Its final database is the start of the result ready ECO (runs 11 and
12). Synthesis ran on one thread, every later stage on eight, and the sign-off command
on seven cores beside the own checks and the views.

::

    git clone <repository> && cd <clone> && ln -s <empty cache folder> build
    make signoff NUM_THREADS=8 SIGNOFF_CORES=7
    signoff run signoff/minivet_swa.toml -j 6 --record --out <folder>

2. Repeatability
================

The netlist's checksum is the one that ``make synth-repeat`` gave in another clone
(``904bd616...``). A run of the same commit in a clean checkout on a machine of this
kind, tried as a new user would, gave the same sign-off figures to the last digit:
setup +11.6 ps at SS, hold +3.5 ps at FF, ``clk_core`` insertion 336.5 ps and skew
44.9 ps at SS, IR drop 1.89% and 2.32%, and 117,892 placed cells. With synthesis
repeating and the thread count pinned, the flow repeats from RTL to GDS.

3. Flow
=======

Stage times come from the products' times in the build folder.

=================  =======
stage              minutes
=================  =======
synthesis          2
floorplan, slices  1
global placement   12
detail placement   4
clock tree         9
global route       40
detailed route     74
ECO                73
final and GDS      4
=================  =======

The flow to GDS took 3 hours 39 minutes, and ``make signoff`` 4 hours 43 minutes in
all.

4. Own checks and views
=======================

``make own-checks-final`` and ``make views``, run by ``make signoff``, passed. The views
are those of commit da3cf82 (constraint copies, models without derates).

======================  ====================================================
check                   result
======================  ====================================================
SLVT share              3.08% of 117,892 standard cells (limit 25%)
clock, SS               ``clk_core`` 336.5 ps insertion, 269.3 ps earliest,
                        44.9 ps skew; ``clk_ctrl`` 297.3 ps, 14.8 ps skew
clock, FF               ``clk_core`` 226.3 ps, 30.9 ps skew; ``clk_ctrl``
                        198.9 ps, 14.6 ps skew
clock-gate coverage     98.33% of 16,061 flops
slices                  6,384 registers in 472 slices
slice timing            met at SS (+12.5 ps) and at FF (+3.5 ps hold)
scan shift              16 of 16 chains, 1,068 cycles at 100 MHz
four-state              control outputs known after reset
model check             SS and FF, outputs late by up to 3.5 ps
======================  ====================================================

5. Sign-off
===========

``make signoff`` ran ``signoff run signoff/minivet_swa.toml -j 7`` on the final
database, and it took 63 minutes. Its last line::

    SIGNOFF PASS minivet_swa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the scratch clone, which has no locked files
beside it. The record check held the 17 main figures to run 08's record within 2%. The
main figures are below.

=========================  ============================================================
figure                     run 10
=========================  ============================================================
setup, SS                  +11.6 ps, ``u_out.g_pair[1].nibble_q[33]`` to ``product_q[39]``
setup, TT                  +138.2 ps, ``m_axis_res_tready`` to ``u_out.u_spare_gate.u_icg_172/ENA``
setup, FF                  +194.2 ps
hold, FF                   +3.5 ps, a scan path in a softmax lane
IR drop                    1.89% on VDD, 2.32% on VSS
power                      94.0 mW, 58.0 mW of it in the macros (by estimate)
cells                      117,892 placed, 16,333 um2, 57.6% of the core
routing                    822 mm, 1.10 million vias, no violation
DRC                        0 markers in 258 rules (111 of 551 windows)
mutants                    90% and 90% in control
=========================  ============================================================

``runs/signoff.csv`` holds this run's record, written by a second sign-off run with
``--record`` on the same final database, in the same clone, on six cores beside the
ECO of run 12. That second run ended **SIGNOFF FAIL** on one check, ``rtl``, which the
first run had passed on the same database and RTL with the same command::

    FAIL  rtl          4 of 6 items passed, 3163 s
            fail registers: 2544 of 16109 registers' next states differ from the RTL: u_array.g_row[1].g_col[0].u_pe.accum_q[0], ...
            fail macros: 16 of 1911 macro inputs differ from the RTL: u_tok_q1.u_ram/addr_in[0], ...
            note: 57 registers of the RTL have no partner: u_window.owned_q[0][1], ...

Every other check passed, and the record's figures are those of the first run. The
check paired the registers differently in the two runs (57 RTL registers without a
partner in the second), and the equivalence check of both runs, which compares the
same final netlist with the synthesised one, passed. Why the pairing changed was not
found; the failure is listed as open and no pending row was written for it.

6. Ready input
==============

The own check ``make gate-enables`` fails on this database at every corner, as it did
on run 09's: ``m_axis_res_tready`` reaches 18 clock-gate enables of ``u_out``, the worst
with +27.7 ps at SS (``u_spare_gate.u_icg_172``), +138.2 ps at TT and +194.2 ps at FF
(``u_head_gate.u_icg_166``). The token link's ``tvalid`` and the register bus reach the
enables of ``u_window`` and ``u_regs`` with the slack below, in ps.

============================  =====  =====  =====  ===============================
gate group                    SS     TT     FF     worst port
============================  =====  =====  =====  ===============================
``u_out.u_spare_gate``        27.7   138.2  198.5  ``m_axis_res_tready``
``u_out.u_head_gate``         33.7   139.3  194.2  ``m_axis_res_tready``
``u_window.u_spare_gate``     72.8   203.8  275.6  ``s_axis_tok_tvalid``
``u_window.u_head_gate``      130.4  232.9  290.9  ``s_axis_tok_tvalid``
``u_window.u_snapshot_gate``  205.3  300.8  354.6  ``s_axis_tok_tvalid``
``u_regs.u_pending_gate``     345.1  484.3  561.6  ``s_axil_awaddr[3]``
``u_regs.u_bias_gate``        385.2  520.6  593.7  ``s_axil_wstrb[0]``, ``araddr[10]``
``u_regs.u_active_gate``      399.0  519.1  586.2  ``s_axil_awaddr[10]``
============================  =====  =====  =====  ===============================

7. Not run
==========

* The lock check, which had no locked files beside the scratch clone.
* The hand-off views of this commit's view scripts; those of the ECO are in run 12.
