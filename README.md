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

The picture is drawn by `make overview-image` from the final 928 MHz database of build B15: the
north and south macro rows, the logic band between them as a map of cell density, the spare
groups (magenta), the six M7 bands reserved for the top level, and the pins by interface on the
west, east and south edges.

## Status

Release 1.2 (commit a97790f) is signed off: a clean-checkout `make signoff SIGNOFF_FLAGS=--release`
of it (run CB3) passed the release runs of all three revisions (RL5 to RL7) and every own check.
Its RTL has two faults found later at the ports: the output order leaves touching sub-fields that
another order avoids, and `SEGMENTS_OUT` counts an empty segment and the end of the previous one
once when both fall in one cycle. Commit 06ea703 mends both
([record](runs/output_order.rst)), and build B15 lays out the three revisions again from it,
with the flow fixes of commit 2c79c75, and signs them off with `--record`
([record](runs/mended_layout.rst)):

- `ssa`: signoff run SO18 **SIGNOFF PASS** (28 passed), own checks pass.
- `ssa_960`: rounds V18 changed 120 of 62,484 cells (0.19%); signoff run SV18 **SIGNOFF PASS** (29
  passed), own checks pass.
- `ssa_960_m1`: metal change MC5 on V18's database (spare cells only, 12 used); signoff run SM2
  **SIGNOFF PASS** (29 passed, `frozen` with 0 cells added, removed, resized or moved and 40 nets
  routed again), own checks pass.

No clean-checkout `make signoff` and no release runs have run on the mended design.

## Targets

Figures of B15: the 928 MHz base (signoff run SO18), the 960 MHz revision (SV18) and the metal
change (SM2). Release 1.2's figures are in its [record](runs/release_1.2.rst).

