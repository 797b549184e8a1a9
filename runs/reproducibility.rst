Reproducible rebuild (runs RP1 to RP4)
======================================

Release 1.0 and its two clean rebuilds came from the same flow and differed: setup at SS of
+25.4 ps (E6), +12.2 ps (CB1) and +11.8 ps (a clean-checkout ``make signoff`` of commit
e8e02ca), with 7, 33 and 15 instances changed by the 960 MHz rounds. The ``record`` check
allows 2%, so the 960 MHz revision failed it on almost any fresh build.

First stage that differs
------------------------

The stage databases of E6 and CB1 were compared by their SHA-256 sums. Synthesis, floorplan and
power grid repeat, and the placement stage is the first that differs:

.. list-table::
   :header-rows: 1

   * - Database
     - E6
     - CB1
   * - ``synth/1_2_yosys.v``
     - 9e3d2532020b
     - 9e3d2532020b
   * - ``2_floorplan.odb``
     - 6c555e2109f7
     - 6c555e2109f7
   * - ``3_pdn.odb``
     - 6e72aa02267c
     - 6e72aa02267c
   * - ``4_place.odb``
     - 2ccdb1404066
     - c90db376f686

Run RP1 ran the placement stage of commit e8e02ca four times from E6's ``3_pdn.odb``, with the
database written after each command: twice in sessions of four threads (a, b) and twice in
sessions of one thread (c, d). All four runs wrote the same database after each of the first 13
commands, up to the case analysis that follows the second ``detailed_placement``, so global
placement, pin placement, scan stitching, port buffering, both repairs and both legalizations
repeat and do not depend on the thread count. ``optimize_mirroring`` is the first command whose
output differs, and only between the two four-thread runs:

.. code-block:: text

   run a, 4 threads   [INFO DPL-0020] Mirrored 16891 instances
                      [INFO DPL-0022] HPWL after           542505.1 u
   run b, 4 threads   [INFO DPL-0020] Mirrored 16891 instances
                      [INFO DPL-0022] HPWL after           542505.4 u
   runs c and d,      [INFO DPL-0020] Mirrored 16890 instances
   1 thread           [INFO DPL-0022] HPWL after           542505.3 u

Run RP2 ran the clock tree stage twice from one placement, with ``set_thread_count 1`` set
around ``optimize_mirroring`` inside the four-thread session. The two logs are the same line for
line up to the mirroring pass, which still differed (``Mirrored 20435 instances`` and ``20436``,
``HPWL after 618875.5 u`` and ``618876.5 u``), so the thread count set within a session does not
make it repeat.

Fix
---

``optimize_mirroring`` is left out of the placement and tree stages. It shortened the wire length
by 0.6% in both. Every other command of the stages keeps its pinned thread count.

Two builds of one commit (run RP3)
----------------------------------

Commit 101cb77 was built twice from empty build folders at the same time: run B11 by make in the
working checkout and run A11 by ``make signoff`` in a fresh clone. Every database was the same in
both, from synthesis to the final stage of the 928 MHz revision, ``6_final.def`` included, and the
CI run of commit 63a6e63 wrote the same placement (table in the record of the builds). The two
later attempts, resumed from the ECO stage, again gave the same ECO databases in both builds. The
GDS streams differ only in the time stamp of their header.

Two builds of the release flow (run RP4)
----------------------------------------

The flow of release 1.1 (commit be9a1fa) was built twice. B11 ran in the working checkout, whose
databases up to the route stage came from commit 101cb77 (the same scripts for those stages),
and resumed from the ECO stage. C11 ran in a fresh clone with an empty build folder and an
empty HOME, by ``make final views revision-960``: synthesis to route at commit e3c2790, the ECO
stage at 3f701c2, and the threshold swap stage and later at be9a1fa (the commits between them
change only the scripts of those later stages). Every database and view compared equal:

.. list-table:: SHA-256 (first 12 digits), the same in B11 and C11
   :header-rows: 1

   * - Database or view
     - B11 and C11
   * - ``synth/1_2_yosys.v``
     - 9e3d2532020b
   * - ``2_floorplan.odb``
     - e2493ba9f24f
   * - ``3_pdn.odb``
     - 0c8bd66ceaf8
   * - ``4_place.odb``
     - a94e7448f441
   * - ``5_cts.odb``
     - ca7ece016718
   * - ``5_1_grt.odb``
     - 0f9575202935
   * - ``6_route.odb``
     - 420a4dace32c
   * - ``6_eco.odb``
     - cfff9fdd7f64
   * - ``6_swap.odb``, ``6_final.odb``
     - 342b3112d140
   * - ``6_final.def``
     - 60c0a2a2f158
   * - ``6_final.v``, ``views/ssa.v``
     - 6f3d54d2e3de
   * - ``views/ssa.lef``
     - 60dc3e89c08b
   * - ``views/ssa_slow.lib``, ``ssa_typical.lib``, ``ssa_fast.lib``
     - 29546927dd47, ed45e1ebc937, dc0a28d87336
   * - ``views/ssa_func.sdc``, ``ssa_shift.sdc``
     - e82f753e948e, 8492a9742802
   * - 960 MHz: ``eco_1.odb``
     - 2e9215baa47c
   * - 960 MHz: ``eco_2.odb``, ``eco_3.odb``, ``6_final.odb``
     - 2d3f6f4f1921
   * - 960 MHz: ``6_final.def``
     - d97f5d55dad3
   * - 960 MHz: ``6_final.v``
     - 9806140ad618

The SPEF files (``6_route.spef``, ``6_eco.spef``, ``views/ssa.spef``) differ only in the date line of
their header. The GDS streams of both revisions have the same records in the same order, and
differ only in the time stamps of their library and structure headers (172 and 174 records).
The 960 MHz rounds changed 20 instances in both builds.

A third build in one command (run CB2)
--------------------------------------

Run CB2 is one ``make signoff`` of the release commit a0c344e in a fresh clone, from an empty
build folder with an empty HOME, so every stage ran at one commit (the record of the run is in
``release_1.1.rst``). Each database and view of the table above, from ``synth/1_2_yosys.v`` to
the 960 MHz ``6_final.v`` and both revisions' Liberty views, has the same SHA-256 sum in CB2 as
in B11 and C11. The 960 MHz rounds changed the same 20 instances.

Release 1.2 built twice (run RP5)
---------------------------------

CB3 (commit a97790f, empty build folder in a fresh clone) was compared with B14 (commit 06399d9,
working build folder, placement of B13, tree stage and later rebuilt); the two commits run the
same stage scripts. All 46 databases, netlists and views of the three revisions compared, from
``synth/1_2_yosys.v`` of ``ssa`` to the views of ``ssa_960_m1``, have the same SHA-256 sum in
both (``ssa``: ``4_place.odb`` 07836c571dc5, ``6_route.odb`` 66b25f366656, ``6_final.odb``
95f48cbc5b95; ``ssa_960``: ``6_final.odb`` 665d4f7f5a81), with one exception: the netlist of
the resynthesized patched RTL (``m1/synth/1_2_yosys.v``) differs only in the build folder's path
in its source attributes. The GDS streams of the three revisions have the same records once the
time stamps of their 174 library and structure headers are set aside.
