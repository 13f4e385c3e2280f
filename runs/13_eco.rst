.. ----------------------------------------------------------------------------
.. 13_eco.rst : flow run 13, result ready ECO with held wires
.. ----------------------------------------------------------------------------

==============================================
Run 13: result ready ECO with held wires
==============================================

1. Commands
===========

Run 13 rebuilt the start database on a new machine of this kind, in the project's
checkout with an empty build folder, and then ran the result ready ECO on it three
times, each with the ECO stage's scripts of the commit named below. Every flow and ECO
stage ran on eight threads.

::

    make final NUM_THREADS=8                       # start database, commit a45c1b5
    make eco-final eco-synth NUM_THREADS=8         # ECO, commits 03ca5ca, a10eeb1, 9ad3f77
    make eco-routes
    make record-eco SIGNOFF_CORES=12               # second try
    make eco-checks                                # second try, beside the sign-off run
    signoff run signoff/minivet_swa_eco.toml -j 8 --only frozen,goals,lvs,drc,routing \
      --out build/signoff/eco13c_layout            # third try
    scripts/ready_paths.tcl at SS, TT and FF on 6_final.odb and the second try's 7_final.odb

The synthesized netlist's checksum is run 10's (``904bd616...``), and the ECO stage's
start timing read the same figures as in runs 11 and 12 (worst setup +11.6 ps at SS,
the ready input to ``u_out.u_spare_gate.u_icg_172/ENA`` +30.8 ps in the stage's own
timing). The same five dead cells were removed. The flow to GDS took 2 hours 30
minutes.

2. The ECO's routing
====================

Runs 11 and 12 destroyed the touched nets' wires and ran the detailed router on the
ECO's database with every net free. The router kept most wires, but rewired hundreds
of untouched nets around each marker it repaired, the clock trunks too. Here the
ECO stage has three steps, each redone only when its inputs change:

1. ``eco/ready_gate.tcl`` makes the change, places the new cells among locked cells,
   destroys the touched nets' wires, routes globally in incremental mode, fills the
   gaps, and writes the database, a DEF, the global routing guides and the lists of
   touched nets and placed cells.
2. ``eco/route_scratch.tcl`` reads the LEFs and that DEF into a session of its own,
   with the guides. Every untouched net is held: its wire is detached and a copy of
   its shapes stands in as special wiring, which the router takes as fixed metal.
   Held nets whose wires lie on a new cell's pins or obstructions are let go before
   the first round. The router then runs in rounds of six iterations; a held net that
   the markers still name after a round is let go, with guides drawn from its own
   wire, and pin access runs again before the next round. The routed nets' wires are
   written by name (``eco/wires.tcl``: the wire decoder's operations, layers, vias and
   rules by name, with the rectangles from the raw wire data).
3. ``eco/finish.tcl`` builds those wires into the ECO's database with the wire
   encoder, checks that every touched net has one, and writes the database and the
   stage's timing.

The held nets' wires in the ECO's database are never touched, so they stay the
start's, bit for bit. The wire transfer was checked on a small block first: every
wire of a routed block written and built again gave the same decoder operations and
the same DEF.

Trials on the way, in this run and before it:

* Holding nets in the ECO's own database, read from its .odb, made the router crash
  as it wrote its access points back (``io::Writer::updateDbAccessPoints``), and its
  stand-alone pin access stopped on held nets (DRT-0300). From DEF neither happened,
  as the sign-off command's notes on ECOs say.
