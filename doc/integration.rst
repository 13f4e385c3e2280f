=============================
Minivet-SWA integration notes
=============================

1. Design
=========

Minivet-SWA is the shifted-window attention engine of the camera SoC's denoiser. It is
one flat hard macro in the ASAP7 kit, running at 1.0625 GHz, with nine SRAM macros.
Tokens enter on a 256-bit AXI4-Stream link from the projection engine, results leave on
a second 256-bit link to the output projection engine, and scales, shifts and mode are
set over a 32-bit AXI4-Lite bus. The behaviour behind the ports is given in the
*Minivet-SWA shifted-window attention engine* specification and the ports and registers
in the *Minivet-SWA interface* document.

The outline is fixed (specification, section 8). The die is 281.07 by 187.38 um and the
core 274.59 by 183.06 um, with margins of 3.24 um at the sides and 2.16 um at the top and
bottom. Signals are routed on M1 to M7, and M8 and M9 carry power. The routed block of
flow run 09 (release 1.0, commit 5cc04b2) held 117,815 placed standard cells, and that
of flow run 14, the delivered RTL, 118,363. What is still open is listed in section 11.

Figures below name the run that made them. Flow run 14 built the delivered RTL, with the
result ready change and the reset of specification section 5.2, from an empty build
folder, and its figures are given where they were measured again (the clock tree, the
model check and section 11). The other figures are those of flow run 09, the release
run of release 1.0, whose flow run 14 shares; figures of runs 06 and 08 are kept beside
them where the tables compare them.

2. Pins
=======

Every signal pin lies on an edge of the outline, on M5 on the north and south edges and
on M6 on the west and east edges. The pins of each link are placed in order along their
edge, at a pitch of 0.128 um on the west and east edges and 0.096 um on the north and
south edges. The table below gives the groups, from the abstract of the final database
of flow run 09 (the same pins as in runs 07 and 08). Exact pin shapes are given by the LEF
abstract (section 10), which is the reference.

======================  =====  =====  =====  =====  ========================
 ports                  dir    pins   edge   layer  span along the edge (um)
======================  =====  =====  =====  =====  ========================
 ``s_axis_tok_tvalid``  in     1      west   M6     y 75.856
 ``s_axis_tok_tready``  out    1      west   M6     y 75.984
 ``s_axis_tok_tdata``   in     256    west   M6     y 76.112 to 108.752
 ``s_axis_tok_tlast``   in     1      west   M6     y 108.880
 ``s_axis_tok_tuser``   in     20     west   M6     y 109.008 to 111.440
 ``m_axis_res_tvalid``  out    1      east   M6     y 75.856
 ``m_axis_res_tready``  in     1      east   M6     y 75.984
 ``m_axis_res_tdata``   out    256    east   M6     y 76.112 to 108.752
 ``m_axis_res_tlast``   out    1      east   M6     y 108.880
 ``m_axis_res_tuser``   out    20     east   M6     y 109.008 to 111.440
 ``s_axil_*``           both   106    north  M5     x 135.612 to 145.692
 ``irq``                out    1      north  M5     x 145.788
 ``clk_ctrl_out``       out    1      north  M5     x 145.884
 ``clk_core``           in     1      south  M5     x 140.556
 ``rst_n``              in     1      south  M5     x 141.852
 ``test_mode``          in     1      south  M5     x 141.948
 ``scan_en``            in     1      south  M5     x 142.044
 ``scan_in``            in     16     south  M5     x 142.140 to 143.580
 ``scan_out``           out    16     south  M5     x 143.676 to 145.116
 ``VDD``, ``VSS``       inout  13+13  top    M9     section 6
======================  =====  =====  =====  =====  ========================

Pins on M6 are 0.069 um deep and 0.032 um wide, and pins on M5 are 0.024 um wide and
0.084 um deep. ``clk_core`` is 0.192 um deep. The abstract obstructs M1 to M8 over the
whole outline, so the top reaches the block only at its pins and over it only on M9.

