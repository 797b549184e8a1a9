First clock tree and routing (run R0)
=====================================

The placed database of run P0 was taken through the first versions of ``cts.tcl`` and
``route.tcl`` in a scratch build folder, with four threads. Detailed routing was still running
when this record was written, so no final database, GDS or routed sign-off exists yet.

Clock tree
----------

The closing notes advise taking the SRAM clock pins off before the tree and hanging them on the
register tree afterwards. Here that gave -416 ps of hold at the SRAM data inputs, because the
north-west banks stood 170 um from the nearest ungated flop, and hold repair stopped at the
buffer limit::

   [ERROR RSZ-0060] Max buffer count reached.

with 12,580 buffers inserted. Leaving the SRAM clock pins on ``clk_core`` while the tree is built
gave -17 ps at those pins, so the stage does that. The SRAM clock pins then showed 140 to 230 ps
of slew at SS, and ``set_max_transition -clock_path`` neither steered the tree builder nor
reported a violation, so a ``BUFx12f`` now stands beside each SRAM clock pin. The worst clock-pin
slew at SS is then 80 ps. The limit of 60 ps at the typical corner was not measured.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS at SS (1,077.6 ps, 36 ps extra margin in repair)
     - +5.9 ps
     - +11.7 ps, TNS 0
   * - Hold at SS / FF
     - -119 ps / -85 ps
     - +10.9 ps / +6.7 ps
   * - Hold buffers
     -
     - 7,447
   * - Clock buffers
     -
     - 2,113
   * - Area, utilization
     -
     - 27,456 um2, 58%

Insertion delay is 424 ps at SS and 267 ps at FF for ``clk_core``, and 188 ps and 111 ps for
``clk_reg``. The ``clk_core`` latency spreads over about 280 ps at SS, because the builder
balances gated and ungated branches poorly. That spread is what costs the 7,447 hold buffers.

Routing
-------

Global routing on M2 to M7 had no overflow, 24% usage and 810 mm of wire, and respected the M7
bands. Before repair the worst setup slack was -13.2 ps (one endpoint) and hold at FF -16.8 ps.
Repair at global route gave +21.3 ps setup, +10.3 ps hold at SS and +10.0 ps at FF with 214
more hold buffers. ``check_antennas`` found nothing (the kit's LEF has no antenna rules).

The first detailed-route pass ended with 24,091 markers, most of them M2 end-of-line spacing.
The later passes had not finished.

A partial sign-off (``--only placement,macros,grid``) on the globally routed database passed
placement and macros and failed grid on 810 supply pins of repair buffers, which the stage now
connects with ``global_connect`` before writing the database.

Next
----

- Balance the gated and ungated branches of ``clk_core`` (sink clustering, or buffers inserted
  per leaf net before repair) to cut the skew and the hold buffers.
- Raise the M2 routing adjustment if the later detailed-route passes leave M2 end-of-line
  markers.
- Check hold in ``shift`` mode, which the repair did not see.
