Release 1.1
===========

Release 1.1 keeps the RTL, macros, outline, power grid, constraints, limits and the structure of
the clock tree of release 1.0 (gate clones, root trees, SRAM chains), and changes the flow:

* the pins are placed in the floorplan by a plan in bus order and never moved
  (``flow/scripts/pin_plan.tcl``; record: ``pin_plan.rst``);
* the scan chains are stitched again once the clock tree exists, in the walk order of each
  clock's tree (``flow/scripts/scan_order.tcl``; record: ``scan_order.rst``);
* the placer's mirroring pass is left out, since it did not repeat between runs
  (record: ``reproducibility.rst``);
* the ECO stage keeps 30 ps of setup slack in its hold repair, puts its new hold buffers at the
  pins they delay, and cuts the enable nets of the clock gates it sizes up by length;
* a threshold swap stage on the extraction of the ECO layout comes before the final stage.

The flow is that of commit be9a1fa. The builds and the attempts that led to it are in
``release_1.1_build.rst``.

Builds (run RP4)
----------------

B11 and C11 built the flow of be9a1fa with identical results for both revisions, from the
netlist to the views (``reproducibility.rst``, run RP4): the 928 MHz ``6_final.def`` is
60c0a2a2f158 and the 960 MHz one d97f5d55dad3 in both. C11 ran in a fresh clone with an empty
build folder and an empty HOME, across three commits that differ only in the scripts of the ECO
and later stages (see that record).

The 960 MHz rounds (run V13) on the 928 MHz layout of B11:

* round 1, on the extraction of the frozen layout at 1,041.7 ps: setup -15.7 ps on 10
  endpoints; 21 cells resized (17 threshold swaps and 4 larger sizes), 6 cells placed again and
  19 nets routed again;
* rounds 2 and 3: nothing to change.

In all, 20 of 59,713 instances changed (0.03%): 14 threshold swaps and 6 resized cells
(``scripts/count_changes.py``; limit 4%), with no cell added or removed. SLVT is 7.2% of the
cells (limit 25%), and macros and supply shapes are unchanged (``scripts/check_eco_layout.py``).

Sign-off runs
-------------

Both runs ran with ``--record`` on B11's databases from commit be9a1fa, and wrote the figures
of each revision into ``runs/signoff.csv``.

* Run SO14, ``signoff run signoff/ssa.toml --record`` on the 928 MHz layout: **SIGNOFF PASS**
  with 28 checks passed (lock, size, structure, design, crossings, equiv, placement, lvs, bench,
  grid, coverage, electrical, parasitics, corners, slack, constrained, clocks, exceptions, sdc,
  power, gatesim, macros, routing, ir, rtl, drc, mutants, goals); frozen, antenna, rebuilt,
  levels, faults and record not applicable (record written, not compared).
* Run SV14, ``signoff run signoff/ssa_960.toml --record`` on the 960 MHz layout: **SIGNOFF PASS** with 29 checks passed, the 28 of SO14 and ``frozen`` (10 of 10: ports,
  pins, pin order, outline, logic, clock tree and the upper layers unchanged against the frozen
  928 MHz layout); antenna, rebuilt, levels, faults and record not applicable (record
  written, not compared). Setup +13.9 ps at SS (+179.3 ps at TT, +254.4 ps at FF), hold +6.8 ps
  at FF, 84.84 mW on the workload (72.30 mW in the SRAMs), static IR drop 0.35% on VDD and 0.37%
  on VSS, 0.033% of instances changed.

``make own-checks`` passed on the 928 MHz layout (four-state, check-final, slvt, clock-tree,
scan-shift-final, check-views, check-tests), and ``make own-checks-960`` passed on the 960 MHz layout. Its first run failed
on ``eco960-check-tests`` alone, the test of the change count: the test changes 3,000 cells of a
copy of the frozen database, 4.6% of release 1.0's 64,645 but 5.02% of release 1.1's 59,713, so
its case that the same copy passes under ``--max-percent 5`` failed. That case now uses 6%,
which holds for any design above 50,000 cells, and the case that the copy fails the 4% limit
stays.

