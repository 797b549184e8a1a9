# Saddleback-SSA

Saddleback-SSA is the shot sorter and sub-field assigner of a vector-scan mask writer's data-path
chip. It cuts the figures of a segment into shots that each lie in one sub-field, sorts up to
2,048 shots by sub-field through a sorting network and an eight-way merge tree over two SRAM sort
buffers, and sends them to the deflection sequencer in an order in which consecutive sub-fields do
not touch wherever the segment allows. It is one hardened block, `ssa`, in ASAP7 with 13 SRAM
macros, clocked at 928 MHz with a 100 MHz register port.

The block has three revisions. `ssa` is the 928 MHz base layout, which from release 1.2 holds
852 spare cells in 53 groups. `ssa_960` is made from it by timing ECO rounds on its routed
database. `ssa_960_m1` adds the output hold (register `CONTROL`) to `ssa_960` by a metal-only
change that uses spare cells alone.

<img src="runs/overview.svg" width="260" alt="overview of the ssa layout">

The picture is drawn by `make overview-image` from the final 928 MHz database of build B14, the
release candidate of release 1.2 (not signed off): the north and south macro rows, the logic band between them as a map of cell density, the
spare groups (magenta), the six M7 bands reserved for the top level, and the pins by interface
on the west, east and south edges.

## Status

**Release 1.2 is not signed off. Release 1.1 (commit a0c344e) is the signed-off release.**
Release 1.2 adds 852 spare cells in 53 groups to the base layout and the revision `ssa_960_m1`.
Build B14 (commit 06399d9) ran `make signoff SIGNOFF_FLAGS=--record` from the tree stage on,
and the commit that adds its figures to `runs/signoff.csv` is the release candidate
([record](runs/release_1.2.rst)):

- `ssa`: signoff run SO17 **SIGNOFF PASS** (28 passed), own checks pass.
- `ssa_960`: rounds V17 changed 10 of 60,685 cells (0.02%); signoff run SV17 **SIGNOFF PASS**
  (29 passed), own checks pass.
- `ssa_960_m1`: metal change MC4 on V17's database (spare cells only, no cell added, removed,
  moved or resized); signoff run SM1 **SIGNOFF PASS** (29 passed, `frozen` with 0 cells added, removed, resized or
  moved and 36 nets routed again), own checks pass.

Still to run: one `make signoff` from a clean checkout of the release candidate, which must pass
all three revisions with `record` compared, and `signoff run --release` on the three revisions.

## Targets

Figures of B14: the 928 MHz base (signoff run SO17), the 960 MHz revision (SV17) and the metal
change (SM1). Release 1.1's figures are in its [record](runs/release_1.1.rst).

| Target | Specification | `ssa` | `ssa_960` | `ssa_960_m1` | Run |
|---|---|---|---|---|---|
| Clock period of `clk_core` | 1,077.6 ps, 1,041.7 ps after the late change | 1,077.6 ps | 1,041.7 ps | 1,041.7 ps | |
| Sustained output | at most 5.0 cycles per shot | 3.426 | 3.426 | 3.426 with `HOLD_OUTPUT` at 0 | bench `workload` |
| Longest output pause between segments | at most 3,000 cycles | 2,536 | 2,536 | 2,536 | bench `slow` |
| Line and branch coverage | 90% | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% | `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | `mutants` |
| Cell count | about 50,000 | 49,851 logic cells synthesized; 59,833 placed cells besides 852 spare cells, 1,046 of them hold buffers | 10 cells changed (0.02%, limit 4%) | no cell changed; 11 spare cells used | `scripts/cell_origins.tcl`, `count_changes.py`, `frozen` |
| Setup slack at SS, extracted | not negative | +31.0 ps | +10.9 ps | +10.8 ps | SO17, SV17, SM1 |
| Hold slack at SS and FF, extracted | not negative | +6.7 ps at FF | +6.7 ps at FF | +6.7 ps at FF | SO17, SV17, SM1 |
| Routing and DRC | no violation | pass | pass | pass | SO17, SV17, SM1 |
| Clock skew and insertion at SS | at most 108 ps and 540 ps | 92.6 ps, latest 407.5 ps | 92.6 ps, 407.5 ps | 92.6 ps, 407.5 ps | own check `clock-tree` |
| Static IR drop | at most 2% | 0.37% | 0.37% | 0.37% | SO17, SV17, SM1 |
| Power on the workload | (reported) | 83.8 mW, 71.2 mW of it in the SRAMs | 85.3 mW | 85.3 mW | SO17, SV17, SM1 |

Figures that involve the SRAMs rest on their typical-only timing view and are estimates. Run
records and the run table are in [runs/](runs/runs.rst), the integration notes in
[doc/integration.rst](doc/integration.rst).

## Releases

| | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Commit | fbc2e63 | a0c344e | not yet released; release candidate: the commit that records B14's runs |
| What changed | | pins placed by a plan in bus order; scan chains stitched again on the clock tree; a rebuild repeats; ECO hold buffers at their loads; threshold swaps on the extracted ECO layout | spare cells in the base; revision `ssa_960_m1` with the output hold in metal; three revisions signed off by one `make signoff` |
| Sign-off | SO5, SV3, release runs RL1 and RL2: SIGNOFF PASS | SO14, SV14, release runs RL3 and RL4, clean-checkout `make signoff` CB2: SIGNOFF PASS | SO17, SV17, SM1 with `--record` (all SIGNOFF PASS); clean checkout and release runs not yet run |
| Setup at SS, 928 / 960 MHz | +25.4 / +12.6 ps | +20.2 / +13.9 ps | +31.0 / +10.9 ps (m1: +10.8 ps) |
| Placed cells, hold buffers | 64,645, 6,097 | 59,713, 1,091 | 59,833 and 852 spare cells, 1,046 |
| Record | [release 1.0](runs/release_1.0.rst) | [release 1.1](runs/release_1.1.rst) | [release 1.2](runs/release_1.2.rst), [spare cells](runs/spare_cells.rst), [metal change](runs/metal_change.rst) |
| How to build | `git checkout fbc2e63 && make signoff SIGNOFF_FLAGS=--record` | `git checkout a0c344e && make signoff` | `make signoff` at the release commit |

A rebuild of release 1.0 gives another layout than its signed-off one, so its 960 MHz `record`
check passes only with `--record`. Release 1.1 repeats exactly.

Each release builds from an empty `build/` folder at its own commit. Its record in `runs/` gives
its history, the runs that signed it off and their figures.

## Repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ssa` |
| `tb/` | Top-level testbench `ssa_tb` and simulation models of the kit's clock gate and SRAMs |
| `model/` | Python reference model and its tests |
| `tests/cases/`, `tests/cases_m1/` | Testbench stimulus and expected results, generated from the model |
| `tests/unit/` | Unit testbenches of the merge tree, writer, sorting network, sequencer, interleaver, front end and register port |
| `tests/*_check/`, `tests/scan_shift/`, `tests/eco_count/` | Tests that show each of the project's own checks failing on a bad input |
| `constraints/` | SDC of the `func` and `shift` modes; the `func` period is a variable, 1,077.6 ps by default |
| `flow/` | ORFS synthesis settings and the block's own OpenROAD stages, spare cells and scan included; `flow/eco960.mk` makes `ssa_960`, `flow/signoff.mk` signs off all three revisions |
| `eco/` | The timing ECO rounds of `ssa_960`; `eco/m1/` holds `ssa_960_m1`: RTL, model, testbench and case patches, and the metal-only layout change |
| `scripts/` | The project's own checks, the four-state and scan shift simulations, and report generators |
| `signoff/` | Sign-off configuration of each revision, the specification's locked limits and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, run records and `signoff.csv` |

