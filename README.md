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

The picture is drawn by `make overview-image` from the final 928 MHz database of build B13, the
latest base of release 1.2 (not signed off): the north and south macro rows, the logic band between them as a map of cell density, the
spare groups (magenta), the six M7 bands reserved for the top level, and the pins by interface
on the west, east and south edges.

## Status

**Release 1.2 is in progress and not signed off. Release 1.1 (commit a0c344e) is the signed-off
release.** Release 1.2 adds 852 spare cells in 53 groups to the base layout and the revision
`ssa_960_m1`. Its state:

- `ssa`: build B13 (flow of commit e5e8e1f) met the cell targets (59,830 placed cells besides the
  spare cells, 1,048 hold buffers, spare cells 1.40%), and its signoff run SO16 ended **SIGNOFF
  PASS** (28 passed, setup +30.7 ps at SS, hold +4.9 ps at FF). The project's clock-tree check
  failed on a `clk_core` skew of 109.3 ps at SS (limit 108 ps), set by one clock gate that the
  tree builder hung above its leaves ([record](runs/spare_cells.rst)). The tree stage now buffers
  such a gate (commit 0a07a44), which has run only as far as the tree stage.
- `ssa_960`: the rounds on B13 (V16) changed 14 of 60,682 cells (0.02%), and its signoff run
  SV16 ended **SIGNOFF PASS** (29 passed, setup +12.4 ps at SS, hold +7.6 ps at FF). Its own
  checks failed on the same clock tree.
- `ssa_960_m1`: the metal change ran on the 960 MHz database of the earlier build B12 (run MC2).
  Its signoff run ST2 passed routing, DRC, equivalence with the patched RTL, gate-level
  simulation and the frozen check (no cell added, removed, moved or resized, 28 nets routed
  again), and failed only on that base's unbuffered scan input, since fixed, and on the missing
  record ([record](runs/metal_change.rst)).
- The testbench, model and case patches of the output hold pass every run of the revision,
  with coverage and mutants at the specification's thresholds.

The release needs a rebuild with the tree fix, its signoff runs with `--record`, and a
clean-checkout `make signoff`.

## Targets

The figures of release 1.2 so far: the 928 MHz base of build B13 (signoff run SO16) and the
metal change MC2 on B12's 960 MHz database (signoff run ST2). The 960 MHz revision of B13 (run SV16) passed
its signoff run with setup +12.4 ps at SS and hold +7.6 ps at FF. Release 1.1's figures are in its
[record](runs/release_1.1.rst).

| Target | Specification | `ssa` (B13) | Run | `ssa_960_m1` (MC2 on B12) | Run |
|---|---|---|---|---|---|
| Clock period of `clk_core` | 1,077.6 ps, 1,041.7 ps after the late change | 1,077.6 ps | | 1,041.7 ps | |
| Sustained output | at most 5.0 cycles per shot | 3.426 | SO16 bench `workload` | 3.426 with `HOLD_OUTPUT` at 0 | ST2 |
| Longest output pause between segments | at most 3,000 cycles | 2,536 | SO16 bench `slow` | 2,536 | ST2 |
| Line and branch coverage | 90% | 99.6%, 99.3% | SO16 | 99.6%, 99.3% | ST2 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | SO16 | 30 of 30, 20 of 20 | ST2 |
| Cell count | about 50,000 | 49,851 logic cells synthesized, 59,830 placed cells besides 852 spare cells, 1,048 of them hold buffers | `scripts/cell_origins.tcl` on B13 | 49,523 logic cells synthesized from the patched RTL; no cell changed | ST2 |
| Setup slack at SS, extracted | not negative | +30.7 ps | SO16 | +6.9 ps | ST2 |
| Hold slack at SS and FF, extracted | not negative | +4.9 ps at FF | SO16 | +7.1 ps at FF | ST2 |
| Routing and DRC | no violation | pass | SO16 | pass | ST2 |
| Clock skew and insertion at SS | at most 108 ps and 540 ps | **109.3 ps**, latest 409.4 ps | `clock-tree` report on B13 | | |
| Static IR drop | at most 2% | 0.37% | SO16 | | |
| Power on the workload | (reported) | 83.8 mW, 71.2 mW of it in the SRAMs | SO16 | 85.3 mW at 960 MHz | ST2 |

Figures that involve the SRAMs rest on their typical-only timing view and are estimates. Run
records and the run table are in [runs/](runs/runs.rst), the integration notes in
[doc/integration.rst](doc/integration.rst).

## Releases

| | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Commit | fbc2e63 | a0c344e | not yet released |
| What changed | | pins placed by a plan in bus order; scan chains stitched again on the clock tree; a rebuild repeats; ECO hold buffers at their loads; threshold swaps on the extracted ECO layout | spare cells in the base; revision `ssa_960_m1` with the output hold in metal; three revisions signed off by one `make signoff` |
| Sign-off | SO5, SV3, release runs RL1 and RL2: SIGNOFF PASS | SO14, SV14, release runs RL3 and RL4, clean-checkout `make signoff` CB2: SIGNOFF PASS | |
| Setup at SS, 928 / 960 MHz | +25.4 / +12.6 ps | +20.2 / +13.9 ps | |
| Placed cells, hold buffers | 64,645, 6,097 | 59,713, 1,091 | |
| Record | [release 1.0](runs/release_1.0.rst) | [release 1.1](runs/release_1.1.rst) | [spare cells](runs/spare_cells.rst), [metal change](runs/metal_change.rst) |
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

- Release 1.2 is not signed off. It needs a build with the tree stage's gate buffering (commit
  0a07a44), its three signoff runs with `--record`, one `make signoff` from a clean checkout of
  the release commit, and `signoff run --release` on all three revisions.
- `clk_core` skew of B13: 109.3 ps at SS against 108 ps, from the fetch gate of merge leaf 0 on a
  level-5 tree net. The fix buffers such gates; on B13's placement it buffered that gate alone,
  and it has not run beyond the tree stage.
- `ssa_960_m1` has been signed off on no base with a buffered scan input yet: ST2 on B12's base
  failed `electrical` on `scan_in[7]`, which B13's placement buffers (SO16 passes `electrical`).
- The one-session target for `make signoff` (5 h for three revisions) has not been measured:
  B13's `make signoff` started from placement and ran beside other work.
- A mutant draw with seed 2 on the patched design left four survivors in logic of the base
  (a merge-tree arbiter, a weight write, the core-seen reset synchronizer, the order engine).
  Checks in the revision's testbench patch now catch all four (30 of 30, 20 of 20), and the
  default draw still passes. The locked testbench of the base revisions does not have these
  checks. The workload check in the patch expects exactly the base's 42,100 cycles, a figure of
  the base RTL rather than a limit of the specification. Gate-level simulation has not yet run
  with the new checks.
- The hold buffers' switching power of release 1.1 was not recovered (release 1.1 record), and
  the ECO stage's repairs see no wire on the nets they create; the threshold swap stage catches
  what this leaves.
- signoff searches no crossing in `shift` mode, so the entry for the reset pins in that mode is
  listed with its reason and not verified.