3. Clocks
=========

``clk_core`` is the only clock input. It enters at the middle of the south edge at
1.0625 GHz (0.941176 ns) and runs every unit but the register bus. The block makes the
control clock ``clk_ctrl`` from it with one integrated clock gate that passes alternate
pulses (specification, section 5.1). ``clk_ctrl`` runs at 531.25 MHz and is high for
half a core period, so its duty cycle is 25%. There are no asynchronous clocks, and the
block contains no synchronizer.

``clk_ctrl_out`` forwards ``clk_ctrl`` at the north edge, with the phase that ``rst_n``
sets (section 4). Its rising edges are the rising edges of ``clk_core`` at which the
control domain is clocked. The AXI4-Lite fabric that drives ``s_axil_*`` and takes
``irq`` must run on ``clk_ctrl_out``, because the register bus and ``irq`` are timed
against ``clk_ctrl`` and the fabric cannot otherwise tell which core edge is a control
clock edge. The register bus budget of 1,035 ps exceeds the core period but fits in the
control clock period of 1,882 ps.

Both stream links are timed without synchronizers against the mean arrival of
``clk_core`` at the block's registers. The projection engine on the token link and the
output projection engine on the result link must therefore be built to the same
insertion delay as the block. The links are timed with an uncertainty of 30 ps for setup
and 8 ps for hold.

The clock tree figures are listed below. Insertion is the latest arrival at a sink, and
skew the spread of the sinks' mean arrivals, SRAM clock pins included, both with
extracted parasitics and one corner a session (``make own-checks-final``). The figures
of flow run 06 come from its final database, and those of the delivered RTL from the
own clock checks of flow run 14.

=============================  ======  ============  ============  =================
 figure                        limit   run 06, SS    run 06, FF    run 14, SS and FF
=============================  ======  ============  ============  =================
 ``clk_core`` insertion delay  350 ps  371.3 ps      249.6 ps      336.5 ps at SS,
                                                                   225.4 ps at FF
 ``clk_ctrl`` insertion delay  420 ps  314.2 ps      210.7 ps      295.3 ps at SS,
                                                                   195.6 ps at FF
 skew over every sink          80 ps   73.3 ps       52.8 ps       54.8 ps at SS,
                                                                   39.7 ps at FF
 ``clk_ctrl_out`` at the port          not measured  not measured  254.9 ps at SS,
                                                                   166.6 ps at FF
=============================  ======  ============  ============  =================

The latency of ``clk_ctrl_out`` at the port is the "clock" row of the timing model check
on the final database of flow run 14 (section 10), at 10 fF and without derates. With
the block's derates it is 267.7 ps at SS and 175.0 ps at FF. In run 14 the earliest
``clk_core`` sink at SS is ``u_window._5381_`` at 259.9 ps. The register bus budget
counts from the mean arrival of ``clk_ctrl`` at the block's registers, so the SoC times
the fabric with the latency of ``clk_ctrl_out`` against that arrival.

4. Resets
=========

``rst_n`` is active low and synchronous to ``clk_core``, with the budget of the token
link. It is registered at every ``clk_core`` edge and resets both clock domains. From
the edge after the first at which it is sampled low until the last reset edge of the
control domain, ``clk_ctrl`` and ``clk_ctrl_out`` follow ``clk_core``, so a pulse of any
length resets the control domain. Note that the fabric on ``clk_ctrl_out`` then also
sees every core edge, so it should be held in reset for the same time.

The phase of ``clk_ctrl`` is fixed by the release of ``rst_n`` (specification, section
5.2). With E0 the first ``clk_core`` rising edge at which ``rst_n`` is sampled high, the
events after reset fall on the edges listed below.

==========================================  =====================================
 event                                      ``clk_core`` edge
==========================================  =====================================
 ``clk_ctrl_out`` rises                     E0, E0+1, E0+3, E0+5 and every second
                                            edge after
 last reset edge of the control domain      E0+1
 first register bus handshake can complete  E0+5
 last reset edge of the core domain         E0
 first token beat can be accepted           E0+2
