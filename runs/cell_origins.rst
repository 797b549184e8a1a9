Cell count by origin (run R3)
=============================

Synthesis wrote 54,701 instances: 13 SRAM macros, 4,835 buffers, 2 tie cells and 49,851 logic
cells. Run R3 ends with 65,254 placed cells, taps, fill and macros aside. The growth is
accounted for by the instance names, which every step of the flow sets in its own way, and by
the masters, which must fit the name.

``scripts/cell_origins.tcl`` sorts every instance of a database by the rules below, prints the
count of each rule and each origin, and stops with an error when an instance matches no rule or
its master does not fit the rule that its name matched. The first matching rule applies.

.. list-table:: Classification rules
   :header-rows: 1

   * - Origin
     - Step
     - Instance name
     - Master
   * - logic
     - synthesis
     - ``_N_`` or a hierarchical name from ``u_``
     - any standard cell but a scan flop
   * - scan
     - ``scan_swap`` (floorplan stage)
     - synthesized flop name
     - ``SDFH``, ``SDFL``
   * - scan
     - ``scan_stitch`` (placement stage)
     - ``scan_out_gate_N``
     - ``AND2``
   * - clock
     - clock tree synthesis
     - ``clkbuf_*``, ``delaybuf_*``
     - ``BUF``
   * - clock
     - SRAM clock chains of the tree stage
     - ``clkbuf_ram_N``
     - ``BUF``
   * - clock
     - clock gate clones of the tree stage
     - ``<gate>_cloneN``
     - ``ICG``
   * - hold
     - ``repair_timing -hold``
     - ``holdN``
     - ``HB``, ``BUF``
   * - repair
     - buffering in timing-driven placement
     - ``placeN``
     - ``BUF``
   * - repair
     - ``repair_design``
     - ``wireN`` (long wires), ``load_slewN``
     - ``BUF``
   * - repair
     - ``repair_timing -setup``
     - ``rebufferN``, ``splitN``, ``cloneN``
     - ``BUF`` (a clone keeps its master)
   * - port
     - ``buffer_ports``, scan output buffers
     - ``inputN``, ``outputN``, ``scan_out_buffer_N``
     - ``BUF``
   * - macro
     - synthesis
     - ``u_*``
     - ``fakeram*``
   * - tap
     - tap and end cap insertion
     - ``TAP_*``, ``PHY_EDGE_ROW_*``
     - ``TAPCELL``
   * - fill
     - ``filler_placement``
     - ``FILLER_*``
     - ``FILLER``

The script reads the database path from the environment and runs in a few seconds. From the
root of the checkout, with run R3's folder as the build folder::

   ODB=build/ssa/6_route.odb openroad -threads 2 -exit scripts/cell_origins.tcl

Results
-------

Both databases in the folder of run R3 were classified with no instance left over.
``5_cts.odb`` holds the tree of run C2, from which R3 was routed. Every figure agrees with the
stage logs, as the last column shows.

.. list-table:: Cells by origin in run R3
   :header-rows: 1

   * - Origin, step
     - ``5_cts.odb``
     - ``6_route.odb``
     - Stage log
   * - logic from synthesis
     - 38,118
     - 38,118
     - 42,953 at floorplan, less 4,834 buffers and 1 tie removed in placement
   * - scan flops swapped from synthesized flops
     - 11,735
     - 11,735
     - ``scan_swap: 11735 flops replaced``
   * - scan output gates
     - 16
     - 16
     - ``scan_stitch: 16 chains``
   * - clock tree buffers (``clkbuf_*``, ``delaybuf_*``)
     - 2,237
     - 2,237
     - 2,133 created (CTS-0018), 2 ``clkbuf_regs_*`` roots that CTS-0018 leaves out, 102
       delay buffers (CTS-0037)
   * - SRAM clock chain buffers (``clkbuf_ram_*``)
     - 169
     - 169
     - ``clock buffers 2304`` counts these with the 2,135 ``clkbuf_*``
   * - hold buffers
     - 7,585
     - 7,916
     - 57,321 to 64,906 cells in tree-stage legalization, then 333 added and 2 removed in the
       route stage
   * - timing-driven placement buffers (``place*``)
     - 4,388
     - 4,388
     - last buffering pass: 4,083 removed, 4,387 inserted
   * - ``repair_design`` buffers (``wire*``, ``load_slew*``)
     - 421
     - 428
     - 419 in placement (RSZ-0038), 1 + 1 in the tree stage, 7 in the route stage
   * - setup repair (``rebuffer*``, ``clone*``)
     - 0
     - 10
     - 9 inserted (RSZ-0040), 1 cloned (RSZ-0049)
   * - port buffers
     - 237
     - 237
     - 138 input and 99 output buffers (RSZ-0027, RSZ-0028)
   * - **placed cells**
     - **64,906**
     - **65,254**
     - legalizer totals of the tree and route stages
   * - macros
     - 13
     - 13
     -
   * - taps and end caps
     - 6,010
     - 6,010
     - 1,106 taps and 4,904 end caps
   * - fill
     - 0
     - 547,267
     - DPL-0001

