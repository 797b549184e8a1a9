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

When this was written, the signoff run of the 928 MHz revision (``--record``) had started on B11's
database, and the 960 MHz rounds were running in both builds. Neither had ended.
