# Saddleback-SSA

Saddleback-SSA is the shot sorter and sub-field assigner of a vector-scan mask writer's data-path
chip. It cuts the figures of a segment into shots that each lie in one sub-field, sorts up to
2,048 shots by sub-field through a sorting network and an eight-way merge tree over two SRAM sort
buffers, and sends them to the deflection sequencer in an order in which consecutive sub-fields do
not touch wherever the segment allows. It is one hardened block, `ssa`, in ASAP7 with 13 SRAM
macros and 64,645 placed cells (taps and fill aside), clocked at 928 MHz with a 100 MHz register port. A second
revision runs at 960 MHz and is made from the first by timing ECO rounds on its routed database.

<img src="runs/overview.svg" width="260" alt="overview of the ssa layout">

The picture is drawn by `make overview-image` from the final database of run E6 (release 1.0):
the north and south macro rows, the logic band between them as a map of cell density, the six M7
bands reserved for the top level, and the pins by interface on the west, east and south edges.
The routed layout of E6 is in [runs/routed.png](runs/routed.png).

## Status

**Release 1.0 (commit fbc2e63) is the signed-off release.** Its databases are E6 (928 MHz) and
V3 (960 MHz), and the figures in the table below are theirs.

**Release 1.1 is built and not yet signed off.** Its flow (commit bb34954 and the commits before
it back to 101cb77) places the pins by a fixed plan in bus order, stitches the scan chains again
on the clock tree in the walk order of each clock's tree, and leaves out the placer's mirroring
pass, which did not repeat between runs ([reproducibility](runs/reproducibility.rst),
[scan order](runs/scan_order.rst), [pin plan](runs/pin_plan.rst),
[builds](runs/release_1.1_build.rst)). Two builds of each attempt from empty build folders, one
in a fresh clone, gave identical databases at every stage that both reached, the final DEF of the
928 MHz revision included. The fourth attempt's 928 MHz layout has 59,700 placed cells, 1,091 of
them hold buffers (E6: 64,645 and 6,097), and setup at SS of +16.46 ps on the extracted layout
(`scripts/report_margin.tcl`). The first three attempts missed setup by up to 2.43 ps, because the
ECO stage's hold repair put a delay cell on a path with too little setup slack. Its signoff run
and the 960 MHz rounds had started and not ended when this was written.

**In release 1.0 the 928 MHz revision is signed off.** Run SO5, the full signoff run on the layout of E6 with
an empty pending list, ends **SIGNOFF PASS** with 28 checks passed (DRC, LVS, timing in `func`
and `shift` at SS, TT and FF, electrical, clocks, power, IR drop, equivalence, gate-level
simulation, mutants among them), and every one of the project's own checks passes on that
layout. The table below gives the figures of the release databases E6 and V3. The flow of commit 67eb487, unchanged up to release 1.0, made E6
from the placement of P4 through the stages C4, R5 and E6, each run by make in the working
build folder (the ECO stage went through four attempts; see
[the closure record](runs/closure_928.rst)).

**In release 1.0 the 960 MHz revision is signed off.** Its three ECO rounds ran on the frozen layout of E6
(runs V1 to V3, [record](runs/eco_960.rst)): round 1 closed setup at 1,041.7 ps from -10.5 ps
with 4 threshold swaps and 3 resized cells, 7 of 64,645 instances (0.01%), and rounds 2 and 3
found nothing to change. Run SV3, the full signoff run of `signoff/ssa_960.toml` on the layout of
V3 with `--record`, ends **SIGNOFF PASS** with 29 checks passed (the frozen items, equivalence
with the frozen RTL, timing in `func` and `shift`, electrical, clocks, power, IR drop, DRC and LVS
among them), and the project's own checks of the revision (`make own-checks-960`) pass. SV3 ran
from commit 2422cd1. The first full
run, SV1, had failed `power` and `ir` because its configuration ran the workload at the 928 MHz
period, and `record`, for which no row existed yet.

