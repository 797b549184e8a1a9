# Saddleback-SSA

Saddleback-SSA is the shot sorter and sub-field assigner of a vector-scan mask writer's data-path
chip. It cuts the figures of a segment into shots that each lie in one sub-field, sorts up to
2,048 shots by sub-field through a sorting network and an eight-way merge tree over two SRAM sort
buffers, and sends them to the deflection sequencer in an order in which consecutive sub-fields do
not touch wherever the segment allows. It is one hardened block, `ssa`, in ASAP7 with 13 SRAM
macros and 59,713 placed cells in release 1.1 (taps and fill aside), clocked at 928 MHz with a
100 MHz register port. A second
revision runs at 960 MHz and is made from the first by timing ECO rounds on its routed database.

<img src="runs/overview.svg" width="260" alt="overview of the ssa layout">

The picture is drawn by `make overview-image` from the final 928 MHz database of release 1.1
(run B11, sixth attempt): the north and south macro rows, the logic band between them as a map of cell density, the six M7
bands reserved for the top level, and the pins by interface on the west, east and south edges.
The routed layout of E6 (release 1.0) is in [runs/routed.png](runs/routed.png).

## Status

**Release 1.2 is in progress and not signed off.** It adds 852 spare cells in 53 groups to the
base layout and a third revision, `ssa_960_m1`, with an output hold made in metal from spare
cells. The first base build with spare cells (B12, commit f6743a9) met the cell targets (59,985
placed cells besides 852 spare cells, 1,222 hold buffers) but failed its signoff run (SO15) on one
scan input without a port buffer, and the project's clock-tree check on a `clk_core` skew of
115.2 ps at SS ([record](runs/spare_cells.rst)). The RTL, model, testbench and case patches of
the output hold are in `eco/m1/`, and the metal-only layout script has run only on a development
copy of release 1.1. `make signoff` now runs three revisions two jobs at a time
([build time](runs/build_time.rst)); it has not yet run end to end.

### Releases

| | Release 1.0 | Release 1.1 |
|---|---|---|
| Commit | fbc2e63 | a0c344e (flow of be9a1fa, records of SO14 and SV14) |
| What changed | | pins placed in the floorplan by a plan in bus order; scan chains stitched again on the clock tree; no mirroring pass, so a rebuild repeats; ECO stage puts its hold buffers at their loads; a threshold swap stage on the extracted ECO layout |
| Databases | E6 (928 MHz), V3 (960 MHz) | B11, sixth attempt (928 MHz), and its rounds V13 (960 MHz); the fresh clone C11 gave the same databases |
| Sign-off | SO5 and release run RL1 (928 MHz), SV3 and RL2 (960 MHz): SIGNOFF PASS | SO14 and release run RL3 (928 MHz), SV14 and RL4 (960 MHz): SIGNOFF PASS; run CB2, one clean-checkout `make signoff` of a0c344e: SIGNOFF PASS for both revisions, `record` passed without `--record`, every own check passed |
| Setup at SS, 928 / 960 MHz | +25.4 / +12.6 ps | +20.2 / +13.9 ps |
| Hold, worst corner | +5.9 ps at FF | +6.8 ps at FF in both revisions |
| Placed cells, taps and fill aside | 64,645 | 59,713 |
| Hold buffers | 6,097 | 1,091 |
| Instances changed by the 960 MHz rounds | 7 (0.011%) | 20 (0.033%) |
| Workload power, 928 / 960 MHz (in the SRAMs) | 83.3 (71.2) / 84.8 (72.3) mW | 83.3 (71.2) / 84.8 (72.3) mW |
| Rebuild by make | does not reproduce E6 and V3 (placement is not bit-exact) | three builds (B11, C11, CB2) gave identical databases of both revisions |
| How to build | `git checkout fbc2e63 && make signoff SIGNOFF_FLAGS=--record` | `git checkout a0c344e && make signoff` |

Release 1.0 is rebuilt from its own commit by the same targets, but a rebuild gives another
layout than E6 and V3, and the `record` check of its 960 MHz revision then fails unless the run
writes its own record (`SIGNOFF_FLAGS=--record`, below). Release 1.1 repeats exactly, so `make
signoff` compares each revision with the figures that its signoff runs recorded in
`runs/signoff.csv`. Both releases build from an empty `build/` folder. A `make signoff` of release
1.0's flow took 3 h 38 min on an idle machine, and one of release 1.1 took 5 h 18 min (run CB2).