==========================================  =====================================

The engine reset (CTRL.ENGINE_RESET) resets the core domain alone for 4 ``clk_core``
cycles and keeps the registers and the bias table (specification, section 5.3). What
each reset does at the ports is listed below. In the ``rst_n`` column, edges are
``clk_core`` edges counted from the first at which ``rst_n`` is sampled low, which is
edge 1, and they hold for a pulse of any length on either ``clk_ctrl`` phase. No port
accepts a transfer while the logic behind it is in reset.

==========================  ===================================  ======================================
 ports                      ``rst_n`` low                        engine reset
==========================  ===================================  ======================================
 ``s_axis_tok_tready``      low from edge 2, high again at E0+2  low for the reset, then the next beat
                                                                 must be beat 0 of a job
 ``m_axis_res_tvalid`` and  low from edge 2, the link is reset   a beat already offered is kept until
 the result beat                                                 accepted, then an open packet gets a
                                                                 closing beat (``tlast``, zero data,
                                                                 status 1 in ``tuser``)
 ``s_axil_awready``,        low from edge 3, an access in        unchanged, an access in progress
 ``wready``, ``arready``,   progress is lost                     completes
 ``bvalid``, ``rvalid``,
 ``rdata``, ``bresp``,
 ``rresp``
 ``irq``                    low from edge 3, the enables and     kept, ABORTED is raised when a closing
                            status clear                         beat is accepted
 ``clk_ctrl_out``           rises at every edge from edge 2 to   unchanged
                            E0+1
==========================  ===================================  ======================================

The output projection engine must discard the partial packet that a closing beat ends.
The phase of ``clk_ctrl`` is set only by the release of ``rst_n``, so ``rst_n`` must be
asserted after scan shift before the block is used again.

5. Port budgets
===============

A budget is the share of the clock period that the neighbour's logic and the wires
outside the block may use, for inputs and outputs alike. It counts from the mean clock
arrival at the block's registers, and the rest of the period is the block's share. The
block is timed with the driver and load of the table, which lists the budgets of every
port.

==============================  =====  ========  =========  ======  =================  =====
 ports                          edge   clock     neighbour  block   driver             load
==============================  =====  ========  =========  ======  =================  =====
 ``s_axis_tok_*``               west   clk_core  376 ps     565 ps  BUFx4_ASAP7_75t_L  5 fF
 ``rst_n``                      south  clk_core  376 ps     565 ps  BUFx4_ASAP7_75t_L  5 fF
 ``m_axis_res_*``               east   clk_core  423 ps     518 ps  BUFx4_ASAP7_75t_L  5 fF
 ``s_axil_*`` and ``irq``       north  clk_ctrl  1,035 ps   847 ps  BUFx4_ASAP7_75t_L  10 fF
 ``clk_core``                   south  (clock)                      BUFx4_ASAP7_75t_L  10 fF
 ``clk_ctrl_out``               north  (clock)                      BUFx4_ASAP7_75t_L  10 fF
 ``test_mode`` and ``scan_en``  south  (static)                     BUFx4_ASAP7_75t_L  10 fF
 ``scan_in``, ``scan_out``      south  clk_core  376 ps     565 ps  BUFx4_ASAP7_75t_L  10 fF
 every port in ``shift``        all    clk_core  4 ns       6 ns    BUFx4_ASAP7_75t_L  10 fF
==============================  =====  ========  =========  ======  =================  =====

The scan ports carry no functional data, and are timed in ``func`` at the token link's
budget only so that every chain end has a bounded path.

6. Power
========

The block has one supply, ``VDD``, and one ground, ``VSS``. Both are pins on M9 and run
the full height of the core, from y 2.151 to 185.229 um. The grid of the final run,
which the floorplan stage builds, is listed below from the bottom up.

=======  ==================================  ========  =======
 layer   shapes                              width     pitch