**Release 1.0 is commit fbc2e63**, with both revisions signed off. From that commit,
`signoff run --release` ended SIGNOFF PASS on both configurations with nothing open: run RL1 on
the 928 MHz layout of E6 (29 passed) and run RL2 on the 960 MHz layout of V3 (30 passed), each
within the recorded figures ([record](runs/release_1.0.rst)).

**One `make signoff` from a clean checkout of release 1.0 does not sign off both revisions.** A
rebuild of its flow does not reproduce the release databases (placement is not bit-exact between
runs), and the
`record` check compares each fresh build with the figures in `runs/signoff.csv`. A `make signoff`
on a fresh clone of commit e8e02ca, with an empty build folder and an empty HOME, took 3 h 38 min
and exited with status 2 (its figures here are those of its console report; its logs are not kept): `ssa` ended SIGNOFF PASS (29 passed) and every own check of both
revisions passed, but `ssa_960` ended SIGNOFF FAIL on `record` alone (0.023% of instances
changed, recorded as 0.051% within 0.001). Its setup at SS was +11.8 ps at 928 MHz and +6.3 ps at
960 MHz, hold +5.4 ps. Run CB1, the same target with `SIGNOFF_FLAGS=--record` on a fresh clone of
commit 2422cd1 (the flow of E6 and of release 1.0), passed for both revisions because it wrote the
record that it compared with ([record](runs/clean_build.rst)); `runs/signoff.csv` holds CB1's
figures. The release runs compared with the record as it stood at fbc2e63, the figures of SO5
and SV3. The flow of release 1.1 repeats exactly (above).

**RTL freeze** is declared on the RTL of commit 987f648, which no later commit changes. The
outline is fixed with it: die 176.688 x 280.800 um and core 172.368 x 276.480 um, set from 52% of
the synthesized area (24,762.3 um2 of cells and macros) at an aspect of 1.604.

| Target | Specification | 928 MHz revision | Run | 960 MHz revision | Run |
|---|---|---|---|---|---|
| Clock period of `clk_core` | 1,077.6 ps, 1,041.7 ps after the late change | 1,077.6 ps | | 1,041.7 ps | |
| Sustained output | at most 5.0 cycles per shot | 3.426 | SO5 bench `workload` | same RTL | |
| Longest output pause between segments | at most 3,000 cycles | 2,536 | SO5 bench `slow` | same RTL | |
| Testbench on RTL | every run passes | 14 of 14 bench items | SO5 | same RTL | |
| Line and branch coverage | 90% | 99.6% lines, 99.3% branches | SO5 | same RTL | |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | SO5 | same RTL | |
| Control outputs after reset, four-state | never unknown | pass | `make four-state` | same RTL | |
| Scan chains | 16, `clk_reg` on its own | 16 chains of 88 to 777 flops shift through | `make scan-shift-final` on E6 | same chains (no flop changed) | |
| Cell count | about 50,000 | 49,851 logic cells synthesized, 64,645 placed cells after tree, repair, routing and ECO (taps and fill aside) | E6 | 64,645 | V1 to V3 |
| Changed instances against the frozen database | at most 4% | | | 7 (0.01%): 3 resized, 4 threshold swaps | `scripts/count_changes.py` on V3 |
| Starting utilization, aspect | 52%, 1:1.6 | 52.0%, 1.604 | R3 | unchanged | |
| M7 reservation | at least a third of the tracks, no block shape | 900 of 2,693 tracks in six bands, no wire in them | `make check-final` on E6 | supply shapes and macros unchanged (`scripts/check_eco_layout.py`) | |
| Setup slack at SS, extracted | not negative | +25.4 ps (+191.3 ps at TT, +275.8 ps at FF) | SO5 | +12.6 ps (+173.3 ps at TT, +257.6 ps at FF) | SV3 |
| Hold slack at SS and FF, extracted | not negative | +15.5 ps at SS, +5.9 ps at FF (+12.0 ps at TT), both modes | SO5 | +15.5 ps at SS, +5.9 ps at FF (+12.0 ps at TT), both modes | SV3 |
| Slew, capacitance, fanout | within the kit's limits | pass (`electrical` 13 of 13) | SO5 | pass (`electrical` 13 of 13) | SV3 |
| Routing and DRC | no violation | 0 router markers, 0 DRC violations, LVS passes | SO5 | routing, DRC and LVS pass | SV3 |
| Clock-pin slew at TT | at most 60 ps | within 60 ps (`clocks` 16 of 16) | SO5 | within 60 ps (`clocks` 16 of 16) | SV3 |
| Clock skew and insertion, extracted | at most 108 ps and 540 ps | `clk_core` skew 93.1, 73.9 and 65.0 ps at SS, TT and FF; latest insertion 431.3 ps at SS | `make clock-tree` on E6 | same tree (no clock cell or clock wire changed) | |
| SLVT share | at most 25% | 6.6% of cells | `make slvt` on E6 | 6.6% | `scripts/check_slvt.py` on V3 |
| Static IR drop | at most 2% per rail | 0.54% (3.78 mV), with the SRAM power the specification assigns | SO5 | 0.56% (3.91 mV) on VDD, 0.37% on VSS | SV3 |
| Power on the workload | (reported) | 83.3 mW at 928 MHz, 71.2 mW of it in the SRAMs | SO5 | 84.8 mW at 960 MHz, 72.3 mW of it in the SRAMs | SV3 |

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
| `flow/` | ORFS synthesis settings and the block's own OpenROAD stages: floorplan, power grid, placement with scan, clock tree, routing, ECO, final, hand-off views; `flow/eco960.mk` makes the 960 MHz revision |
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
    make final         # clock tree, routing, ECO and GDS of the 928 MHz revision
    make views         # GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/ssa/views
    make revision-960  # the 960 MHz ECO rounds, final stage and views in build/ssa960
    make signoff       # both revisions, both signoff runs and every own check
    make signoff-base  # the 928 MHz revision alone
    make signoff SIGNOFF_FLAGS=--record    # the same, writing the figures into runs/signoff.csv
    make signoff SIGNOFF_FLAGS=--release   # the release runs (they compare with the record)

