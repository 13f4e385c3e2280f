.. ----------------------------------------------------------------------------
.. 06_routed.rst : first routed block, GDS and full sign-off
.. ----------------------------------------------------------------------------

=============================================
Run 06: routing, GDS and the first sign-off
=============================================

1. Commands
===========

This run took the frozen synthesis of run 04 through global placement again,
since the scan stitching of run 05 drove ``scan_out[0]`` twice, and on to the
GDS. Placement and the clock tree ran with six threads, detailed routing, the
ECO and the final stage with eight.

::

    make groute NUM_THREADS=6
    make clock-check CLOCK_STAGE=4_cts NUM_THREADS=1
    make route NUM_THREADS=8
    make final NUM_THREADS=8
    signoff run signoff/minivet_swa.toml -j 13 --record
    make own-checks-final NUM_THREADS=1
    signoff run signoff/minivet_swa.toml -j 12 --only slack,electrical --out build/signoff/open_items

Before the ECO stage was final, ``final.tcl`` and ``gds.py`` also ran on the
routed database in a folder of their own, and the sign-off command ran on that
with six cores (section 6).

The filler list, which only the routing stages read, was added to the
back-end settings after the tree and global route had run. The content stamps
of those two stages were rewritten after checking that nothing else in their
inputs had changed, so they were not run a second time.

2. Changes against run 05
=========================

* The tree builder put the root buffer at the centre of the sinks, so the
  ``clk_core`` port drove about 120 um of trunk through the SDC's driving cell,
  51 ps at SS with an 82 ps slew. The root buffer now moves to the pin.
* The SRAM clock pins take three buffers of their own in place of two. With two
  they came up to 65 ps ahead of the mean register at SS.
* Global routing repairs design rules, setup on every failing endpoint and
  hold, with an incremental route after each.
* New stages: detailed routing with decoupling and filler cells placed before
  the router (``route.tcl``), a timing ECO on the routed database
  (``eco.tcl``), and the final database with extraction and the GDS
  (``final.tcl``, ``gds.py``).

3. Clock tree
=============

The own clock check on the tree stage (placement parasitics) gives the figures
below, against run 05. Insertion is the latest late arrival, and skew the
spread of the sinks' mean arrivals, SRAM clock pins included.

==========================  ============  ============
figure                      run 05        run 06
==========================  ============  ============
clk_core insertion SS (ps)  380.7         376.5
clk_core skew SS (ps)       90.6          71.0
clk_core insertion FF (ps)  246.2         253.0
clk_core skew FF (ps)       58.6          53.3
clk_ctrl insertion SS (ps)  327.9         323.0
clk_ctrl insertion FF (ps)  207.0         216.2
==========================  ============  ============

Skew now passes at both corners. Insertion at SS still misses, because the
root's long wire moved behind the root buffer: the first tree level now takes
88 ps where the port took 51 ps before. The latest sink,
``u_softmax.g_lane[3].u_lane.base_q[6]_reg``, sits behind a trunk of three
levels, three delay buffers of the builder's latency balancer, a leaf buffer,
its lane's clock gate and two levels below the gate. Two trial trees on the
same placement, one with ``-delay_buffer_derate 0`` and one with
``-balance_levels``, came out identical to the committed one (87 delay buffers,
376.5 ps), so neither option reaches the balancer's padding. With a mean
register arrival of 331 ps at SS, 350 ps of latest late arrival would need the
whole tree about 30 ps shorter, not a trimmed branch.

4. Global route and detailed routing
====================================

Global routing found no overflow, with 23.1% of the resources used and
1,007 mm of wire. The repair after it resized 185 cells (147 by threshold
voltage), added 11 buffers for slew and 552 hold buffers, and left setup at SS
at +0.2 ps. The congestion report follows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              674332        270038           40.05%             0 /  0 /  0
    M3             1080960        330031           30.53%             0 /  0 /  0
    M4              963428        346032           35.92%             0 /  0 /  0
    M5             1197965        179793           15.01%             0 /  0 /  0
    M6             1105993        263871           23.86%             0 /  0 /  0
    M7             1112168         27787            2.50%             0 /  0 /  0
    Total          6134846       1417552           23.11%             0 /  0 /  0

