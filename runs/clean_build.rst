Clean-checkout build CB1
========================

Run CB1 is one ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 2422cd1 with an
empty build folder (a link to an empty cache folder), on this machine beside other runs. The
flow scripts of 2422cd1 are those of E6 and of release 1.0 (fbc2e63): the commits between them
change only the Makefile's ``SIGNOFF_FLAGS``, records and documents. Nothing was run by hand.

Stages
------

.. list-table:: Stage end times of CB1 (UTC, 26 and 27 December, started 23:04)
   :header-rows: 1

   * - Stage
     - Ended
   * - Synthesis, floorplan, power grid
     - 23:10
   * - Placement with scan
     - 23:26
   * - Clock tree
     - 23:39
   * - Routing (detailed route about 70 minutes on 8 threads)
     - 01:03
   * - ECO stage on the extraction (incremental route 25 minutes)
     - 01:45
   * - Final stage and the views of the 928 MHz revision
     - 01:56
   * - 960 MHz rounds 1 to 3, final stage and views
     - 02:54
   * - Signoff run of ``ssa`` (``--record``)
     - about 03:42
   * - Own checks of the 928 MHz revision
     - about 03:58
   * - Signoff run of ``ssa_960`` (``--record``)
     - about 04:47
   * - Own checks of the 960 MHz revision; ``make signoff`` exits 0
     - 04:51

The whole run took 5 h 47 min. It ended with::

   928 MHz revision (build/ssa): signoff and own checks pass
   960 MHz revision (build/ssa960): signoff and own checks pass

Placement is not bit-exact between runs (see the README's open items), so CB1's layout differs
a little from E6 from placement on. Its global-route estimate after routing was +35.9 ps (R5:
+36.9 ps), and +34.9 ps after the ECO stage, which routed 949 nets again with 0 violations
(E6: 917 nets).

928 MHz revision
----------------

``signoff run signoff/ssa.toml --record`` on CB1's layout ends ``SIGNOFF PASS ssa: 28 passed``
(not applicable: frozen, antenna, rebuilt, levels, faults, record), and ``make own-checks``
passes every check (four-state, check-final, slvt, clock-tree, scan-shift-final, check-views,
check-tests).

.. list-table:: CB1 against SO5 (layout of E6), 928 MHz
   :header-rows: 1

   * - Figure
     - CB1
     - SO5
   * - Setup slack SS / TT / FF
     - +12.2 / +191.7 / +274.2 ps
     - +25.4 / +191.3 / +275.8 ps
   * - Hold slack SS / TT / FF (both modes)
     - +16.9 / +11.1 / +5.2 ps
     - +15.5 / +12.0 / +5.9 ps
   * - Placed cells, taps and fill aside
     - 64,668
     - 64,645
   * - SLVT share
     - 6.6% (4,262 cells)
     - 6.6%
   * - ``clk_core`` skew SS / TT / FF
     - 92.9 / 77.0 / 68.2 ps
     - 93.1 / 73.9 / 65.0 ps
   * - ``clk_core`` latest insertion at SS
     - 429.2 ps
     - 431.3 ps
   * - Power on the workload (TT)
     - 83.28 mW (71.17 mW in the SRAMs)
     - 83.27 mW (71.2 mW)
   * - Static IR drop VDD / VSS
     - 0.53% (3.69 mV) / 0.37%
     - 0.54% (3.78 mV)
   * - Wire length
     - 702,840 um
     - 703,045 um

The worst setup path at SS is the same one in both (``u_sort8.stage_2`` to ``fill_data`` in
the sorting network), 13.2 ps slower in CB1. Every scan chain shifts through its 88 to 777 flops
in ``scan-shift-final``.

960 MHz revision
----------------

On CB1's frozen layout, the extracted setup slack at 1,041.7 ps before round 1 was -23.7 ps,
TNS -42.2 ps, on 6 endpoints (E6: -10.5 ps, -28.4 ps, 5). Round 1's repair reported 34 resized
instances (2 sized up, 32 threshold swaps), routed 9 nets again, and left no failing endpoint;
rounds 2 and 3 changed nothing. Against CB1's frozen database ``scripts/count_changes.py`` counts
33 of 64,668 cells changed (0.05%): 31 flavor swaps and 2 resized, none added or removed. ``signoff run signoff/ssa_960.toml --record`` then ended ``SIGNOFF PASS
ssa_960: 29 passed`` (not applicable: antenna, rebuilt, levels, faults, record), with ``frozen``
10 of 10 (ports, pins, pin order, outline, logic, clock tree and the V7 to M9 supply layers
unchanged). ``make own-checks-960`` passed: check-final, slvt, clock-tree and scan-shift-final on
the 960 MHz layout, check-views, the change count, and the check that the 13 macros and 184,260
supply shapes on 19 layers did not move.

.. list-table:: CB1 against SV3 (layout of V3), 960 MHz
   :header-rows: 1

   * - Figure
     - CB1
     - SV3
   * - Setup slack SS / TT / FF
     - +10.2 / +171.4 / +256.0 ps
     - +12.6 / +173.3 / +257.6 ps
   * - Hold slack SS / TT / FF (both modes)
     - +16.9 / +11.1 / +5.2 ps
     - +15.5 / +12.0 / +5.9 ps
   * - Changed instances against the frozen database
     - 0.051%
     - 0.011%
   * - SLVT share
     - 6.6% (4,292 cells)
     - 6.6% (4,262 cells)
   * - Power on the workload (TT)
     - 84.77 mW (72.30 mW in the SRAMs)
     - 84.77 mW
   * - Static IR drop VDD / VSS
     - 0.55% (3.82 mV) / 0.37%
     - 0.56% (3.91 mV) / 0.37%

The worst setup path at SS after the rounds is ``u_interleaver.walk_key`` to ``fetch_first``.

The record
----------

CB1 ran with ``--record`` in its clone and wrote its figures there; ``runs/signoff.csv`` now
holds them, copied from that clone. They differ from the earlier record of SO5 and SV3 by more
than the record's 2% on the slacks (setup at SS +12.2 against +25.4 ps for ``ssa``), because
placement is not bit-exact between runs. The release runs RL1 and RL2 compared with the earlier
record at fbc2e63. A record holds one database, so a signoff run without ``--record`` on E6, V3
or another fresh build now fails ``record`` on those slacks.
