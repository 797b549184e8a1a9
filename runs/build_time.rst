Build time of releases 1.0 and 1.1 (run BT1)
=============================================

One ``make signoff`` of release 1.1 from an empty build folder (run CB2, commit a0c344e) took
5 h 18 min on an otherwise idle machine, while 3 h 38 min is given for the same target on
release 1.0's flow (commit e8e02ca). Run BT1 compares the two builds stage by stage from what
the runs left, and changes ``make signoff`` so that independent work runs side by side.

Sources
-------

For CB2: its make output with the shell's time summary, its start time, and the modification
times of every stamp, log and database in its build folder. For release 1.0: the stage logs and
databases of E6 and of the 960 MHz rounds V1 to V3, which make built one stage at a time in the
working build folder, partly beside other runs; the make output and record of CB1, a
``make signoff`` of the same flow (commit 2422cd1) from an empty folder beside other runs; and
the output folders of SO5, SV3 and RL1 to RL4. Stage times are the span from a stage's stamp
to its last output, and CB1's are differences of the rounded end times in its record.
Detailed-routing times and memory are the router's own ``DRT-0267`` lines.

The run of e8e02ca that took 3 h 38 min kept no log and no time stamp, so none of its stage
times is known. Nothing was rebuilt for BT1. One clock-tree report session ran on CB2's 928 MHz
database and SPEF to measure its memory.

Stage times
-----------

.. list-table:: Wall time in minutes
   :header-rows: 1

   * - Stage
     - Release 1.0, stage logs of E6 and V1 to V3
     - Release 1.0 flow, CB1 (shared machine)
     - Release 1.1, CB2
   * - Synthesis
     - 3.6
     - 6 (to the power grid)
     - 2.9
   * - Floorplan, power grid
     - 0.3, 2.2
     -
     - 0.3, 1.7
   * - Placement with scan
     - 16.8
     - 16
     - 11.5
   * - Clock tree
     - 11.4
     - 13
     - 10.5
   * - Route (detailed routing)
     - 84.8 (67.4)
     - 84 (about 70)
     - 61.2 (49.6)
   * - Extraction of the route
     - 1.0
     - 42 (with the ECO stage)
     - 0.9
   * - ECO stage (detailed routing)
     - 46.0 (28.1)
     -
     - 40.4 (25.7)
   * - Extraction of the ECO layout, threshold swaps
     -
     -
     - 1.0, 6.2
   * - Final stage, views
     - 0.7, 10.6
     - 11
     - 0.5, 9.0
   * - 960 MHz rounds, extractions and final stage (round 1)
     - 52.8 (39.9)
     - 58 (with the views)
     - 41.9 (31.1)
   * - 960 MHz views
     - 9.9
     -
     - 7.9
   * - Signoff run ``ssa``, own checks
     - 47.3 (SO5), not kept
     - 46.1, about 16
     - 42.3, 16.3
   * - Signoff run ``ssa_960``, own checks
     - 50.4 (SV3), not kept
     - 46.3, about 9
     - 47.6, 15.2
   * - Whole ``make signoff``
     - not one run
     - 5 h 47 min
     - 5 h 18 min

In CB2 every job waited for the one before, so the critical path is the whole sequence. The
shell reported 1,615 min of user and 51 min of system time in 317.9 min, 5.2 of the 15 cores on
average. The dependencies alone allow 3 h 55 min for both revisions: the 928 MHz database
(137.5 min), the 960 MHz rounds (41.9) and views (7.9), and the 960 MHz signoff run (47.6),
with the 928 MHz views, signoff run and both revisions' own checks beside them.

Release 1.0 against 1.1
-----------------------

The 3 h 38 min cannot be a serial ``make signoff`` of release 1.0's flow. Its detailed router
took 7 h 03 min, 3 h 20 min and 2 h 41 min of CPU time on 8 threads in the route stage, the ECO
stage and round 1 (R5, E6, V1), at least 98 min of wall time, and each of its signoff runs took
46 to 50 min. With every other stage at CB2's speed the target needs about 5 h 15 min. CB1,
the same flow from an empty folder, took 5 h 47 min.

