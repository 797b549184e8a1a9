First ECO round (run E1)
========================

The ECO stage reads the routed database of run R3 with its own extraction, removes the fill and
repairs on the extracted parasitics. Only new and changed cells move in legalization, their
nets lose their wires, and global and detailed routing run incrementally. Two rounds were tried,
the second with the scan-output buffers and a retry for pins without an access point.

.. list-table:: Repairs of the second round
   :header-rows: 1

   * - Step
     - Found
     - Done
   * - Clock gates sized up for 60 ps at their loads at SS
     - not counted
     - part of the 504 rerouted nets
   * - Scan-output port buffers
     - 16 ports
     - 16 buffers
   * - repair_design
     - 10 slew and 1 capacitance violations (signoff counts 20 slew pins at SS)
     - 8 buffers, 1 resize
   * - Setup repair
     - 4 endpoints
     - 4 threshold swaps
   * - Hold repair
     - 71 endpoints, -8.6 ps worst
     - 71 hold buffers, +5.0 ps worst on the parasitics estimate

In all, 95 cells were added and 504 nets rerouted. Both rounds then stopped in detailed
routing::

   [ERROR DRT-1231] Pin u_interleaver.entry\[58\].first\[1\]$_DFF_P_/SE does not have access point

The flop was not touched by the ECO. The retry took the wires off all of its nets (its clock
leaf, its scan-enable and data nets) and routed again, and the router stopped on the same pin.
A third round, stopped before detailed routing, wrote its database: the flop and its
neighbours in the row (``hold14245`` abutting on the west, ``place9007`` 0.6 um to the east)
stand exactly as in run R3, where the router found access to the pin. Legalization in that
row is therefore not the cause. The rows above and below were not compared, and the cause was
not found. What differs from run R3 is that the
router now starts with the other nets' wires in place.

Not tried: taking the wires off every net within a few microns of the pin, or moving the flop
by one site before routing.
