Trial placements (runs P0 to P3)
================================

The synthesized netlist at eight merge ways was taken through the floorplan, power grid and
placement stages (``make place``) at 928 MHz. P0 was the last of the development runs of the
stages, on the netlist synthesized before the order engine's class-start registers were changed.
P1 repeated the whole flow from a clean checkout of commit 203c155 as CI does, with four threads,
and P2 did the same at commit 8f41e16, after the RTL fixes that the four-state check called for.

Floorplan
---------

The outline comes from the synthesized area, 7,548.8 um2 of cells and 17,204.9 um2 of macros,
at 52% and 1:1.6: a core of 172.368 x 276.480 um (51.9%, aspect 1.604) in a die of 176.688 x
280.800 um. The macro rows, pairs and orientations are the plan's. Pin channels are 18.000 um,
pair backs 9.024 um under placement blockages, and the logic band 108.48 um high. The six M7
bands are 9.600 um (150 tracks) each, 900 of the core's 2,693 tracks, against a third (898).

Placement
---------

The first runs used a target density of 0.60, which peaked at 63% in a 10.8 um bin and gave
+79.9 ps. At 0.50 the peak fell to 55% and the slack rose, so 0.50 was kept. During repair the
case analysis on ``scan_en`` and ``test_mode`` is lifted, because the 11,700-load scan enable was
otherwise left unbuffered (119 ns of slew).

.. list-table::
   :header-rows: 1

   * - Figure
     - P0
     - P1
     - P2
   * - Cells after synthesis
     - 54,561
     - 53,925
     - 53,818
   * - Placed cells
     - 54,645
     - 54,371
     - not counted
   * - Utilization after placement
     - 54%
     - 55%
     - 55%
   * - Worst setup slack, 1,077.6 ps
     - +109.1 ps
     - +39.8 ps
     - +13.1 ps
   * - Worst setup slack, 1,041.7 ps
     - +73.2 ps
     - +3.9 ps
     - -22.8 ps (TNS -53.2 ps)
   * - SLVT share
     - not counted
     - 7.2%
     - not counted
   * - Static IR drop (TT, fed from the M9 pins, 72.6 mW)
     - VDD 0.46%, VSS 0.50%
     - not run
     - not run

The worst path of P1 at 1,041.7 ps runs from ``u_reg_bridge.access_addr[2]`` to
``u_reg_file.access_rdata[5]``. Five buffers carry the address to the register file's read
multiplexer before ten levels of logic::

   113.65  113.65 ^ u_reg_bridge.access_addr[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    93.43  520.50 ^ place9756/Y (BUFx5_ASAP7_75t_L)
    87.27  920.32 v _58430_/Y (AO21x1_ASAP7_75t_R)
            39.82   slack (MET)

The netlists of P0 and P1 differ only in the order engine's class-start registers, yet the worst
slack differs by 69 ps. The cause was not traced. In P2 the same path, now from
``access_addr[3]`` to ``access_rdata[16]``, was the only one to fail at 1,041.7 ps::

    115.66  115.66 v u_reg_bridge.access_addr[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     56.70  345.38 v place9499/Y (BUFx3_ASAP7_75t_L)
     36.99 1010.12 v place6194/Y (BUFx6f_ASAP7_75t_L)
            -22.79   slack (VIOLATED)

That is within the plan's RTL gate (52 ps), but it would be the first path to fix in the late
change. Since an access may complete in any later cycle, the register file now holds the selected
word for one cycle before the read data flop (commit 987f648).

Run P3 repeated the flow from a clean checkout of 987f648. Its worst path at 1,041.7 ps is inside
the sorting network (``u_sort8.stage_1[134]`` to ``u_sort8.stage_2[143]``).

.. list-table::
   :header-rows: 1

   * - Figure
     - P2 (8f41e16)
     - P3 (987f648)
   * - Cells after synthesis
     - 53,818
     - 54,701
   * - Worst setup slack, 1,077.6 ps
     - +13.1 ps
     - +86.2 ps
   * - Worst setup slack, 1,041.7 ps
     - -22.8 ps, TNS -53.2 ps
     - +50.3 ps, TNS 0
   * - SLVT share
     - not counted
     - 7.5%
   * - Utilization after placement
     - 55%
     - 55%

Not judged
----------

Clocks are ideal, so hold was not judged and the 36 ps margin endpoint count is not meaningful
yet. The IR figure leaves out the clock tree's power.
