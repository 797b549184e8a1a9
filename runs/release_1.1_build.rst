Release 1.1 builds (runs A11 and B11)
=====================================

Release 1.1 is built by make from the flow with the pin plan, the chains stitched again on the
clock tree and no mirroring pass. Each revision was built twice from empty build folders at the
same time: run A11 by ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone, and run B11 by
``make final views revision-960`` in the working checkout, whose signoff runs followed.

First attempt (commit 101cb77)
------------------------------

Both builds gave the same databases, stage by stage, up to the final stage of the 928 MHz
revision (SHA-256 of each database, and ``cmp`` of ``6_final.def``):

.. list-table::
   :header-rows: 1

   * - Database
     - A11 and B11
   * - ``synth/1_2_yosys.v``
     - 9e3d2532020b (as in release 1.0)
   * - ``2_floorplan.odb``
     - e2493ba9f24f
   * - ``3_pdn.odb``
     - 0c8bd66ceaf8
   * - ``4_place.odb``
     - a94e7448f441 (the CI run at commit 63a6e63 gave the same)
   * - ``5_cts.odb``
     - ca7ece016718
   * - ``5_1_grt.odb``
     - 0f9575202935
   * - ``6_route.odb``
     - 420a4dace32c
   * - ``6_eco.odb``, ``6_final.odb``
     - be1c024bf7f4
   * - ``6_final.def``
     - 529f4cb55786
   * - ``6_final.v``
     - f3cda61db205

The two GDS streams differ only in the time stamp that the stream writer puts in their header.

The tree stage inserted 939 hold buffers (4,687 in E6's), and the route stage 36 (178 in E6's).
The final database held 59,700 placed cells, 1,091 of them hold buffers. Setup at SS on the
extracted layout missed by 0.87 ps on one endpoint, ``u_interleaver.fetch_first[1]``:

