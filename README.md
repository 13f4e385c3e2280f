# Minivet-SWA

Minivet-SWA is the shifted-window attention engine of a camera SoC's denoiser. It takes
Q, K and V tokens of one 8 by 8 window and one head on a 256-bit AXI4-Stream link, sorts
them by shifted-window region, computes the scores on an 8 by `NCOLS` array of INT8
multiply-accumulators, forms 8-bit probabilities with a base-2 softmax, multiplies them
by V on the same array and sends INT8 results on a second 256-bit link. Scales, shifts
and mode sit behind a 32-bit AXI4-Lite bus. The block is one flat ASAP7 hard macro at
1.0625 GHz with nine SRAM macros, built here from RTL towards a signed-off GDS.

![Routed block, flow run 09](runs/09_final.png)

*Final block of flow run 09, the release run, drawn by `make image IMAGE_STAGE=6_final`: token macros of
bank 0 on the west edge and bank 1 on the east, score and bias macros south; array blue,
softmax lanes yellow, probability lanes orange, stage purple, output green, window red,
clock cells black. Filler and decoupling cells are left out.*

## Status

**Release 1.0** is commit 5cc04b2, signed off in flow run 09: from a fresh clone with
an empty build folder, `make signoff` took the frozen RTL to a routed GDS, every own
check and both view checks passed, and `signoff run --release` ended **SIGNOFF PASS**
with an empty pending list (29 checks; `runs/09_release.rst`). The RTL is frozen as of
commit 7407b61, with the final outline in the specification, section 8. `make` still
rebuilds release 1.0's database: the flow scripts, constraints and RTL are unchanged
since, except synthesis, which now repeats exactly.

**Release 1.1** is the result ready ECO (`eco/`), and it is not signed off. In release
1.0 the input `m_axis_res_tready` reached the enables of the output skid buffer's clock
gates, the worst setup path at SS in runs 08 and 09. The ECO takes it out of every gate
enable by a patch to a copy of the RTL and a scripted change of the final database
(specification, section 6). Flow run 10 rebuilt the start database from a fresh clone
(commit da3cf82, `runs/10_start.rst`): SIGNOFF PASS, 28 checks, with figures equal to
the last digit to those of a clean-checkout run on another machine of this kind, so
the flow repeats from RTL to GDS. `runs/signoff.csv` holds run 10's record. Runs 11 and
12, the first ECOs on it, let the router rewire hundreds of untouched nets and left a
clock net open (`runs/11_eco.rst`, `runs/12_eco.rst`).

Run 13 (`runs/13_eco.rst`) rebuilt the start database on a new machine with an empty
build folder (the same netlist and start timing as run 10) and ran the ECO with its
routing in a scratch session read from DEF, in which every untouched net is held as
fixed special wiring; only the routed nets' wires go back into the ECO's database. The
ECO stage took about 37 minutes, 27 of them in routing, and no net outside the
touched ones and those that the stage let go has new wiring. Its second try (commit
a10eeb1) met setup in the ECO configuration's sign-off (no clock-gate enable behind
`m_axis_res_tready`, the head registers +22.2 ps at SS) and passed 26 checks, but
failed three: LVS found a short where a held M2 wire crossed a new cell's M2 pin, the
kit's deck found 48 spacing markers (M2 and M3 corner-to-corner, M4), and the routing
check 167 rule markers, all beside held wires around the changed cells. The third try (commit 9ad3f77) lets go of held nets over the new
cells before routing: LVS then passes, and the spacing markers stay (52 of the deck,
198 of the routing check). The ECO configuration is not signed off.

