.. ----------------------------------------------------------------------------
.. 09_release.rst : the release run of minivet_swa
.. ----------------------------------------------------------------------------

======================
Run 09: release run
======================

1. Commands
===========

This run took the frozen RTL from synthesis to GDS, sign-off, own checks and views in
a fresh clone of commit 5cc04b2 with an empty build folder. It is run 08's flow with
the model generator that adds the port wire term (commit 2621668); no flow stage's
input changed between the two commits. Synthesis ran on one thread, placement and
every later stage on eight, and the sign-off command on seven cores beside the own
checks and the views. The sign-off command ran with the release bars.

::

    git clone <repository> && cd <clone> && ln -s <empty cache folder> build
    make signoff NUM_THREADS=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS="--record --release"
    make slice-acceptance NUM_THREADS=2
    make image IMAGE_STAGE=6_final NUM_THREADS=2

2. Repeatability
================

Run 09 did not repeat run 08, although the inputs of every flow stage were the same.
Synthesis gave a netlist of its own: the same number of each cell (25,638.9 um2 in
both), but other names and another order, and every later stage differed from there
(global placement 48.1 ps short at SS against 31.1 ps in run 08). Seven more synthesis
runs of this commit, in two clones, with Yosys on one thread and with address space
randomisation off, each gave yet another netlist. Checkpoints of the synthesis script
showed the design equal in every run up to the register naming and different in
order after it; the set of names was the same. Sorting the design by name before the
mapped netlist is numbered made two runs identical byte for byte, and from that netlist
two runs at three threads, in two clones, gave identical databases through global
placement. That fix and its check (``make synth-repeat``) came after this run
(commit 32db337); this run and its figures are those of commit 5cc04b2.

Sorting ahead of ABC as well was tried and not adopted: ABC's mapping follows the
order, and that netlist (25,623.8 um2) came out 134 ps short at global placement at
three threads, on a longer carry chain in ``u_out``.

3. Flow
=======

Stage times come from the products' times in the build folder; the figures from each
stage's report, with both corners loaded up to the ECO.

=================  =======  =====================================================
stage              minutes  result
=================  =======  =====================================================
synthesis          1        scan-mapped netlist, 25,638.9 um2 as in run 08
floorplan          1        as in run 08
slices, global     11       WNS -48.1 ps, TNS -0.64 ns at SS
detail place       3        WNS +3.7 ps; 15,030 um2 of cells, 54.8%
clock tree         10       WNS -2.1 ps at four endpoints in ``u_out``
global route       40       no overflow, 24.2% of the resources; WNS -0.6 ps at
                            one endpoint
detailed route     75       no violation after the router's iterations
ECO                82       40 buffers in 32 nets for slew, 77 hold buffers; 224
                            nets with a new global route, all 118,685 signal nets
                            routed again, no violation
final and GDS      5        WNS +6.4 ps at SS
=================  =======  =====================================================

The ECO's design-rule repair found 32 slew violators, the worst 341 ps, at the inputs
of one gate in each softmax lane and in ``u_stage``, and not at the high-fanout
placement buffers of ``u_out`` that runs 06 to 08 had. The tree stage's report of
-2.1 ps came before global routing's repair; the ECO found no setup violation.

``make signoff`` ran the flow to GDS and then started the sign-off command, the own
checks and the views side by side. The sign-off command stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since ``--record`` and ``--release`` cannot go together, and ``make signoff`` ended with
an error after the own checks and the views had passed. The sign-off command was
started again at once, on the same final database in the same clone, with
``--release`` alone (section 7).

4. Own checks
=============

``make own-checks-final``, run by ``make signoff``, passed every check.

======================  ====================================================
check                   result
======================  ====================================================
SLVT share              3.10% of 117,815 standard cells (limit 25%)
clock, SS               ``clk_core`` 340.8 ps insertion, 245.2 ps earliest,
                        73.4 ps skew over 15,875 sinks and 9 macros;
                        ``clk_ctrl`` 296.2 ps, 11.6 ps skew
