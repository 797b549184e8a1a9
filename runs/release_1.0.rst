Release 1.0
===========

Release 1.0 is commit fbc2e63. From that commit, with a clean working tree, ``signoff run
--release`` ran on both configurations, each into its own output folder on 4 cores, beside a
clean-checkout build:

* run RL1, ``signoff run signoff/ssa.toml --release``, on the 928 MHz layout of E6;
* run RL2, ``signoff run signoff/ssa_960.toml --release``, on the 960 MHz layout of V3.

A release run applies the release bars, runs every check and compares its figures with
``runs/signoff.csv`` as it stood at fbc2e63 (the ``ssa`` rows from SO5, the ``ssa_960`` rows
from SV3; the file now holds the figures of the clean-checkout build CB1). Both ended
SIGNOFF PASS with nothing open, and both ``record`` checks passed (25 and 26 figures within the
record).

.. list-table:: Release runs
   :header-rows: 1

   * - Item
     - RL1, 928 MHz
     - RL2, 960 MHz
   * - Verdict
     - SIGNOFF PASS ssa: 29 passed
     - SIGNOFF PASS ssa_960: 30 passed
   * - Not applicable
     - frozen, antenna, rebuilt, levels, faults
     - antenna, rebuilt, levels, faults
   * - Period of ``clk_core``
     - 1.0776 ns
     - 1.0417 ns
   * - Worst setup slack (SS)
     - +25.4 ps
     - +12.6 ps
   * - Worst hold slack (FF)
     - +5.9 ps
     - +5.9 ps
   * - Power on the workload (TT)
     - 83.3 mW
     - 84.8 mW
   * - Changed instances against the frozen database
     -
     - 0.011%

Checks passed in both runs, with their item counts: lock, size (2), structure (7), design (14),
crossings (9), placement (4), equiv (6), lvs (7), grid (7), bench (14), power (4), coverage (3),
electrical (13), parasitics (3), corners (11), slack (42), macros (11), ir (2), exceptions (3),
constrained (19), clocks (16), sdc (21), routing (6), rtl (6), gatesim (20), mutants (2),
drc (3), goals (2 and 4) and record; RL2 also passed frozen (10).

Notes that both runs printed, which say what the checks left out or estimated:

* ``drc``: the deck ran on 105 of the die's 522 windows, and 115,156 markers in 15 rules that
  stock blocks also break are not judged. A further draw of windows is recorded below.
* ``lvs``: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins
  and no device was extracted. The SRAMs are black boxes taken as their LEF pins.
* ``slack`` and ``power``: paths and power that involve the SRAMs are estimates, since their
  timing views are typical only; one set of RC rules serves the slow and the fast corner.
* ``power``: activity comes from a run without cell delays, so glitch power is left out.
* ``ir``: static, with ideal supplies on the 16 M9 pin shapes of each rail.
* ``rtl``: the netlist is compared with the RTL only with ``scan_en`` at 0, and the scan outputs
  are not compared.
* ``crossings``: the ``shift`` mode only shifts the scan chains and was not searched, and the
  entry for ``rst_core_n`` is listed with its reason and not verified.

Further draws of DRC windows
----------------------------

Since ``drc`` checks a fifth of the die's windows, it ran again after the release with other
draws (``signoff run --only drc --seed N``, each into its own folder), on the same layouts:

* seed 2 on the 928 MHz layout of E6: PASS, 0 violations on 105 windows (114,843 markers in 16
  stock rules not judged);
* seed 3 on the 960 MHz layout of V3: PASS, 0 violations on 105 windows (115,425 markers in 15
  stock rules not judged);
* seed 4 on the 928 MHz layout of E6: PASS, 0 violations on 105 windows (117,583 markers in 17
  stock rules not judged).

Draws may overlap, and the union of the windows checked is not counted.

Summary from the project's front page
-------------------------------------

Until release 1.2 the front page of the repository carried this account of release 1.0.

Release 1.0 (commit fbc2e63) is signed off. Run SO5, the full signoff run on the layout of
E6 with an empty pending list, ends SIGNOFF PASS with 28 checks passed (DRC, LVS, timing in
``func`` and ``shift`` at SS, TT and FF, electrical, clocks, power, IR drop, equivalence, gate-level
simulation, mutants among them), and every one of the project's own checks passes on that
layout. The flow of commit 67eb487, unchanged up to release 1.0, made E6 from the placement of P4
through the stages C4, R5 and E6, each run by make in the working build folder (the ECO stage
went through four attempts; see ``closure_928.rst``). The 960 MHz
revision's three ECO rounds ran on the frozen layout of E6 (runs V1 to V3,
``eco_960.rst``): round 1 closed setup at 1,041.7 ps from -10.5 ps with 4 threshold
swaps and 3 resized cells, and rounds 2 and 3 found nothing to change. Run SV3 on the layout of
V3 ends SIGNOFF PASS with 29 checks passed, and the project's own checks of the revision
pass. From commit fbc2e63, ``signoff run --release`` ended SIGNOFF PASS on both configurations with
nothing open: run RL1 on E6 (29 passed) and run RL2 on V3 (30 passed)
(this record).

One ``make signoff`` from a clean checkout of release 1.0 does not sign off both revisions. A
``make signoff`` on a fresh clone of commit e8e02ca (the flow of release 1.0), with an empty build
folder and an empty HOME, took 3 h 38 min and exited with status 2 (its figures here are those of
its console report; its logs are not kept): ``ssa`` ended SIGNOFF PASS (29 passed) and every own
check of both revisions passed, but ``ssa_960`` ended SIGNOFF FAIL on ``record`` alone (0.023% of
instances changed, recorded as 0.051% within 0.001). Its setup at SS was +11.8 ps at 928 MHz and
+6.3 ps at 960 MHz, hold +5.4 ps. Run CB1, the same target with ``SIGNOFF_FLAGS=--record`` on a
fresh clone of commit 2422cd1, passed for both revisions because it wrote the record that it
compared with (``clean_build.rst``).