The table below gives the targets of the statement of work against what has been
measured in flow run 10 (commit da3cf82), the start database of the ECO. "Sign-off" is
`signoff run` on run 10's final database.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 9,600 cycles per window at 4 columns (6,400 at 6) | 8,256 cycles (5,504 scaled to 6 columns) | bench `+test=workload`, sign-off |
| results | bit-exact with the reference model | 12 of 12 bench items pass on the RTL; the bench passes on the final netlist | sign-off (bench, gatesim) |
| coverage | 90% of lines and branches | 100% of lines and branches | sign-off (coverage) |
| mutants | 85% of 30, 70% of 20 in control | bars met: 27 of 30 caught (90%), 18 of 20 in control (90%) | sign-off (mutants) |
| setup at SS | met | +11.6 ps at SS, `u_out.g_pair[1].nibble_q[33]` to `product_q[39]`; every mode and corner met; `m_axis_res_tready` to a clock-gate enable +27.7 ps | sign-off (slack), `make gate-enables` |
| hold at every corner | met | +3.5 ps at FF, on a scan path in a softmax lane; every mode and corner met | sign-off (slack) |
| insertion delay | 350 ps `clk_core`, 420 ps `clk_ctrl` | 336.5 ps `clk_core`, 297.3 ps `clk_ctrl` at SS (226.3 and 198.9 at FF) | `make own-checks-final` |
| skew | 80 ps over every sink | 44.9 ps at SS, 30.9 ps at FF | `make own-checks-final` |
| slew | 0.32 ns | no pin over at any corner | sign-off (electrical) |
| SLVT share | at most 25% of cells | 3.08% of 117,892 standard cells | `make own-checks-final` |
| clock gating | at least 90% of flops gated | 98.33% of 16,061 flops | `make own-checks-final` |
| scan | every flop on a chain, about 16 chains | 16 chains of 1,003 or 1,004 flops; all 16 shift clean for 1,068 cycles at 100 MHz on the final netlist | `make own-checks-final` |
| known outputs after reset | no control output unknown | none unknown over 400 cycles | `make own-checks-final` |
| bit-slice placement | every scripted register in its slice | 6,384 of 6,384 in 472 slices; slice timing met at SS (+12.5 ps) and FF (+3.5 ps hold) | `make own-checks-final` |
| outline | die at most 52,667 um2 | 281.07 x 187.38 um (52,667 um2), core 274.59 x 183.06 um | sign-off (goals) |
| cell area | -- | 16,333 um2 of standard cells (117,892 placed cells) and 12,497 um2 of macros, 57.6% of the core | sign-off |
| routing | M1 to M7 signals, M8 and M9 power | no router violation, open or short; 822 mm of wire on M2 to M7, 1.10 million vias | sign-off (routing) |
| power | -- | 94.0 mW at 1.0625 GHz on the workload, 58.0 mW of it in the macros (by estimate) | sign-off (power) |
| static IR drop | 3% per rail | 1.89% on VDD, 2.32% on VSS | sign-off (ir) |
| DRC | clean | passes (258 rules of the kit's deck); `make grid-drc` 0 markers on the grid alone | sign-off (drc) |
| LVS, antennas | clean | LVS passes (metal traced to every pin); the kit has no antenna rules | sign-off (lvs, antenna) |
| hand-off views | LEF read back; models and constraints agree with the block | on run 09's products with this commit's view scripts: LEF read back; derated models agree with the derated block (setup and hold exactly, outputs up to 7.4 ps late); constraint views agree in a plain OpenSTA session within 0.0005 ps at every port | `make views` |

What is closed:

* the specification, the interface document and the design review table, with every
  finding of both reviews settled in the specification and covered by a test or run
  (DR-13, the clock insertion, closed by run 08);
* the bit-exact reference model with its unit tests and the schedule model;
* the RTL of every unit at full size and the nine macros behind wrappers, frozen, with
  coverage of 100% of lines and branches, part of CI;
* the self-checking testbench of nine runs, passing on the RTL and the final netlist,
  with the mutant bars met;
* the flow from synthesis to GDS: scan-mapped synthesis, the designed floorplan and
  supply mesh (checked alone against the kit's deck by `make grid-drc`), the bit-slice
  placement, scan stitching, the clock tree with split clock gates and a wide-wire
  trunk, global and detailed routing with fillers, an ECO on the routed database,
  extraction and GDS;
* the own checks of what sign-off does not measure, each seen to fail on a bad input
  (`tests/ownchecks/README.rst`), all passing on run 09;
* the bit-slice acceptance on the final database (`runs/09_release.rst`, section 5);
* the hand-off views with their checks, and the integration notes;
* release 1.0 (commit 5cc04b2, flow run 09, `signoff run --release` passing with
  nothing pending);
* repeatable synthesis, checked by `make synth-repeat` in CI, and a flow that repeats
  from RTL to GDS (run 10);
* the hand-off constraint views with the port budgets as numbers, read by a plain
  OpenSTA session with the block's own slack at every port, and timing models with the
  block's derates (checked on run 09's products);
* the own check that lists every path from an input port to a clock-gate enable, and
  fails on release 1.0's database and on run 10's;
* the ECO's RTL patch, with the bench, coverage and mutants passing on it, and its
  equivalence with the ECO's final netlist;
* CI within its aim of 20 minutes (12.8 minutes measured at commit ebe98fa).

What is open:

* Release 1.1. No ECO result has passed the ECO configuration's sign-off: run 13's
  second try failed LVS (one short) and DRC (48 spacing markers of the kit's deck
  around the changed cells), and `signoff run --release` on it from a clean checkout
  has not been run (`runs/13_eco.rst`).
* The ECO's routing holds the untouched nets as special wiring. The router checks no
  rule between two fixed shapes, so a held wire over a new cell's pin was found only
  by LVS (the third try lets go of such nets first), and it keeps corner-spacing and
  end-of-line rules against special wiring less than against regular wires: both
  tries left 48 to 52 markers of the kit's deck and about 170 to 200 of the routing
  check beside held wires around the changed cells.
* The ECO script left the nine macros PLACED instead of LOCKED in runs 11 to 13 (the
  floorplan check on the ECO's products); fixed at commit 3ef5eb6, not yet run.
* The ECO's routing lets go of held nets that the router's markers name after a
  round (27 in the second try, 29 in the third, each listed and checked by
  `make eco-routes`), so the statement of work's "routes again only the nets that the
  change touched" is met only with those; the ECO configuration's goal allows 5% of
  the touched nets.
* In release 1.0, setup at SS on `m_axis_res_tready` to a clock-gate enable is the
  placement's draw (+10.0 ps in run 09, +27.7 ps in run 10); release 1.1 removes it.
* The sign-off command's `rtl` check passed in run 10's sign-off and failed in the
  record run on the same database and RTL, with the registers paired differently
  (`runs/10_start.rst`, section 5). The cause was not found.
* Thin margins: hold at FF passes by 3.5 ps in run 10, and insertion is 336.5 ps of
  350.
* The ECO stage's own timing reads hold with both corners loaded, with the control
  clock's known pessimism (-26.9 ps against sign-off's +3.5 ps on run 10's database);
  only sign-off's figures are used in the targets table.
* The timing models' port wire term is an Elmore bound that grows pessimistic with
  the outside load; the constraint views hold for one layout and corner each, and
  their check compares only 9 ports in mode `shift` (integration notes, section 10).
* Slew after routing: the closure ECO repairs it; a fanout bound at placement would
  keep the high-fanout placement buffers of `u_out` from forming.
* Duplicated session set-up between the flow's stage scripts.
* The lock check has nothing to compare in a scratch clone that has no locked files
  beside it (run 10).

The planned size of about 50,000 cells is not met by this architecture in ASAP7: the
block holds about 120,000 placed cells at the smallest accepted column count
(specification, section 9).

## Building and testing

The tools are Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off tool. `build/` holds every product; it may be a link to a cache
folder.

The test command is

    make ci

which runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants`,
the bench's scan exit run with scan data in the registers (`make scan-exit`), the flow
through global placement followed by the floorplan and slice checks and
`signoff run --early` on the placed database, and a second synthesis run that must
repeat the first byte for byte.

`make ci` runs the function checks beside the flow. Of the machine's cores (`CI_CORES`,
which `.ci/run` sets to all of them), the flow keeps its usual eight threads, as
`make global` does, the second synthesis run takes one, and the function checks take
the others. When global placement ends, the floorplan and slice checks take one of the
flow's threads and `signoff run --early` the other seven. CI uses no flow setting of its own. Global
placement sets the time of CI: about 11 minutes, nearly all of it in the design repair
of its one timing-driven iteration. `.ci/run` at commit ebe98fa passed in 769 s
(12.8 minutes) on the CI machine, within the statement of work's aim of 20 minutes; a
dry run with four cores in all had taken 20.4 minutes, against about 28 with the steps
in series. A CI-only placement without timing was tried and not adopted, since its
netlist keeps unbuffered high-fanout nets and the floorplan check's scan-enable trace
did not finish on it.

Other targets:

| target | what it does |
|---|---|
| `make test` | model tests, the function checks and the scan exit check only |
| `make cases` | regenerates the bench's cases in `tests/cases/` from the model |
| `make synth`, `floorplan`, `slices`, `global`, `place`, `cts`, `groute`, `route`, `eco`, `final` | flow stages, each redone only when the content of its inputs changes; `eco` is the closure ECO of the flow, and `final` writes `6_final.odb`, its netlist, SPEF and GDS |
| `make signoff` | the whole flow to GDS, then `signoff run` on `signoff/minivet_swa.toml` beside `make final-checks` and `make views`, each with its log in `build/` (`SIGNOFF_FLAGS=--record` keeps the figures in `runs/signoff.csv`) |
| `make record`, `make release` | a sign-off run with `--record`, which rewrites the block's rows of `runs/signoff.csv`, or with `--release` (the two flags cannot go together) |
| `make views` | the hand-off views of the final database (listed below) with their own check |
| `make synth-repeat` | synthesis a second time into a folder of its own, compared byte for byte with the first |
| `make grid-drc` | the supply grid of the floorplan stage against the kit's DRC deck |
| `make final-checks` | `make own-checks-final`, then `make gate-enables` |
| `make gate-enables` | every path from an input port to a clock-gate enable at SS, TT and FF; fails on one from `m_axis_res_tready` |
| `make scan-exit` | the bench's `scan_exit` run with a bound model that loads scan data into the registers at shift exit, at four seeds |
| `make own-checks-final` | utilization, SLVT share, insertion and skew, clock-gate coverage, slices and their timing, scan shift and four-state simulation on the final products |
| `make checks CHECK_STAGE=3_place` | floorplan, scan and slice checks on a database |
| `make clock-check CLOCK_STAGE=4_cts` | insertion and skew over every sink at SS and FF |
| `make image IMAGE_STAGE=6_final` | layout picture |

The flow runs with eight threads (`NUM_THREADS`). Up to commit 5cc04b2, synthesis gave
a netlist of its own in every run, with the same number of each cell but other names
and another order, so that no two runs placed alike; flow runs 08 and 09 started from
two such netlists. Synthesis now sorts the design by name before it numbers the mapped
netlist, and `make synth-repeat` (part of `make ci`) checks that a second run gives the
same netlist byte for byte. From one netlist, two runs at three threads gave identical
databases through global placement, in two clones. The flow after synthesis at this
commit has run only through global placement.

From a clean checkout, the flow to GDS took 3 hours 39 minutes on eight cores in flow
run 10: 2 minutes of synthesis, 17 of placement, 9 for the clock tree, 40 for global
routing and its repair, 74 of detailed routing, 73 for the closure ECO (which routes
every signal net again) and 4 for the final stage and GDS. The sign-off command then
took an hour on seven cores, with the own checks and the views beside it. The result
ready ECO stage took 57 minutes on eight threads in run 11, 34 of them in detailed
routing, and 37 minutes in run 13, 27 of them in the scratch session's routing.

## Hand-off views

`make views` builds the views below from the final database into `build/minivet_swa/views/`.
It checks the
timing models against the block's derated timing at each corner and reads each
constraint view in a plain OpenSTA session, which must give the block's own slack at
every port (`make views-check`). The models are written one corner a session, from
constraints without driving cells; the generator adds the block's derates, which the
writer leaves out, and the port wire's resistance times the outside load (integration
notes, section 10).

| view | file | corner | mode | built by |
|---|---|---|---|---|
| layout | `minivet_swa.gds` | -- | -- | `make final`, copied by `make views` |
| LEF abstract | `minivet_swa.lef` | -- | -- | `make views` (`write_abstract_lef`, read back with the kit's technology LEF) |
| timing | `minivet_swa_ss.lib` | SS 0.63 V 100 C | func | `make views` (`write_timing_model` with derates, checked by `make views-check`) |
| timing | `minivet_swa_ff.lib` | FF 0.77 V 0 C | func | `make views` (as above) |
| netlist | `minivet_swa.v`, `minivet_swa.pwr.v` | -- | -- | `make final` (`write_verilog`, `-include_pwr_gnd`), copied |
| parasitics | `minivet_swa.spef` | SS and FF (one rule set) | -- | `make final` (`extract_parasitics`), copied |
| constraints | `minivet_swa_ss.func.sdc`, `minivet_swa_ff.func.sdc`, `minivet_swa_ss.shift.sdc`, `minivet_swa_ff.shift.sdc` | SS, FF | func, shift | `make views` (`flow/lib/handoff_sdc.tcl`, port budgets as numbers for the layout) |

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural model of the 64 by 256 macro, which the kit ships without one |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, schedule model, case generator and their tests |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Tcl flow library and the block's setup, floorplan and slice files |
| `scripts/` | own checks of what sign-off does not measure |
| `signoff/` | sign-off configuration of the block, its block part, locked limits and the pending list |
| `eco/` | the result ready change as an ECO on release 1.0's database (runs 11 to 13): RTL patch, stage scripts, make rules and sign-off configuration, outside the build; they run at commit ec7d629 |
| `runs/` | table of flow runs and a record of each run that decided something |