Of the 65,254 routed cells, 49,853 carry a synthesized name: the 49,851 logic cells and the one
buffer and one tie cell that placement kept. The other 15,401 were added by the flow, and
hold buffers are half of them (7,916). The tree stage added 7,585 of those, and 6,250 of its
buffers drive (directly or through other hold buffers) scan inputs alone, because hold repair
there also covers the scan shift paths. Another 711 drive scan inputs and other pins, and 624
only functional pins.

The hold repair message undercounts. In the tree stage it reports
``Inserted 1444 hold buffers``, while legalization before and after counts 57,321 and 64,906
cells and the database holds 7,585 ``hold*`` instances, so the message counts insertion points
and not cells. The route stage's 333 matches its legalizer, and the 2 buffers that its setup
repair removed (RSZ-0059) are hold buffers, since the hold count is 2 short of 7,585 + 333.

The timing-driven placement keeps no closing count of its ``place*`` buffers. Its last
buffering pass reports 4,387 insertions and the database holds 4,388, so the two agree to one
cell that was not traced.

Failure on a bad input
----------------------

A scratch copy of the placed database of run R3 got two extra instances, ``mystery_1``
(``BUFx2_ASAP7_75t_R``, a name of no known step) and ``hold99999`` (``AND2x2_ASAP7_75t_R``,
a hold name on a gate). The script stopped with exit code 1::

   instances whose master does not fit their name: 1
     hold99999 (AND2x2_ASAP7_75t_R) named as repair_hold
   instances of no known origin: 1
     mystery_1 (BUFx2_ASAP7_75t_R)
   Error: cell_origins.tcl, 100 cell_origins: 2 instances not classified

Not checked: the ``splitN``, ``<gate>_cloneN`` and ``scan_out_buffer_N`` rules match no
instance of run R3. They follow the setup repair's split move, the tree stage's clock gate
clones and the scan output buffers now in the flow scripts, and are untested until a database
holds such cells.

Run R4
------

Run R4 rebuilds placement, tree and routing with the gate clones of run C3 and the scan output
port buffers in placement. The same script on its databases gives:

.. list-table:: Cells by origin, runs R3 and R4 (routed, before the ECO)
   :header-rows: 1

   * - Origin
     - R3
     - R4
   * - Logic from synthesis
     - 38,118
     - 38,118
   * - Scan
     - 11,751
     - 11,751
   * - Clock tree (buffers, SRAM chains, gate clones)
     - 2,406 (2,237, 169, 0)
     - 2,684 (450, 97, 2,137)
   * - Hold buffers
     - 7,916
     - 6,070
   * - Timing and electrical repair
     - 4,826
     - 5,405
   * - Port buffers
     - 237
     - 253
   * - Placed cells
     - 65,254
     - 64,281

Clock buffers fall from 2,406 to 547, and the 2,137 gate clones take their place. Hold buffers
fall by 23%. Repair grows by 554 ``load_slew`` buffers from ``repair_design`` in the tree
stage. Of these, 255 drive gate enable or test-enable pins among their loads (ENA or SE), on
nets that now reach a gate's clones across up to 90 um, and the rest drive other logic and
buffers. The 16 new port
buffers are the scan outputs'.

Run E6
------

The layout of E6, which the ECO stage made from R5 (the tree stage of C4 with its test-enable
nets buffered), classifies with one more rule, ``max_lengthN``, the buffers of the ECO's cut by
length:

.. list-table:: Cells by origin, runs R4 and E6
   :header-rows: 1

   * - Origin
     - R4
     - E6
   * - Logic from synthesis
     - 38,118
     - 38,118
   * - Scan
     - 11,751
     - 11,751
   * - Clock tree (buffers, SRAM chains, gate clones)
     - 2,684 (450, 97, 2,137)
     - 2,684 (450, 97, 2,137)
   * - Hold buffers
     - 6,070
     - 6,097
   * - Timing and electrical repair
     - 5,405
     - 5,742 (130 of them ``max_length*``)
   * - Port buffers
     - 253
     - 253
   * - Placed cells
     - 64,281
     - 64,645

The 337 more repair buffers are the test-enable trees, now buffered in the tree stage and cut
by length in the ECO. Routed cells are 29.7% above the 49,851 logic cells of synthesis, and
hold buffers are 9.4% of the placed cells.
