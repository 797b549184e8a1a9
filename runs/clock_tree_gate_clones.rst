Clock tree from cloned gates (runs C3 and R4)
=============================================

The tree of run C2 reached 11,662 ``clk_core`` sinks through 417 clock gates, every one of them
an ICGx1 (the stages held ``ICG*`` as dont_use). On the extracted layout of run R3 its skew was
206 ps at SS against the 108 ps target, the latest insertion 569 ps against 540, and 68 flop
clock pins behind the interleaver's entry gates saw 126 ps of slew at TT against 60. Three
causes were read from the trees of C2, on its placement-stage estimate:

* The tree builder treats a gate's clock pin as a macro sink and clustered the gates in groups
  of four over up to 172 um. Gate clock pins arrived between 320 and 450 ps.
* Below each gate the builder made an H-tree of its own, with three or more buffers even for 11
  flops, so most flops passed three to nine extra buffers.
* The flops behind one gate lie far apart, because placement follows their data. The 11 flops
  of a directory entry are spread by the read multiplexer over up to 32 x 87 um, and an ICGx1
  drove them over 50 um of wire.

Run C3 changes the clock tree stage as follows, and the specification's clock tree section
describes the result:

* Each gate is cloned for every group of its flops that spans at most 20 um and holds at most
  16 flops, and the clone is placed at the group's centre (417 gates and 2,137 clones).
* Each gate is sized to its load, from ICGx1 to ICGx5, so ``ICG*`` is free in this stage.
* Only the two roots get a tree (``-clk_nets``), so no buffer is put below a gate. The gates'
  clock pins are clustered at most 30 um apart in groups of up to ten. The root buffer is
  BUFx16f, the trunk BUFx12f and the leaves BUFx6f to BUFx12f.
* The tree is legalized before the SRAM clocks are balanced, because legalizing the clones moves
  the flops' mean by about 30 ps. Each SRAM chain starts at the input net of the latest ungated
  tree buffer from which it still arrives ahead of the flops' mean, and a chain that arrives
  late is rebuilt once from an earlier buffer with the measured error added.

Tree-only trials on the placed database (estimated parasitics, flops and SRAM clock pins):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock buffers
     - SS range, ps
     - TT skew
     - Worst TT slew
   * - C2 (run R3's tree)
     - one ICGx1 each, H-tree below every gate
     - 2,304
     - 320 to 545 at the gates' flops
     -
     -
   * - t1
     - clones, default tree below each gate
     - 5,371
     -
     -
     -
   * - t2
     - clones, no tree below gates, ICGx1 only
     - 451
     - 329 to 449
     - 87 ps
     - 125 ps
   * - t3
     - t2 with gates sized to load, 20 um groups
     - 508
     - 330 to 449
     - 92 ps
     - 52 ps
   * - t4
     - t3 with SRAM chains rebuilt when late
     - 540
     - 358 to 446
     - 70 ps
     - 52 ps