=======  ==================================  ========  =======
 M1, M2  rails along the standard cell rows  0.018 um  row
 M5      vertical straps down to the rails   0.12 um   10.8 um
 M6      straps, every other under an M8     0.544 um  10.8 um
         strap
 M7      straps across the M6 straps         0.544 um  10.8 um
 M8      straps                              1.6 um    21.6 um
 M9      vertical straps, the supply pins    1.6 um    21.6 um
=======  ==================================  ========  =======

There are 13 ``VDD`` and 13 ``VSS`` pins on M9. The ``VSS`` pins start at x 6.44 um and
the ``VDD`` pins at x 9.64 um, each 1.6 um wide and repeated every 21.6 um. The SRAM
macros have their own M5 straps over their M4 supply bars, joined to the core grid's
M6. The SoC grid meets the block only on these M9 pins, and its M9 straps over the
block must lie on pins of their own net.

The static IR drop limit is 3% of the supply per rail. Sign-off feeds each rail at its
M9 pins over their whole length and measures the drop from there to the cells at the
typical corner (0.7 V), with the activity of the sustained workload run. In the SoC
hierarchy the drop of the SoC grid up to the block's pins adds to the block's own drop,
so the 3% is shared out between the two levels. The figures are listed below.

==========================================  ====================  =====================
 figure                                     flow run 06           final run
==========================================  ====================  =====================
 grid                                       M5 to M8 via stacks,  as in the table above
                                            no M6 or M7 straps
 block power on the workload                91.9 mW, 58.0 mW in   93.7 mW, 58.0 mW in
                                            the macros            the macros (run 09)
 static IR drop of the block, per rail      2.24% (15.7 mV)       1.80% VDD (12.6 mV),
                                                                  2.35% VSS (16.4 mV)
                                                                  (run 09)
 share left to the SoC grid up to the pins  0.76% (5.3 mV)        0.65% (4.6 mV), set
                                                                  by VSS (run 09)
==========================================  ====================  =====================

The grid changed after flow run 06, so its figures do not hold for the final block. Its
share is the limit of 3% (21 mV) less the block's drop.

The macro power that sign-off adds for the drop comes from the specification's estimates
and is listed below.

=================================  =====  ========  =====
 item                              count  per item  total
=================================  =====  ========  =====
 ``fakeram7_64x256`` token buffer  6      4 mW      24 mW
 ``fakeram_256x128`` score memory  2      3 mW      6 mW
 ``fakeram7_256x32`` bias table    1      1 mW      1 mW
=================================  =====  ========  =====

7. SRAM timing views
====================

The kit gives the three SRAM macros a typical view only (0.7 V, 25 C), which the
block's timing uses unchanged at SS and FF. Sign-off therefore derates the macros' cell
delays by 10% early and late, twice the 5% of the standard cells. The figures that rest
on these views are estimates, namely

* every internal path that starts or ends at a macro at SS and FF, including the 218 ps
  read access and the 50 ps hold that the views give every macro input;
* the clock skew and insertion figures, which count the macro clock pins as sinks but no
  clock delay inside the macros;
* the macro power of section 6 and the IR drop that rests on it.

No port of the block reaches a macro without a register between, so the setup, hold and
clock-to-output figures of the timing models in section 10 do not rest on the macro
views. The kit ships no simulation model of the 64 by 256 macro, and the project's own
model of it (read before write, unknown data after a cycle without ``ce_in``) is handed
over with the netlist.

8. Scan
=======

Every flop is a scan flop, and every clock gate of the block is opened by
``scan_en | test_mode``. The block has 16 chains, from ``scan_in[i]`` to
``scan_out[i]``, stitched and balanced by placement. In flow run 06 they held 1,003 or
1,004 flops each, 16,061 in all, and all 16 shifted a pattern through in a simulation of
the final netlist over 1,068 cycles at 100 MHz. In flow runs 07 and 08 they again hold
1,003 or 1,004 flops each, and all 16 shift clean. The kit's scan flop
has only an inverted output, so every flop passes its bit on inverted, and a chain with
an odd number of flops and inverters gives its pattern out inverted. The polarity of each
chain follows from the netlist.