.. code-block:: text

   u_interleaver.walk_key[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   101.18   443.39
   hold13121/Y (HB4xp67_ASAP7_75t_R)                           118.15   561.53
   _50175_/Y (INVx1_ASAP7_75t_SL)                               22.65   584.18
   ...
   u_interleaver.fetch_first[1]$_DFF_P_/D                              1361.53
                                                     slack (VIOLATED)   -0.87

Second attempt (commit 6ac8668)
-------------------------------

The miss was first taken for a change of the rerouted nets' wires, since the ECO stage had ended
setup repair at +12.3 ps on its estimate. With setup repaired to 30 ps instead of 10, both builds
were resumed from the ECO stage. They again gave the same databases (``6_eco.odb``
9b67ed916aa9), and the same endpoint missed by 2.43 ps, behind ``hold13122``. That cell is not in
``6_route.odb``: the ECO stage's own hold repair inserted it, after its setup repair, on a path
that the setup repair had left with about 115 ps, and the delay cell takes 117 ps at SS.

Third attempt (commit efe1843)
------------------------------

The ECO stage's hold repair now keeps 10 ps of setup slack (``-setup_margin 10``), a setup pass
that only swaps threshold flavors and sizes up follows it, and the first setup repair works to
20 ps. Both builds were resumed from the ECO stage once more.

The third attempt's ECO log showed the same 37 hold buffers and no setup miss in its sizing pass,
since the new nets have no wires in the estimate, so it was stopped before its routing ended.

Fourth attempt (commit bb34954)
-------------------------------

Hold repair keeps 30 ps of setup slack, and the sizing pass after it works to 30 ps. Hold repair
inserted 32 buffers and still ended at +8.1 ps on its estimate, and the sizing pass resized 3
cells. Both builds again gave the same ``6_eco.odb`` (c9cd41f18b11) and ``6_final.def``
(3dff2d3c7187). On the extracted layout (``scripts/report_margin.tcl``, SS, ``func``), setup is
+16.46 ps at 1,077.6 ps with no failing endpoint, and -19.44 ps at 1,041.7 ps on 11 endpoints,
which the 960 MHz rounds are to repair.

.. list-table:: Cells of the fourth attempt's 928 MHz layout (``scripts/cell_origins.tcl``)
   :header-rows: 1

   * - Origin
     - Release 1.0 (E6)
     - Release 1.1
   * - logic
     - 38,118
     - 38,118
   * - scan
     - 11,751
     - 11,751
   * - clock
     - 2,684
     - 2,741
   * - hold
     - 6,097
     - 1,091
   * - repair
     - 5,742
     - 5,746
   * - port
     - 253
     - 253
   * - placed cells, taps and fill aside
     - 64,645
     - 59,700

``scripts/hold_paths.tcl`` on the same layout at FF: 309 hold buffers on shift steps (5,401 in
E6), 533 on functional paths (415) and 249 on port paths (281). Every shift step that still has
one joins two clock nets, at a skew of -5 to +25 ps.

Signoff run of the fourth attempt (run SO11)
--------------------------------------------

``signoff run signoff/ssa.toml --record`` on B11's 928 MHz layout of the fourth attempt, from
commit e3c2790, ended SIGNOFF FAIL: 27 checks passed and ``electrical`` failed on 7 pins at SS,
in both modes.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 7 pins over; worst u_merge_tree.nodes[7].merge.head[49]$_DFF_P_/SI
           0.4202 ns (at most 0.32), hold13118/Y 0.4136 ns (at most 0.32)

The seven pins are of two kinds:

* Two scan inputs behind ``hold13118`` and ``hold13133`` (0.42 and 0.36 ns). The ECO stage's hold
  repair put these delay cells (``HB4xp67``) at the flop output that drives the chain step, so
  each drove the whole step alone: about 100 um from (72, 88) to (59, 175) um, 17 fF, for
  ``hold13118``. The chains ordered on the clock tree have such long steps, and the repair sees
  no wire on its new nets.
* Three enable pins of the gate clones of ``u_merge_tree.leaves[2].merge.high_gate`` (0.32 to
  0.33 ns). The ECO stage sized four of the net's ten gates up, so the net was routed again. Its
  slew at the far gates was 269 ps on the extraction before the ECO and 330 ps on the extraction
  of the final layout (23.4 against 26.2 fF), while the stage cuts nets by length only from
  272 ps on. E6 had a buffer on this net from the placement stage; the placement of 1.1 did not
  need one.

Its other figures: setup at SS +16.46 ps, hold at FF +3.5 ps, 59,700 placed cells, wire
741.5 mm, and 83.34 mW on the workload, 71.18 mW of it in the SRAMs (E6: 83.27 and 71.17 mW). The
960 MHz rounds on this layout were stopped, since it was not to be released. Round 1 had reported
-103.5 ps on the same scan input in the flow's constraints, which leave scan enable free.

Fifth attempt (commit 3f701c2)
------------------------------

The ECO stage now moves each new hold buffer onto the pin that it delays, so that the path's own
driver keeps the wire ahead of it (33 of its 37 new buffers moved; 4 drive more than one pin and
stay), and the enable nets of the gates it sizes up are cut by length from 240 ps at SS on, where
other nets are cut from 272 ps. The stage then inserted 322 buffers on 145 long nets (309 on
139 before) and 32 hold buffers, its setup passes resized 15 cells, and its routing ended with
0 violations. ``6_eco.odb`` is cfff9fdd7f64 in both builds below.

Two builds ran: B11 in the working checkout, resumed from the ECO stage, and C11 in a fresh
clone with an empty build folder and an empty HOME, whose synthesis, floorplan, placement, tree
and route stages ran at commit e3c2790 and whose ECO stage and later ran at 3f701c2 (the two
commits differ in the ECO scripts only). C11's route stage lost its make process while the
router ran on, and make resumed once the router had written ``6_route.odb``.

Run SO12, ``signoff run signoff/ssa.toml --record`` on B11's fifth-attempt layout, passed
``electrical`` (13 of 13) and failed ``slack`` on one endpoint at SS, and was then stopped:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.02229 ns (at least 0), u_interleaver.walk_key[3]$_DFF_P_/QN to
           u_interleaver.fetch_first[2]$_DFF_P_/D; 1 of 27776 endpoints miss

The path is the one of the first attempt. Its net from ``_52709_`` to ``_52710_`` (35 um apart)
was 68.7 um long after the route stage and 56.7 um after the fourth attempt's ECO stage, and
92.6 um after the fifth's: the ECO stage had sized ``_52709_`` up, so the net was routed again,
and the router took a longer way round. The stage's own estimate after its routing had the
path at +14.5 ps. The 960 MHz rounds on this layout were stopped.

Sixth attempt (commits 9f0d3a1 and be9a1fa)
--------------------------------------------

A stage between the ECO and final stages extracts the ECO layout and swaps cells to faster
threshold flavors of the same footprint on that extraction (``flow/scripts/eco_swap.tcl``,
``repair_timing -sequence vt_swap`` to 10 ps). A swap keeps pins, placement and wires, so the
figures that the stage prints are those of the final extraction. The stage fails on a cell that
is added, removed or changed in footprint, and on a setup or hold miss after it. On the fifth
attempt's ECO layout it swapped one cell (``_52595_``, ``AND5x1`` from R to SL).

In its first form (commit 9f0d3a1) the stage made the swap in the resizer's session, which runs
with the global router in incremental mode, and wrote that database. Run SO13, the signoff run
on the result, failed ``lvs`` with 6 of 61,485 nets open, the six nets of ``_52595_``
(``_52595_/E on M1 ... does not reach _52594_/Y`` and five more), and was stopped: those nets had
no wires in ``6_swap.odb``, while ``6_eco.odb`` had no such net. Since commit be9a1fa the
resizer's session only chooses the swaps and writes them to ``6_swap.txt``, and a second session
(``flow/scripts/eco_swap_apply.tcl``) makes them on ``6_eco.odb`` by a master swap, checks that no
net lost its wires, reads the ECO extraction and fails on a setup or hold miss. It ended with
setup +20.17 ps at SS and hold +6.80 ps, with the test pins held and released, and the final
database has no open signal net.
