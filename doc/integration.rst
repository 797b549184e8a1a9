Integration notes
=================

``ssa`` is a hardened block of the data-path chip, 176.688 um wide and 280.800 um tall, with 13
SRAM macros. It comes in three revisions with the same ports, pins, macros, power grid and clock
tree. Function and ports are described in the Saddleback-SSA specification and interface
description.

.. list-table:: Revisions (release 1.2)
   :header-rows: 1

   * - Revision
     - Build folder
     - Clock
     - Column
     - Differs from the one above by
   * - ``ssa``
     - ``build/ssa``
     - 928 MHz
     - 116 MHz
     - (base layout, with 852 spare cells)
   * - ``ssa_960``
     - ``build/ssa960``
     - 960 MHz
     - 120 MHz
     - cells that its timing ECO rounds resized or swapped to another threshold flavor
   * - ``ssa_960_m1``
     - ``build/m1``
     - 960 MHz
     - 120 MHz
     - register ``CONTROL`` (output hold), made in metal from spare cells; every cell and fill
       cell stays in place

State of the revisions
----------------------

Release 1.2 (commit a97790f) is the signed-off release: one ``make signoff`` from a clean
checkout (run CB3) built its three revisions and passed their release runs (RL5 to RL7) and own
checks. Commit 06ea703 mends two faults of its RTL at the ports (next section), and build B15
lays the three revisions out again from it. Its signoff runs SO18, SV18 and SM2 (``--record``) end SIGNOFF PASS and every own check passes
(record ``runs/mended_layout.rst``). No clean-checkout ``make signoff`` and no release runs have
run on it. The figures, pins and chains described here
are those of release 1.1 unless a paragraph names another release or build.

Changes for integration after release 1.2
-----------------------------------------

* Output order. Each segment may now leave in any class order whose colour alternates and with
  any first and last sub-field in each class pass, chosen for the fewest touching pairs by the
  rule of the specification's "Output order" section. The sequencer sees the same shots in
  another order than release 1.2 sent for some segments, and a stream recorded from release 1.2
  is no reference for the mended design.
* ``SEGMENTS_OUT``. It counts both segments when an empty segment with no marker due is taken in
  the cycle in which the previous segment's last word is accepted. Release 1.2 counted them once.
* Netlist and scan chains. The order engine is new, so the netlist, the scan chain order and
  the timing views change, and test patterns must be generated from B15's netlist. Pins,
  outline, macros, power grid and spare groups are unchanged.
* Timing, power and cells of B15: 61,632 placed cells besides the 852 spare cells, 993 of them
  hold buffers; setup +14.7 ps at SS at 928 MHz (SO18) and +16.6 ps at 960 MHz (SV18, SM2),
  hold +7.8 ps at FF in each; 84.2 mW at 928 MHz and 85.7 mW at 960 MHz on the workload;
  ``clk_core`` skew 107.5 ps (limit 108 ps) and latest insertion 403.2 ps at SS.

Changes for integration in release 1.2
--------------------------------------

