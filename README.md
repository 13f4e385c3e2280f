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

**Release 1.0** is commit 5cc04b2, signed off in flow run 09. From a fresh clone of that
commit with an empty build folder, `make signoff` took the frozen RTL to a routed GDS
and passed every own check and both checks of the hand-off views; its sign-off step
stopped at once, because `--record` and `--release` cannot go together, and
`signoff run --release` then ran alone on the same final database with an empty
pending list. Its verdict is **SIGNOFF PASS**: 29 checks pass, among them the record
(every main figure within 2% of run 08's), and five have nothing to judge (frozen,
antenna, rebuilt, levels, faults). The RTL is frozen as of commit 7407b61, with the
final outline in the specification, section 8. Commits after the release change the
flow's synthesis, the checks and the documents only (see "Building and testing").

The table below gives the targets of the statement of work against what has been
measured. "Release sign-off" is that `signoff run --release` of flow run 09; the run
record is `runs/09_release.rst`, and `runs/signoff.csv` holds the record of run 08 that
it was held to.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 9,600 cycles per window at 4 columns (6,400 at 6) | 8,256 cycles (5,504 scaled to 6 columns) | bench `+test=workload`, release sign-off |
| results | bit-exact with the reference model | 12 of 12 bench items pass on the RTL; the bench passes on the final netlist | release sign-off (bench, gatesim) |
| coverage | 90% of lines and branches | 100% of lines and branches | release sign-off (coverage) |
| mutants | 85% of 30, 70% of 20 in control | bars met: 27 of 30 caught (90%), 18 of 20 in control (90%) | release sign-off (mutants) |
| setup at SS | met | +10.0 ps at SS, from `m_axis_res_tready` to a clock-gate enable in `u_out`; every mode and corner met | release sign-off (slack) |
| hold at every corner | met | +3.1 ps at FF, on a scan path in a softmax lane; every mode and corner met | release sign-off (slack) |
| insertion delay | 350 ps `clk_core`, 420 ps `clk_ctrl` | 340.8 ps `clk_core`, 296.2 ps `clk_ctrl` at SS (227.0 and 197.3 at FF) | `make own-checks-final`, flow run 09 |
| skew | 80 ps over every sink | 73.4 ps at SS, 48.9 ps at FF | `make own-checks-final`, flow run 09 |
| slew | 0.32 ns | no pin over at any corner | release sign-off (electrical) |
| SLVT share | at most 25% of cells | 3.10% of 117,815 standard cells | `make own-checks-final`, flow run 09 |
| clock gating | at least 90% of flops gated | 98.33% of 16,061 flops | `make own-checks-final`, flow run 09 |
| scan | every flop on a chain, about 16 chains | 16 chains of 1,003 or 1,004 flops; all 16 shift clean for 1,068 cycles at 100 MHz on the final netlist | `make own-checks-final`, flow run 09 |
| known outputs after reset | no control output unknown | none unknown over 400 cycles | `make own-checks-final`, flow run 09 |
| bit-slice placement | every scripted register in its slice | 6,384 of 6,384 in 472 slices; slice timing met at SS (+15.6 ps) and FF (+3.1 ps hold) | `make own-checks-final` and `make slice-acceptance`, flow run 09 |
| outline | die at most 52,667 um2 | 281.07 x 187.38 um (52,667 um2), core 274.59 x 183.06 um | release sign-off (goals) |
| cell area | -- | 16,319 um2 of standard cells (117,815 placed cells) and 12,497 um2 of macros, 57.6% of the core | release sign-off |
| routing | M1 to M7 signals, M8 and M9 power | no router violation, open or short; 822 mm of wire on M2 to M7, 1.10 million vias | release sign-off (routing) |
| power | -- | 93.7 mW at 1.0625 GHz on the workload, 58.0 mW of it in the macros (by estimate) | release sign-off (power) |
| static IR drop | 3% per rail | 1.80% on VDD, 2.35% on VSS | release sign-off (ir) |
| DRC | clean | passes (258 rules of the kit's deck); `make grid-drc` 0 markers on the grid alone | release sign-off (drc) |
| LVS, antennas | clean | LVS passes (metal traced to every pin); the kit has no antenna rules | release sign-off (lvs, antenna) |
| hand-off views | LEF read back; models agree with the block | LEF read back; both models agree with the block within 8 ps (setup and hold exactly; at `m_axis_res_tvalid` the SS model is 7.6 ps late) | `make views`, flow run 09 |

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
* repeatable synthesis, checked by `make synth-repeat` in CI (after the release);
* CI within its aim of 20 minutes (12.8 minutes measured at commit ebe98fa).

What is open:

* Setup at SS passes by 10.0 ps in run 09 and passed by 0.1 ps in run 08, on the same
  kind of path: the input `m_axis_res_tready` through logic to the enable of a clock
  gate in `u_out`. The margin is the placement's draw. An input that reaches a
  clock-gate enable through logic is a structure question (where the port is
  registered, or the enable's cone); the RTL is frozen, so it is listed and not
  changed.
* Thin margins in run 09: hold at FF passes by 3.1 ps, `clk_core` skew at SS is 73.4 ps
  of 80, insertion 340.8 ps of 350, and the SS model is 7.6 ps late at
  `m_axis_res_tvalid` against its check's 8 ps tolerance.
* The release run's synthesis did not repeat run 08's (another netlist of the same
  cells), so runs 08 and 09 differ from placement on. Synthesis repeats since commit
  32db337, after the release; the flow at that commit has run only through global
  placement.
* The timing models carry no derates (up to 23 ps at the inputs at SS in run 09),
  and their port wire term is an Elmore bound that grows pessimistic with the outside
  load (integration notes, section 10).
* The ECO stage's detailed routing is not incremental: with only the touched nets'
  wires removed, the router reached 1.1 million markers early in its first iteration
  (run 07), so every signal net is routed again within its guides (placement and global
  routing stay incremental). It took 82 minutes in run 09.
* Slew after routing: the ECO repairs it (32 pins over the limit in run 09, up to
  341 ps, in the softmax lanes; BUFx10 placement buffers with up to 106 loads in `u_out`
  in runs 06 to 08). A fanout bound at placement would keep the latter from forming.
* `make signoff SIGNOFF_FLAGS="--record --release"` stops its sign-off step, since the
  two flags cannot go together; the release run is `signoff run --release` on its own.
* Duplicated session set-up between the flow's stage scripts.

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
the flow through global placement followed by the floorplan and slice checks and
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
| `make test` | model tests and the function checks only |
| `make cases` | regenerates the bench's cases in `tests/cases/` from the model |
| `make synth`, `floorplan`, `slices`, `global`, `place`, `cts`, `groute`, `route`, `eco`, `final` | flow stages, each redone only when the content of its inputs changes; `final` writes `6_final.odb`, its netlist, SPEF and GDS |
| `make signoff` | the whole flow to GDS, then `signoff run` in every mode and corner beside the own checks on the final products and the hand-off views, each with its log in `build/` (`SIGNOFF_FLAGS=--record` keeps the figures in `runs/signoff.csv`) |
| `make views` | the hand-off views of the final database (listed below) with their own check |
| `make synth-repeat` | synthesis a second time into a folder of its own, compared byte for byte with the first |
| `make grid-drc` | the supply grid of the floorplan stage against the kit's DRC deck |
| `make record` | the same sign-off run with `--record`, which rewrites `runs/signoff.csv` |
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

From a clean checkout, the flow to GDS took 3 hours 48 minutes on eight cores in flow
run 09: 1 minute of synthesis, 15 of placement, 10 for the clock tree, 40 for global
routing and its repair, 75 of detailed routing, 82 for the ECO stage (which routes
every signal net again) and 5 for the final stage and GDS. The sign-off command then
took an hour on seven cores, with the own checks and the views beside it.

## Hand-off views

`make views` builds the views below from the final database into `build/minivet_swa/views/`
and checks the timing models against the block's own timing at each corner
(`make views-check`); `make signoff` runs it. The models are written one corner a
session, from constraints without driving cells, and their output tables get the port
wire's resistance times the outside load from the SPEF, which the writer leaves out
(integration notes, section 10).

| view | file | corner | mode | built by |
|---|---|---|---|---|
| layout | `minivet_swa.gds` | -- | -- | `make final`, copied by `make views` |
| LEF abstract | `minivet_swa.lef` | -- | -- | `make views` (`write_abstract_lef`, read back with the kit's technology LEF) |
| timing | `minivet_swa_ss.lib` | SS 0.63 V 100 C | func | `make views` (`write_timing_model`, checked by `make views-check`) |
| timing | `minivet_swa_ff.lib` | FF 0.77 V 0 C | func | `make views` (as above) |
| netlist | `minivet_swa.v`, `minivet_swa.pwr.v` | -- | -- | `make final` (`write_verilog`, `-include_pwr_gnd`), copied |
| parasitics | `minivet_swa.spef` | SS and FF (one rule set) | -- | `make final` (`extract_parasitics`), copied |
| constraints | `minivet_swa.func.sdc`, `minivet_swa.shift.sdc` | SS, FF | func, shift | copies of `constraints/` |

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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of flow runs and a record of each run that decided something |