Scan shift is the mode ``shift``, with ``test_mode`` and ``scan_en`` both held high. Every
flop then shifts on ``clk_core`` at up to 100 MHz (a 10 ns period), and the control clock
gate passes every edge. Every port has 40% of the period in this mode. In functional
operation ``test_mode`` and ``scan_en`` are held low. The block has no test compression,
so the SoC's test controller drives the 16 chains directly or joins them into longer
ones.

9. Instances in the SoC
=======================

The SoC carries four instances of Minivet-SWA beside its NPU. Every instance is the same
hard macro with all of its ports connected separately, and nothing is shared between
instances. The stream neighbours of every instance are built to the insertion delay of
that instance. The connections are counted below.

==================================  ============  ==============
 connection                         per instance  four instances
==================================  ============  ==============
 ``clk_core`` feed                  1             4
 ``rst_n``                          1             4
 token input link                   1             4
 result output link                 1             4
 register port on ``clk_ctrl_out``  1             4
 ``irq``                            1             4
 scan chains                        16            64
 macro power (estimate)             31 mW         124 mW
 block power, flow run 06           91.9 mW       367.6 mW
==================================  ============  ==============

Each instance keeps its parameters and bias table, so every instance is configured over
its register port. The register port of an instance is clocked by the ``clk_ctrl_out``
of that instance. Instances whose ``rst_n`` is released at the same ``clk_core`` edge
have their ``clk_ctrl_out`` in the same phase (specification, section 5.2).

10. Hand-off views
==================

``make views`` builds the views below from the final database into
``build/minivet_swa/views``, after ``make final``. Each reads the final products
as they are and writes a view again only when the content of its inputs changes. The
LEF is read back with the kit's technology LEF in a session of its own, each timing
model is compared with the block's derated timing at its corner, and each constraint
view is read in a plain OpenSTA session and compared with the block's own constraints
(``make views-check``).

====================  ==============================  =================  =====  =============================================
 view                 file                            corner             mode   made by
====================  ==============================  =================  =====  =============================================
 layout               ``minivet_swa.gds``                                       ``make final``, copied
 abstract             ``minivet_swa.lef``                                       ``write_abstract_lef``, read back
 pin list             ``minivet_swa.pins``                                      the database's pins, for the LEF's check
 timing, slow         ``minivet_swa_ss.lib``          SS, 0.63 V, 100 C  func   ``write_timing_model``, derated
 timing, fast         ``minivet_swa_ff.lib``          FF, 0.77 V, 0 C    func   ``write_timing_model``, derated
 netlist              ``minivet_swa.v``                                         ``write_verilog`` in the final stage
 netlist with supply  ``minivet_swa.pwr.v``                                     ``write_verilog -include_pwr_gnd``
 parasitics           ``minivet_swa.spef``            SS and FF                 ``extract_parasitics`` in the final stage
 constraints          ``minivet_swa_ss.func.sdc``     SS                 func   ``flow/lib/handoff_sdc.tcl``
 constraints          ``minivet_swa_ff.func.sdc``     FF                 func   ``flow/lib/handoff_sdc.tcl``
 constraints          ``minivet_swa_ss.shift.sdc``    SS                 shift  ``flow/lib/handoff_sdc.tcl``
 constraints          ``minivet_swa_ff.shift.sdc``    FF                 shift  ``flow/lib/handoff_sdc.tcl``
====================  ==============================  =================  =====  =============================================

The kit has one set of extraction rules, so one SPEF serves both corners. The netlists
hold the clock tree, the hold buffers and the stitched chains.