* Spare cells. The base layout holds 852 spare cells in 53 groups on a 25 um grid (the
  specification's "Spare cells" section), so that a later functional change needs new metal
  only. Their 110 flip-flops are in the scan chains, which are therefore longer than in release
  1.1 (next item). Pins, outline, macros and supply pins are unchanged.
* Scan chains. The 16 chains keep their ports. The ``clk_core`` chains hold the spare
  ``clk_core`` flip-flops too and the ``clk_reg`` chain its four spare flip-flops, so chain
  lengths and order are new, and test patterns must be generated from the netlist of release 1.2.
* Output hold. Revision ``ssa_960_m1`` has register ``CONTROL`` at 0x01C (bit 0
  ``HOLD_OUTPUT``), which holds the shot output at a segment boundary while the column
  calibrates; the host's procedure is in the section "Output hold for calibration" below.
  ``ssa`` and ``ssa_960`` read 0 at that address.
* Timing, power and cells of B14 (signed off by CB3): 59,833 placed cells
  besides the 852 spare cells, 1,046 of them hold buffers; setup +31.0 ps at SS at 928 MHz
  (SO17) and +10.9 ps at 960 MHz (SV17), hold +6.7 ps at FF in both; 83.8 mW at 928 MHz and
  85.3 mW at 960 MHz on the workload; ``clk_core`` skew 92.6 ps and latest insertion 407.5 ps at
  SS. The tree stage adds a ``BUFx6f`` beside each spare group that lies more than 20 um from an
  ungated flop (29 of 53 groups) and one in front of the fetch gate of merge leaf 0.

Changes for integration in release 1.1
--------------------------------------

These changes of release 1.1 against release 1.0 still hold in release 1.2.

* Pins. Every pin has a new position, and each bus is in bit order along its edge (next
  section). The pins stay on the same edges and layers as in release 1.0, and the edges keep
  their interfaces, but ``clk_core`` moved from x 11.820 to the group of clocks, resets and
  register port on the south edge. A top level placed for release 1.0 must route to the new
  positions; the LEF of release 1.1 gives them.
* Scan chains. The 16 chains keep their ports and their lengths (776 or 777 ``clk_core`` flops
  in chains 0 to 14, the 88 ``clk_reg`` flops in chain 15), but which flop sits in which chain
  and in what order is new, and follows the clock tree. Test patterns must be generated from the
  netlist of release 1.1 (``ssa.v``); patterns for release 1.0 do not apply.
* Timing, power and cells. Setup at SS is +20.2 ps at 928 MHz (run SO14) and +13.9 ps at 960 MHz (SV14), and the
worst hold is +6.8 ps at FF. The block has 59,713 placed cells (64,645 in release 1.0), 1,091 of
them hold buffers (6,097). Workload power is 83.3 mW at 928 MHz, 71.2 mW of it in the SRAMs, as
in release 1.0. The clock tree's insertion delays are lower (table below), so a top level
balanced to release 1.0 must be balanced again.
* Views. The hand-off views are written as before, one corner to a session, and their content
  follows the new layout; their names and kinds are unchanged.

Pins
----

Figure ports are on the west edge, shot ports on the east edge, and the register port, clocks,
resets and scan ports on the south edge. Signal pins are 0.024 x 0.084 um, on M4 (west and east)
and M5 (south), each on a track of its layer, and none lies under a reserved M7 band. Since
release 1.1 the floorplan places them by a fixed plan, and no later stage moves them. Each edge
holds its interfaces together, and every bus is in bit order, upward on the west and east edges
and eastward on the south edge.

.. list-table:: Pin plan (release 1.1)
   :header-rows: 1

   * - Edge, layer
     - Order
     - Pitch (um)
     - First and last pin (um)
   * - west, M4
     - ``fig_valid``, ``fig_ready``, ``fig_data[0]`` to ``[127]``
     - 0.480
     - y 109.452 to 171.372
   * - east, M4
     - ``shot_valid``, ``shot_ready``, ``shot_data[0]`` to ``[63]``
     - 0.480
     - y 124.812 to 156.012
   * - south, M5
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``
     - 0.192
     - x 85.164 to 91.500
   * - south, M5
     - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, one free slot, then
       ``reg_req``, ``reg_we``, ``reg_addr[0]`` to ``[15]``, ``reg_wdata[0]`` to ``[31]``,
       ``reg_ack``, ``reg_rdata[0]`` to ``[31]``
     - 0.192
     - x 140.460 to 157.164

Release 1.0 had every pin elsewhere, with its buses out of bit order, and ``clk_core`` entered at
x 11.820. The table below lists every pin in its order along its edge, counted from the die's
lower left corner (y on the west and east edges, x on the south edge). Both revisions have the
same pins.

.. include:: pins.rst

Routing and power
-----------------

The block uses M1 to M7 for signals. Six vertical bands on M7, over the macro bodies, are kept
free for the top level's DRAM bus, which runs north to south over the block. They hold 900 of
the block's 2,693 M7 tracks, and no shape of the block lies in them. The block's LEF shows them
as gaps in its M7 obstruction.

.. list-table:: Reserved M7 bands (full height of the die)
   :header-rows: 1

   * - Band
     - x from (um)
     - x to (um)
   * - 1
     - 2.160
     - 11.760
   * - 2
     - 43.952
     - 53.552
   * - 3
     - 62.640
     - 72.240
   * - 4
     - 104.432
     - 114.032
   * - 5
     - 123.120
     - 132.720
   * - 6
     - 164.912
     - 174.512

M8 and M9 carry power. The block's supply pins are its M9 straps, and the top level connects to
them from its own M9 or from bumps. The static IR drop limit of 2% is shared between the levels,
since their drops add.

Power on the specification's sustained workload, as the signoff run estimates it at TT, is
83.3 mW at 928 MHz (run SO14), 71.2 mW of it in the SRAMs, whose figure rests on their
typical-only views. The block's own static IR drop is 0.34% (2.38 mV) on VDD and 0.37% (2.56 mV)
on VSS in that run, taking 3 mW for each ``fakeram_256x128`` and 1 mW for the table. At 960 MHz
the workload takes 84.8 mW, 72.3 mW in the SRAMs, and the static IR drop is 0.35% (2.46 mV) on VDD, 0.37% (2.60 mV) on VSS (run SV14). Release 1.0 took
83.3 and 84.8 mW (runs SO5 and SV3).

Clocks
------

``clk_core`` enters on the south edge and is the chip's core clock, eight times the column's shot
clock. ``clk_reg`` is the 100 MHz register port clock and has no phase relation to ``clk_core``.
The port budgets count from the mean arrival of each clock at the block's registers, so the top
level must deliver ``clk_core`` to the block's pin early by that mean insertion delay, balanced
against the decompressor's and the deflection sequencer's registers. The inputs are given 40%
of the period and the outputs 50% (417 ps in and 521 ps out at 960 MHz), counted from that mean.

The figures below are from the project's clock tree check (``make clock-tree``) on the
extracted 928 MHz layout of release 1.1 (run B11, sixth attempt). The 960 MHz revision has the
same tree, since its rounds change no clock cell or clock wire. In release 1.0 (run E6) the mean
insertion of ``clk_core`` was 389.7, 301.0 and 252.4 ps at SS, TT and FF, and that of
``clk_reg`` 173.1, 127.1 and 100.9 ps.

.. list-table:: Clock arrival at the registers and SRAM clock pins, release 1.1
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Mean insertion (ps)
     - Latest insertion (ps)
     - Skew (ps)
   * - ``clk_core``
     - SS
     - 11,662
     - 355.3
     - 391.7
     - 78.6
   * - ``clk_core``
     - TT
     - 11,662
     - 269.2
     - 299.5
     - 60.6
   * - ``clk_core``
     - FF
     - 11,662
     - 221.4
     - 252.5
     - 55.1
   * - ``clk_reg``
     - SS
     - 92
     - 105.3
     - 111.0
     - 11.0
   * - ``clk_reg``
     - TT
     - 92
     - 76.2
     - 79.5
     - 6.5
   * - ``clk_reg``
     - FF
     - 92
     - 60.0
     - 61.9
     - 4.7

The specification allows 108 ps of skew and 540 ps of insertion at every corner.

The SRAMs have a typical-only timing view, so every figure at SS and FF that involves an SRAM
pin (their clock arrival among them) rests on that view under a 10% derate and is an estimate.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active low, and may be asserted at any time.
They must stay low for at least 60 ns and 40 ns. A core reset discards every segment in flight,
so the decompressor must restart at a segment header after it. Register accesses that meet a
reset behave as the interface description says.

Sequencer buffering
-------------------

The block sends a segment only after its last merge pass and order computation. Between two
segments the shot stream can pause for up to 3,000 ``clk_core`` cycles (specification, "Output
pause"). At 928 MHz that is 3.23 us, during which a column at 116 MHz takes 375 shots, and at
960 MHz it is 3.13 us, or 375 shots at 120 MHz. The deflection sequencer must therefore hold at
least 384 shots ahead of the column, prefilled before the column starts, to ride through a pause
with no idle shot clock. The buffer refills between pauses only while the block delivers shots
faster than the column's one per eight cycles, and its rate depends on the segment size. With
segments back to back a segment of ``n`` shots takes the longer of about ``3n + n/64 + 70``
``clk_core`` cycles and ``2n + 24 + t + g``, where ``t`` is the order computation (137 cycles
once each parity class has seven or more non-empty sub-fields) and ``g`` adds two cycles for each
sub-field with one shot and one for each with two (specification, "Passes and buffer roles").
With shots spread at random over the sub-fields, a shot leaves every eight cycles or better from
39 shots per segment, every five cycles or better from 105 and every 3.05 cycles at 2,048 (run
RT1 (scripts/segment_rate.sh)). Smaller segments can fall behind the column, which then waits
for shots.

Output hold for calibration (``ssa_960_m1``)
--------------------------------------------

Revision ``ssa_960_m1`` is the 960 MHz revision with an output hold, made by a metal-only change
on its routed database. It lets the column calibrate its beam between segments with no shot of
the block waiting to be exposed. The host takes these steps:

#. Write 1 to ``CONTROL`` (0x01C). No segment commits after the write's acknowledge, and a
   segment that committed before it is still sent in full.
#. Read ``STATUS`` until bit 2 reads 0. Every word of the last committed segment has then been
   accepted by the deflection sequencer.
#. Wait until the sequencer's own buffer has drained, by its empty status or for its depth times
   the shot period. With the 384 shots of the previous section at 120 MHz that is 3.2 us, and
   shots accepted at the port can stay queued in the sequencer for that long.
#. Calibrate.
#. Write 0 to ``CONTROL``. The stream goes on with the next segment, with nothing lost or repeated.

The block keeps taking figures during the hold until three segments wait behind it, one at the
commit point and two in the sort buffers, and then holds ``fig_ready`` low, so the decompressor
must accept a stall as long as the calibration. The pause limit of the sequencer buffering above
applies with the bit at 0. A core reset clears the bit, and a register port reset leaves it set.

Scan and test
-------------

The block has full scan in 16 chains, on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chains 0 to 14
hold 776 or 777 ``clk_core`` flops each, and chain 15 holds the 88 ``clk_reg`` flops. Since
release 1.1 the chains are stitched again once the clock tree exists, in the order of a walk down
each clock's tree, so chain membership and order differ from release 1.0 and must be read from
the release's own netlist (``ssa.v``): each chain runs from ``scan_in[i]`` through the ``SI`` and
``QN`` pins of its flops to ``scan_out_gate_i``, which drives ``scan_out[i]``. In the
``shift`` mode ``scan_en`` and ``test_mode`` are 1, both clocks run at 100 MHz from their ports,
every clock gate is open through its test enable, the reset synchronizers are bypassed and the
SRAMs are disabled. ASAP7's scan flop has only an inverted output, so each flop inverts the bit
that it passes on. In ``func`` both test pins must be held at 0, and every scan output is then
held low.

Hand-off views
--------------

``make views`` writes the views of the 928 MHz revision into ``build/ssa/views``, and ``make
signoff`` also writes those of the 960 MHz revision into ``build/ssa960/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ssa.gds``
     - The final layout. The SRAMs are empty cells, because the kit has no layout for them.
   * - ``ssa.lef``
     - Abstract with the signal pins, the M9 supply straps, and obstructions on every layer the
       block uses, with the six M7 bands left free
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

The timing models are written from the block's SDC without its input driving cell, because the
model would otherwise count the clock pin's driver into every arc. They include the block's 5%
derates and its clock uncertainty, so the top level should not apply its own derate to the
block's arcs again.

The block's worst hold slack is +6.8 ps at FF at 928 MHz (run SO14) and +6.8 ps at FF at 960 MHz
(run SV14), on an internal path (release 1.0: +5.9 ps). Its paths inside the block are not in the timing models, so a top
level that times the block flat, with its own clock arrival and parasitics, has little hold
margin inside the block and should run that check at FF rather than rely on the models.

Databases, scripts and run records
----------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - What it is
   * - ``build/ssa/6_route.odb``
     - Routed 928 MHz layout before the ECO stage, with its extraction ``6_route.spef``
   * - ``build/ssa/6_eco.odb``
     - The 928 MHz layout after its repair on extracted parasitics, filled, with its extraction
       ``6_eco.spef``
   * - ``build/ssa/6_swap.odb``, ``6_final.odb``
     - The ECO layout after the threshold swaps chosen on that extraction (listed in
       ``6_swap.txt``). This is the frozen database of the late change.
   * - ``build/ssa960/eco_1.odb`` to ``eco_3.odb``
     - The 960 MHz layout after each ECO round, each with the extraction that the next round
       reads. ``6_final.odb`` is the last round's layout.
   * - ``flow/scripts/``
     - The block's OpenROAD stages: floorplan, power grid, placement with scan, clock tree,
       routing, ECO, final and views
   * - ``eco/``
     - The 960 MHz rounds. ``flow/eco960.mk`` runs them.
   * - ``signoff/ssa.toml``, ``signoff/ssa_960.toml``
     - Sign-off configuration of each revision. The second names the frozen database and what
       must not change.
   * - ``signoff/pending``
     - Every item that a revision does not yet meet, with its figure
   * - ``runs/``
     - The run table, run records and the recorded sign-off figures

Open items
----------

* Release 1.0's placement is not bit-exact between runs, so a rebuild of it gives a slightly
  different layout from its release databases E6 and V3. The flow of release 1.1 repeats
  exactly.
* Figures that involve the SRAMs are estimates, since their views are typical only.