**Release 1.1** (record: [release 1.1](runs/release_1.1.rst), with the builds in
[runs/release_1.1_build.rst](runs/release_1.1_build.rst)). Its flow is that of commit be9a1fa. Two builds of it, B11 in the working checkout and C11 in a
fresh clone with an empty build folder and an empty HOME, gave identical databases and views of
both revisions (run RP4, [reproducibility](runs/reproducibility.rst)). Run SO14, `signoff run
signoff/ssa.toml --record` on B11's 928 MHz layout, ends **SIGNOFF PASS** with 28 checks passed,
and run SV14 on its 960 MHz layout ends **SIGNOFF PASS** with 29 checks passed. Both wrote their
figures into `runs/signoff.csv`. **Release 1.1 is commit a0c344e and is signed off.** Run CB2,
one `make signoff` of that commit in a fresh clone with an empty build folder and an empty HOME,
built both revisions, ended **SIGNOFF PASS** for `ssa` (29 passed, `record` 25 of 25 figures
within the record) and for `ssa_960` (30 passed, `record` 26 of 26), passed every own check of both revisions,
and exited with status 0 after 5 h 18 min. Its databases and views have the same SHA-256 sums as B11's and C11's. From
the same commit, on C11's databases, `signoff run --release` ended SIGNOFF PASS on both
configurations with nothing open: run RL3 on the 928 MHz revision (29 passed, `record` 25 of 25)
and run RL4 on the 960 MHz revision (30 passed, `record` 26 of 26). Release 1.1 meets the
targets of its hold buffer work: 1,091 hold buffers (at most 1,500) and 59,713 placed cells (at
most 60,000) on the routed 928 MHz layout, with every sign-off check passing.

**Release 1.0 (commit fbc2e63) is signed off.** Run SO5, the full signoff run on the layout of
E6 with an empty pending list, ends **SIGNOFF PASS** with 28 checks passed (DRC, LVS, timing in
`func` and `shift` at SS, TT and FF, electrical, clocks, power, IR drop, equivalence, gate-level
simulation, mutants among them), and every one of the project's own checks passes on that
layout. The flow of commit 67eb487, unchanged up to release 1.0, made E6 from the placement of P4
through the stages C4, R5 and E6, each run by make in the working build folder (the ECO stage
went through four attempts; see [the closure record](runs/closure_928.rst)). The 960 MHz
revision's three ECO rounds ran on the frozen layout of E6 (runs V1 to V3,
[record](runs/eco_960.rst)): round 1 closed setup at 1,041.7 ps from -10.5 ps with 4 threshold
swaps and 3 resized cells, and rounds 2 and 3 found nothing to change. Run SV3 on the layout of
V3 ends **SIGNOFF PASS** with 29 checks passed, and the project's own checks of the revision
pass. From commit fbc2e63, `signoff run --release` ended SIGNOFF PASS on both configurations with
nothing open: run RL1 on E6 (29 passed) and run RL2 on V3 (30 passed)
([record](runs/release_1.0.rst)).

**One `make signoff` from a clean checkout of release 1.0 does not sign off both revisions.** A
`make signoff` on a fresh clone of commit e8e02ca (the flow of release 1.0), with an empty build
folder and an empty HOME, took 3 h 38 min and exited with status 2 (its figures here are those of
its console report; its logs are not kept): `ssa` ended SIGNOFF PASS (29 passed) and every own
check of both revisions passed, but `ssa_960` ended SIGNOFF FAIL on `record` alone (0.023% of
instances changed, recorded as 0.051% within 0.001). Its setup at SS was +11.8 ps at 928 MHz and
+6.3 ps at 960 MHz, hold +5.4 ps. Run CB1, the same target with `SIGNOFF_FLAGS=--record` on a
fresh clone of commit 2422cd1, passed for both revisions because it wrote the record that it
compared with ([record](runs/clean_build.rst)).

**RTL freeze** is declared on the RTL of commit 987f648, which no later commit changes. The
outline is fixed with it: die 176.688 x 280.800 um and core 172.368 x 276.480 um, set from 52% of
the synthesized area (24,762.3 um2 of cells and macros) at an aspect of 1.604.

The table gives the figures of release 1.1, from B11's databases of the flow of be9a1fa (sign-off
runs SO14 and SV14); those of release 1.0 are in its [record](runs/release_1.0.rst) and in the
table of releases above.