clock, FF               ``clk_core`` 227.0 ps, 48.9 ps skew; ``clk_ctrl``
                        197.3 ps, 12.4 ps skew
clock-gate coverage     98.33% of 16,061 flops
slices                  6,384 registers in 472 slices
slice timing            met at SS (+15.6 ps) and at FF (+3.1 ps hold)
scan shift              16 of 16 chains, 1,068 cycles at 100 MHz
four-state              control outputs known after reset
======================  ====================================================

The latest ``clk_core`` sink at SS is ``u_window.head_q[137]_reg`` and the earliest the
reset register ``u_clkrst.rst_q_reg`` (in run 08, the clock pin of an SRAM at
268.4 ps). Skew rose from 48.6 ps in run 08 to 73.4 ps, within the limit of 80 ps, and
insertion is 9.2 ps under its limit of 350 ps. Why the reset register came out earlier
in this draw was not looked into.

5. Bit-slice acceptance
=======================

``make slice-acceptance`` on the final database of this run, against the scripted
placement of the slices stage, with the final SPEF. Slack is that of the worst path
from any slice register into the group, setup at SS and hold at FF, with the derates
and uncertainty of the functional constraints. The table is the command's output.

=========  ================  ========  ======  =============  ============
unit       register          scripted  inside  setup SS (ps)  hold FF (ps)
=========  ================  ========  ======  =============  ============
u_array    accum_q           768       768     +229.5         +6.5
u_array    col_operand_q     256       256     +708.0         +9.4
u_array    handoff_q         768       768     +195.5         +5.9
u_array    product_q         544       544     +45.4          +5.6
u_array    row_operand_q     288       288     +612.0         +6.5
u_exp      base_q            128       128     +444.1         +8.8
u_exp      difference_q      128       128     +292.4         +12.3
u_exp      exp_q             128       128     +185.9         +9.2
u_exp      maximum_q         128       128     +739.5         +11.5
u_exp      nibble_low_q      128       128     +45.4          +6.8
u_exp      nibble_q          480       480     +18.4          +5.0
u_exp      octave_q          32        32      +742.2         +14.5
u_exp      prob_q            64        64      +689.8         +8.1
u_exp      rcp_q             128       128     +705.4         +19.9
u_exp      scaled_q          72        72      +171.1         +10.3
u_exp      score_q           128       128     +760.0         +8.9
u_exp      step_q            80        80      +126.2         +11.1
u_exp      underflow_q       8         8       +713.9         +11.5
u_softmax  acc_q             168       168     +565.2         +3.1
u_softmax  base_q            128       128     +450.7         +9.9
u_softmax  bias_q            64        64      +752.9         +11.0
u_softmax  difference_q      128       128     +119.3         +9.2
u_softmax  exp_q             128       128     +116.2         +8.0
u_softmax  first_diff_q      8         8       +598.6         +16.2
u_softmax  first_exp_q       8         8       +748.3         +5.7
u_softmax  first_lookup_q    8         8       +738.7         +15.5
u_softmax  first_shift_q     8         8       +598.6         +4.2
u_softmax  first_take_q      8         8       +760.3         +15.9
u_softmax  greater_exp_q     8         8       +749.0         +5.3
u_softmax  greater_lookup_q  8         8       +750.7         +14.4
u_softmax  greater_q         8         8       +249.6         +16.3
u_softmax  maximum_q         128       128     +214.9         +8.9
u_softmax  mult_q            128       128     +699.2         +10.9
u_softmax  octave_q          32        32      +738.1         +12.1
u_softmax  rescale_q         176       176     +18.3          +9.9
u_softmax  scale_high_q      168       168     +15.6          +9.0
u_softmax  scale_low_q       128       128     +412.5         +10.8
u_softmax  score_q           128       128     +41.8          +10.2
u_softmax  shift_q           40        40      +593.1         +4.5
u_softmax  shifted_q         152       152     +74.8          +10.2
u_softmax  stage_q           104       104     +680.3         +19.8
u_softmax  step_q            80        80      +133.9         +10.2
u_softmax  sum_q             176       176     +21.1          +9.0
u_softmax  underflow_q       8         8       +712.9         +15.8
all                          6384      6384    +15.6          +3.1
=========  ================  ========  ======  =============  ============

