# Minivet-SWA

Minivet-SWA is the shifted-window attention engine of a camera SoC's denoiser. It takes
Q, K and V tokens of one 8 by 8 window and one head on a 256-bit AXI4-Stream link, sorts
them by shifted-window region, computes the scores on an 8 by `NCOLS` array of INT8
multiply-accumulators, forms 8-bit probabilities with a base-2 softmax, multiplies them
by V on the same array and sends INT8 results on a second 256-bit link. Scales, shifts
and mode sit behind a 32-bit AXI4-Lite bus. The block is one flat ASAP7 hard macro at
1.0625 GHz with nine SRAM macros, built here from RTL towards a signed-off GDS.

![Routed block, flow run 06](runs/06_routed.png)

*Routed block of flow run 06 (commit 95bb514), drawn by `make image IMAGE_STAGE=6_final`:
token macros of bank 0 on the west edge and bank 1 on the east, score and bias macros
south; array blue, softmax lanes yellow, probability lanes orange, stage purple, output
green, window red, clock cells black. Filler and decoupling cells are left out.*

## Status

The block is **not signed off**. It has been taken from RTL to a routed GDS (flow run 06)
and through the full `signoff` run in both modes at every corner, whose verdict is
FAIL: 25 checks pass, drc is open on its pending row, and slack and electrical fail by
a few ps and a little slew after the ECO round; they were added to `signoff/pending`
only after the run had started. The RTL is frozen as of commit 7407b61, with the final outline in the
specification, section 8.

The table below gives the targets of the statement of work against what has been
measured, with the run each figure comes from. "Sign-off of run 06" is the full
`signoff run signoff/minivet_swa.toml --record` on the final database of flow run 06 at
commit 95bb514, whose main figures stand in `runs/signoff.csv`; the run record is
`runs/06_routed.rst`.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 9,600 cycles per window at 4 columns (6,400 at 6) | 8,256 cycles (5,504 scaled to 6 columns) | bench `+test=workload`, sign-off of run 06 |
| results | bit-exact with the reference model | 12 of 12 bench items pass on the RTL; the bench passes on the final netlist | sign-off of run 06 (bench, gatesim) |
| coverage | 90% of lines and branches | 100% of 805 lines and 407 branches | sign-off of run 06 (coverage) |
| mutants | 85% of 30, 70% of 20 in control | 90% and 90% | sign-off of run 06 (mutants) |
| setup at SS | met | -2.3 ps in `func` (one clock-gate enable); TT and FF met, `shift` met | sign-off of run 06 (slack) |
| hold at every corner | met | -1.9 ps at FF in `func` (2 endpoints), -5.0 ps at FF in `shift` (7 endpoints); SS and TT met | sign-off of run 06 (slack) |
| insertion delay | 350 ps `clk_core`, 420 ps `clk_ctrl` | 371.3 ps `clk_core`, 314.2 ps `clk_ctrl` at SS (249.6 and 210.7 at FF) | `make own-checks-final`, flow run 06 |
| skew | 80 ps over every sink | 73.3 ps at SS, 52.8 ps at FF | `make own-checks-final`, flow run 06 |
| SLVT share | at most 25% of cells | 2.53% of 121,321 standard cells | `make own-checks-final`, flow run 06 |
| clock gating | at least 90% of flops gated | 98.33% of 16,061 flops | `make own-checks-final` |
| scan | every flop on a chain, about 16 chains | 16 chains of 1,003 or 1,004 flops; all 16 shift clean for 1,068 cycles at 100 MHz on the final netlist | `make own-checks-final`, flow run 06 |
| known outputs after reset | no control output unknown | none unknown over 400 cycles | `make own-checks-final` |
| starting utilization | 54%, 3:2 outline | 53.9%, core 274.59 x 183.06 um, die 281.07 x 187.38 um | flow run 04 synthesis, frozen RTL |
| final utilization | -- | 57.9% (cells and macros over the core, fill left out) | sign-off of run 06 (placement) |
| placed cells | about 50,000 (plan); 100,000 in the sign-off limits, synthesis up to 1.5 times that | 121,321 placed, 103,112 after synthesis (size check passes) | sign-off of run 06; see specification, section 9 |
| routing | M1 to M7 signals, M8 and M9 power | no router violation, open or short; 820 mm of wire on M2 to M7, nothing above M7 | sign-off of run 06 (routing) |
| power | -- | 91.9 mW at 1.0625 GHz, 58.0 mW of it in the macros | sign-off of run 06 (power), workload run |
| static IR drop | 3% per rail | 2.24% (15.7 mV) | sign-off of run 06 (ir) |
| DRC | clean | 115 markers of M6.W.2 at the supply via stacks (open) | sign-off of run 06 (drc) |
| LVS, antennas | clean | LVS passes (metal traced to every pin); the kit has no antenna rules | sign-off of run 06 (lvs, antenna) |