| Target | Specification | `ssa` | `ssa_960` | `ssa_960_m1` | Run |
|---|---|---|---|---|---|
| Clock period of `clk_core` | 1,077.6 ps, 1,041.7 ps after the late change | 1,077.6 ps | 1,041.7 ps | 1,041.7 ps | |
| Sustained output | at most 5.0 cycles per shot | 3.399 | 3.399 | 3.399 with `HOLD_OUTPUT` at 0 | bench `workload` |
| Longest output pause between segments | at most 3,000 cycles | 2,192 | 2,192 | 2,192 | bench `slow` |
| Line and branch coverage | 90% | 99.6%, 99.1% | 99.6%, 99.1% | 99.6%, 99.1% | `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | `mutants` |
| Cell count | about 50,000 | 56,374 synthesized instances; 61,632 placed cells besides 852 spare cells, 993 of them hold buffers | 120 cells changed (0.19%, limit 4%) | no cell changed; 12 spare cells used | `scripts/cell_origins.tcl`, `count_changes.py`, `frozen` |
| Setup slack at SS, extracted | not negative | +14.7 ps | +16.6 ps | +16.6 ps | SO18, SV18, SM2 |
| Hold slack at SS and FF, extracted | not negative | +7.8 ps at FF | +7.8 ps at FF | +7.8 ps at FF | SO18, SV18, SM2 |
| Routing, DRC and LVS | no violation | pass | pass | pass | SO18, SV18, SM2 |
| Clock skew and insertion at SS | at most 108 ps and 540 ps | 107.5 ps, latest 403.2 ps | 107.5 ps, 403.2 ps | 107.4 ps, 403.2 ps | own check `clock-tree` |
| Static IR drop | at most 2% | 0.37% | 0.37% | 0.37% | SO18, SV18, SM2 |
| Power on the workload | (reported) | 84.2 mW | 85.7 mW | 85.7 mW | SO18, SV18, SM2 |

Figures that involve the SRAMs rest on their typical-only timing view and are estimates. Run
records and the run table are in [runs/](runs/runs.rst), the integration notes in
[doc/integration.rst](doc/integration.rst).

## Releases

| | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Commit | fbc2e63 | a0c344e | a97790f |
| What changed | | pins placed by a plan in bus order; scan chains stitched again on the clock tree; a rebuild repeats; ECO hold buffers at their loads; threshold swaps on the extracted ECO layout | spare cells in the base; revision `ssa_960_m1` with the output hold in metal; three revisions signed off by one `make signoff` |
| Sign-off | SO5, SV3, release runs RL1 and RL2: SIGNOFF PASS | SO14, SV14, release runs RL3 and RL4, clean-checkout `make signoff` CB2: SIGNOFF PASS | SO17, SV17, SM1 with `--record`, clean-checkout `make signoff` CB3 with release runs RL5 to RL7: SIGNOFF PASS |
| Setup at SS, 928 / 960 MHz | +25.4 / +12.6 ps | +20.2 / +13.9 ps | +31.0 / +10.9 ps (m1: +10.8 ps) |
| Placed cells, hold buffers | 64,645, 6,097 | 59,713, 1,091 | 59,833 and 852 spare cells, 1,046 |
| Record | [release 1.0](runs/release_1.0.rst) | [release 1.1](runs/release_1.1.rst) | [release 1.2](runs/release_1.2.rst), [spare cells](runs/spare_cells.rst), [metal change](runs/metal_change.rst) |
| How to build | `git checkout fbc2e63 && make signoff SIGNOFF_FLAGS=--record` | `git checkout a0c344e && make signoff` | `git checkout a97790f && make signoff` |

A rebuild of release 1.0 gives another layout than its signed-off one, so its 960 MHz `record`
check passes only with `--record`. Release 1.1 and release 1.2 repeat exactly. Release 1.2 has
the two RTL faults that commit 06ea703 mends. Its metal change finds the gates it taps by their
synthesized names, which only that netlist has, so release 1.2 builds from its own commit.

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

- The mended design (commit 06ea703, build B15) has had no clean-checkout `make signoff` and no
  release runs. All three revisions of B15 passed their signoff runs (SO18, SV18, SM2, with
  `--record`) and own checks in this form: SO18 within a `make signoff` that stopped on the old
  metal change, SV18 and SM2 after the two flow fixes of commit 2c79c75, run target by target.
- The one-session target for `make signoff` (5 h for three revisions from an empty build folder)
  is missed: run CB3 of release 1.2 took 5 h 32 min on an otherwise idle machine, after two
  earlier attempts (CB2, B14) also over 5 h. The critical path is the base's route and ECO stage,
  the 960 MHz rounds, the m1 metal change and the m1 signoff run ([build time](runs/build_time.rst)).
- `clk_core` skew at SS is 107.5 ps in B15, 0.5 ps under the limit of 108 ps (release 1.2: 92.6
  ps). The tree stage's fix for the fetch gate of merge leaf 0 was not revisited on the new
  placement.
- B15 has 61,632 placed cells besides the spare cells, 1,632 over the 60,000 of release 1.1's
  target, because the order engine of the mended RTL adds about 1,700 synthesized cells.
- Mutant 108 of the default draw (the third pass's all-raised flag written in every cycle)
  survives. Applied to the order engine by hand, it changed only internal choices that the walk
  sends the same way in 70,000 directories, but that it never reaches the ports is not proved.
  Mutant 7 cannot be reached by any input ([record](runs/output_order.rst)).
- A mutant draw with seed 2 on the patched design of release 1.2 left four survivors in logic of
  the base (a merge-tree arbiter, a weight write, the core-seen reset synchronizer, the order
  engine of that release). Checks in the revision's testbench patch catch them, and the default
  draw still passes. The base revisions' testbench does not have these checks. The workload
  check in the patch expects exactly the base's 41,761 cycles, a figure of the base RTL rather
  than a limit of the specification.
- The hold buffers' switching power of release 1.1 was not recovered (release 1.1 record), and
  the ECO stage's repairs see no wire on the nets they create; the threshold swap stage catches
  what this leaves.
- signoff searches no crossing in `shift` mode, so the entry for the reset pins in that mode is
  listed with its reason and not verified.
