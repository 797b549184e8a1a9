Spare cells in the base layout (runs SP1, B12 to B14)
=====================================================

Release 1.2 places 53 spare groups of 16 cells on the 25 um grid of the specification's "Spare
cells" section, 35 in the logic band and three in each of the six pin channels, with two
``clk_reg`` flip-flops more in the two groups of the channel between Q2 and Q3, where the register
bridge is placed. ``flow/scripts/spare_cells.tcl`` runs in the placement stage after the macros,
power grid and taps and before global placement. It finds the core, the macro rows, the channels,
the halos and the blockages by query, drops a point whose group would touch a macro or a
blockage (none in this floorplan), and places each group in two rows from its grid point, fixed.

First attempt
-------------

The first placement stopped in the chain stitch with ``ODB-0369 Attempt to connect iterm of
dont_touch instance spare_g28_flop0``. The spare flip-flops are therefore not marked don't-touch,
since the stitch, the tree and hold repair connect their pins, and the flow never chooses a scan
flop as a new size. The second placement passed, but the floorplan check found 1,484 supply pins
on no net: ``global_connect`` skips don't-touch instances, so the 742 spare gates and ties had no
supply. The script now connects the supply pins before it marks them. The build was stopped in
the tree stage and started again from placement.

Placement trial (SP1)
---------------------

SP1 is the placement and tree stage of build B12 (commit f6743a9), set against those of CB2
(release 1.1, commit a0c344e). Timing is at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - CB2 (release 1.1)
     - SP1 (release 1.2)
   * - Placed cells after placement, spare cells included
     - 54,847
     - 55,700 (852 spare, 1.53%)
   * - Utilization at placement, without and with spare cells
     - 54.16%
     - 54.15%, 54.37%
   * - Density in the logic band, mean and peak of 10.8 um bins
     - 41.9%, 52%
     - 42.1%, 54%
   * - Setup after placement (ideal clocks, estimated wires)
     - +94.6 ps
     - +20.0 ps, 12 endpoints within 36 ps
   * - Setup after the tree stage
     - +42.7 ps
     - +35.6 ps
   * - Hold buffers inserted in the tree stage
     - 939
     - 1,026

The placement's worst paths run from the register bridge's address flops
(``u_reg_bridge.access_addr[2]``) to the read-data flops of the register file, through a chain
of five placement buffers (one of them 164.5 ps). The register bridge and the register file stand
where they did in CB2 (median 146.4, 13.2 um and 116.1, 113.9 um against 145.7, 14.3 um and 117.0,
112.6 um), so the difference is in the buffering of that wire and not in the spare groups. The
tree stage's repair closes it to +35.6 ps, 7 ps below CB2. The band's density is 0.2 points
higher. The build went on to the route.

The floorplan check passes the placed database with the new spare items:

.. code-block:: text

   PASS spare places: 53 groups for 53 grid points (0 dropped on macros or blockages), 0 groups off the grid, 0 points without a group, 0 cells not fixed
   PASS spare mix: 852 spare cells (1.53% of 55700 placed cells), 0 groups off the mix, 2 groups with clk_reg flops
   PASS spare connections: 0 spare inputs not tied to their group's tie cell, 0 spare outputs driving logic, 0 cells in use by a metal change
   PASS spare flops: 110 spare flops, 0 off their clock's chain

and its tests fail a copy with group g10 moved 10 um east (``FAIL spare places``) and a copy in
which a synthesized NAND2 takes its input from ``spare_g10_nand2`` (``FAIL spare connections``).
A partial signoff run (``--only equiv,structure``) on the placed database passed both checks, so
the spare cells change neither the proved function nor the netlist structure.

Routed base and sign-off run SO15 (build B12)
---------------------------------------------

B12 went on through the tree, route, ECO, threshold swap and final stages and the views of the
928 MHz revision (commit f6743a9, working build folder). The global route had no overflow, and
the detailed router ended with 0 violations after 8 iterations, in 62.7 min (49.6 min in CB2,
25,238 violations after the first iteration against 24,730). The routed base, counted by
``scripts/cell_origins.tcl``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - CB2 (release 1.1)
     - B12
   * - Placed cells other than spare cells (taps and fill aside)
     - at most 60,000
     - 59,713
     - 59,985
   * - Hold buffers
     - at most 1,500
     - 1,091
     - 1,222
   * - Spare cells
     - 1% to 2% of placed cells
     -
     - 852 (1.40%)

``signoff run signoff/ssa.toml --record`` on B12 (run SO15) ended SIGNOFF FAIL with 27 checks
passed and one failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1518 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]
   SIGNOFF FAIL ssa (not signed off): 27 passed; failed: electrical