Stage for stage, release 1.1 is faster up to the final database (137.5 min against 166.8 min in
E6's logs). The flow's thread counts are the same in both releases: floorplan to tree and the
views at 4 threads, route to final and the rounds at 8, signoff runs at ``-j 8``.

* Placement is 5.3 min shorter. The pins are fixed in the floorplan, so they are no longer
  placed twice, and the mirroring pass is gone. The stage prints no timing lines to split this.
* The route stage is 23.6 min shorter. The tree inserted 939 hold buffers instead of 4,687, so
  the router had 60,930 nets instead of 65,833 and used 13% less CPU time, though the chains
  ordered on the clock tree lengthen the global-route wire by 5.4% (858,940 against
  814,779 um) and leave more violations in iterations 1 to 3 (table below).
* The ECO stage is 5.6 min shorter but needed 9 router iterations instead of 5 (47 violations
  after the 3rd against 6), about 2 min more in the short iterations. Its hold buffers are
  moved onto their loads since release 1.1 (33 of them in CB2), which is the likely cause; this
  was not measured apart. It routed 1,004 + 90 nets again (E6: 917 + 87) with 12 resized
  cells, 32 hold buffers and a sizing pass of 3 more cells.
* The threshold swap stage is new: 7.3 min with its extraction, for one swap that took setup
  from -22.29 to +20.17 ps in CB2.
* Round 1 is 8.8 min shorter (21 resized cells and 19 + 46 nets against 9 and 11 + 53).
  Rounds 2 and 3 found nothing to change in both releases and still cost 8.6 min in CB2 with
  their extractions.

.. list-table:: Detailed routing of the route stage: violations and minutes per iteration
   :header-rows: 1

   * - Iteration
     - R5 (release 1.0)
     - CB2 (release 1.1)
   * - pin access
     - 7.5
     - 4.7
   * - 0
     - 24,319, 20.0
     - 24,730, 17.3
   * - 1
     - 4,287, 24.1
     - 5,058, 15.9
   * - 2
     - 3,158, 13.6
     - 3,715, 10.3
   * - 3
     - 88, 5.7
     - 162, 4.6
   * - 4 to 6
     - 11, 8, 8; 0.6
     - 14, 2, 2; 0.7
   * - 7 (stubborn tiles)
     - 0, 3.2
     - 0, 0.7

.. code-block:: text

   R5   [INFO DRT-0267] cpu time = 07:02:52, elapsed time = 01:07:24, memory = 14922.54 (MB), peak = 16564.87 (MB)
   CB2  [INFO DRT-0267] cpu time = 06:09:18, elapsed time = 00:49:37, memory = 14940.80 (MB), peak = 16622.26 (MB)

So the 1 h 40 min between the two figures is not in the flow. What makes CB2 take 5 h 18 min
is the order of the jobs: 2 h 01 min of signoff runs and own checks start only after the last
layout job, the views run one session at a time (9.0 and 7.9 min), and the 960 MHz rounds wait
for the 928 MHz views.

Fixes
-----

* ``make signoff`` now runs independent work side by side (below). No database changes, since
  every stage keeps its recipe and thread count.
* Proposed, not applied: round 2 of the 960 MHz revision passes the database of round 1 on
  unchanged when every path already has its 10 ps of setup margin (CB2: 13.87 ps and
  ``RSZ-0098 No setup violations found``). This saves about 1.5 min and changes the SHA-256
  sums of the later 960 MHz databases, whose fill is then not placed again.
* Proposed, not applied: the three corner sessions of the clock-tree check at 1 thread each
  instead of 4. A session at 2 threads used 128% CPU and 2.06 GB, so the time hardly changes.
* Not proposed: the ECO stage and round 1 run the router's first iteration and pin access over
  the whole block (25.7 and 18.3 min for about a thousand and 65 nets). A change there changes
  the layout and needs a closure run of its own.

Sign-off of three revisions
---------------------------

``make signoff`` builds and signs off the 928 MHz revision (``final views``, ``signoff/ssa.toml``,
``own-checks``), the 960 MHz revision (``revision-960``, ``signoff/ssa_960.toml``,
``own-checks-960``) and the m1 revision (``revision-m1``, ``signoff/ssa_960_m1.toml``,
``own-checks-m1``). A make with ``-k -j2`` runs the builds and one target per signoff run and
per own checks (``flow/signoff.mk``). Each part writes pass or fail for its revision, so every
part runs whatever the others gave, the state of each revision is printed at the end, and any
failure, a build's included, fails the target. ``SIGNOFF_FLAGS`` reaches every signoff run.
``make signoff-base`` and ``make signoff-960`` run one revision, with its signoff run and own
checks side by side.

make gives a free slot to the job that has waited longest, even between two stages of a build,
so in the full target the parts are ordered in two chains: the 928 MHz signoff run and own
checks, then the 960 MHz own checks and signoff run, beside the later builds, and the m1 parts
after the m1 build. Own checks of two revisions never overlap, because each of their sub-makes
writes the stamps of ``build/ssa`` again. A part whose build failed is reported as not run; in
the full target so are the 960 MHz parts when the 928 MHz views fail, since they follow the
928 MHz parts.

.. list-table:: Thread and memory budget (15 cores, 48 GB)
   :header-rows: 1

   * - Job
     - Cores
     - Peak memory
   * - Synthesis (928 MHz and m1)
     - 4
     - not measured
   * - Floorplan, power grid, placement, tree
     - 4
     - below the router's
   * - Route, extraction, ECO, swaps, final; 960 MHz rounds
     - 8
     - 17.6 GB (router in the ECO stage and round 1 of CB2)
   * - One view session
     - 4
     - about 2 GB (not measured)
   * - Each job of the m1 revision
     - at most 8 (a requirement on its rules)
     - at most 17.6 GB (a requirement)
   * - Signoff run (``-j 7``)
     - 7
     - about 13 GB
   * - Own checks (held to cores 8 to 14)
     - 7
     - 6.2 GB (three clock-tree sessions of 2.06 GB, BT1)

Two jobs run at a time. The worst pairs are a layout job beside a signoff run (15 cores,
30.6 GB), a layout job beside own checks (15 cores, 23.8 GB) and two signoff runs (14 cores,
26 GB). Two layout jobs do not meet, since each revision starts from the final database of the
one before; the m1 revision must keep to that, with only its synthesis ahead of the 960 MHz
database. The own checks are held to seven cores, because their clock-tree check starts three
sessions of 4 threads at once. signoff locks ``runs/signoff.csv`` while it writes it, so
``SIGNOFF_FLAGS=--record`` keeps the same schedule.

.. list-table:: Expected schedule from CB2's job times (minutes from the start)
   :header-rows: 1

   * - Job
     - Start
     - End
   * - 928 MHz database, m1 synthesis beside it
     - 0
     - 137.5
   * - 928 MHz views (two sessions at a time, ahead of round 1)
     - 137.5
     - 143
   * - 960 MHz rounds, final stage and views
     - 137.5
     - 192
   * - Signoff run ``ssa``, then its own checks
     - 143
     - 209
   * - m1 revision (20 min taken)
     - 192
     - 212
   * - Own checks of the 960 MHz revision, then signoff run ``ssa_960``
     - 209
     - 273
   * - Signoff run ``ssa_960_m1`` (52 min taken), then its own checks (15 min)
     - 212
     - 280

The three revisions should take about 4 h 40 min on an otherwise idle machine, against about
6 h 43 min with the jobs one after the other. Signoff runs at ``-j 7`` beside another job took
49 min in RL3 and RL4, the time taken here for ``ssa`` and ``ssa_960``.

Not done
--------

* The new target was not run. The schedule and the handling of failed builds, signoff runs and
  own checks were checked with stand-in jobs in a copy of the make structure, with at most two
  jobs seen at once; the times above are CB2's.
* The stage times of the 3 h 38 min run are unknown. E6's stages ran at different times,
  some beside other runs.
* The memory of the view sessions, the scan shift simulations and the m1 jobs, and the cores
  that a signoff run really takes at ``-j 7``, were not measured.
* Placement, the tree stage and the Tcl procedures of the ECO stage print no timing lines, so
  their parts (about 14 min of the ECO stage outside routing) are not split.

First use on build B13
----------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once on build B13, from the route stage on (the
placement and tree stage had run apart), with the metal change trial MC2 and its signoff run ST2
beside it for the first 2 h 10 min. Times from the logs, in minutes from the start at 16:17:

.. list-table::
   :header-rows: 1

   * - Job
     - Start
     - End
   * - Route (MC2's detailed router ran beside it at 4 threads)
     - 0
     - 78
   * - ECO, threshold swaps, final stage
     - 78
     - 136
   * - Views of ``ssa``
     - 136
     - 144
   * - 960 MHz rounds, final stage and views (beside ``ssa``'s signoff run and own checks)
     - 136
     - 218
   * - Signoff run ``ssa`` (SO16)
     - 144
     - 196
   * - Own checks of ``ssa``, then of ``ssa_960``
     - 196
     - 231
   * - m1 metal change (beside the 960 MHz own checks and signoff run)
     - 219
     -
   * - Signoff run ``ssa_960`` (SV16)
     - 231
     -

Two faults showed up. The m1 metal stage started at once on the 960 MHz database left from an
earlier build, because nothing ordered it after the 960 MHz revision; the run was stopped, and
the stage now waits for ``revision-960``. The m1 build did not name the resynthesized patched RTL
that its signoff run reads; ``revision-m1`` now builds it. The 960 MHz rounds started as soon as
the 928 MHz final database was written, beside the views, as planned. The whole target has not
yet run from an empty build folder on an idle machine, so the 5 h target is not measured.

Build B14 (the flow of the release)
-----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once more at commit 06399d9, in the working build
folder, from the tree stage on (placement unchanged since B13), with no other run on the machine
besides three report sessions of a few minutes (clock tree, cell origins, overview picture).
Times from the databases, stamps and state files, in minutes from the start at 21:27:

.. list-table::
   :header-rows: 1

   * - Job
     - Start
     - End
   * - Tree stage
     - 0
     - 11.2
   * - Route with its extraction (detailed routing 54.9 min)
     - 11.2
     - 83.8
   * - ECO stage with its extraction
     - 83.8
     - 126.9
   * - Threshold swaps (none chosen), final stage
     - 126.9
     - 133.1
   * - Views of ``ssa``
     - 133.1
     - 138.3
   * - 960 MHz rounds and final stage (V17)
     - 133.2
     - 184.0
   * - Views of ``ssa_960``
     - 184.0
     - 191.9
   * - Signoff run ``ssa`` (SO17)
     - 138.3
     - 188.8
   * - Own checks of ``ssa``
     - 188.8
     - 206.2
   * - Own checks of ``ssa_960``
     - 206.2
     - 217.9
   * - m1 metal change (MC4; detailed routing 38.1 min), extraction, timing, final stage and views
     - 191.9
     - 265.0
   * - Signoff run ``ssa_960`` (SV17)
     - 217.9
     - 267.1
   * - Signoff run ``ssa_960_m1`` (SM1)
     - 265.0
     - 320.5
   * - Own checks of ``ssa_960_m1``
     - 320.5
     - 331.8

The whole ``make signoff`` took 5 h 32 min from the tree stage. Its critical path is the tree,
route, ECO and final stages of ``ssa`` (133.1 min), the 960 MHz rounds with their final stage
and views (58.8 min), the m1 metal change with its timing, final stage and views (73.1 min),
SM1 (55.5 min) and the m1 own checks. From an empty build folder, synthesis, floorplan, power
grid and placement add about 16 min at CB2's stage times (2.9, 0.3, 1.7 and 11.5 min), so such a
run would take about 5 h 48 min, over the 5 h target; it has not been measured.

Two ways to shorten the path were seen and not tried, since they change the flow of the release
after its records were written. The m1 own checks are ordered after SM1; whether they can run
beside it was not examined. The m1 detailed router runs at 4 threads beside SV17's 7 cores, so 8
threads would still fit the 15 cores; a changed thread count gives new databases.

Clean build CB3 (the release commit)
------------------------------------

Commit a97790f changes only the order of the sign-off: the m1 signoff run waits for the 960 MHz
signoff run and then runs alone on 14 cores instead of 7, since its window DRC and mutants share
its worker pool (``flow/signoff.mk``). Databases and figures do not depend on it. Run CB3 is
``make signoff SIGNOFF_FLAGS=--release`` of a97790f in a fresh clone, from an empty build folder
with an empty HOME, on the otherwise idle machine. It exited with status 0 after 5 h 32 min
(332.2 min). Times in minutes from the start at 03:27, from the stamps (a stage's start), the
databases and the state files:

.. list-table::
   :header-rows: 1

   * - Job
     - Start
     - End
   * - Synthesis of ``ssa`` (beside the synthesis of the patched RTL of ``ssa_960_m1``)
     - 0
     - 5.5
   * - Floorplan, power grid, placement
     - 5.5
     - 21.5
   * - Tree stage
     - 22.0
     - 31.7
   * - Route with its extraction
     - 32.7
     - 102.2
   * - ECO stage with its extraction, swaps, final stage
     - 102.2
     - 150.3
   * - Views of ``ssa``, then release run RL5
     - 150.3
     - 205.8
   * - 960 MHz rounds and final stage, views
     - 150.9
     - 209.0
   * - Own checks of ``ssa``, then of ``ssa_960``
     - 205.9
     - 232.1
   * - m1 metal change, extraction, timing, final stage and views
     - 209.0
     - 285.4
   * - Release run RL6 (``ssa_960``)
     - 232.1
     - 285.2
   * - Release run RL7 (``ssa_960_m1``, 14 cores)
     - 285.4
     - 320.7
   * - Own checks of ``ssa_960_m1``
     - 320.9
     - 332.2

The m1 signoff run took 35.3 min on 14 cores against SM1's 55.5 min on 7. The critical path is
synthesis to the final stage of ``ssa`` (150.3 min), the 960 MHz rounds and views (58.7 min),
the m1 metal change to its views (76.4 min), RL7 and the m1 own checks (46.8 min). Synthesis
took 5.5 min against CB2's 2.9 min, as the patched RTL was synthesized beside it.

The 5 h target is missed by 32 min. Three builds measured the whole target: B14 (5 h 32 min from
the tree stage), CB3 (5 h 32 min from an empty folder) and, for two revisions, CB2 (5 h 18 min).
The cause is the serial layout chain: the layout stages of the three revisions take 285 min in
CB3, the signoff runs and own checks of ``ssa`` and ``ssa_960`` run beside it, and the m1 signoff
run and own checks follow it. Not tried: starting the m1
metal change before the 960 MHz views (about 8 min), the own checks of m1 that need no layout
(four-state) ahead of it, and thread counts that change databases (detailed routing at 8
threads for m1).
