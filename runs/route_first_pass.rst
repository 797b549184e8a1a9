First full routing pass (runs R1 and R2)
========================================

Run R1 routed the tree of run C1 and run R2 the tree of run C2, both from the placed database of
run P3, with the global-route adjustment of 0.25 on M2 to M7 and the clock nets on M4 to M7. Both
ran at the same time on 8 threads each.

Global routing had no overflow. Repair on the global-route parasitics left the following.

.. list-table:: After global routing and repair, SS unless marked
   :header-rows: 1

   * - Figure
     - R1 (tree C1)
     - R2 (tree C2)
   * - Setup WNS before repair
     - -86.1 ps
     - -21.8 ps
   * - Setup WNS after repair
     - +13.2 ps
     - +27.2 ps
   * - Hold WNS, SS and FF
     - +17.5 and +9.8 ps
     - +18.4 and +10.0 ps
   * - M3 usage, the fullest layer
     - 40.7%
     - not kept

Detailed routing of R1 reached no violation in eight iterations and 55.6 minutes::

   [INFO DRT-0199]   Number of violations = 26118.
   [INFO DRT-0199]   Number of violations = 5627.
   [INFO DRT-0199]   Number of violations = 4573.
   [INFO DRT-0199]   Number of violations = 333.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

The fill step then stopped the stage before it wrote the database::

   [ERROR DPL-0050] No fillers found for LVTN.

Only the RVT fillers were offered, and each threshold flavor has its own implant layer, so the
gaps beside LVT cells had no filler. The routed database was lost with the session. R2 would
have met the same error and was stopped in its third routing iteration. The stage now offers
the fillers of all three flavors, which fill the placed database of run C2 with no error, and
writes the routed database before fill as well. R2 was started again with that change as run R3.

Run R3 repeated R2 with the fill fix. Global routing and its repair gave the same figures as
R2, with 333 hold buffers, and detailed routing reached no violation in eight iterations and
54.3 minutes (26,238, 5,704, 4,586, 296, 33, 2, 2 and 0 violations). Fill then placed 547,267
fillers, and the stage stopped in its closing report on a wire-length sum that read a
non-numeric value, after the routed and filled database had been written. make removed that
database as the output of a failed step. The report was dropped from the stage, and the last
four steps of the stage (fill, placement check, supply connection, write) were run again by hand
on the database kept before fill, which gives the same database as a full run of the fixed
stage.
