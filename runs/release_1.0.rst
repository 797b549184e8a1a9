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
