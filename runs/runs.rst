Runs
====

Each run that decided something has a record beside this table. ``signoff.csv`` holds the main
figures of the last full signoff run of each configuration and is written by ``signoff run --record``. Timing is at SS (0.63 V,
100 C) with 5% OCV and the specification's uncertainty. Placement-stage timing uses ideal clocks
and estimated parasitics.

RTL freeze
----------

RTL freeze is declared on the RTL of commit 987f648, after the full signoff run called for no
RTL change. The outline is fixed with it at a die of 176.688 x 280.800 um and a core of 172.368 x
276.480 um, 52.0% of the synthesized area (24,762.3 um2 of cells and macros) at an aspect of
1.604. A later RTL change needs a reason from a report, a review or a failing test, and coverage
runs in CI. Commit 06ea703 changes the RTL to mend two faults found at the ports (record
``output_order.rst``). Outline, pins, macros and power grid stay as frozen, and the synthesized
area is 24,980.5 um2 (52.4%).

Run table
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - a49339c
     - synthesis at 4, 8 and 16 ways
     -
     -
     -
     -
     -
     - 24,404 um2 at 8 ways, macros included
     - ``synth_merge_ways.rst``
   * - F1
     - 34cfbf4 and earlier
     - signoff lock, design, bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - ``function.rst``
   * - P0
     - 203c155, netlist of a49339c
     - placement
     - 0 (+109 ps at 1,077.6 ps, +73 ps at 1,041.7 ps)
     - 0
     - not judged
     - not routed
     - not routed
     - 25,971 um2, 54%
     - ``placement_trial.rst``
   * - P1
     - 203c155
     - placement, from a clean checkout as in CI
     - 0 (+39.8 ps at 1,077.6 ps, +3.9 ps at 1,041.7 ps)
     - 0
     - not judged
     - not routed
     - not routed
     - 25,913 um2, 55%
     - ``placement_trial.rst``
   * - F2
     - 85526af
     - signoff bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - ``function.rst``
   * - R0
     - 0d089b4, database of P0
     - clock tree, global route; detailed route not finished
     - +21.3 ps after global-route repair (+11.7 ps after the tree)
     - 0
     - +10.3 ps SS, +10.0 ps FF
     - 0
     - 24,091 markers after the first detailed-route pass
     - 27,456 um2, 58% after the tree
     - ``cts_route_trial.rst``
   * - F3
     - 8f41e16
     - signoff lock, design, bench, coverage, mutants, from a clean checkout as in CI
     -
     -
     -
     -
     -
     -
     - ``function.rst``
   * - P2
     - 8f41e16
     - placement, from a clean checkout as in CI
     - 0 (+13.1 ps at 1,077.6 ps), -22.8 ps at 1,041.7 ps
     - 0, and -53.2 ps at 1,041.7 ps
     - not judged
     - not routed
     - not routed
     - 25,901 um2, 55%
     - ``placement_trial.rst``
   * - P3
     - 987f648
     - placement, from a clean checkout as in CI
     - 0 (+86.2 ps at 1,077.6 ps, +50.3 ps at 1,041.7 ps)
     - 0
     - not judged
     - not routed
     - not routed
     - 25,994 um2, 55%
     - ``placement_trial.rst``
   * - C1
     - 0d089b4 scripts, database of P3
     - clock tree with the SRAMs on the tree builder's macro tree
     - -5.3 ps after the tree
     - -5.3 ps
     - +13.2 ps SS, +5.4 ps FF
     - not routed
     - not routed
     - 27,502 um2, 58%
     - ``clock_tree_sram_chains.rst``
   * - C2
     - c0d62cb, database of P3
     - clock tree with the SRAMs on balanced chains from the root
     - +14.1 ps after the tree
     - 0
     - +12.5 ps SS, +5.5 ps FF
     - not routed
     - not routed
     - 27,400 um2, 57%
     - ``clock_tree_sram_chains.rst``
   * - R1
     - c0d62cb route stage, tree of C1
     - detailed route with no violation, then stopped in fill (DPL-0050)
     - +13.2 ps at global route
     - 0
     - +17.5 ps SS, +9.8 ps FF at global route
     - 0
     - 0 after 8 router iterations, database lost
     -
     - ``route_first_pass.rst``
   * - R2
     - c0d62cb route stage, tree of C2
     - stopped in detailed route, which would have met the same fill error
     - +27.2 ps at global route
     - 0
     - +18.4 ps SS, +10.0 ps FF at global route
     - 0
     - not finished
     -
     - ``route_first_pass.rst``
   * - R3
     - 77005bb, tree of C2
     - detailed route with no violation, fill, GDS
     - +27.2 ps at global route, -21.7 ps extracted (3 endpoints)
     - -30.7 ps extracted
     - -4.5 ps FF, +5.2 ps SS, extracted
     - 0
     - 0 router markers after 8 iterations
     - 65,254 cells, taps and fill aside
     - ``route_first_pass.rst``
   * - E1
     - a69c9d2 ECO stage, layout of R3
     - two ECO rounds, both stopped in detailed routing (DRT-1231)
     - repaired before routing
     -
     - +5.0 ps after hold repair, estimate
     - 0
     - not routed
     -
     - ``eco_first_round.rst``
   * - SO1
     - a69c9d2, layout of R3
     - full signoff run in func and shift at SS, TT and FF, ended FAIL with no pending list read
     - -21.7 ps
     - -30.7 ps
     - -4.5 ps FF
     - 0
     - 0 router markers, DRC and LVS pass
     - 10,056 um2 of cells, 57.6% with taps and macros
     - ``signoff_first_run.rst``
   * - SO2
     - e9a801f, layout of R3
     - SO1 repeated with the pending list
     - -21.7 ps
     - -30.7 ps
     - -4.5 ps FF
     - 0
     - 0 router markers, DRC and LVS pass
     - 10,056 um2 of cells, 57.6% with taps and macros
     - ``signoff_first_run.rst``
   * - P4
     - 2182dd2
     - floorplan with the outline pinned, placement with the scan output port buffers
     - +86.2 ps, estimate
     - 0
     - not judged
     - not routed
     -
     - 54,929 cells, 8,615.7 um2
     - ``closure_928.rst``
   * - C3
     - 987cd2f
     - clock tree from 2,137 gate clones, tree on the roots only
     - +48.7 ps after repair, estimate
     - 0
     - met after 5,880 hold buffers in the database, estimate
     - not routed
     -
     - 64,083 cells, taps and fill aside
     - ``clock_tree_gate_clones.rst``
   * - R4
     - 987cd2f, tree of C3
     - detailed route with no violation, fill
     - +42.0 ps at global route, -6.2 ps extracted (2 endpoints)
     - -6.8 ps extracted
     - -2.7 ps FF, +9.2 ps SS, extracted
     - 0
     - 0 router markers after 5 iterations (56.0 min)
     - 64,281 cells, taps and fill aside
     - ``clock_tree_gate_clones.rst``
   * - E2
     - ECO stage of 987cd2f, layout of R4
     - incremental ECO route with the nets at worker boundaries unrouted, stopped on DRT-1231
     - repaired before routing
     -
     -
     - 0
     - not routed
     -
     - ``closure_928.rst``
   * - SO3
     - 987cd2f, layout of R4 without the ECO
     - full signoff run in func and shift at SS, TT and FF
     - -6.2 ps
     - -6.8 ps
     - -2.7 ps FF
     - 0
     - 0 router markers, LVS and grid pass
     -
     - ``closure_928.rst``
   * - E3
     - ECO stage of e34b342, layout of R4
     - ECO repairs on extracted parasitics, whole block routed again, fill
     - +43.2 ps on the new global routes
     - 0, same estimate
     - -5.0 ps FF on the new global routes
     - 0
     - 0 router markers after 7 iterations (63.0 min)
     - 68 cells added
     - ``closure_928.rst``
   * - SO4
     - e34b342 with an empty pending list, layout of E3
     - full signoff run in func and shift at SS, TT and FF, SIGNOFF FAIL, 26 passed
     - +2.6 ps (-33.3 ps at 1,041.7 ps)
     - 0
     - -8.8 ps FF, 3 scan inputs
     - 0
     - 0 router markers
     - 64,349 cells, taps and fill aside
     - ``closure_928.rst``
   * - C4, R5
     - 2f759e9, placement of P4
     - tree and route stages with the test-enable nets released for electrical repair
     - +36.9 ps at global route, -17.4 ps extracted (1 endpoint)
     - -17.4 ps extracted
     - +1.2 ps FF extracted
     - 0
     - 0 router markers
     - 64,309 cells, 4,865 hold buffers in the two stages
     - ``closure_928.rst``
   * - E4
     - 2f759e9, layout of R5
     - ECO with a 15 ps hold margin, whole block routed again
     - +7.3 ps
     - 0
     - -1.6 ps FF, 3 scan inputs
     - 0
     - 0 router markers; 290 pins over the slew limit at SS
     - 66,931 cells
     - ``closure_928.rst``
   * - E5
     - ac86f61, layout of R5
     - ECO cutting long nets by length, hold margin 8 ps, changed nets routed again
     - +24.4 ps (-11.5 ps at 1,041.7 ps, 5 endpoints, TNS -33.5 ps)
     - 0
     - +6.6 ps FF, +18.2 ps SS
     - 0
     - 0 router markers; 7 pins over the slew limit at SS, worst 337.1 ps
     - 450 cells placed, 907 nets routed again
     - ``closure_928.rst``
   * - E6
     - 67eb487, layout of R5
     - ECO as E5 with a 15% slew margin
     - +25.4 ps
     - 0
     - +5.9 ps FF, +18.1 ps SS
     - 0
     - 0 router markers; no pin over the slew limit at SS
     - 64,645 cells, taps and fill aside
     - ``closure_928.rst``
   * - SO5
     - 67eb487 with an empty pending list, layout of E6
     - full signoff run in func and shift at SS, TT and FF, SIGNOFF PASS, 28 passed
     - +25.4 ps (-10.5 ps at 1,041.7 ps, 5 endpoints)
     - 0
     - +5.9 ps FF, +15.5 ps SS
     - 0
     - 0 router markers, 0 DRC violations
     - 64,645 cells, taps and fill aside
     - ``closure_928.rst``
   * - V1 to V3
     - 67eb487, frozen layout of E6
     - 960 MHz ECO rounds, routed, final stage
     - 0 failing endpoints on V1's extraction
     - 0
     - 0 failing endpoints
     - 0
     - 0 router markers (V1)
     - 7 cells changed (0.01%)
     - ``eco_960.rst``
   * - SV1, SV2
     - e826f01, layout of V3
     - full signoff run of ssa_960, SIGNOFF FAIL with 27 passed (SV1: power, ir, record);
       power alone on the corrected configuration passes (SV2)
     - +12.6 ps at 1,041.7 ps
     - 0
     - +5.9 ps FF, +15.5 ps SS
     - 0
     - LVS passes
     - 84.8 mW on the workload
     - ``eco_960.rst``
   * - SV3
     - 2422cd1, layout of V3
     - full signoff run of ssa_960 with ``--record``, SIGNOFF PASS, 29 passed
     - +12.6 ps at 1,041.7 ps
     - 0
     - +5.9 ps FF, +15.5 ps SS
     - 0
     - 0 DRC violations, LVS passes
     - 84.8 mW, IR drop 0.56%
     - ``eco_960.rst``
   * - RL1, RL2
     - fbc2e63 (release 1.0), layouts of E6 and V3
     - ``signoff run --release`` on ssa and ssa_960, SIGNOFF PASS, 29 and 30 passed
     - +25.4 ps, +12.6 ps
     - 0
     - +5.9 ps FF
     - 0
     - 0 DRC violations, LVS passes
     - 83.3 mW, 84.8 mW
     - ``release_1.0.rst``
   * - CB1
     - 2422cd1, clean checkout, empty build folder
     - ``make signoff SIGNOFF_FLAGS=--record``: both revisions built, SIGNOFF PASS for ssa (28)
       and ssa_960 (29), own checks of both pass
     - +12.2 ps (928 MHz), +10.2 ps (960 MHz)
     - 0
     - +5.2 ps FF, +16.9 ps SS
     - 0
     - 0 DRC violations, LVS passes
     - 64,668 cells; 0.05% changed at 960 MHz
     - ``clean_build.rst``
   * - RP1
     - e8e02ca, E6's power grid database
     - placement stage four times (two sessions of 4 threads, two of 1), database after each command
     -
     -
     -
     -
     -
     - first difference at ``optimize_mirroring``, 4 threads only
     - ``reproducibility.rst``
   * - RP2
     - e8e02ca with the chains stitched again (SO-A), E6's placement
     - tree stage twice
     - +42.1 ps after repair
     - 0
     - 2,407 hold buffers inserted (4,687 in E6's tree stage)
     -
     -
     - first difference at ``optimize_mirroring`` with one thread set in the session
     - ``reproducibility.rst``, ``scan_order.rst``
   * - HP1
     - 67eb487, layout of E6
     - hold buffers classified by path, at FF and SS
     -
     -
     - 5,401 of 6,097 hold buffers on shift steps between two clock nets, none within one
     -
     -
     -
     - ``scan_order.rst``
   * - SO-A to SO-C
     - e8e02ca, tree stage of E6's placement before repair
     - chains stitched again in six ways, scan inputs under the 10 ps repair margin counted
     -
     -
     - 5,383 scan inputs under 10 ps at FF before, 299 with the order chosen (SO-C)
     -
     -
     - shift step length 28.1 mm before, 61.1 mm after
     - ``scan_order.rst``
   * - PP1
     - e8e02ca with the pin plan
     - placement
     - +93.1 ps (P4: +86.2 ps)
     - 0
     - +11.5 ps
     - not routed
     -
     - 54,847 cells, peak bin density 52%
     - ``pin_plan.rst``
   * - A11, B11 (attempts 1 to 3)
     - 101cb77, 6ac8668, efe1843; empty build folders, a fresh clone (A11) and the working checkout (B11)
     - 928 MHz revision to the final stage; identical databases in both builds at every stage
     - -0.87 ps extracted at SS (attempt 1), -2.43 ps (attempt 2), one endpoint
     - -0.87 ps, -2.43 ps
     - 939 hold buffers in the tree stage, 36 in the route stage
     - 0
     - 0 router markers
     - 59,700 cells, 1,091 of them hold buffers (attempt 1)
     - ``release_1.1_build.rst``
   * - A11, B11 (attempt 4)
     - bb34954, resumed from the ECO stage
     - 928 MHz revision to the views; identical ECO and final databases in both builds
     - +16.46 ps extracted at SS (-19.44 ps at 1,041.7 ps, 11 endpoints)
     - 0
     - 32 hold buffers in the ECO stage, +8.1 ps on its estimate
     - 0
     - 0 router markers
     - 59,700 cells, 1,091 of them hold buffers
     - ``release_1.1_build.rst``
   * - SO11
     - e3c2790, B11 attempt 4 (928 MHz)
     - signoff run with ``--record``
     - +16.46 ps
     - 0
     - +3.5 ps
     - 0
     - FAIL electrical: 7 pins over the slew limit
     - 59,700 cells, 83.34 mW
     - ``release_1.1_build.rst``
   * - B11, C11 (attempt 5)
     - 3f701c2, resumed from the ECO stage (C11: fresh clone, empty build folder)
     - 928 MHz revision to the views; identical ECO databases
     - -22.3 ps extracted at SS (SO12)
     - -22.3 ps
     - +8.1 ps on the ECO estimate
     - 0
     - 0 router markers
     - 59,713 cells
     - ``release_1.1_build.rst``
   * - SO12
     - 3f701c2, B11 attempt 5
     - signoff run, stopped after ``slack``
     - -22.29 ps, one endpoint
     - -22.29 ps
     - 
     - 0
     - electrical passes
     - 
     - ``release_1.1_build.rst``
   * - SO13
     - 9f0d3a1, swap stage in the resizer's session
     - signoff run, stopped after ``lvs``
     - 
     - 
     - 
     - 
     - FAIL lvs: the 6 nets of the swapped cell open
     - 
     - ``release_1.1_build.rst``
   * - B11, C11 (attempt 6)
     - be9a1fa, from the ECO layout
     - both revisions to the views; identical databases in both builds (RP4)
     - +20.17 ps extracted at SS after 1 threshold swap
     - 0
     - +6.80 ps
     - 0
     - 0 router markers
     - 59,713 cells, 1,091 hold buffers
     - ``release_1.1_build.rst``, ``reproducibility.rst``
   * - SO14
     - be9a1fa, B11 attempt 6 (928 MHz)
     - signoff run with ``--record``: SIGNOFF PASS, 28 passed
     - +20.2 ps (SS)
     - 0
     - +6.8 ps (FF)
     - 0
     - DRC, LVS and routing pass
     - 59,713 cells, 83.34 mW (71.18 in the SRAMs)
     - ``release_1.1.rst``
   * - V13, SV14
     - be9a1fa, rounds on B11 attempt 6 (960 MHz)
     - 960 MHz rounds and signoff run with ``--record``: SIGNOFF PASS, 29 passed
     - +13.9 ps (SS)
     - 0
     - +6.8 ps at FF
     - 0
     - DRC, LVS and routing pass
     - 20 instances changed (0.033%), 84.84 mW (72.30 in the SRAMs)
     - ``release_1.1.rst``
   * - RL3, RL4
     - a0c344e, clean tree, fresh clone C11 and its databases
     - ``signoff run --release`` on both revisions: SIGNOFF PASS, 29 and 30 passed, record 25 of 25 and 26 of 26
     - +20.2 and +13.9 ps (SS)
     - 0
     - +6.8 ps (FF)
     - 0
     - DRC, LVS and routing pass
     - as SO14 and SV14
     - ``release_1.1.rst``
   * - CB2
     - a0c344e (release 1.1), fresh clone, empty build folder and HOME
     - ``make signoff`` as one command: both revisions built, SIGNOFF PASS for ssa (29, record 25
       of 25) and ssa_960 (30, record 26 of 26), own checks of both pass, exit status 0
     - +20.2 ps, +13.9 ps (SS)
     - 0
     - +6.8 ps (FF)
     - 0
     - DRC, LVS and routing pass
     - databases equal B11's and C11's; 5 h 18 min
     - ``release_1.1.rst``, ``reproducibility.rst``
   * - BT1
     - f6743a9, logs of CB2 and release 1.0
     - build-time analysis
     - 
     - 
     - 
     - 
     - 
     - 
     - ``build_time.rst``
   * - SP1 / B12
     - f6743a9
     - placement, tree, route, views of the 928 MHz base with spare cells
     - +17.1 ps (SO15)
     - 0
     - +3.0 ps at FF
     - 0
     - 0
     - 852 spare cells, 59,985 other placed cells
     - ``spare_cells.rst``
   * - SO15
     - f6743a9 with the check fix of the next commit
     - signoff run on B12: SIGNOFF FAIL (electrical, scan_in[7])
     - +17.1 ps
     - 0
     - +3.0 ps
     - 
     - 0
     - 
     - ``spare_cells.rst``
   * - V15
     - f6743a9
     - 960 MHz rounds 1 and 2 on B12, round 3 stopped
     - 0 at 1,041.7 ps (round estimate)
     - 0
     - 0
     - 
     - 
     - 31 instances changed (0.05%)
     - ``spare_cells.rst``
   * - MC1 / ST1
     - 5673918 (script of the working tree)
     - metal change on B12's 960 MHz database, wires held; signoff run ST1: SIGNOFF FAIL (routing
       and DRC corner spacing, electrical scan_in[7], record)
     - +7.8 ps
     - 0
     - +7.1 ps at FF
     -
     - 3 (M3.S.6)
     - 0 cells changed, 21 nets routed
     - ``metal_change.rst``
   * - MC2 / ST2
     - e5e8e1f
     - metal change on B12's 960 MHz database, ECO routing; signoff run ST2: SIGNOFF FAIL
       (electrical scan_in[7] of the base, record)
     - +6.9 ps
     - 0
     - +7.1 ps at FF
     -
     - 0
     - 0 cells changed, 28 nets routed
     - ``metal_change.rst``
   * - B13
     - 5673918 (placement), e5e8e1f (later stages)
     - 928 MHz base with spare flops off the root during the tree; ``clk_core`` skew 109.3 ps at
       SS (own check limit 108 ps)
     - +35.5 ps after the tree
     - 0
     -
     - 0
     - 0
     - 59,830 placed cells besides 852 spare cells, 1,048 hold buffers
     - ``spare_cells.rst``
   * - SO16
     - e5e8e1f (flow of B13)
     - signoff run on B13's 928 MHz base (``make signoff`` with ``--record``): SIGNOFF PASS, 28
       passed; own check ``clock-tree`` failed (109.3 ps at SS)
     - +30.7 ps
     - 0
     - +4.9 ps at FF
     -
     - 0
     - 83.77 mW, IR drop 0.37%
     - ``spare_cells.rst``
   * - V16 / SV16
     - e5e8e1f (flow of B13)
     - 960 MHz rounds on B13 and their signoff run (``make signoff`` with ``--record``): SIGNOFF
       PASS, 29 passed; own check ``clock-tree`` failed (same tree as B13)
     - +12.4 ps
     - 0
     - +7.6 ps at FF
     -
     - 0
     - 14 of 60,682 cells changed (0.02%), 85.28 mW
     - ``spare_cells.rst``
   * - B14
     - 06399d9 (placement of B13)
     - ``make signoff`` with ``--record`` from the tree stage: tree with the early gate buffered,
       route, ECO, final stage, views; ``clk_core`` skew 92.6 ps at SS
     - +36.9 ps after the ECO stage
     - 0
     - 0
     - 0
     - 0
     - 59,833 placed cells besides 852 spare cells, 1,046 hold buffers
     - ``spare_cells.rst``
   * - SO17
     - 06399d9
     - signoff run on B14's 928 MHz base, with ``--record``: SIGNOFF PASS, 28 passed; own checks
       pass
     - +31.0 ps
     - 0
     - +6.7 ps at FF
     -
     - 0
     - 83.77 mW, IR drop 0.37%
     - ``spare_cells.rst``, ``release_1.2.rst``
   * - V17 / SV17
     - 06399d9
     - 960 MHz rounds on B14 and their signoff run, with ``--record``: SIGNOFF PASS, 29 passed;
       own checks pass
     - +10.9 ps
     - 0
     - +6.7 ps at FF
     -
     - 0
     - 10 of 60,685 cells changed (0.02%), 85.28 mW
     - ``spare_cells.rst``, ``release_1.2.rst``
   * - MC4 / SM1
     - 06399d9
     - metal change on V17's 960 MHz database and its signoff run, with ``--record``: SIGNOFF
       PASS, 29 passed; own checks pass
     - +10.8 ps
     - 0
     - +6.7 ps at FF
     -
     - 0
     - 0 cells changed, 11 spare cells used, 36 nets routed again
     - ``metal_change.rst``, ``release_1.2.rst``
   * - CB3, RL5 to RL7
     - a97790f (release 1.2), fresh clone, empty build folder and HOME
     - ``make signoff SIGNOFF_FLAGS=--release`` as one command: three revisions built, release
       runs SIGNOFF PASS for ssa (29, record 25 of 25), ssa_960 (30, record 26 of 26) and
       ssa_960_m1 (30, record 25 of 25), own checks of all three pass, exit status 0
     - +31.0, +10.9, +10.8 ps (SS)
     - 0
     - +6.7 ps (FF)
     - 0
     - DRC, LVS and routing pass
     - databases equal B14's (RP5); 5 h 32 min
     - ``release_1.2.rst``, ``build_time.rst``, ``reproducibility.rst``
   * - OT1
     - 7a9fd8f RTL with the new tests
     - bench with the order cases and the ``SEGMENTS_OUT`` collision: ``directed`` fails (41
       errors), as the faults predict
     -
     -
     -
     -
     -
     -
     - ``output_order.rst``
   * - F4
     - 06ea703
     - signoff lock, design, bench, coverage, mutants: pass, 99.6% lines, 99.1% branches, 29 of
       30 and 19 of 20 mutants
     -
     -
     -
     -
     -
     -
     - ``output_order.rst``
   * - RT1
     - mended RTL
     - segment rate at 8 ways, segments back to back: 3.05 cycles per shot at 2,048 shots, 122
       cycles for a segment of one shot
     -
     -
     -
     -
     -
     -
     - ``output_order.rst``
   * - B15, SO18
     - 06ea703
     - base layout of the mended RTL from synthesis; signoff run SIGNOFF PASS (28 passed), own
       checks pass
     - +14.7 ps (SS)
     - 0
     - +7.8 ps (FF)
     - 0
     - DRC, LVS and routing pass
     - 61,632 placed cells, 993 hold buffers, 852 spare
     - ``mended_layout.rst``
   * - V18, SV18
     - 2c79c75
     - 960 MHz rounds on B15 (first form left five open nets, found by ``lvs``); signoff run
       SIGNOFF PASS (29 passed), own checks pass
     - +16.6 ps (SS)
     - 0
     - +7.8 ps (FF)
     - 0
     - DRC, LVS and routing pass
     - 120 cells changed (0.19%)
     - ``mended_layout.rst``
   * - MC5, SM2
     - 2c79c75
     - metal change on V18; signoff run SIGNOFF PASS (29 passed, 0 cells changed, 40 nets
       routed again), own checks pass
     - +16.6 ps (SS)
     - 0
     - +7.8 ps (FF)
     - 0
     - DRC, LVS and routing pass
     - 12 spare cells used
     - ``mended_layout.rst``, ``metal_change.rst``