| Target | Specification | 928 MHz revision | Run | 960 MHz revision | Run |
|---|---|---|---|---|---|
| Clock period of `clk_core` | 1,077.6 ps, 1,041.7 ps after the late change | 1,077.6 ps | | 1,041.7 ps | |
| Sustained output | at most 5.0 cycles per shot | 3.426 | SO14 bench `workload` | same RTL | |
| Longest output pause between segments | at most 3,000 cycles | 2,536 | SO14 bench `slow` | same RTL | |
| Testbench on RTL | every run passes | 14 of 14 bench items | SO14 | same RTL | |
| Line and branch coverage | 90% | 99.6% lines, 99.3% branches | SO14 | same RTL | |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | SO14 | same RTL | |
| Control outputs after reset, four-state | never unknown | pass | `make four-state` | same RTL | |
| Scan chains | 16, `clk_reg` on its own | 16 chains of 88 to 777 flops shift through; `clk_core` chains within 0.13% of each other | `make scan-shift-final`, `make check-final` on B11 | same chains (no flop changed) | |
| Cell count | about 50,000 | 49,851 logic cells synthesized, 59,713 placed cells after tree, repair, routing and ECO (taps and fill aside), 1,091 of them hold buffers | SO14, `scripts/cell_origins.tcl` | 59,713 (no cell added or removed) | V13 |
| Changed instances against the frozen database | at most 4% | | | 20 (0.033%): 6 resized, 14 threshold swaps | `scripts/count_changes.py` on V13 |
| Starting utilization, aspect | 52%, 1:1.6 | 52.0%, 1.604 | `make check-final` | unchanged | |
| M7 reservation | at least a third of the tracks, no block shape | 900 of 2,693 tracks in six bands, no wire in them | `make check-final` on B11 | supply shapes and macros unchanged (`scripts/check_eco_layout.py`) | |
| Setup slack at SS, extracted | not negative | +20.2 ps (+196.8 ps at TT, +272.9 ps at FF) | SO14 | +13.9 ps (+179.3 ps at TT, +254.4 ps at FF) | SV14 |
| Hold slack at SS and FF, extracted | not negative | +7.3 ps at SS, +6.8 ps at FF (+12.7 ps at TT), worst of both modes | SO14 | +8.5 ps at SS, +6.8 ps at FF (+13.0 ps at TT), worst of both modes | SV14 |
| Slew, capacitance, fanout | within the kit's limits | pass (`electrical` 13 of 13) | SO14 | pass (`electrical` 13 of 13) | SV14 |
| Routing and DRC | no violation | routing, DRC and LVS pass | SO14 | routing, DRC and LVS pass | SV14 |
| Clock-pin slew at TT | at most 60 ps | within 60 ps (`clocks` 16 of 16) | SO14 | within 60 ps (`clocks` 16 of 16) | SV14 |
| Clock skew and insertion, extracted | at most 108 ps and 540 ps | `clk_core` skew 78.6, 60.6 and 55.1 ps at SS, TT and FF; latest insertion 391.7 ps at SS | `make clock-tree` on B11 | same tree (no clock cell or clock wire changed) | |
| SLVT share | at most 25% | 7.2% of cells | `make slvt` on B11 | 7.2% | `scripts/check_slvt.py` on V13 |
| Static IR drop | at most 2% per rail | 0.34% (2.38 mV) on VDD, 0.37% (2.56 mV) on VSS | SO14 | 0.35% (2.46 mV) on VDD, 0.37% (2.60 mV) on VSS | SV14 |
| Power on the workload | (reported) | 83.3 mW at 928 MHz, 71.2 mW of it in the SRAMs and 12.2 mW in the logic | SO14 | 84.8 mW at 960 MHz, 72.3 mW of it in the SRAMs and 12.5 mW in the logic | SV14 |

Run records are in [runs/](runs/runs.rst). Figures that involve the SRAMs rest on their
typical-only timing view and are estimates. The integration notes for both revisions are in
[doc/integration.rst](doc/integration.rst).

## Repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ssa` |
| `tb/` | Top-level testbench `ssa_tb` and simulation models of the kit's clock gate and SRAMs |
| `model/` | Python reference model and its tests |
| `tests/cases/` | Testbench stimulus and expected results, generated by `tests/gen_cases.py` from the model |
| `tests/unit/` | Unit testbenches of the merge tree, writer, sorting network, sequencer, interleaver, front end and register port |
| `tests/*_check/`, `tests/scan_shift/`, `tests/eco_count/` | Tests that show each of the project's own checks failing on a bad input |
| `constraints/` | SDC of the `func` and `shift` modes; the `func` period is a variable, 1,077.6 ps by default |
| `flow/` | ORFS synthesis settings and the block's own OpenROAD stages: floorplan, power grid, placement with scan, clock tree with the chains stitched again, routing, ECO, threshold swaps on the extracted ECO layout, final, hand-off views; `flow/eco960.mk` makes the 960 MHz revision |
| `eco/` | The three timing ECO rounds of the 960 MHz revision |
| `scripts/` | The project's own checks (floorplan and scan, SLVT share, clock tree, views, changed instances, macros and supply shapes), the four-state and scan shift simulations, and report generators |
| `signoff/` | Sign-off configuration of each revision (`ssa.toml`, `ssa_960.toml`), the specification's locked limits and the pending list |
| `doc/` | Specification, interface, design review and integration notes; `doc/pins.rst` is generated by `make pin-table` |
| `runs/` | Run table, run records and `signoff.csv` |