The notes of SO14 say what the checks left out or estimated, as in release 1.0: the DRC deck ran
on 105 of the die's 522 windows and 115,082 markers in 15 rules that stock blocks also break are
not judged; LVS traced the GDS's metal and vias to the cells' pins, with the SRAMs as black
boxes; paths, power and IR drop that involve the SRAMs are estimates from their typical-only
views; activity comes from a run without cell delays.

Earlier signoff runs of release 1.1, on layouts that were not released: SO11 (fourth attempt,
FAIL on ``electrical``), SO12 (fifth attempt, FAIL on ``slack``, stopped) and SO13 (first form of
the swap stage, FAIL on ``lvs``, stopped); see ``release_1.1_build.rst``.


Release 1.0 against release 1.1
-------------------------------

Release 1.0 is given by its databases E6 and V3 and by the clean-checkout ``make signoff`` of
commit e8e02ca (the flow of release 1.0, figures from its console report; its logs are not
kept). Release 1.1 is given by B11's sixth attempt and its rounds, which C11 repeated exactly.
Cell counts are from ``scripts/cell_origins.tcl``, scan wire from ``scripts/scan_wire.py`` and
hold buffers by path from ``scripts/hold_paths.tcl`` at FF, each on the routed 928 MHz database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (E6, V3)
     - Clean rebuild of e8e02ca
     - Release 1.1
   * - Commit of the flow
     - 67eb487 to 2422cd1 (release commit fbc2e63)
     - e8e02ca
     - be9a1fa
   * - Databases
     - E6, V3
     - a fresh clone's build
     - B11 (sixth attempt) and V13; C11 the same
   * - Setup at SS, 928 MHz
     - +25.4 ps (SO5)
     - +11.8 ps
     - +20.2 ps (SO14)
   * - Setup at TT and FF, 928 MHz
     - +191.3 and +275.8 ps
     - not kept
     - +196.8 and +272.9 ps
   * - Setup at SS, 960 MHz
     - +12.6 ps (SV3)
     - +6.3 ps
     - +13.9 ps (SV14)
   * - Worst hold, both modes
     - +5.9 ps at FF
     - +5.4 ps
     - +6.8 ps at FF (928 MHz), +6.8 ps at FF (960 MHz)
   * - Placed cells, taps and fill aside
     - 64,645
     - 64,674
     - 59,713
   * - Hold buffers
     - 6,097
     - 6,126
     - 1,091
   * - Repair buffers
     - 5,742
     - 5,742
     - 5,759
   * - Cell area
     - 10,071.5 um2
     - not kept
     - 9,576.8 um2
   * - Routed wire (signoff)
     - 703.0 mm
     - not kept
     - 741.7 mm
   * - Chain steps, pin distance
     - 28.98 mm
     - not measured
     - 62.73 mm
   * - Instances changed by the 960 MHz rounds
     - 7 (0.011%)
     - 15 (0.023%)
     - 20 (0.033%)
   * - Power on the workload, 928 MHz
     - 83.27 mW, 71.17 mW in the SRAMs
     - 83.28 mW
     - 83.34 mW, 71.18 mW in the SRAMs
   * - Power on the workload, 960 MHz
     - 84.8 mW, 72.3 mW in the SRAMs
     - 84.77 mW
     - 84.8 mW, 72.3 mW in the SRAMs
   * - Static IR drop, 928 MHz, VDD
     - 0.54%
     - not kept
     - 0.34%
   * - clk_core skew at SS, TT, FF
     - 93.1, 73.9, 65.0 ps
     - 87.7, 68.7, 60.9 ps
     - 78.6, 60.6, 55.1 ps
   * - Latest clk_core insertion at SS
     - 431.3 ps
     - 421.7 ps
     - 391.7 ps
   * - SLVT share, 928 MHz
     - 6.6%
     - not kept
     - 7.2%
   * - Pins
     - placed by the placer, buses out of bit order
     - as E6's
     - by the pin plan, in bus order
   * - Two builds of the commit
     - differ from placement on
     - differ from E6
     - identical for both revisions

What the hold buffers and the scan order gave
---------------------------------------------