The constraint views hold every constraint of the block's own files but one. The
block's files place the port budgets against the mean clock arrival with the sign-off
command's ``at_mean_arrival`` procedure, which a plain timer does not have. The views
give each budget as a number for this layout and corner instead, and set the clocks
propagated. Each number is the budget plus the clock's arrival at the register that the
procedure names, the late arrival for a maximum and the early arrival for a minimum,
and it is subtracted for output delays. On the final products of flow run 09 at SS,
``clk_core`` reaches that register 312.6 ps late and 271.7 ps early, so the token
link's input delay is 688.6 ps at most and 271.7 ps at least. For ``clk_ctrl`` only the
latency after the control clock gate is counted, because the timer adds the latency up
to the gate itself. The views therefore hold for one layout, in one file for each
corner and mode. The check compares the worst setup and hold slack at all 702 ports
with a tolerance of 0.01 ps, and on run 14's products the two agree to 0.0005 ps in
both modes at both corners. In mode ``shift`` OpenSTA leaves the registers behind the
clock gates unclocked, because the gates are held open, so only the 9 ports that reach
other registers are compared there.

The timing models describe the block in mode ``func`` as follows.

* They are written from the func constraints up to their drivers
  (``minivet_swa.model.sdc`` beside them), with clocks, case analysis and derates but
  without drivers, loads and port budgets. The model writer would count a driving cell
  on the clock port into every arc, and the SoC's own driver of ``clk_core`` takes its
  place. The clock-to-output tables run over the load outside the block.
* They carry the block's derates, 5% early and late and 10% on the SRAM macros, but no
  clock uncertainty. ``write_timing_model`` sets the derates aside while it writes, so
  the generator measures the block's derated and underated figure at every port in the
  same session and corrects the tables by the difference. On run 09's products each
  setup and hold value moves by 16 to 34 ps at SS and by 10 to 20 ps at FF. Each
  clock-to-output table is scaled so that its value at the pin's own capacitance rises
  by the difference, and the port wire's resistance times the outside load, which the
  writer also leaves out, is added afterwards without a derate. The SoC must not derate
  the model's delay arcs again.
* Every arc is related to ``clk_core``, the only clock port. The register bus and
  ``irq`` are timed against the ``clk_core`` edge that clocks the control domain, with
  the control clock's latency inside the figures. ``clk_ctrl_out`` follows ``clk_core``
  through a positive-unate arc whose delay is the forwarded clock's latency.
* ``clk_core`` carries ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs with the
  block's earliest and latest clock arrival at its registers at that corner, without
  derates, for the SoC's clock tree.
* Clock-to-output arcs carry the latest derated arrival at the corner, also in the FF
  model, so the SoC's hold margin at an output is short of what the model shows by the
  difference to the earliest arrival with the early derate.
* ``test_mode`` and ``scan_en`` are held low and have no arcs. Mode ``shift`` has no
  model, and the shift constraint views serve for it.

In the SoC's constraints, the control clock is defined at each instance's
``clk_ctrl_out`` pin, and the register bus is given the two core cycles of a control
clock period. With ``u_swa`` an instance:

.. code-block:: tcl

   create_generated_clock -name swa_ctrl -source [get_pins u_swa/clk_core] -edges {1 2 5} \
     [get_pins u_swa/clk_ctrl_out]
   set bus_in  [get_pins {u_swa/s_axil_awvalid u_swa/s_axil_awaddr* u_swa/s_axil_wvalid
                          u_swa/s_axil_wdata* u_swa/s_axil_wstrb* u_swa/s_axil_bready
                          u_swa/s_axil_arvalid u_swa/s_axil_araddr* u_swa/s_axil_rready}]
   set bus_out [get_pins {u_swa/s_axil_awready u_swa/s_axil_wready u_swa/s_axil_bvalid
                          u_swa/s_axil_bresp* u_swa/s_axil_arready u_swa/s_axil_rvalid
                          u_swa/s_axil_rdata* u_swa/s_axil_rresp* u_swa/irq}]
   set_multicycle_path -setup 2 -end -from [get_clocks swa_ctrl] -to $bus_in
   set_multicycle_path -hold 1 -end -from [get_clocks swa_ctrl] -to $bus_in
   set_multicycle_path -setup 2 -start -through $bus_out -to [get_clocks swa_ctrl]
   set_multicycle_path -hold 1 -start -through $bus_out -to [get_clocks swa_ctrl]

