# Minivet-SWA

Minivet-SWA is the shifted-window attention engine of a camera SoC's denoiser. It takes
Q, K and V tokens of one 8 by 8 window and one head on a 256-bit AXI4-Stream link, sorts
them by shifted-window region, computes the scores on an 8 by `NCOLS` array of INT8
multiply-accumulators, forms 8-bit probabilities with a base-2 softmax, multiplies them
by V on the same array and sends INT8 results on a second 256-bit link. Scales, shifts
and mode sit behind a 32-bit AXI4-Lite bus. The block is one flat ASAP7 hard macro at
1.0625 GHz with nine SRAM macros, built here from RTL towards a signed-off GDS.

![Routed block, flow run 14](runs/14_final.png)

*Final block of flow run 14, drawn by `make image IMAGE_STAGE=6_final`: token macros of
bank 0 on the west edge and bank 1 on the east, score and bias macros south; array blue,
softmax lanes yellow, probability lanes orange, stage purple, output green, window red,
clock cells black. Filler and decoupling cells are left out.*

## Status

**Release 1.0** is commit 5cc04b2, signed off in flow run 09: from a fresh clone with
an empty build folder, `make signoff` took the frozen RTL (commit 7407b61) to a routed
GDS, every own check and both view checks passed, and `signoff run --release` ended
**SIGNOFF PASS** with an empty pending list (29 checks; `runs/09_release.rst`).

**The delivered RTL** is release 1.0's with two changes. The output skid buffer's
clock-gate enables depend on registers only, so `m_axis_res_tready` reaches no gate
enable (specification, section 6). An `rst_n` pulse of any length on either
`clk_ctrl` phase resets the control domain, with `clk_ctrl_out` rising at E0, E0+1
and E0+3 and the bus outputs and `irq` low from the first `clk_ctrl` edge after E0;
an engine reset request is not taken while the control domain is in reset; and the
design's assertions are off in reset as well as in test mode (specification, sections
5.2, 5.3 and 6). Flow run 14 laid it out from RTL with an empty build folder
(`runs/14_release.rst`): its final database (flow inputs of commit efb4f06) passes `signoff run --release` with **SIGNOFF PASS** and an empty pending list (29 checks), the record run passes (28 checks), and every own check and both view checks pass. These are the block's current sign-off figures.

The result ready change was first made as an ECO on release 1.0's routed database
(runs 11 to 13, `runs/13_eco.rst`). No ECO result passed its sign-off configuration:
the last one failed on spacing markers of the kit's deck beside the wires that the ECO
held fixed. The ECO's patch, scripts, make rules and configuration stay in `eco/`,
outside the build and CI, and run at commit ec7d629.

