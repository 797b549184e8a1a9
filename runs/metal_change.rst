Metal-only change ssa_960_m1 (runs MC1 to MC5)
==============================================

Revision ``ssa_960_m1`` adds register ``CONTROL`` (bit 0 ``HOLD_OUTPUT``) to the 960 MHz revision
in metal alone. ``eco/m1/metal.tcl`` reads the routed 960 MHz database and its extracted
parasitics and finds the flops ``u_segment_control.out_start``, ``u_reg_file.held_low[0]``,
``u_reg_bridge.access_wdata[0]`` and ``u_core_reset.tail`` by name. The gates are found from
them: the drivers of the two D pins, every gate that reads ``out_start`` (the scan input of the
next flop on the chain aside), and the write and slot decodes as the only gates within four levels
of the register bridge's address and strobe flops whose output has the decode's function. The
function of each decode net is checked over the registers that feed it with the cell functions of
the kit's Liberty, and every connection is traced through repair buffers. Up to MC4 the gates were
named by their synthesized names, which a new synthesis does not keep (MC5). It then takes two spare
groups: one beside the register file for the write decode, the ``CONTROL`` flop and its read
(OR2, INVx1, AO22, NOR2, SDFH, INVx2, OAI21), and one beside ``out_start`` for the hold of the
offer (NOR2, AOI21, INVx1, OR2). Three existing nets are cut:

.. list-table::
   :header-rows: 1

   * - Cut
     - Loads moved to a spare gate
     - Why this net
   * - ``out_start`` (QN) to the accept gates
     - the gates that make ``u_interleaver.accept`` (two in every build so far)
     - a registered level that changes once a segment
   * - D of ``out_start``
     - the flop's D, now ``~reset & (finish_last | out_start & hold)``
     - registered, 630 ps of slack at SS
   * - D of ``held_low[0]``
     - the read data flop of bit 0, now ``low_word[0] | (slot 7 & hold)``
     - registered, 205 ps of slack at SS

No cell is added, removed, moved, resized or swapped, and the fill stays. The script fails if
any cut or tapped net keeps less than the setup margin of 30 ps at SS on its estimate, or if a
new path keeps less than 5 ps of hold at FF after at most four spare buffers. The margin is
derived in the specification's "Spare cells" section from MC1.

MC1: first form, on the 960 MHz database of build B12
-----------------------------------------------------

The first form of the script held every unchanged net's wire as special wiring while the
detailed router ran with ``-no_pin_access``, so that only the 21 changed nets were routed. It
ran on the 960 MHz database of build B12 (commit f6743a9) in a development folder, and the
revision's timing, final stage and views followed. The OpenSTA reports on the extracted layout
met timing (worst setup +12.0 ps at SS, worst hold +7.1 ps at FF).

Run ST1, a signoff run of ``signoff/ssa_960_m1.toml`` with its files pointed at MC1, ended
SIGNOFF FAIL with 26 checks passed:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]
   FAIL  routing      5 of 7 items passed
           fail rules/Corner_Spacing/M2: 1 ... _46979_ and net9585 at 111.732 115.731 um
           fail rules/Corner_Spacing/M3: 4 ... _02165_ and net9585 at 145.287 77.700 um, ...
   FAIL  drc          3 of 4 items passed
           fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Equivalence of the changed layout with the resynthesized patched RTL passed, and so did
gate-level simulation and the frozen check (0 cells added, removed, resized or moved, 21 nets
routed again). The electrical failure belongs to B12's base (fixed in placement since). The
corner spacing errors sit on two of the tapped nets that were routed again: the router did
not see them against the held wiring. The script now routes the changed nets the way the ECO
rounds do (``route_nets`` in ``flow/scripts/eco_procs.tcl``): every net gets new guides, the
unchanged ones keep their wires, and the detailed router works over the whole die.

MC2: ECO routing, same database
-------------------------------

MC2 ran the changed script on the same B12 database (4 threads, beside the route stage of build
B13). 21 nets changed their pins, and 47 more that meet a pin on a gcell line were routed again.
The detailed router started from 289 violations, had 0 after its fourth pass, and took 39 min 38
s. The spare cells used and the cuts are those of MC1:

.. code-block:: text

   nets cut
   cut                            net        setup SS    hold FF  estimate SS
   out_start to the accept gates  _01030_       333.0       65.6        238.9
   out_start D                    _12795_       629.7       54.8        548.0
   held_low[0] D                  _11819_       205.2       39.3        145.2

   new nets, routed: 44.1 um in all (m1_held_low_0_d 15.8 um the longest)

On the extracted layout (``eco/m1/report.tcl``, one corner a session), worst slack through each
change:

.. list-table::
   :header-rows: 1

   * - Change
     - Setup at SS
     - Hold at FF
   * - ``out_start`` to the accept gates
     - 228.3 ps
     - 81.6 ps
   * - D of ``out_start``
     - 552.9 ps
     - 59.4 ps
   * - D of ``held_low[0]``
     - 143.7 ps
     - 47.5 ps
   * - D of ``CONTROL`` (``spare_g11_flop0``)
     - 258.1 ps
     - 51.8 ps

The whole design has +11.9 ps of setup at SS and +7.1 ps of hold at FF there, as the 960 MHz
database had.

