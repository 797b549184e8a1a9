Clock tree with SRAM chains (runs C1 and C2)
============================================

Both runs start from the placed database of run P3 and build the trees with the same buffer
(``BUFx12f_ASAP7_75t_L``), sink clustering and clock wire estimate on M5. Run C1 left the 13 SRAM
clock pins on ``clk_core`` while the tree was built, as in run R0. The tree builder then made a
macro tree for them and delayed the whole register tree to match it. The worst hold path of
run R0 shows twelve delay buffers ahead of every register::

   9.46   98.13 ^ delaybuf_120_clk_core/Y (BUFx12f_ASAP7_75t_L)
   ...
   9.57  188.95 ^ clkbuf_regs_0_clk_core/Y (BUFx12f_ASAP7_75t_L)

That delay lies on the unshared part of nearly every register pair, where the 5% derates act
on it in opposite directions. Scan paths between neighbouring flops of different leaves were
the bulk of the hold misses (8,892 endpoints in C1, most of them on SI pins).

Run C2 takes the SRAM clock pins off the root before the tree is built and clocks each SRAM
through a chain of buffers from the root, at most 40 um apart, lengthened beside its pin in
rounds until its clock arrives within 8 ps of the registers' mean at SS. The 13 SRAM clocks
then arrive between 380 and 413 ps against a register mean of 386.7 ps (estimate on M5).

.. list-table:: After the tree, SS unless marked, estimated parasitics
   :header-rows: 1

   * - Figure
     - C1
     - C2
   * - Setup WNS before repair
     - +30.2 ps
     - +36.7 ps
   * - Hold WNS before repair, SS
     - -148.7 ps
     - -115.4 ps
   * - Hold WNS before repair, FF
     - -91.6 ps
     - -71.8 ps
   * - Hold endpoints missed before repair
     - 8,892
     - 8,155
   * - Hold buffers inserted
     - 1,454
     - 1,444
   * - clk_core mean insertion, SS and FF
     - 505.0 and 313.3 ps
     - 438.1 and 271.5 ps
   * - Clock buffers
     - 2,155
     - 2,304
   * - Setup WNS after repair
     - -5.3 ps
     - +14.1 ps
   * - Hold WNS after repair, SS and FF
     - +13.2 and +5.4 ps
     - +12.5 and +5.5 ps

C2 is the flow's tree from this point on. The figures above come from the flow's own reports,
which estimate clock wires on M5. The project's clock tree report, run with the platform's
default wire estimate, puts the C2 SRAM clocks up to 170 ps ahead of the registers, so the
balance must be judged again on the extracted layout.