The measurement that decided the fix (run HP1, ``scan_order.rst``) found 5,401 of E6's 6,097
hold buffers on shift steps between two clock nets. With the chains stitched again on the clock
tree, the routed 928 MHz database of release 1.1 has 1,091 hold buffers, against the target of
1,500, and 59,713 placed cells, against the target of 60,000:

.. list-table:: Hold buffers by the paths they serve, FF, ``scripts/hold_paths.tcl``
   :header-rows: 1

   * - Class
     - E6 (release 1.0)
     - Release 1.1
   * - shift step between two clock nets
     - 5,401
     - 309
   * - shift step within one clock net
     - 0
     - 0
   * - functional path
     - 415
     - 533
   * - port path
     - 281
     - 249
   * - total
     - 6,097
     - 1,091

Every shift step that still has a hold buffer joins two clock nets, at a skew of -5 to +25 ps.
Of the 11,719 steps between two flops, 6,410 go to a later-clocked flop (296 of them with hold
buffers) and 5,309 to an earlier or equally clocked one (17 with hold buffers).

The scan wire roughly doubled, since the chains now visit the flops of each branch of the tree
by arrival and not by location (``scripts/scan_wire.py``):

.. list-table:: Scan wire on the routed 928 MHz database
   :header-rows: 1

   * - Figure
     - E6 (release 1.0)
     - Release 1.1
   * - chain steps, sum of the pin distances
     - 28.98 mm
     - 62.73 mm
   * - routed wire of the nets that serve the chains alone
     - 10.31 mm (5,483 nets)
     - 8.23 mm (428 nets)
   * - routed wire of all signal nets, clock nets included
     - 653.50 mm
     - 693.56 mm

The chain steps before the reordering, as the placement stage of release 1.1 stitched them, sum
to 29.15 mm. Most chain steps share their flop's output net with logic, so their wire is not
counted apart; the rise of 40.1 mm in all signal wire (6.1%) stands for the longer steps.