Detailed routing took 46 minutes on eight threads, about 13 of them in pin
access, and ended with no router violation after seven iterations, 817 mm of
wire and 1.09 million vias. 150,075 decoupling and filler cells went in before
it. The antenna check found nothing, as the kit's technology file carries no
antenna rules.

5. ECO
======

Extracted with the platform's rules, the routed database met setup at SS by
+10.8 ps and missed hold by up to 40.6 ps with both corners loaded, most of it
at SRAM inputs, which carry 50 ps of extra hold margin. The first ECO round
inserted 324 hold buffers and routed the 645 nets on them again with an
incremental global route. The detailed router then stopped on 523 nets whose
pins lay outside their guides (``checkConnectivity break``). The ECO stage now
routes every signal net again on the repaired placement, with 5 ps more hold
margin than after the tree.

The committed ECO round took 68 minutes on eight threads. It split the tie
nets (202 new tie cells), buffered the 11 scan ports that met a flop directly,
found no setup miss on the extracted database, and inserted 3,281 hold buffers
for 3,234 endpoints within the 10 ps margin. Global routing of the whole block
again found no overflow (1,016 mm), and detailed routing took 45 minutes and
ended with no router violation, 820 mm of wire and 149,660 decoupling and
filler cells.

The own clock check on the final database, with its extracted parasitics,
reads 371.3 ps of ``clk_core`` insertion and 73.3 ps of skew at SS, against
364.2 ps and 71.3 ps before the ECO. Routing the block again moved the clock
wires too. FF and ``clk_ctrl`` pass at both corners.

6. Sign-off
===========

The sign-off command ran in full on the routed database before the ECO (its
final stage written to a folder of its own, from ``6_route.odb``), in ``func``
and ``shift`` at SS, TT and FF, with six cores in 66 minutes. Its pending list
still held the rows written before routing, so every check that passed also
failed its stale row, and the verdict was FAIL. The table below gives the
result of each check on its own merits.

=============  =========  ================================================================
check          result     figure or cause
=============  =========  ================================================================
lock, design   pass
bench          pass       12 of 12 items; 8,256 cycles a window at 4 columns
coverage       pass       100% of 805 lines and 407 branches
mutants        pass       90% of all, 90% in control logic
gatesim        pass       the bench on the synthesised and the final netlist
size           pass       103,112 cells after synthesis
equiv          pass       final netlist equal to the synthesised one, scan held off
rtl            fail       8 registers of ``u_seq`` differ, all through
                          ``pv_run_last_q[3:0]``, which synthesis keeps as a constant
structure      fail       four low address bits of the register bus unread
crossings      pass       no crossing without a scheme
placement      pass       117,828 placed cells, 57.4% utilization
macros, grid   pass
routing        pass       no router violation, open or short; 817 mm of wire
antenna        pass       the kit has no antenna rules
power          pass       91.7 mW, 58.0 mW of it in the macros, on the workload
ir             pass       2.23% static drop (15.6 mV)
drc            fail       113 markers of M6.W.2 in 111 of 551 windows, at the supply via
                          stacks from M5 to M8
lvs            pass       the GDS's metal traced to every pin; macros as black boxes
corners        pass       one set of RC rules serves SS and FF
parasitics     pass
slack          fail       setup met at every corner (+9.2 ps at SS); hold misses by up to
                          15.4 ps in ``shift`` and 2.0 ps in ``func``, at inputs
clocks         pass       74.4 ps of skew, 39.7 ps clock slew
electrical     fail       240 pins at a 3.5 ns slew on ``scan_tie_0``; 11 scan ports meet
                          a flop with no buffer
sdc            pass
constrained    pass       69,238 timed endpoints
exceptions     pass       4 exceptions
goals          pass       5,504 cycles a window scaled to 6 columns (at most 6,400)
record         fail       no row in ``runs/signoff.csv`` yet
=============  =========  ================================================================

The classes of violation are therefore four. A layout rule on the supply grid
(drc), which needs a change of the grid's via stacks in the floorplan stage. Two
netlist matters that the configuration had not listed (rtl, structure), now
listed with their reasons. Two electrical faults of the scan stitching
(electrical), which the ECO repairs: the tie net that kept the loads of
``scan_out[0]``'s tie cell, about 240 pins across the array, and scan ports that
joined the chains after the ports were buffered. And hold misses of a few ps at
input ports (slack), which the ECO's larger hold margin covers in ``func``.