The table below gives the targets of the statement of work against what has been
measured in flow run 14 (commit efb4f06, the delivered RTL). "Sign-off" is the record
run of `signoff run` on run 14's final database.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 9,600 cycles per window at 4 columns (6,400 at 6) | 8,256 cycles (5,504 scaled to 6 columns) | bench `+test=workload`, sign-off |
| results | bit-exact with the reference model | 14 of 14 bench items pass on the RTL (eleven runs); the bench passes on the final netlist | sign-off (bench, gatesim) |
| coverage | 90% of lines and branches | 100% of lines and branches | sign-off (coverage) |
| mutants | 85% of 30, 70% of 20 in control | bars met: 28 of 30 caught (93%), 18 of 20 in control (90%) | sign-off (mutants) |
| setup at SS | met | +13.1 ps (`u_out.g_pair[1].nibble_q[12]` to `product_q[39]`) | sign-off (slack) |
| hold at every corner | met | +3.5 ps at FF (`u_window.head_q[9]` to the write data of macro `u_tok_k0`), +12.1 ps at TT, +22.2 ps at SS | sign-off (slack) |
| insertion delay | 350 ps `clk_core`, 420 ps `clk_ctrl` | 336.5 ps `clk_core`, 295.3 ps `clk_ctrl` at SS (225.4 and 195.6 at FF) | `make own-checks-final` |
| skew | 80 ps over every sink | 54.8 ps at SS, 39.7 ps at FF | `make own-checks-final` |
| slew | 0.32 ns | no pin over at any corner | sign-off (electrical) |
| SLVT share | at most 25% of cells | 3.18% of 118,363 standard cells | `make own-checks-final` |
| clock gating | at least 90% of flops gated | 98.33% of 16,061 flops | `make own-checks-final` |
| scan | every flop on a chain, about 16 chains | 16 chains of 1,003 or 1,004 flops; all 16 shift clean for 1,068 cycles at 100 MHz on the final netlist | `make own-checks-final` |
| known outputs after reset | no control output unknown | none unknown over 400 cycles | `make own-checks-final` |
| bit-slice placement | every scripted register in its slice | 6,384 of 6,384 in 472 slices; slice timing met at SS (+16.0 ps) and FF (+3.7 ps hold) | `make own-checks-final` |
| clock-gate enables | none behind `m_axis_res_tready` | none at SS, TT or FF; `s_axis_tok_tvalid` reaches `u_window`'s with +81.9 ps at SS | `make gate-enables` |
| outline | die at most 52,667 um2 | 281.07 x 187.38 um (52,667 um2), core 274.59 x 183.06 um | sign-off (goals) |
| cell area | -- | 16,417 um2 of standard cells (118,363 placed cells without filler and decoupling cells), 12,497 um2 of macros | sign-off |
| routing | M1 to M7 signals, M8 and M9 power | 0 opens of 119,447 signal nets, 0 shorts, 0 rule markers, nothing above M7; 827,910 um of wire | sign-off (routing) |
| power | -- | 94.08 mW at TT on the bench's workload run | sign-off (power) |
| static IR drop | 3% per rail | 2.24% (15.7 mV) on VSS, 1.84% (12.9 mV) on VDD, from the M9 pins | sign-off (ir) |
| DRC | clean | passes on the 111 of 551 windows that the sign-off command checks (258 rules of the kit's deck) | sign-off (drc) |
| LVS, antennas | clean | LVS passes (metal traced to every pin); the kit has no antenna rules | sign-off (lvs, antenna) |
| hand-off views | LEF read back; models and constraints agree with the block | pass: LEF read back; models equal the derated block at 9 figures a corner (outputs up to 7.21 ps late at SS, 6.04 at FF); constraint views within 0.0005 ps | `make views` |

What is closed:

* the specification, the interface document and the design review table, with every
  finding of both reviews settled in the specification and covered by a test or run
  (DR-13, the clock insertion, closed by run 08);
* the bit-exact reference model with its unit tests and the schedule model;
* the RTL of every unit at full size and the nine macros behind wrappers, with the
  result ready change and the reset mends, and coverage of 100% of lines and branches,
  part of CI;
* the self-checking testbench of eleven runs, passing on the RTL and the final
  netlist, with the mutant bars met; its `short_resets` run (pulses of 1, 2, 3 and 12
  edges on both phases, with write, read, SLVERR and engine reset accesses in
  progress) fails on the RTL before the reset mend, and `make scan-exit` (its
  `scan_exit` run with scan data loaded into the registers at shift exit) fails on the
  RTL before the assertion mend;
* the flow from synthesis to GDS: scan-mapped synthesis, the fixed outline and the
  designed floorplan and supply mesh (checked alone against the kit's deck by
  `make grid-drc`), the bit-slice placement, scan stitching, the clock tree with split
  clock gates and a wide-wire trunk, global and detailed routing with fillers, the
  closure ECO on the routed database, extraction and GDS;
* the own checks of what sign-off does not measure, each seen to fail on a bad input
  (`tests/ownchecks/README.rst`), all passing on run 14;
* the hand-off views with their checks, and the integration notes;
* release 1.0 (commit 5cc04b2, flow run 09, `signoff run --release` passing with
  nothing pending);
* the delivered RTL, signed off in flow run 14: `signoff run --release` passes on its final database with nothing pending (29 checks), beside the record run, the own checks and the view checks;
* repeatable synthesis, checked by `make synth-repeat` in CI, and a flow that repeats
  from RTL to GDS (run 10);
* the own check that lists every path from an input port to a clock-gate enable, and
  fails on release 1.0's database and passes on run 14's;
* CI within its aim of 20 minutes (about 8 minutes measured at commit 605f315).

What is open:

* DRC: the sign-off command ran the kit's deck on 111 of the die's 551 windows of run 14's GDS; the other 440 windows were not checked.
* Five mutants of the sign-off command's draw survive on the delivered RTL. Four
  change nothing at any port: a reset stuck off on `u_array.product_first_q`, the test
  enable inverted at one softmax lane's rescale gate, and `u_out.abort_pending_q` set
  instead of cleared by the link reset (traced port by port on every bench run). The
  fifth (`u_seq` loading Q rows every third cycle instead of every cycle) delays only
  the results of a job that starts alone, by 25 cycles in `+test=single`; the bench
  checks no latency of a lone job, and the documents give none.
* The bench's own `scan_exit` run drives only the ports and passes on the RTL before
  the assertion mend too, because the RTL has no scan chains; only `make scan-exit`,
  which loads scan data into a chosen set of registers (reset, phase, stage strobes,
  lane scores and maxima), fails there. Registers outside that set are not loaded.
* The closure ECO's fix for a register on a branch net of the clock tree mends what
  the tree builder did; the clock tree stage itself still leaves such a register.
* The sign-off command's `rtl` check failed once in run 10's record run on a database
  on which it had passed, with the registers paired differently (`runs/10_start.rst`,
  section 5). It passed in run 14. The cause was not found.
* Thin margins: hold at FF and the stage timing of the head registers behind
  `m_axis_res_tready` (the ready input now acts in their data path).
* The timing models' port wire term is an Elmore bound that grows pessimistic with
  the outside load; the constraint views hold for one layout and corner each, and
  their check compares only 9 ports in mode `shift` (integration notes, section 10).
* Slew after routing: the closure ECO repairs it; a fanout bound at placement would
  keep the high-fanout placement buffers of `u_out` from forming.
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
of its one timing-driven iteration. `.ci/run` at commit 605f315 passed in about 8 minutes
from a fresh clone with an empty HOME on a 15-core machine (12.8 minutes at commit ebe98fa
on the earlier machine), within the statement of work's aim of 20 minutes; a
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
databases through global placement, in two clones.

With an empty build folder, the flow to GDS took 2 hours on eight threads in flow run
14: 2 minutes of synthesis, 9 of placement, 7 for the clock tree, 34 for global routing
and its repair, 32 of detailed routing, 32 for the closure ECO (which routes every
signal net again) and 3 for the final stage and GDS; a second build of run 14 from an
empty folder on a new machine of the same kind gave the same stage figures in 1 hour 44
minutes (3 hours 39 minutes in run 10). The sign-off command took 41 (the record run; 46 for the release run on six cores beside it) minutes on seven
cores, with the own checks and the views beside it.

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
