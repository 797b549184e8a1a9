Synthesis at three merge-tree widths
====================================

The merge tree's way count sets most of the block's size, and the architecture fixes it after the
first synthesis at the value that brings the cell count nearest 50,000, within 4 to 16. The RTL
was synthesized at ``MERGE_WAYS`` = 4, 8 and 16 with ``flow/synth/run.sh``, which runs the ORFS
synthesis stage (Yosys with the slang front end, flat, LVT first with RVT and SLVT, slow-corner
libraries, ``clk_core`` at 1077.6 ps). The parameter was passed to the top level through
``VERILOG_TOP_PARAMS``, and the RTL default was left at 8::

   SYNTH_DIR=<scratch>/w4 MERGE_WAYS=4 flow/synth/run.sh
   SYNTH_DIR=<scratch>/w8 MERGE_WAYS=8 flow/synth/run.sh
   SYNTH_DIR=<scratch>/w16 MERGE_WAYS=16 flow/synth/run.sh

Results
-------

Cells were counted in ``1_synth.odb`` without the 13 SRAM macros. The flip-flops include the six
reset synchronizer flops with an asynchronous reset, and the buffers are every ``BUF`` cell. Cell
area is the standard cells' footprint from the LEF. The macros add 17,205 um\ :sup:`2` in every
case.

.. list-table::
   :header-rows: 1

   * - ``MERGE_WAYS``
     - Passes
     - Cells
     - Flip-flops
     - Clock gates
     - Buffers
     - Cells without buffers and ties
     - Cell area (um\ :sup:`2`)
     - SLVT share
   * - 4
     - 4
     - 43,885
     - 9,905
     - 388
     - 3,814
     - 40,069
     - 6,182
     - 12.9%
   * - 8
     - 3
     - 54,548
     - 11,698
     - 416
     - 4,900
     - 49,646
     - 7,549
     - 12.1%
   * - 16
     - 2
     - 75,481
     - 15,264
     - 472
     - 7,038
     - 68,441
     - 10,197
     - 11.6%

Yosys's own statistics for ``MERGE_WAYS`` = 8, macros included::

       54561 2.44E+04 cells
    Chip area for module '\ssa': 24404.086580
      of which used for sequential elements: 3411.661680 (13.98%)

Eight ways come nearest 50,000: 54,548 cells in all (9% over) and 49,646 without buffers and
ties. Four ways give 43,885 cells (12% under) and a fourth merge pass, and sixteen give 75,481
(51% over). ``MERGE_WAYS`` stays at 8. SLVT stays near 12% at every width, under the 15% that
the base revision aims at.

The scan flops will add to the area. ``SDFHx1`` takes 0.3645 um\ :sup:`2` against 0.2916 for
``DFFHQNx1``, so the swap adds about 850 um\ :sup:`2` (11% of the cell area) at eight ways. The
swap and the chains leave the cell count within a few cells of the table: each chain's scan
output gate replaces the output buffer that synthesis put on ``scan_out``.

Flat against hierarchical synthesis
-----------------------------------

An earlier synthesis of the RTL at eight ways kept every unit as a module
(``SYNTH_HIERARCHICAL`` = 1, ``SYNTH_MINIMUM_KEEP_SIZE`` = 0). Abc then maps each module against
the whole clock period, without the path around it, and an inverter is left at each boundary
where a ``DFFHQN`` output leaves a module.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Inverters
     - Cell area (um\ :sup:`2`)
     - SLVT share
   * - Hierarchical
     - 59,100
     - 7,295
     - 7,864
     - 26.3%
   * - Flat
     - 53,681
     - 3,163
     - 7,414
     - 10.8%

The hierarchical netlist was over the specification's SLVT limit of 25% before any timing
repair, so the flow synthesizes flat. Register names keep their unit path
(``u_merge_tree.leaves[0].merge...``), which serves floorplan regions and equivalence.

Notes
-----

Timing was not judged at this stage, because the netlist has ideal wires and unbuffered
high-fanout nets. Yosys merges registers with equal inputs, so the eight registered reset copies
of ``reset_ctrl`` in the ``clk_core`` domain become one flop (``u_core_reset.tail``), and its
fan-out is buffered by the placement repair instead.