* The guides file holds guides for untouched nets that do not reach their pins, so a
  held net let go with those guides stopped the router (DRT-0218, "guide is not
  connected to design"). Guides drawn from the net's own wire, and a new pin access
  before the round, cured it; without the new pin access the next round found the
  let-go nets' pins outside their guides, on the block and on a small one.

.. image:: 13_eco.png

*The second try's final block, drawn from its DEF by* ``flow/lib/layout_image.py``
*with* ``--highlight u_out.eco_``: *the ECO's cells in cyan, at least 1.5 um wide, the
units as in the README's picture. Most stand among the head registers in the output
unit's east part; the group at the middle is the feed buffer and the drain-idle
gate beside the old enable's driver, and the lone one at the south edge is the
reset buffer beside the reset register.*

3. Three tries
==============

============================  ===========  ===========  ===========
                              first try    second try   third try
============================  ===========  ===========  ===========
commit of the ECO scripts     03ca5ca      a10eeb1      9ad3f77
cells added / removed         382 / 5      383 / 5      383 / 5
nets touched                  941          942          942
held nets let go first        --           --           3
markers after round 1         31           36           45
held nets let go in rounds    26           27           26
rounds                        2            3            3
markers at the end            0            0            0
routing step (minutes)        about 15     27           about 25
worst setup, stage, SS        -4.1 ps      +11.6 ps     +11.6 ps
head registers, stage, SS     -4.1 ps      +25.1 ps     see below
slew misses, stage            1 (321 ps)   0            0
============================  ===========  ===========  ===========

The markers left after the first round are shorts and end-of-line rules between the
new wires and held ones, mostly around the select tree's nets
(``u_out.eco_head_hold_*``) in the dense head register area.

The first try's old enable driver, an AO221x2, drove the 110 um wire to the trunk
buffer itself: 178 ps from the driver's input to the trunk's output, and the head
registers 4.1 ps short at SS. Its drain-idle gate stood among the clock gates, about
80 um from the register whose inverted output it reads, at 321 ps of slew against
320. The second try puts a BUFx12f beside the driver to take the long wire, and the
gate beside its registers (commit a10eeb1).

4. Sign-off of the second try
=============================

``make record-eco`` ran the ECO configuration on the second try with twelve cores.
It ended ``SIGNOFF FAIL`` with 26 checks passed and three failed. Its figures were
written to ``runs/signoff.csv`` by ``--record`` and were not kept, since the run
failed.

==================  ======================================================
check               result
==================  ======================================================
frozen, goals       pass: 383 cells added, 5 removed, 0 moved or resized,
                    973 nets re-routed (goal 989)
slack               pass: setup +11.6 ps at SS (the start's worst path),
                    hold +3.4 ps at FF, every mode and corner
clocks              pass: ``clk_core`` 293.1 ps at SS, skew 52.7 ps
ir, power           pass: 2.32% drop; 94.0 mW on the workload
equiv, rtl          pass (the ECO's netlist against the patched RTL)
bench, gatesim      pass
lvs                 FAIL: one short, ``u_out._307_`` to ``u_out._8468_``
drc                 FAIL: 48 markers: M2.S.6 16 and M3.S.6 28
                    (corner-to-corner spacing, 20 nm), M4.S.2 4
routing             FAIL: 167 router rule markers, 116 of them corner
                    spacing on M2 to M5, 39 end-of-line keep-out, 9
                    end-of-line spacing, 1 M4 spacing, 1 M2 short
==================  ======================================================

Excerpt of the routing check::

    fail rules/Corner_Spacing/M3: 77 ... clknet_2_0__leaf_u_out.head_clk_163 and net387 at 209.079 80.670 um
    fail rules/Lef58SpacingEndOfLine/M4: 8 ... m_axis_res_tdata[209] and net372 at 259.999 82.044 um
    fail rules/Short/M2: 1 ... u_out._307_ and u_out._8468_ at 219.079 82.269 um

The short: ``u_out._8468_`` is a held net whose M2 wire runs across the M2 part of pin
A of the new ``u_out.eco_head_open_nand`` (a NAND3x2, whose input pins reach M2), and
that pin is on ``u_out._307_``. The router checks no rule between two fixed shapes, a
held wire and a cell pin, so it never saw it. The third try lets go of held nets whose
wires lie on a new cell's pins or obstructions, or nearer than M2's spacing (18 nm),
before the first round: ``u_out._8468_`` and two others. A margin of 40 nm, which
reaches the next track, took in 89.

The spacing markers: each pairs a held net (clock leaves, output port nets, old logic)
with a routed one, and they lie around the changed cells. The router checks corner
spacing and end-of-line rules against the held special wiring less than against
regular wires; the start database, routed with every net regular, has none. This is
not cured by the third try.

The ready input's paths at each corner, by ``scripts/ready_paths.tcl`` on the start
database and on the second try's final database (setup, worst path from the port):

==========  =======================  =======================
corner      start (6_final)          ECO (second try)
==========  =======================  =======================
SS          +27.7 ps, gate enable    +22.2 ps, ``head_q[136]`` D
TT          +138.2 ps, gate enable   +123.3 ps, ``head_q[136]`` D
FF          +194.2 ps, gate enable   +175.1 ps, ``head_q[236]`` D
==========  =======================  =======================

After the ECO, no path from ``m_axis_res_tready`` ends at a clock-gate enable at any
corner. Hold from the port is +77.4, +55.1 and +43.5 ps at SS, TT and FF (start
+76.8, +54.9, +43.1).

``make eco-routes`` passed on the second try: 585 of the start's nets have new wiring,
559 touched ones and 26 let-go ones, and no other net changed (not even a ``TAPER``
keyword). On the third try it passed too, with 588 and 29.

5. Third try
============

The third try let go of three held nets over new cells before the first round
(``u_out._8468_``, ``net6136`` and a clock leaf of a token gate), then 25 and 1 more in
two rounds, and ended with no router marker. Its stage timing read as the second
try's (worst +11.6 ps at SS, no slew or capacitance miss). ``make eco-routes`` passed
(588 start nets rewired, 29 of them let go). A sign-off run of only the layout checks
(``--only frozen,goals,lvs,drc,routing``, its own ``--out``) gave:

==================  ======================================================
check               result
==================  ======================================================
frozen              pass; 383 cells added, 976 nets re-routed
lvs                 pass: the short is gone
drc                 FAIL: 52 markers, M2.S.6 18, M3.S.6 30, M4.S.2 4
routing             FAIL: 198 router rule markers, 134 of them corner
                    spacing on M2 to M6, the rest end-of-line rules
goals               error: the figures of the checks left out by
                    ``--only`` were missing, as that option implies
==================  ======================================================

So letting go of the nets over the new cells cured the short, and the spacing markers
beside held wires stay, in the same places.

6. Not run, and open
====================

* The ECO configuration is not signed off, and ``signoff run --release`` was not run.
* The spacing markers beside held wires are open. A next step is a last router pass
  in the scratch session with every held net regular again, so that the router sees
  those rules, and the nets whose wires then change found by comparing the session's
  DEF before and after. One such pass was tried on the third try's scratch session
  with guides drawn from every net's own wire: it stopped at once on DRT-0218, as the
  let-go rounds did before pin access was run again, so it needs the same new pin
  access first. It has not been tried with that.
* ``make eco-checks`` ran on the second try only, beside its sign-off run, and
  failed on one check: the floorplan check found the nine macros PLACED, not LOCKED.
  The ECO script set every LOCKED cell PLACED after its legalization, the macros
  among them; from commit 3ef5eb6 it unlocks only the cells it locked (not yet run). The other own checks passed: SLVT share 3.32% of 118,270 cells, clock
  insertion 336.5 ps and skew 44.6 ps at SS, clock-gate coverage 98.33%, 6,384 slice
  registers in 472 slices with slice timing met (+12.9 ps setup at SS, +4.5 ps hold
  at FF), 16 of 16 scan chains shifting, control outputs known after reset, and
  ``make gate-enables``: 18 input ports reach 26 of 616 clock-gate enables at SS, TT
  and FF, none from ``m_axis_res_tready``.
* The ECO's hand-off views were not built in this run.