The ECO round therefore also splits every tie net, one tie cell per load (202
new tie cells), and buffers the 11 scan ports, before its timing repair.

7. Sign-off of the final database
=================================

The sign-off command ran in full on the final database, with 13 cores in 42
minutes and ``--record``, which wrote ``runs/signoff.csv``. Its pending list at
the start held the DRC rule and the own clock row only. The verdict was FAIL: 25
checks passed, drc stayed open on its row, and slack and electrical failed. The
table below gives the checks that changed against the run before the ECO.

=============  =========  ================================================================
check          result     figure or cause
=============  =========  ================================================================
rtl            pass       the constant bits of ``u_seq.pv_run_last_q`` listed as replaced
structure      pass       the low address bits listed as unread
placement      pass       121,321 placed cells, 57.9% utilization without fill
routing        pass       no router violation, open or short; 820 mm of wire, 1.10
                          million vias
power          pass       91.9 mW on the workload, 58.0 mW of it in the macros
ir             pass       2.24% static drop (15.7 mV)
drc            open       115 markers of M6.W.2, the same via stacks as before
clocks         pass       76.6 ps of skew, 39.1 ps clock slew
slack          fail       setup -2.3 ps at SS in ``func``, from ``m_axis_res_tready`` to
                          the enable of ``u_out.u_spare_gate``; hold -1.9 ps at FF in
                          ``func`` (2 scan links) and -5.0 ps at FF in ``shift`` (7
                          endpoints, token inputs to ``u_window.spare_q``)
electrical     fail       49 pins over the 0.32 ns slew limit at SS, worst 0.346 ns on a
                          placement buffer with 64 loads in ``u_out``; the scan ports
                          now have buffers
=============  =========  ================================================================

Every other check passed as before. The misses left are a few ps of slack and
a little slew, which routing the whole block again moved after the repair. They
were added to the pending list after the run had started, so they count as
failures in it. A run of those two checks alone on the same database, with the
rows in place (``signoff run ... --only slack,electrical``), ended with both
open under their rows and no other item failing.

8. Own checks
=============

``make own-checks-final`` ran every own check on the final products, with one
thread. The table below gives each result.

===================  ======  ============================================================
check                result  figure
===================  ======  ============================================================
floorplan at start   pass    87 checks; starting utilization 53.9%, 3:2 outline
floorplan, final     pass    106 checks; utilization 57.9% without fill; 16 chains of
                             1,003 or 1,004 flops, every scan flop on a chain
SLVT share           pass    2.53% of 121,321 standard cells (at most 25%)
clock tree, SS       fail    ``clk_core`` insertion 371.3 ps (350), skew 73.3 ps (80);
                             ``clk_ctrl`` 314.2 ps (420)
clock tree, FF       pass    ``clk_core`` insertion 249.6 ps, skew 52.8 ps; ``clk_ctrl``
                             210.7 ps
clock-gate coverage  pass    98.33% of 16,061 flops (at least 90%)
slices               pass    6,384 registers in 472 slices, none outside
slice timing, SS     pass    setup met between slice registers of the array and lanes
slice timing, FF     pass    hold met between slice registers
scan shift           pass    16 of 16 chains shift 1,068 cycles at 100 MHz
four-state           pass    no control output or ``scan_out`` unknown over 400 cycles
===================  ======  ============================================================

9. Open items
=============

* ``clk_core`` insertion at SS (371.3 ps against 350 ps). The tree would have to
  be about 30 ps shorter as a whole. The trunk from the south-edge pin to the
  centre takes about 120 ps, so a pin nearer the centre of the register mass, a
  trunk on M7 with a wider rule, or fewer levels below the clock gates are the
  candidates.
* The supply grid's via stacks from M5 to M8 break M6.W.2. The grid needs M6
  straps or a smaller via array there, a change of the floorplan stage.
* After the ECO round: setup -2.3 ps at one clock-gate enable, hold -1.9 ps and
  -5.0 ps at a few endpoints at FF, and 49 pins a little over the slew limit.
  A second round that repairs design rules and hold at the input ports, on the
  routed database, is the next step.
* The flow's stage summaries count filler and decoupling cells in the cell
  count and utilization (275,775 cells, 97.8%). The figures in this record come
  from the sign-off run and the own checks, which leave them out.