`build/` may be a link to a cache folder. Every stage is remade when the content of its inputs
changes. `make test` took 22 minutes in CI on 15 cores at commit a7cfa18 (28 at 2422cd1, beside other runs) (`.ci/run` runs its
steps side by side; the placement chain bounds it). One `make signoff` from an empty build
folder took 5 h 47 min in run CB1, beside other runs: 2 h 52 min to the views of the 928 MHz
revision (1 h 24 min in the route stage, 42 min in the ECO stage), 58 min for the 960 MHz rounds
and views, and about 50 minutes for each signoff run and 5 to 16 minutes for each revision's own
checks.

The project's own checks, run by `make signoff`, cover what the signoff command does not
measure: the four-state simulation, utilization, aspect and the M7 reservation with the routed
wires (`check-final`), the SLVT share, clock skew and insertion delay at SS, TT and FF on the
extracted layout (`clock-tree`), a gate-level shift through every scan chain
(`scan-shift-final`) and the hand-off views (`check-views`). For the 960 MHz revision they run on
its database at its clock, with the count of changed instances against the frozen database and a
check that macros and supply shapes did not move (`eco960-checks`). Each check has a test that
shows it failing on a bad input (`make check-tests`, `make eco960-check-tests`).

## Open items

- Release 1.1 is not signed off: no signoff run on its databases had ended, its 960 MHz revision
  was not built, and no clean-checkout `make signoff` of its commit had ended. Its figures come
  from the builds' logs and the project's report scripts only.
- Release 1.0's flow does not repeat between runs (the mirroring pass after placement and
  after the tree gave different results from run to run), so a rebuild of release 1.0 does not
  reproduce E6 and V3, and a signoff run on it fails `record` unless it runs with `--record`.
  The flow of release 1.1 leaves the pass out.
- The base ECO stage routes incrementally since run E5, while its first round in E3 and E4
  routed the whole block. The SRAMs still arrive about 38 ps ahead of the registers' mean at SS
  (within the skew target). In release 1.0 most hold buffers sit on scan inputs because the
  chains are stitched before the tree; release 1.1 stitches them again after it.
- signoff searches no crossing in `shift` mode, so the entry for the reset pins in that mode is
  listed with its reason and not verified.