## Use

The tools are the machine's installed OpenROAD, ORFS (`$FLOW_HOME`), Yosys, Verilator, Icarus,
KLayout and the `signoff` command, which is the project's sign-off and is required. Python 3 with
pytest runs the model's tests.

    make test          # model, cases, unit tests, four-state check, signoff lock/design/bench/
                       # coverage/mutants, synthesis and placement, floorplan check, the checks'
                       # own tests, signoff --early
    make synth         # ORFS synthesis into build/ssa/synth
    make place         # floorplan, power grid and placement with scan into build/ssa
    make final         # clock tree, routing, ECO, threshold swaps and GDS of the 928 MHz revision
    make views         # GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/ssa/views
    make revision-960  # the 960 MHz ECO rounds, final stage and views in build/ssa960
    make signoff       # both revisions, both signoff runs and every own check
    make signoff-base  # the 928 MHz revision alone
    make signoff SIGNOFF_FLAGS=--record    # the same, writing the figures into runs/signoff.csv
    make signoff SIGNOFF_FLAGS=--release   # the release runs (they compare with the record)

`build/` may be a link to a cache folder. Every stage is remade when the content of its inputs
changes. `make test` took 22 minutes in CI on 15 cores at commit a7cfa18 (28 at 2422cd1, beside other runs) (`.ci/run` runs its
steps side by side; the placement chain bounds it). One `make signoff` of release 1.1 from an
empty build folder took 5 h 18 min in run CB2 on an otherwise idle machine: 2 h 23 min to the views
of the 928 MHz revision (1 h 2 min in the route stage, 42 min in the ECO stage), 51 min for the
960 MHz rounds and views, 42 and 48 min for the two signoff runs, and 16 min and 15 min for each
revision's own checks. The detailed router reported up to 17.5 GB of memory in that run.

The project's own checks, run by `make signoff`, cover what the signoff command does not
measure: the four-state simulation, utilization, aspect and the M7 reservation with the routed
wires (`check-final`), the SLVT share, clock skew and insertion delay at SS, TT and FF on the
extracted layout (`clock-tree`), a gate-level shift through every scan chain
(`scan-shift-final`) and the hand-off views (`check-views`). For the 960 MHz revision they run on
its database at its clock, with the count of changed instances against the frozen database and a
check that macros and supply shapes did not move (`eco960-checks`). Each check has a test that
shows it failing on a bad input (`make check-tests`, `make eco960-check-tests`).

## Open items

- Release 1.2: the `clk_core` skew of 115.2 ps at SS in B12 (limit 108 ps) is not analysed; the
  scan input buffer fix is committed but no build has run with it; `ssa_960_m1` has not been
  built or signed off on a base with spare cells; the README still needs its short form with the
  three revisions once 1.2 is signed off.

- In release 1.1 the hold buffers' switching power was not recovered: the chains ordered on the
  clock tree have about twice the step length (62.7 against 29.0 mm), whose wire loads the
  flops' functional outputs, and the logic's workload power is 12.16 mW against 12.10 mW in E6
  ([record](runs/release_1.1.rst)).
- The ECO stage's repairs see no wire on the nets they create, and its rerouted nets can come
  out longer than their estimate. Release 1.1 catches what this leaves with a threshold swap
  stage on the extracted ECO layout; the stage stops the build if swaps do not close setup.
- Release 1.0's flow does not repeat between runs (the mirroring pass after placement and
  after the tree gave different results from run to run), so a rebuild of release 1.0 does not
  reproduce E6 and V3, and a signoff run on it fails `record` unless it runs with `--record`.
  The flow of release 1.1 leaves the pass out.
- The base ECO stage routes incrementally since run E5, while its first round in E3 and E4
  routed the whole block. The SRAMs still arrive about 38 ps ahead of the registers' mean at SS
  (within the skew target).
- signoff searches no crossing in `shift` mode, so the entry for the reset pins in that mode is
  listed with its reason and not verified.
