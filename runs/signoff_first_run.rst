First full signoff run (runs SO1 and SO2)
=========================================

Run SO1 is ``signoff run signoff/ssa.toml --record`` on the routed layout of run R3 (final
stage without ECO), in ``func`` and ``shift`` at SS, TT and FF. It took 45 minutes on 8
threads. 25 checks passed, three failed, and six had nothing to judge. The pending list was
written while the run was going, after the failures had shown, so the run read none and ended
``SIGNOFF FAIL``. Run SO2 repeated the whole run with the pending list in place, gave the same items and figures,
and ended ``SIGNOFF OPEN ssa (not signed off): 25 passed; open: slack, clocks, electrical``.

.. list-table:: Checks of run SO1
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, crossings, bench, coverage, mutants, gatesim, equiv, rtl
     - pass (gatesim 20 of 20 runs on both netlists, rtl by proof and random cycles)
   * - placement, macros, grid, routing, lvs, drc, parasitics, corners
     - pass (LVS traces metal and vias to cell pins, since the kit has no LVS deck; DRC ran on
       105 of 522 windows and judges no marker of the 15 rules that stock blocks break)
   * - power, ir
     - pass, 81.1 mW and 0.38% (2.65 mV) of static drop, both estimates because the SRAM power is
       only what the specification assigns
   * - sdc, constrained, exceptions
     - pass
   * - slack
     - fail: setup -21.7 ps at SS (3 endpoints), hold -4.5 ps at FF in both modes (10 endpoints)
   * - electrical
     - fail: 20 pins over the 320 ps slew limit at SS, one over its capacitance limit, 16 scan
       outputs without a port buffer
   * - clocks
     - fail: clock-pin slew at TT up to 126.2 ps against 60 ps, 68 of 11,741 pins
   * - frozen, rebuilt, antenna, levels, faults, record
     - nothing to judge (record wrote ``runs/signoff.csv``)

The worst setup path runs from ``u_interleaver.walk_key`` to ``u_interleaver.fetch_first`` in
the order engine. The hold misses are scan inputs of the interleaver directory fed from
``u_interleaver.dir_nonempty``, 4.5 ps short at FF, so extraction cost them more than the 10 ps
of margin that the global-route hold repair left. The clock-pin slew comes from
the directory's 256 per-entry clock gates: the tree builder puts one leaf buffer behind each
gate and the entry's flops lie up to 60 um apart.

.. list-table:: Main figures of run SO1
   :header-rows: 1

   * - Figure
     - Value
   * - Logic cells synthesized, cells placed (taps and fill aside)
     - 49,851 and 65,254
   * - Die, core
     - 49,614 and 47,656 um2
   * - Utilization with taps and macros
     - 57.6%
   * - Signal wire length
     - 714,327 um (M3 252,152 um)
   * - Mean ``clk_core`` arrival at SS, TT and FF
     - 432.9, 328.7 and 273.9 ps
   * - Clock skew, port-register skew
     - 172.1 ps, 61.3 ps
   * - Power at 928 MHz on the workload
     - 81.1 mW, of which 71.2 mW in the SRAMs

The project's own checks on the same layout: the four-state simulation, the floorplan and
scan check (50 items, the M7 bands free of wires), the SLVT share (6.4%), the scan shift through
all 16 chains and the view check pass. The clock tree check fails for ``clk_core`` at every
corner (skew 206.1, 160.8 and 143.0 ps at SS, TT and FF against 108 ps, latest insertion
568.8 ps at SS against 540 ps) and passes for ``clk_reg``.