Run ST2, the signoff run on MC2 (files pointed at its folder, run on the patched testbench of
commit 2f84e62), ended SIGNOFF FAIL with 28 checks passed. Routing and DRC now pass, and
``frozen`` gives 0 cells added, removed, resized or moved and 28 nets routed again. Setup is
+6.9 ps at SS and hold +7.1 ps at FF, power 85.34 mW. The two failures are not the change's:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ssa_960_m1: run once with --record, and commit it

``scan_in[7]`` has no port buffer in B12's base (fixed in placement since, run SO15), and the
revision had no record yet.

MC3: on the 960 MHz database of build B13
-----------------------------------------

``make signoff`` on B13 ran the metal stage on that build's 960 MHz database (commit e5e8e1f's
script, 4 threads, beside the 960 MHz own checks and signoff run). It took the same spare cells
as MC1 and MC2 (groups g11 and g18). 21 nets changed their pins, 48 more were routed again, and
the detailed router took 42.9 min. New nets come to 44.7 um.

.. code-block:: text

   nets cut
   cut                            net        setup SS    hold FF  estimate SS
   out_start to the accept gates  _01030_       352.5       53.0        255.0
   out_start D                    _12795_       631.4       44.2        547.1
   held_low[0] D                  _11819_       166.6       39.6        107.2

The revision's timing on the extracted layout, final stage, views, signoff run and own checks
had not finished when this record was written.

MC4 and signoff run SM1: on the 960 MHz database of build B14
-------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on B14 (commit 06399d9) ran the metal stage on V17's
960 MHz database once the 960 MHz revision and its views were complete, at 4 threads beside the
960 MHz own checks and signoff run. It took the same spare cells as MC1 to MC3, from
``build/m1/reports/metal_change.txt``:

.. code-block:: text

   role               instance               cell                 group  distance to loads (um)
   write_gate         spare_g11_or2          OR2x2_ASAP7_75t_R    g11    2.5 2.2
   write_inverter     spare_g11_inv1         INVx1_ASAP7_75t_R    g11    0.7
   hold_mux           spare_g11_ao22         AO22x1_ASAP7_75t_R   g11    1.6
   hold_reset         spare_g11_nor2         NOR2x1_ASAP7_75t_R   g11    0.7
   hold_flop          spare_g11_flop0        SDFHx1_ASAP7_75t_L   g11    25.4 1.2 2.2 1.7
   low_word_inverter  spare_g11_inv2         INVx2_ASAP7_75t_R    g11    2.7
   read_gate          spare_g11_oai21        OAI21x1_ASAP7_75t_R  g11    15.6
   keep_gate          spare_g18_nor2         NOR2x1_ASAP7_75t_R   g18    0.5 1.0
   start_gate         spare_g18_aoi21        AOI21x1_ASAP7_75t_R  g18    2.5
   start_inverter     spare_g18_inv1         INVx1_ASAP7_75t_R    g18    9.2
   offer_gate         spare_g18_or2          OR2x2_ASAP7_75t_R    g18    5.7 5.9

   nets cut
   cut                            net        setup SS    hold FF  estimate SS
   out_start to the accept gates  _01030_       351.9       53.4        253.1
   out_start D                    _12795_       634.6       44.0        550.1
   held_low[0] D                  _11819_       207.4       40.5        148.3

On the estimate every cut and tapped net keeps at least 148.3 ps at SS (margin 30 ps) and every
new path at least 13.6 ps of hold at FF (margin 5 ps). 21 nets changed their pins and 45 more
that meet a pin on a gcell line were routed again; the detailed router reached 0 violations in
38.1 min (peak 17.8 GB). The ten new nets come to 43.9 um of routed wire. No cell was added,
removed, moved or resized (``cells added 0, removed 0, moved 0, resized 0``).

Signoff run SM1 on MC4's final database, with ``--record``, ended **SIGNOFF PASS** with 29 checks
passed. ``equiv`` compared the layout's netlist with the resynthesized patched RTL (6 of 6),
``bench`` ran the patched testbench with its cases (16 of 16), and ``gatesim`` ran it on the
layout's netlist (24 of 24), with the checks that the testbench patch gained against the seed-2
survivors. ``frozen`` against V17's database: 0 cells added, removed, resized or moved, 36 nets
routed again, and base layers, ports, pins, pin order, outline, clock tree and V7 to M9
unchanged. Setup +10.8 ps at SS (+167.8 at TT, +244.6 at FF), hold +6.7 ps at FF (+20.6 at SS),
85.28 mW on the workload, static IR drop 0.37%, coverage 99.6% of lines and 99.3% of branches,
mutants 30 of 30 and 20 of 20.
The own checks of the m1 revision passed in the same ``make signoff`` (four-state simulation on
the patched RTL, ``check-final``, the layout check against V17, SLVT share, ``clock-tree`` with
92.6 ps at SS, ``scan-shift-final`` and ``check-views``).

MC5: on the 960 MHz database of build B15
-----------------------------------------

B15 is laid out from the mended RTL of commit 06ea703, whose netlist has other gate names. The
script now finds its gates from the flops and by function. It took groups g12 and g18 (12 spare
cells), cut ``out_start`` to two accept gates (561.9 ps at SS before, 358.2 ps estimated after),
``out_start`` D (489.3 and 407.3 ps) and ``held_low[0]`` D (142.9 and 59.0 ps), and routed 22
changed nets with 0 violations in 19.0 min (58.9 um of new wire). Signoff run SM2 ended
**SIGNOFF PASS** (record ``mended_layout.rst``).