Its other figures: setup at SS +17.1 ps (TT +165.8, FF +245.7), hold +3.0 ps at FF, 83.83 mW on
the workload (71.18 mW in the SRAMs), IR drop 0.37%, DRC 0, equivalence, LVS and gate-level
simulation passed. The rows it wrote into ``runs/signoff.csv`` were taken out again, since the
run did not sign off.

The project's own checks of B12 found two more misses:

* ``clock-tree``: ``clk_core`` skew 115.2 ps at SS (limit 108 ps; CB2 78.6 ps), 91.5 ps at TT
  and 80.2 ps at FF. The earliest and latest sinks are both merge tree registers (284.0 and
  399.2 ps), not spare flops. The tree builder's register tree on the root net had 818 sinks
  instead of 712, the 106 spare flops spread over the whole core and both channel rows, and it
  came out with at least 6 buffers on a path instead of 4. The cause of the early merge tree sink
  was not analysed.
* ``check-final``: the chain of ``scan_in[4]`` was not traced to ``scan_out[4]``, because the
  ECO stage's long-net repair had put a row of buffers between ``scan_out_gate_4`` and the port,
  deeper than the four gates that the check searched. The check now does not count buffers in
  that search, and then passes B12.

Causes and fixes:

* ``scan_in[7]``: ``buffer_ports`` leaves the scan inputs alone, and in release 1.1 every scan
  input met a hold or wire buffer by chance. In B12 the head flop of chain 7 needed no hold
  buffer. The placement stage now puts a buffer at every scan input (``scan_in_buffer_<n>``),
  like the scan outputs. This needs a new build from placement, which was not run.
* The SLVT check's test could not write its bad copy, because the spare gates are don't-touch
  (``ODB-0368``). The test now leaves don't-touch cells alone, and passes again.
* The clock skew: see build B13 below.

The 960 MHz rounds on B12 (run V15) changed 31 of 60,837 instances in rounds 1 and 2 (0.05%: 29
threshold swaps and 2 resized cells), none of them a spare cell, and closed setup at 1,041.7 ps
from -18.8 ps. Round 3, the final stage and the views of that revision ran to the end, and its
database is the base of the metal change's trials MC1 and MC2 (``metal_change.rst``). No 960 MHz
signoff run was made on B12.

Clock tree with spare flip-flops (build B13)
--------------------------------------------

In B12 the spare flip-flops stayed on the root while the tree was built. The tree builder then
put them with the ungated flops on one register tree, whose region grew from 101 x 134 um to
115 x 192 um (in its own units) and whose paths grew from 4 or 5 to 6 buffers. The tree stage
now takes them off the root while the tree is built and hangs them on afterwards
(specification, section "Spare cells"). Build B13 (placement of commit 5673918, later stages of commit e5e8e1f, whose tree stage
holds the second way) tried two ways:

.. list-table:: Tree stage of B13, slow corner, placement parasitics
   :header-rows: 1

   * - Figure
     - CB2 (release 1.1)
     - Register leaves alone
     - Register leaf within 20 um, else a buffer on a gate-tree leaf
   * - Farthest spare group from its leaf's nearest sink
     -
     - 148.2 um
     - 86.3 um to a buffer input, 29 groups buffered
   * - Worst clock-pin slew
     - 96.1 ps
     - 216.3 ps
     - 80.2 ps
   * - Spare flop arrival (flops' mean 354.2 ps)
     -
     -
     - 310.7 to 361.9 ps
   * - Setup after the stage
     - +42.7 ps
     -
     - +35.5 ps

The first way left groups in the pin channels far from any ungated flop, and the build was
stopped after the tree stage. The second way went on through the route, ECO, final stage and
views. On the extracted final layout ``clk_core`` skew at SS is 109.3 ps (limit 108 ps), from
300.1 to 409.4 ps. The earliest six flops are not spare flops: they are ``fetch_word[4]`` to
``fetch_word[9]`` of merge leaf 0, whose clock gate the tree builder hung on a level-5 net
(``clknet_5_6_0_clk_core``, six sinks) instead of a leaf. On the route stage's extraction they
arrive at 308.9 ps and the next flop at 327.4 ps, so without them the skew would have been
90.4 ps.

Fix, tried at the tree stage only: a clock gate whose flops arrive more than 45 ps ahead of the
flops' mean of ``clk_core`` gets a ``BUFx6f`` in front of its clock pin. On B13's placement it
buffers that one gate (first flop at 294.6 ps against a mean of 354.3 ps at the tree stage), and
the stage's setup skew report falls from 155.7 to 145.5 ps with the same setup slack (+35.5 ps).
No build has run with it yet.

B13's routed base, counted by ``scripts/cell_origins.tcl``: 59,830 placed cells other than spare
cells (target 60,000), 1,048 hold buffers (target 1,500), 852 spare cells (1.40%), 16 scan input
buffers and 29 spare clock buffers among the others.

Signoff run SO16, part of ``make signoff SIGNOFF_FLAGS=--record`` on B13, ended SIGNOFF PASS
with 28 checks passed (``electrical`` 13 of 13 with the scan input buffers): setup +30.7 ps at
SS (+186.4 at TT, +263.7 at FF), hold +4.9 ps at FF (+24.0 at SS, +14.7 at TT), 83.77 mW on the
workload (71.18 mW in the SRAMs), IR drop 0.37%. The project's ``clock-tree`` check failed at SS
only:

.. code-block:: text

   FAIL clock tree clk_core slow: 11768 sinks, skew 109.3 ps (at most 108), insertion mean 363.5 ps, latest 409.4 ps (at most 540)
   PASS clock tree clk_core typical: 11768 sinks, skew 85.1 ps (at most 108), insertion mean 276.0 ps, latest 311.8 ps (at most 540)
   PASS clock tree clk_core fast: 11768 sinks, skew 75.4 ps (at most 108), insertion mean 227.6 ps, latest 261.5 ps (at most 540)

Since B13 is not the flow of the release, the figures that SO16 wrote into ``runs/signoff.csv``
were not kept.

The 960 MHz rounds on B13 (run V16) closed setup at 1,041.7 ps from -5.2 ps on 16 endpoints:
14 of 60,682 cells changed (0.02%, limit 4%), 12 of them threshold swaps, none a spare cell, and
macros and supply shapes unchanged. Its signoff run SV16 ended SIGNOFF PASS with 29 checks
passed: setup +12.4 ps at SS, hold +7.6 ps at FF, 85.28 mW on the workload, IR drop 0.37%. Its
own checks passed except ``clock-tree``, on the tree it shares with B13 (109.3 ps at SS). Its
rows in ``runs/signoff.csv`` were not kept either.

Build B14: the flow of the release
----------------------------------

Build B14 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 06399d9 in the working build
folder. Synthesis, floorplan and placement are those of B13, since their inputs did not change,
so it started at the tree stage. Its tree stage buffered the same one gate as the trial on B13
(``u_merge_tree.leaves[0].merge.fetch_gate.gate``, first flop at 294.6 ps against a flop mean of
354.3 ps), hung 24 spare groups on register leaves and 29 on spare clock buffers, and ended with
setup +35.5 ps. On the route stage's extraction (``scripts/clock_tree_report.tcl``, slow corner)
``clk_core`` skew is 94.0 ps (325.6 to 419.6 ps) against B13's 108.8 ps; the earliest flop is
still ``fetch_word[5]`` of merge leaf 0, 47.9 ps ahead of the mean of 373.5 ps. The worst
clock-pin slew is 87.0 ps.

B14's routed base, counted by ``scripts/cell_origins.tcl``: 59,833 placed cells other than spare
cells (target 60,000), 1,046 hold buffers (target 1,500), 852 spare cells (1.40% of 60,685
placed cells), 16 scan input buffers, and the 29 spare clock buffers and the one gate buffer
among 486 tree buffers. The ECO stage inserted 23 hold buffers and the threshold swap stage found
nothing to swap (setup +36.9 ps after the ECO stage).

Signoff run SO17, part of B14's ``make signoff`` with ``--record``, ended **SIGNOFF PASS** with
28 checks passed: setup +31.0 ps at SS (+187.2 at TT, +262.8 at FF), hold +6.7 ps at FF (+20.6
at SS, +14.1 at TT), 83.77 mW on the workload, static IR drop 0.32% on VDD and 0.37% on VSS, no
slew or capacitance over its limit (worst clock-gate enable slew 275.1 ps against 320 ps). The
own checks of the 928 MHz revision all passed, ``clock-tree`` with ``clk_core`` skew 92.6, 73.2
and 70.0 ps at SS, TT and FF (limit 108 ps) and latest insertion 407.5 ps at SS (limit 540 ps).

The 960 MHz rounds on B14 (run V17) closed setup at 1,041.7 ps from -4.9 ps on 5 endpoints:
round 1 swapped 8 cells to SLVT and resized 2 (``scripts/count_changes.py``: 10 of 60,685 cells
changed, 0.02%, limit 4%), none of them a spare cell; rounds 2 and 3 found nothing to change.
Macros and supply shapes are unchanged (``scripts/check_eco_layout.py``), and the own checks of
the 960 MHz revision passed, ``clock-tree`` with the 928 MHz tree's figures to 0.1 ps.

Signoff run SV17 on V17's database, with ``--record``, ended **SIGNOFF PASS** with 29 checks
passed, ``frozen`` among them (ports, pins, pin order, outline, logic, clock tree and V7 to M9
unchanged): setup +10.9 ps at SS (+167.3 at TT, +244.6 at FF), hold +6.7 ps at FF, 85.28 mW on
the workload, static IR drop 0.33% on VDD and 0.37% on VSS.