Power on the workload (``power``, TT, activity from the bench's workload run):

.. list-table::
   :header-rows: 1

   * - Figure
     - E6 (run SO5)
     - Release 1.1 (run SO14)
   * - total
     - 83.27 mW
     - 83.34 mW
   * - in the SRAMs
     - 71.17 mW
     - 71.18 mW
   * - in the logic (total less SRAMs)
     - 12.10 mW
     - 12.16 mW
   * - of it clock
     - 7.59 mW
     - 7.68 mW
   * - of it switching
     - 6.20 mW
     - 6.31 mW
   * - of it leakage
     - 1.77 mW
     - 1.77 mW

The logic's power did not fall: 5,006 fewer hold buffers switch on the shift paths, but the
longer chain steps load the flops' output nets, which switch in functional operation, with 40 mm
more wire, and switching power rose by 0.11 mW. The recovery is in cells and area (4,932 fewer
placed cells, 9,576.8 against 10,071.5 um2 of cell area) and in room in the logic band, not in
power.



Release runs (runs RL3 and RL4)
-------------------------------

From commit a0c344e, with a clean working tree, ``signoff run --release`` ran on both
configurations side by side, each into its own output folder on 7 cores, in the fresh clone of
C11 with an empty HOME and on C11's databases, which equal B11's. A release run applies the
release bars, runs every check, and compares its figures with ``runs/signoff.csv`` as committed
(the records of SO14 and SV14), without writing it.

* Run RL3, ``signoff run signoff/ssa.toml --release``: **SIGNOFF PASS** ssa, 29 passed;
  ``record``: 25 of 25 figures within the record.
* Run RL4, ``signoff run signoff/ssa_960.toml --release``: **SIGNOFF PASS** ssa_960, 30
  passed; ``record``: 26 of 26 figures within the record.

So a build from an empty folder in a fresh clone reproduces the recorded figures of both
revisions without ``--record``.

Clean-checkout ``make signoff`` (run CB2)
-----------------------------------------

Run CB2 ran ``make signoff`` as one command on a fresh clone of the release commit a0c344e (clean
working tree), with an empty build folder and an empty HOME, on the otherwise idle 15-core
machine (the environment held only PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE, HOME and LANG). It
built both revisions, ran both signoff runs without ``--record`` and every own check of both
revisions, and exited with status 0 after 5 h 18 min:

.. code-block:: text

   SIGNOFF PASS ssa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       25 of 25 items passed
   SIGNOFF PASS ssa_960: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       26 of 26 items passed
   928 MHz revision (build/ssa): signoff and own checks pass
   960 MHz revision (build/ssa960): signoff and own checks pass

The time went to synthesis up to the views of the 928 MHz revision (2 h 23 min: 1 h 2 min in the
route stage, 42 min in the ECO stage), the 960 MHz rounds, final stage and views (51 min), the
928 MHz signoff run (42 min) and own checks (16 min), and the 960 MHz signoff run (48 min) and own
checks (15 min). Its figures equal those of SO14 and SV14: setup at SS +20.2 ps at 928 MHz and
+13.9 ps at 960 MHz, hold +6.8 ps, 83.34 and 84.84 mW on the workload. Every database and view
compared in ``reproducibility.rst`` has the same SHA-256 sum as in B11 and C11, so the databases that the
record describes are the ones that a clean checkout builds.

Not done
--------

* The hold buffers' switching power was not recovered, since the longer chain steps cost as
  much (above).

Summary from the project's front page
-------------------------------------

Until release 1.2 the front page of the repository carried this account of release 1.1.

Release 1.1's flow is that of commit be9a1fa. Two builds of it, B11 in the working checkout and
C11 in a fresh clone with an empty build folder and an empty HOME, gave identical databases and
views of both revisions (run RP4, ``reproducibility.rst``). Run SO14, ``signoff run
signoff/ssa.toml --record`` on B11's 928 MHz layout, ends SIGNOFF PASS with 28 checks passed, and
run SV14 on its 960 MHz layout ends SIGNOFF PASS with 29 checks passed. Both wrote their figures
into ``runs/signoff.csv``. Release 1.1 is commit a0c344e and is signed off. Run CB2, one ``make
signoff`` of that commit in a fresh clone with an empty build folder and an empty HOME, built
both revisions, ended SIGNOFF PASS for ``ssa`` (29 passed, ``record`` 25 of 25 figures within the
record) and for ``ssa_960`` (30 passed, ``record`` 26 of 26), passed every own check of both
revisions, and exited with status 0 after 5 h 18 min. Its databases and views have the same
SHA-256 sums as B11's and C11's. From the same commit, on C11's databases, ``signoff run
--release`` ended SIGNOFF PASS on both configurations with nothing open: run RL3 on the 928 MHz
revision (29 passed, ``record`` 25 of 25) and run RL4 on the 960 MHz revision (30 passed,
``record`` 26 of 26). Release 1.1 meets the targets of its hold buffer work: 1,091 hold buffers
(at most 1,500) and 59,713 placed cells (at most 60,000) on the routed 928 MHz layout, with every
sign-off check passing.

Its targets, from B11's databases (sign-off runs SO14 and SV14):

=====================================  ==========================  ==========================
Target                                 928 MHz revision            960 MHz revision
=====================================  ==========================  ==========================
Setup slack at SS, extracted           +20.2 ps                    +13.9 ps
Hold slack, worst of SS and FF         +6.8 ps at FF               +6.8 ps at FF
Placed cells (taps and fill aside)     59,713, 1,091 hold buffers  59,713
Changed instances (limit 4%)                                       20 (0.033%)
``clk_core`` skew at SS                78.6 ps                     same tree
SLVT share                             7.2%                        7.2%
Static IR drop, VDD and VSS            0.34% and 0.37%             0.35% and 0.37%
Workload power                         83.3 mW                     84.8 mW
=====================================  ==========================  ==========================

Open items of release 1.1:

* The hold buffers' switching power was not recovered: the chains ordered on the clock tree
  have about twice the step length (62.7 against 29.0 mm), whose wire loads the flops'
  functional outputs, and the logic's workload power is 12.16 mW against 12.10 mW in E6.
* The ECO stage's repairs see no wire on the nets they create, and its rerouted nets can come
  out longer than their estimate. The threshold swap stage on the extracted ECO layout catches
  what this leaves and stops the build if swaps do not close setup.