What is closed:

* the specification, the interface document and the design review table, with every
  finding of both reviews settled in the specification and covered by a test or run;
* the bit-exact reference model with its unit tests and the schedule model;
* the RTL of every unit at full size and the nine macros behind wrappers, frozen, with
  coverage of 100% of lines and branches, now part of CI;
* the self-checking testbench of nine runs, passing on the RTL and the final netlist,
  with the mutant bars met;
* the flow from synthesis to GDS: scan-mapped synthesis, the designed floorplan, the
  bit-slice placement, scan stitching, the designed clock tree, global and detailed
  routing with fillers, a timing ECO on the routed database, extraction and GDS;
* the own checks of what sign-off does not measure, each seen to fail on a bad input
  (`tests/ownchecks/README.rst`).

What is open, with its figure and cause in `signoff/pending`:

* `clk_core` insertion at SS: 371.3 ps against 350 ps (own clock check). The trunk from
  the south-edge pin takes about 120 ps, and the whole tree would have to be about
  30 ps shorter.
* DRC rule M6.W.2 at the supply grid's via stacks from M5 to M8 (115 markers), which
  needs a change of the grid in the floorplan stage.
* After the ECO round: setup -2.3 ps at one clock-gate enable, hold misses of up to
  5.0 ps at FF at 9 endpoints, and 49 pins at up to 0.346 ns of slew against 0.32 ns.
  A second ECO round with design-rule repair is the next step.

Two more items are open outside the pending list.

* The sign-off verdict. The full run ended FAIL because the slack and electrical rows
  were added to `signoff/pending` after it had started. A run of those two checks alone
  on the same database, with the rows in place, ends with both open and nothing else
  failing, so a full run with the present list is expected to end OPEN; that full run
  has not been made.
* Duplicated session set-up between the flow's stage scripts (reading the database,
  constraints and parasitics), left as it is so that the stages of run 06 stay
  reproducible from their committed inputs.

The planned size of about 50,000 cells is not met by this architecture in ASAP7: the
block holds 121,321 placed cells at the smallest accepted column count (specification,
section 9).

## Building and testing

The tools are Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off tool. `build/` holds every product; it may be a link to a cache
folder.

The test command is

    make ci

which runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants`,
and the flow through global placement followed by the floorplan and slice checks and
`signoff run --early` on the placed database. Other targets:

| target | what it does |
|---|---|
| `make test` | model tests and the function checks only |
| `make cases` | regenerates the bench's cases in `tests/cases/` from the model |
| `make synth`, `floorplan`, `slices`, `global`, `place`, `cts`, `groute`, `route`, `eco`, `final` | flow stages, each redone only when the content of its inputs changes; `final` writes `6_final.odb`, its netlist, SPEF and GDS |
| `make signoff` | the whole flow to GDS, `signoff run` in every mode and corner, and the own checks on the final products |
| `make record` | the same sign-off run with `--record`, which rewrites `runs/signoff.csv` |
| `make own-checks-final` | utilization, SLVT share, insertion and skew, clock-gate coverage, slices and their timing, scan shift and four-state simulation on the final products |
| `make checks CHECK_STAGE=3_place` | floorplan, scan and slice checks on a database |
| `make clock-check CLOCK_STAGE=4_cts` | insertion and skew over every sink at SS and FF |
| `make image IMAGE_STAGE=6_final` | layout picture |

The flow runs with eight threads (`NUM_THREADS`), and a run repeats exactly at a fixed
thread count. From a clean checkout, `make signoff` takes about three hours on eight
cores: about 45 minutes to global route, 46 minutes of detailed routing, 50 minutes for
the ECO round, which routes the block again, and about an hour of sign-off.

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
