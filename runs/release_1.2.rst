Release 1.2
===========

Release 1.2 keeps the RTL, macros, outline, pin plan, power grid, constraints, locked limits and
the structure of the clock tree of release 1.1, and adds:

* 852 spare cells in 53 groups, placed at fixed points of a 25 um grid before global placement
  (``flow/scripts/spare_cells.tcl``; specification, section "Spare cells"; record:
  ``spare_cells.rst``);
* a tree stage that takes the spare flip-flops off the root while the tree is built and then
  hangs each group on a leaf, and that buffers a clock gate whose flops the tree builder left
  more than 45 ps ahead of the flops' mean (``flow/scripts/cts.tcl``);
* the revision ``ssa_960_m1``: register ``CONTROL`` with ``HOLD_OUTPUT``, made on the 960 MHz
  database by a metal-only change that uses spare cells alone (``eco/m1/``; record:
  ``metal_change.rst``);
* one ``make signoff`` for the three revisions, which runs each revision's signoff run and own
  checks beside the next revision's build, two jobs at a time (``flow/signoff.mk``; record:
  ``build_time.rst``).

State
-----

Release 1.2 is commit a97790f. Build B14 and its three signoff runs (SO17, SV17, SM1) ran with
``--record`` from commit 06399d9, the flow of the release, and commit 89087d8 added their
figures to ``runs/signoff.csv``; a97790f changes only the order of the sign-off.

Run CB3 is ``make signoff SIGNOFF_FLAGS=--release`` of a97790f as one command, in a fresh clone
with an empty build folder and an empty HOME, on the otherwise idle machine. It built the three
revisions, ran their release runs, which apply the release bars and compare every figure with
``runs/signoff.csv`` without writing it, and every own check, and exited with status 0 after
5 h 32 min:

.. code-block:: text

   SIGNOFF PASS ssa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       25 of 25 items passed
   SIGNOFF PASS ssa_960: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       26 of 26 items passed
   SIGNOFF PASS ssa_960_m1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       25 of 25 items passed
   928 MHz revision (build/ssa): signoff and own checks pass
   960 MHz revision (build/ssa960): signoff and own checks pass
   960 MHz m1 revision (build/m1): signoff and own checks pass

These are the release runs RL5 (``ssa``), RL6 (``ssa_960``) and RL7 (``ssa_960_m1``). Their
figures equal SO17's, SV17's and SM1's (setup +31.0, +10.9 and +10.8 ps at SS, hold +6.7 ps at
FF). Every database of CB3 equals B14's (run RP5 in ``reproducibility.rst``). The 5 h target for
this command is missed: 5 h 32 min (``build_time.rst``).

Build B14
---------

``make signoff SIGNOFF_FLAGS=--record`` ran in the working build folder from the tree stage on.
Synthesis, floorplan and placement were those of build B13, since their inputs did not change
between B13's placement (commit 5673918) and 06399d9, and make remakes a stage only when the
content of its inputs changes. The record of the revisions is in ``spare_cells.rst`` (B14, SO17,
V17, SV17) and ``metal_change.rst`` (MC4, SM1), the stage times in ``build_time.rst``.

Release 1.1 against release 1.2
-------------------------------

Release 1.1 is given by B11 and its rounds V13 (signoff runs SO14 and SV14), release 1.2 by B14
and its rounds V17 (SO17 and SV17). Cell counts are from ``scripts/cell_origins.tcl`` on the
routed 928 MHz database, with spare cells as an origin of their own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Commit of the flow
     - be9a1fa (release commit a0c344e)
     - 06399d9
   * - Setup at SS, 928 MHz
     - +20.2 ps (SO14)
     - +31.0 ps (SO17)
   * - Setup at TT and FF, 928 MHz
     - +196.8 and +272.9 ps
     - +187.2 and +262.8 ps
   * - Setup at SS, 960 MHz
     - +13.9 ps (SV14)
     - +10.9 ps (SV17)
   * - Worst hold, both modes
     - +6.8 ps at FF (928 and 960 MHz)
     - +6.7 ps at FF (928 and 960 MHz)
   * - Placed cells, spare cells, taps and fill aside
     - 59,713
     - 59,833
   * - Spare cells
     - none
     - 852 (1.40% of placed cells)
   * - Hold buffers
     - 1,091
     - 1,046
   * - Repair buffers
     - 5,759
     - 5,815
   * - Cell area (signoff)
     - 9,576.8 um2
     - 9,704.1 um2
   * - Routed wire (signoff)
     - 741.7 mm
     - 747.5 mm
   * - Instances changed by the 960 MHz rounds
     - 20 (0.033%)
     - 10 (0.016%)
   * - Power on the workload, 928 MHz
     - 83.34 mW, 71.18 mW in the SRAMs
     - 83.77 mW, 71.18 mW in the SRAMs
   * - Power on the workload, 960 MHz
     - 84.84 mW
     - 85.28 mW
   * - Clock power of the logic, 928 MHz
     - 7.68 mW
     - 7.97 mW
   * - Static IR drop, 928 MHz, VDD
     - 0.34%
     - 0.32%
   * - clk_core skew at SS, TT, FF
     - 78.6, 60.6, 55.1 ps
     - 92.6, 73.2, 70.0 ps
   * - Latest clk_core insertion at SS
     - 391.7 ps
     - 407.5 ps
   * - SLVT share, 928 MHz
     - 7.2%
     - 7.1%

Release 1.2 has 120 more placed cells besides its spare cells, 127 um2 more cell area (spare
cells included) and 0.43 mW more on the workload at 928 MHz, 0.29 mW of it clock power; its tree
drives 110 more flip-flops and 29 spare clock buffers. The ``clk_core`` skew rose by 14 ps at SS:
the earliest flops are those of the fetch gate of merge leaf 0, 47.9 ps ahead of the flops' mean
at route with the gate buffered (route stage's extraction, ``scripts/clock_tree_report.tcl``). The
spread that the spare flip-flops' leaves add was not measured apart.
