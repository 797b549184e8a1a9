Pin plan in bus order (run PP1)
===============================

Up to release 1.0, ``place_pins`` chose every pin from the placement, so the buses came out of bit
order (the west edge started ``fig_data[72]``, ``[92]``, ``[94]``, ``[69]``). The floorplan stage
now places the pins from a plan (``flow/scripts/pin_plan.tcl``) and marks them FIRM, and no later
stage moves them. Each edge holds its interfaces together, and each bus is in bit order, upward on
the west and east edges and eastward on the south edge. A pin is 0.024 x 0.084 um, on a track of
its layer.

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Order
     - Pitch
     - First and last pin (um)
   * - west, M4
     - ``fig_valid``, ``fig_ready``, ``fig_data[0]`` to ``[127]``, centred on the logic band
     - 0.480
     - y 109.452 to 171.372
   * - east, M4
     - ``shot_valid``, ``shot_ready``, ``shot_data[0]`` to ``[63]``, centred on the logic band
     - 0.480
     - y 124.812 to 156.012
   * - south, M5, middle pin channel
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``
     - 0.192
     - x 85.164 to 91.500
   * - south, M5, east pin channel
     - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, then ``reg_req``, ``reg_we``,
       ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 0.192
     - x 140.460 to 157.164

Both south runs lie in pin channels between the south macros, clear of the reserved M7 bands. The
register bridge, the ``clk_reg`` flops and both reset synchronizers sit in the east channel, so the
clocks and resets go there with the register port. ``clk_core`` moved from x 11.820 to 140.460,
nearer the centre of its flops (about x 113). The script stops with an error when a run does not
fit its edge segment, reaches under an M7 band, has a pitch that is not a whole number of tracks,
or leaves a port out. The floorplan check recomputes the plan from the same pitches and interface
lists and fails on any pin off its planned place (``pin plan``); its test swaps two pins of
``fig_data`` and expects that failure.

Placement trial
---------------

Run PP1 ran the floorplan, power grid and placement stages with the plan, on four threads, from
the flow of release 1.0 otherwise, against the release placement P4 (the placement of E6):

.. list-table:: Placement at SS, ideal clocks, estimated parasitics
   :header-rows: 1

   * - Figure
     - P4
     - PP1
   * - Worst slack, ``clk_core``
     - +86.2 ps
     - +93.1 ps
   * - Endpoints within 36 ps
     - 0
     - 0
   * - Worst slack at 1,041.7 ps
     - +50.3 ps
     - +57.2 ps
   * - Worst slack, ``clk_reg``
     - +5,266.7 ps
     - +5,324.4 ps
   * - Worst hold, two groups
     - +12.6 and +12.2 ps
     - +12.8 and +11.5 ps
   * - Peak bin density
     - 53%
     - 52%
   * - Placed cells
     - 54,929
     - 54,847

The plan costs the placement nothing, so it went into the flow without a second trial. The
differences of a few picoseconds lie within what the placement's run-to-run difference gave
before it was removed. The trial did not reach the tree or the route. Those figures come from
the builds of release 1.1.