Every scripted register stands inside its slice after the tree, the repairs and the
ECO, and every slice group meets setup at SS and hold at FF.

6. Hand-off views
=================

``make views``, run by ``make signoff``, wrote the GDS, the LEF abstract (read back
with the kit's technology LEF without error), the netlists, the SPEF, the SDC by mode
and the SS and FF timing models, one corner a session, and both models passed their
check. Figures in ps (model / block / difference):

=============================  =======================  =======================
figure                         SS                       FF
=============================  =======================  =======================
setup, hold at the inputs      equal                    equal
``m_axis_res_tvalid`` output   565.91 / 558.30 / +7.61  374.05 / 366.88 / +7.17
``s_axil_rvalid`` output       503.32 / 500.43 / +2.89  320.71 / 317.83 / +2.88
``clk_ctrl_out`` latency       248.68 / 247.68 / +1.00  160.87 / 159.87 / +1.00
=============================  =======================  =======================

The models are late at the checked outputs, never early: at ``m_axis_res_tvalid`` by
7.6 ps at SS, against the check's tolerance of 8 ps (5.6 ps on run 08's products). The
margin to the tolerance is thin.

7. Sign-off
===========

``signoff run signoff/minivet_swa.toml -j 7 --release`` ran on the final database in the
run's own clone at commit 5cc04b2, with an empty pending list, beside the own checks
and the views of ``make signoff``, and took 60 minutes. It applies the release bars, under which an open item
fails, and holds the main figures to the record of run 08 (``runs/signoff.csv``)
within 2%. Verdict: **SIGNOFF PASS**, 29 checks passed, the record among them (17 of
17 figures within 2% of run 08's), and frozen, antenna, rebuilt, levels and faults had
nothing to judge. The main figures:

=================================  ==========================================
figure                             run 09
=================================  ==========================================
setup, worst                       +10.0 ps at SS in func, ``m_axis_res_tready``
                                   to ``u_out.u_spare_gate.u_icg_174/ENA``
hold, worst                        +3.1 ps at FF in func and shift,
                                   ``u_softmax.g_lane[7].u_lane.stage_q[8]`` to
                                   the scan input of ``acc_q[11]``
slew                               no pin over 0.32 ns at any corner
static IR drop                     1.80% on VDD (12.6 mV), 2.35% on VSS (16.4 mV),
                                   beside SRAM clock buffers
power on the workload              93.7 mW, 58.0 mW of it in the macros
cells, area                        117,815 placed cells, 16,319 um2 of standard
                                   cells, 57.6% of the core
wire                               822 mm on M2 to M7, 1.10 million vias, no
                                   router violation, open or short
DRC                                258 rules of the kit's deck in 111 of the
                                   die's 551 windows, no marker
mutants                            27 of 30 caught (90%), 18 of 20 in control
=================================  ==========================================

The setup path is the same kind as in run 08 (+0.13 ps): an input port that reaches a
clock-gate enable through logic. It passes by 10 ps here, which shows how much of that
margin is the draw of the placement.

8. Open
=======

* The setup margin at the input-to-clock-gate path depends on the draw (+0.13 ps in
  run 08, +10.0 ps here); the cure is structural and the RTL is frozen.
* Hold at FF passes by 3.1 ps, and ``clk_core`` skew at SS is 73.4 ps of the 80 ps
  allowed.
* The ECO routes every signal net again within its guides, 82 minutes here.
* The timing models carry no derate, and their port wire term is pessimistic at
  heavy loads; at ``m_axis_res_tvalid`` the SS model is 7.6 ps late against the check's
  8 ps tolerance.
* Synthesis did not repeat in this run (section 2); the fix came after the release
  commit, and the flow at that commit has run only through global placement.
