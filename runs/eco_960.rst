ECO rounds of the 960 MHz revision (runs V1 to V3)
==================================================

The 960 MHz revision starts from the routed and filled 928 MHz database of run E6
(``build/ssa/6_final.odb``), which is frozen. ``flow/eco960.mk`` extracts it, then runs the
three rounds of ``eco/`` in turn, each on the database and extraction of the one before, with
``clk_core`` at 1,041.7 ps. All three ran through make from commit 67eb487 (the rounds' scripts
as in the commit that adds this record), on 8 threads.

.. list-table:: Rounds on the layout of E6
   :header-rows: 1

   * - Round
     - Moves
     - Setup at SS before, extracted
     - Changes
     - Routing
   * - V1
     - threshold swaps and sizing on failing paths
     - -10.5 ps, TNS -28.4 ps, 5 endpoints
     - 4 threshold swaps kept in place, 3 cells sized and placed
     - 11 changed nets and 53 nets ending on a pin at a gcell line routed again; 0 violations
       after 24.4 minutes of detailed routing, no DRT-1231
   * - V2
     - every move of the resizer, buffering included
     - 0 failing endpoints
     - none
     - none
   * - V3
     - electrical repair, scan output buffers, hold at SS and FF
     - 0 failing endpoints, hold 0 failing
     - none
     - none

Hold at SS and FF had no failing endpoint before and after each round on the round's own
extraction. Round 1 alone closed setup, so rounds 2 and 3 found nothing to do and kept their
input databases unchanged.

Against the frozen database, ``scripts/count_changes.py`` counts 7 of 64,645 cells changed
(0.01%, against at most 4%): 3 resized and 4 swapped to another threshold flavor, none added or
removed. The SLVT share is 6.6% (4,262 cells). ``scripts/check_eco_layout.py`` finds the 13
macros and 184,260 supply shapes on 19 layers unchanged.

Sign-off run SV1 (``signoff run signoff/ssa_960.toml`` on the database of V3, with its views
made by ``flow/views.mk`` at 1,041.7 ps) passed ``frozen`` (10 of 10), ``equiv``, ``lvs``,
``slack`` (42 of 42), ``electrical``, ``clocks``, ``macros``, ``sdc`` and ``bench`` among
others, 27 checks in all, and ended SIGNOFF FAIL. It failed ``power`` on one item, ``ir``,
which needs the workload's power, and ``record``, since ``runs/signoff.csv`` has no row for
``ssa_960`` before a run with ``--record``::

   fail period/clk_core: the workload test=workload runs clk_core at 1.078 ns, and the mode
        func signs it off at 1.0417 ns; pass the bench that period in power.workload

The configuration now names the workload with ``+period_ns=1.0417``, and run SV2 of ``power``
alone passes (84.8 mW, 72.3 mW in the SRAMs). The project's own checks of the revision
(``make own-checks-960``) all pass.

Run SV3, the full run of ``signoff run signoff/ssa_960.toml --record`` from commit 2422cd1 on the
same database, ends ``SIGNOFF PASS ssa_960: 29 passed`` (not applicable: antenna, rebuilt,
levels, faults, record). Its slack is that of SV1 (table below). ``power`` gives 84.77 mW on the
workload at 1.0417 ns (72.30 mW in the SRAMs, 7.85 mW in the clock network, 1.77 mW of leakage),
and ``ir`` gives a static drop of 0.558% (3.91 mV, at a clock buffer) on VDD and 0.372% (2.6 mV,
at an output queue SRAM) on VSS, against 2%. Its figures were the ``ssa_960`` rows of
``runs/signoff.csv`` at fbc2e63 (release 1.0); the clean-checkout build CB1 has since recorded
its own.

.. list-table:: Slack in SV1 and SV3, ``func`` at 1,041.7 ps
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +12.6 ps
     - +15.5 ps
   * - TT
     - +173.3 ps
     - +12.0 ps
   * - FF
     - +257.6 ps
     - +5.9 ps

A trial of the same rounds on the layout of E5 (the third closure attempt of the 928 MHz
revision) gave -11.5 ps, TNS -33.5 ps, on 5 endpoints before round 1, and the same 4 swaps and 3
resized cells. It was stopped after round 2 once E6 replaced E5.