The multicycle paths are true paths, because the control registers are clocked only at
the rising edges of ``clk_core`` that are also rising edges of ``clk_ctrl_out``. These
constraints were tried in OpenSTA on a top of one instance, with the SS model written
from the clock tree database of flow run 07 and a fabric register on each side of the
bus. Setup was timed over two core cycles in both directions, and hold at the same edge.

The model check on the final products of flow run 14, with the derated models, gave
the figures below, in ps, at the loads of the func constraints (5 fF on the stream
links, 10 fF elsewhere). "Block" is the block's own timing without derates, and
"derated" the same with the block's derates, which the models are held to.

===============================  =======  =======  =======  =======  =======  =======
 figure                          SS       SS       SS       FF       FF       FF
                                 model    block    derated  model    block    derated
===============================  =======  =======  =======  =======  =======  =======
 setup ``s_axis_tok_tdata[0]``   -110.1   -130.4   -110.1   -101.5   -114.0   -101.5
 hold ``s_axis_tok_tdata[0]``    207.1    187.4    207.1    160.5    148.2    160.5
 setup ``m_axis_res_tready``     126.0    96.1     126.0    82.7     62.0     82.7
 hold ``m_axis_res_tready``      196.8    178.7    196.8    128.9    116.7    128.9
 setup ``s_axil_wdata[0]``       -24.2    -46.4    -24.2    -44.9    -59.2    -44.9
 hold ``s_axil_wdata[0]``        223.4    206.9    223.4    149.2    138.1    149.2
 ``m_axis_res_tvalid`` output    646.0    608.4    638.8    387.7    363.5    381.6
 ``s_axil_rvalid`` output        591.8    561.7    589.8    398.1    377.3    396.2
 ``clk_ctrl_out`` latency        268.8    254.9    267.7    176.1    166.6    175.0
===============================  =======  =======  =======  =======  =======  =======

Setup and hold agree exactly with the derated block. The writer's clock-to-output
tables follow the output's driver alone; the generator adds the port wire's resistance
from the SPEF times the outside load (on run 08's products, 13.1 ps at
``m_axis_res_tvalid`` at 5 fF, 2.6 ps per fF, the steepest of all outputs). This Elmore
term ignores the wire's resistive shielding, so the models are late by up to 7.4 ps at
the checked loads on run 09's products (7.2 ps on run 14's) and grow pessimistic with load: on run 08's
products at FF at ``m_axis_res_tvalid`` the model was 18.5 ps late at 20 fF and
45.8 ps late at 50 fF (without the term, 34 and 85 ps early). Transition tables are not
corrected.

11. Open items
==============

Flow run 14's final database passes the sign-off command's release configuration with nothing pending. These items stay open:

* The result link's ready input acts in the data path of the output skid buffer's
  head registers, which are its worst setup path at SS (+8.2 ps at SS in the flow's final report, and sign-off's worst setup path at TT and FF, +126.7 and +182.9 ps). The result link's
  neighbour should drive ``m_axis_res_tready`` from a register near the pin.
* Hold inside the block passes by 3.5 ps (``u_window.head_q[9]`` to the write data of macro ``u_tok_k0``) at FF. Timed flat in the SoC, with the SoC's
  clock arrival and parasitics around the block, internal hold may read a few ps worse
  than the block alone; this was not tried, so the SoC should time the block flat at
  FF once.
* The timing models describe mode ``func`` only. Their clock-to-output arcs carry the
  latest derated arrival also at FF, and their port wire term is an Elmore bound, late
  by up to 7.4 ps at the checked loads and more at heavier ones (section 10).
* The constraint views hold for one layout and corner each. In mode ``shift`` their
  check compares only the 9 ports that reach registers outside the clock gates.
* The SRAM timing views are typical only, so SRAM paths and the macro power are
  estimates.
