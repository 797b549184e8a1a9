Integration notes
=================

These notes are for the integration of ``ssa`` into the data-path chip. The
block's function and ports are described in the Saddleback-SSA specification and interface
description.

Clocks
------

``clk_core`` comes from the chip's core clock, eight times the column's shot clock: 928 MHz for
the current 116 MHz column, and 960 MHz for the 120 MHz column once the faster blanker and
deflection DAC are qualified. The two revisions of the block have the same ports, macros, pins,
power grid and clock tree. ``clk_reg`` is the 100 MHz control clock and has no phase relation to
``clk_core``. Both clocks enter on the south edge.

The port budgets count from the mean arrival of each clock at the block's registers. The top
level must deliver ``clk_core`` to the block's clock pin with its own insertion delay balanced to
the decompressor's and the deflection sequencer's registers, minus the block's insertion delay
given in the run records.

Sequencer buffering
-------------------

The block sends a segment only after its last merge pass and order computation. Between two
segments the shot stream can pause for up to 3,000 ``clk_core`` cycles (specification, "Output
pause"). At 928 MHz that is 3.23 us, during which a column at 116 MHz takes 375 shots, and at
960 MHz it is 3.13 us, or 375 shots at 120 MHz. The deflection sequencer must therefore hold at
least 384 shots ahead of the column, prefilled before the column starts, to ride through a pause
with no idle shot clock. Over a sustained workload the block delivers a shot every 3.5 cycles or
better, well ahead of the column's one shot per eight cycles, so the buffer refills between
pauses.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous and may be asserted at any time. They must stay
low for at least 60 ns and 40 ns. A core reset discards every segment in flight, so the
decompressor must restart at a segment header after it. Register accesses that meet a reset
behave as the interface description says.

Routing and power
-----------------

The block uses M1 to M7 for signals. Six vertical bands on M7, over the macro bodies, are kept
empty for the top level's DRAM bus, which runs north to south over the block. The bands together
hold at least a third of the block's M7 tracks, and their positions are in the block's LEF as
routing obstructions with gaps. M8 and M9 carry power. The block's supply pins are its M9 straps,
and the top level connects to them from its own M9 or bumps. The static IR drop limit of 2% is
shared between the levels, since their drops add, and the block's own share at its workload is
given in the run records.

Hand-off views
--------------

``make views`` writes the following into ``build/ssa/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ssa.gds``
     - The final layout. The SRAMs are empty cells, because the kit has no layout for them.
   * - ``ssa.lef``
     - Abstract with the signal pins on M4 and M5, the M9 supply straps, and obstructions on every
       layer the block uses, except the six M7 bands
   * - ``ssa_slow.lib``, ``ssa_typical.lib``, ``ssa_fast.lib``
     - Timing models at SS, TT and FF, each written in a session with only that corner loaded
       and with the extracted parasitics
   * - ``ssa.v``
     - Final netlist without fill. Tap and end cells remain as unconnected instances.
   * - ``ssa.spef``
     - Parasitics of the final layout. The kit has one extraction rule set, so one file serves
       every corner.
   * - ``ssa_func.sdc``, ``ssa_shift.sdc``
     - The block's constraints as written by the timer, with no reference to other files

The timing models are written from the block's SDC without its input driving cell. They include
the block's 5% derates and its clock uncertainty, so the top level should not apply its own
derate to the block's arcs again. Figures that rest on the SRAMs' typical-only timing view are
estimates.

Scan
----

The block has 16 scan chains on ``scan_in`` and ``scan_out``. In shift mode ``scan_en`` and
``test_mode`` are 1, both clocks run at 100 MHz, every clock gate is open and the SRAMs are
disabled. The ``clk_reg`` flops have a chain of their own.