## Use

The tools are the machine's installed OpenROAD, ORFS (`$FLOW_HOME`), Yosys, Verilator, Icarus,
KLayout and the `signoff` command, which is the project's sign-off and is required. Python 3 with
pytest runs the model's tests.

    make test          # model, cases, unit tests, four-state check, signoff lock/design/bench/
                       # coverage/mutants, synthesis and placement, floorplan check, the checks'
                       # own tests, signoff --early
    make final views   # the 928 MHz revision and its hand-off views in build/ssa
    make revision-960  # the 960 MHz ECO rounds, final stage and views in build/ssa960
    make revision-m1   # the metal-only output hold on the 960 MHz database, in build/m1
    make signoff       # all three revisions, their signoff runs and own checks
    make signoff SIGNOFF_FLAGS=--record    # the same, writing the figures into runs/signoff.csv
    make signoff SIGNOFF_FLAGS=--release   # the release runs, which compare with the record

`build/` may be a link to a cache folder. Every stage is remade when the content of its inputs
changes. `make signoff` runs each revision's signoff run and own checks beside the build of the
next revision, two jobs at a time within the machine's 15 cores and 48 GB
([build time](runs/build_time.rst)). The project's own checks cover what the signoff command does
not measure: the four-state simulation, utilization, aspect, the M7 reservation and the spare
cells (`check-final`), the SLVT share, clock skew and insertion at three corners (`clock-tree`),
a gate-level shift through every scan chain (`scan-shift-final`) and the hand-off views
(`check-views`), with the change count and frozen macros and supply shapes for the later
revisions. Each check has a test that shows it failing on a bad input.

## Open items

- Release 1.2 is not signed off. Its release candidate (the commit that records B14's runs)
  needs one `make signoff` from a clean checkout, passing all three revisions with `record`
  compared, and `signoff run --release` on the three revisions.
- The one-session target for `make signoff` (5 h for three revisions from an empty build folder)
  is not measured. B14 took 5 h 32 min from the tree stage on an otherwise idle machine; with
  CB2's times for synthesis and placement that comes to about 5 h 48 min
  ([build time](runs/build_time.rst)).
- `clk_core` skew at SS is 92.6 ps in release 1.2 against 78.6 ps in release 1.1 (limit 108 ps);
  the earliest flops are still those of the fetch gate of merge leaf 0, buffered or not.
- A mutant draw with seed 2 on the patched design left four survivors in logic of the base
  (a merge-tree arbiter, a weight write, the core-seen reset synchronizer, the order engine).
  Checks in the revision's testbench patch now catch all four (30 of 30, 20 of 20), and the
  default draw still passes. The locked testbench of the base revisions does not have these
  checks. The workload check in the patch expects exactly the base's 41,761 cycles, a figure of
  the base RTL rather than a limit of the specification. Gate-level simulation ran with the new
  checks in signoff run SM1 (24 of 24).
- The hold buffers' switching power of release 1.1 was not recovered (release 1.1 record), and
  the ECO stage's repairs see no wire on the nets they create; the threshold swap stage catches
  what this leaves.
- signoff searches no crossing in `shift` mode, so the entry for the reset pins in that mode is
  listed with its reason and not verified.
