Closure of the 928 MHz revision (runs P4, C3, R4, E2 and SO3)
=============================================================

Run SO2 on the layout of run R3 ended SIGNOFF OPEN on slack, clocks and electrical, and the
project's clock tree check failed. This record lists each finding against that layout, its
cause, the fix and the run that measured it. Timing is at SS on extracted parasitics unless
marked.

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Fix
     - Result and run
   * - Outline not pinned
     - ``settings.tcl`` gave no ``core_outline``, so the floorplan still followed the netlist.
     - ``core_outline`` 172.368 x 276.480 um; the floorplan check fails off it, and its test
       rejects a die one site wider.
     - die 176.688 x 280.800 um, check passes (P4)
   * - Clock tree skew 206 ps, insertion 569 ps, TT clock-pin slew 126 ps
     - gates on a coarse macro tree, an H-tree below every gate, ICGx1 gates driving spread
       flops (``clock_tree_gate_clones.rst``)
     - gate clones by location, gates sized to load, a tree on the roots only
     - skew 90.5, 74.4 and 65.1 ps at SS, TT and FF, latest insertion 446.1 ps (R4)
   * - Estimate and extraction disagree by 49 ps
     - scatter on long many-load nets, not a layer RC bias (``estimate_vs_extraction.rst``)
     - layer RC kept; closure on extracted parasitics in the ECO stage
     - R4: +42.0 ps at global route, -6.2 ps extracted, 2 endpoints
   * - ECO does not route (DRT-1231)
     - not found (see below)
     - every signal net is routed again from new global routes
     - run E3 below
   * - Scan outputs without port buffers
     - ``buffer_ports`` skips outputs under case analysis
     - 16 ``scan_out_buffer`` cells inserted in placement
     - present from P4 on
   * - Setup at SS, ``walk_key`` to ``fetch_first``
     - see the estimate record: the worst path lost 56 ps to load and wire on a many-load net
     - the rebuilt tree and its repair, then the ECO's sizing on extracted parasitics
     - R4 before the ECO: -6.2 ps on 2 endpoints, TNS -6.8 ps
   * - Margin at 1041.7 ps
     - (engineering figure)
     - ``scripts/report_margin.tcl``
     - R3: -57.6 ps, TNS -268.2 ps, 22 endpoints; R4 before the ECO: -42.1 ps, TNS -151.8 ps,
       6 endpoints
   * - Cells grew by 31%
     - counted by origin (``cell_origins.rst``)
     - tree rebuilt
     - R4 routed: 64,281 placed cells against 65,254, hold buffers 6,070 against 7,916
   * - Mutants 20 and 91 survive
     - neither changes a port
     - bench SRAM models that check the specification's SRAM and leaf rules
     - 30 of 30 caught, control 20 of 20 (sign-off ``mutants``, own run)
   * - No end-to-end ``make signoff`` from a clean checkout
     - the route stage's last steps had been run by hand on R3
     - every stage runs under make; run CB1 (``clean_build.rst``)
     - CB1 from a clean checkout of 2422cd1: SIGNOFF PASS for both revisions, own checks pass
   * - CI takes 31 to 35 minutes
     - the placement chain (synthesis, floorplan, grid, placement on 4 threads) is 22 minutes
     - steps run side by side
     - 26 minutes on a loaded machine, 11 of 11 steps; 28 minutes at 2422cd1, 22 at a7cfa18

ECO routing (runs E2 and E3)
----------------------------

Runs E1 stopped twice on DRT-1231 at ``u_interleaver.entry[58].first[1]/SE`` on the layout of
R3. Two causes were tried on copies of that layout and in run E2 on the layout of R4: guides
that the detailed router saved in the routed database (the ECO now makes new global routes),
and kept wires that meet a pin in one square of the router's first worker grid while the pin's
access points lie in the next (E2 unrouted the 10,863 nets with such a pin). E2 repaired 11
slew violations, 3 setup endpoints (threshold swaps) and 10 hold endpoints, and then stopped in
the second iteration of detailed routing, 100 minutes in::

   [ERROR DRT-1231] Pin u_reg_file.g_weight\[24\].weight\[3\]$_DFF_P_/SI does not have access point

So the incremental route failed in three rounds on two layouts, at pins that the route stage
had reached, and its cause is not found. The ECO stage now destroys every signal wire after its
repairs and routes the whole block again from new global routes with the route stage's
settings, which is what the route stage itself does from the tree's database.

The cause was found later on copies of the layout of E3 (round 1 of the 960 MHz change). The
detailed router cuts its wires on gcell lines (570 dbu here), where its work regions meet, and
the routed database keeps those cuts. In an incremental run the router's first pass visits
every region and takes in each pin that a kept wire end touches. A wire that ends exactly on a
gcell line, on a pin whose bar crosses that line, puts the pin into the regions on both sides,
and the region that holds none of the pin's access points stops with DRT-1231. The failing pins
are therefore on nets that the round never touched, and the fault belongs to the base layout.
``u_interleaver.entry[58].first[1]/SE`` has its M2 bar from x = 163.561 to 164.579 um, its
wire on R3 ends at x = 163.590 um (gcell line 287, a region edge of iteration 0, where the run
stopped) and its access point is at x = 164.565 um. The second pin of E1,
``entry[110].first[0]/D``, ends on line 282, an edge of iteration 2, where that run stopped.
A scan of the wire ends finds 82 such nets on R3 and 87 on E3, among them every pin that
stopped a run. The ECO rounds in ``eco/`` now remove the wires of those nets before the
router starts, and on a DRT-1231 that still comes they free the named cell's nets and run the
router again, twice at most, before routing the whole block. On E3, round 1 with this change
passed three router iterations (1,146, 76 and 33 violations) with no DRT-1231, and was then
killed for lack of memory beside two other routes. The base ECO stage still routes the whole block.

Run SO3 showed a second fault that the ECO must repair. The test-enable pins (SE) of the 417
gates and their 2,137 clones hang on the chain of ``load_slew`` buffers that placement's repair
built for the test-enable net when it had 417 loads (one BUFx16f of it now drives 191 pins), and
case analysis holds that net constant in both modes, so neither the tree stage nor the ECO
repaired it. Signoff saw 1,650 pins over the 320 ps slew limit at SS,
the worst 2.11 ns at ``u_interleaver.entry[61].u_gate.gate_clone1/SE``. The ECO stage now
releases the case analysis for its electrical repair, which then finds 37 slew violations
instead of 11 and inserts 58 buffers.

Sign-off run SO3
----------------

SO3 is the full signoff run on the layout of R4 before the ECO, in ``func`` and ``shift`` at
SS, TT and FF. It passes, among others, ``equiv`` with the gate clones (6 of 6), ``lvs``,
``grid``, ``placement``, ``crossings``, ``coverage``, ``macros`` and ``ir``. It fails
``electrical`` on the test-enable slew above and leaves ``slack`` open:

.. code-block:: text

   fail setup/func/SS: -0.006231 ns, u_interleaver.walk_key[5]$_DFF_P_/QN to
        u_interleaver.fetch_first[3]$_DFF_P_/D; 2 of 27711 endpoints miss
   fail hold/func/FF: -0.002742 ns, u_interleaver.dir_nonempty[252]$_SDFFE_PP0P_/QN to
        u_interleaver.entry[156].first[4]$_DFF_P_/SI; 1 of 27672 endpoints miss

The rows of ``signoff/pending`` for capacitance and the scan output port buffers no longer
match a failure (the buffers are placed from P4 on) and are removed.

Run E3
------

E3 is the ECO stage of this commit on the layout of R4, run from a copy of the stage script in
a scratch folder (the same script with absolute paths to ``settings.tcl`` and
``read_corners.tcl``), then installed as ``build/ssa/6_eco.odb`` with its stamp written by make.
On the extracted layout of R4 it repaired 37 slew violations with 58 buffers (the test-enable
nets among them), 3 setup endpoints by threshold swaps and 10 hold endpoints with 10 buffers,
and added 68 cells in all. Global routing had no overflow, and detailed routing of the whole
block reached 0 violations in 7 iterations and 63.0 minutes on 8 threads, with a peak of
17.3 GB, beside other runs. The ECO's own closing estimate, on the new global routes, reads
+43.2 ps setup at SS and -5.0 ps hold at FF; the extracted figures are those of run SO4.

Sign-off run SO4
----------------

SO4 is the full signoff run on the layout of E3, with an empty pending list, started with
``--record``. It ended SIGNOFF FAIL with 26 checks passed (``drc`` and ``lvs`` among them) and
``runs/signoff.csv`` written from it. It passed ``lock``, ``size``, ``structure``, ``design``,
``crossings``, ``equiv``, ``parasitics``, ``corners``, ``coverage``, ``power``, ``macros``,
``exceptions``, ``constrained``, ``clocks`` (16 of 16, so the clock-pin slew at TT is within
60 ps), ``sdc``, ``ir``, ``routing``, ``gatesim`` (20 of 20), ``rtl`` and ``mutants``, and
failed two checks:

.. code-block:: text

   FAIL  electrical  7 of 13 items passed
         fail slew/func/SS: 406 pins over; worst
              u_interleaver.entry[81].u_gate.gate_clone4/SE 0.457 ns (at most 0.32)
   FAIL  slack       40 of 42 items passed
         fail hold/func/FF: -0.008788 ns, u_interleaver.dir_nonempty[75]$_SDFFE_PP0P_/QN to
              u_interleaver.dir_nonempty[68]$_SDFFE_PP0P_/SI; 3 of 27672 endpoints miss

Setup at SS passes. On SO4's SS parasitics ``scripts/report_margin.tcl`` gives:

.. list-table:: Setup at SS, ``func``, extracted
   :header-rows: 1

   * - Layout
     - Period
     - WNS
     - TNS
     - Failing endpoints
   * - R3
     - 1,077.6 ps
     - -21.7 ps
     - -30.7 ps
     - 3
   * - R3
     - 1,041.7 ps
     - -57.6 ps
     - -268.2 ps
     - 22
   * - R4
     - 1,077.6 ps
     - -6.2 ps
     - -6.8 ps
     - 2
   * - R4
     - 1,041.7 ps
     - -42.1 ps
     - -151.8 ps
     - 6
   * - E3
     - 1,077.6 ps
     - +2.6 ps
     - 0
     - 0
   * - E3
     - 1,041.7 ps
     - -33.3 ps
     - -81.4 ps
     - 4

Every one of the project's own checks passes on the layout of E3 (``make own-checks``, which also runs each check's failing-input test): four-state simulation,
floorplan, scan and M7 check on the routed layout, SLVT share (6.5%), scan shift through all 16
chains (88 to 777 flops) on the final netlist, the view check, and the clock tree check at
every corner (``clk_core`` skew 94.5, 79.6 and 70.7 ps at SS, TT and FF, latest insertion
443.8 ps at SS; ``clk_reg`` skew at most 27.8 ps).

The two misses and what each needs:

* The test-enable slew. The ECO's ``repair_design`` with the case analysis released inserted
  58 buffers on the extracted layout, but the nets it made had no parasitics when it judged
  them, and 406 pins stay over. The fix belongs in the tree stage, which should release the
  case analysis for its own electrical repair once the clones are connected, so that the
  nets are buffered before routing.
* The FF hold on 3 scan inputs. The ECO's hold repair (10 buffers) ran before the whole block
  was routed again, and the new routes moved these paths by a few ps. A hold margin at FF
  in the ECO above the 5 ps used, or a second repair on the ECO's own extraction, is needed.

Second attempt (runs C4, R5 and E4)
-----------------------------------

The tree stage and the route stage now release the case analysis on ``scan_en`` and
``test_mode`` for their electrical repair, and the ECO stage repairs hold with a margin of
15 ps in place of 5. All three stages ran through make from commit 2f759e9, from the placement
of P4.

.. list-table::
   :header-rows: 1

   * - Stage
     - Electrical repair
     - Hold buffers
     - Setup after the stage
   * - C4 (tree)
     - 205 slew and 3 capacitance violations, 613 buffers; 1 pin left at 320.6 ps
     - 4,687
     - +48.7 ps on the placement estimate
   * - R5 (route)
     - 12 slew violations, 21 buffers
     - 178
     - +36.9 ps at global route, -17.4 ps extracted (1 endpoint)
   * - E4 (ECO, whole block routed again)
     - 28 slew violations, 22 buffers
     - 2,600
     - 17 threshold swaps

E4 routed with no violation and has 66,931 cells, taps and fill aside. Its extraction was
timed with the project's own report (``eco/report.tcl``, one corner a session, on the sign-off
SDC), and the signoff run on it was stopped, because both classes were still open:

.. code-block:: text

   corner slow: setup wns 0.0 ps (worst +7.3 ps), hold worst +22.0 ps
   corner fast: hold wns -1.6 ps tns -3.3 ps failing endpoints 3
   max slew at SS: 290 pins over 320 ps, 251 of them test-enable pins, worst
     u_interleaver.entry[191].u_gate.gate/SE 465.8 ps

The tree stage had buffered the test-enable nets to within the limit on its placement estimate,
but these nets are long and have many loads (``net11260``, one BUFx16f, 56 loads, 46.6 fF of
wire), and at their far ends the extracted slew is at least 45% above the estimate. The three
scan inputs that miss hold at FF got no hold buffer in the ECO, although its margin was 15 ps.
The capture flop's leaf buffer, ``clkbuf_leaf_44_clk_core_regs``, takes 48.3 ps at FF against
29.6 ps for the launch flop's leaf: the ECO's full reroute had moved the clock wires too.

Third attempt (run E5)
----------------------

The ECO stage now works on the extracted layout of R5 without routing it again:

* It collects the nets of the ``scan_en`` and ``test_mode`` trees through their buffers (479
  nets with the nets of any pin over 300 ps), holds every other net with ``dont_touch``, and
  runs ``repair_design -max_wire_length 50`` on them. Cutting by length does not depend on the
  new nets' parasitics, which the repair on extracted parasitics lacks (EST-0027).
* Hold is repaired with a margin of 8 ps, since the wires of every unchanged net, the clock
  nets among them, now stay.
* Only changed nets, and the nets whose wires end on a pin at a gcell line, are routed again,
  as in the ECO rounds of the 960 MHz change.

On R5 it inserted 236 buffers in 97 nets (28 slew violations, 97 long wires), made 17
threshold swaps for 2 setup endpoints and added 37 hold buffers, and routed 820 changed nets
and 87 more.
The route reached 0 violations. On the extraction of E5 the project's own report reads:

.. code-block:: text

   corner slow: setup worst +24.4 ps, hold worst +18.2 ps
   corner fast: hold worst +6.6 ps
   max slew at SS: 7 pins over 320 ps, worst u_interleaver.entry[118].u_gate.gate_clone3/ENA
     337.1 ps

Every test-enable pin is within the limit, and hold passes at both corners. The seven pins left
are the enable nets of two clock gates and their clones, driven by small logic gates
(``_48284_``, a NOR2x1, drives 19.2 fF of wire to five loads). On the extraction of R5 this net
reached 291.5 ps, below the limit and below the 300 ps at which the stage cut nets by length,
and the ECO's routing moved it to 337.1 ps. E5 also gives the margin for the late change:
setup at 1,041.7 ps on its extraction is -11.5 ps, TNS -33.5 ps, on 5 endpoints.

Fourth attempt (run E6)
-----------------------

The ECO stage repairs slew with a margin of 15% (272 ps), both in the cut by length and in the
general repair. On R5 it inserted 290 buffers in 129 nets and 7 more in 17 nets, made 17
threshold swaps and added 39 hold buffers, and routed 917 changed nets again.
The route reached 0 violations. On its extraction the project's own report reads setup
+25.4 ps at SS, hold +18.1 ps at SS and +5.9 ps at FF, and no pin over the slew limit at SS.

Sign-off run SO5
----------------

SO5 is the full signoff run on the layout of E6, in ``func`` and ``shift`` at SS, TT and FF, with
an empty pending list and ``--record``. A first start with the two rows of SO4 still pending
failed only on those rows ("nothing fails under the pending row"), so they were removed and the
run started again.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS ssa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Slack in SO5, both modes
   :header-rows: 1

   * - Corner
     - Setup (``func``)
     - Hold
   * - SS
     - +25.4 ps
     - +15.5 ps
   * - TT
     - +191.3 ps
     - +12.0 ps
   * - FF
     - +275.8 ps
     - +5.9 ps

Power is 83.3 mW on the workload (71.2 mW in the SRAMs), static IR drop 0.54%, 0 DRC violations,
64,645 placed cells and 703,045 um of wire. ``make own-checks`` passes on the same layout: four-state
simulation, floorplan, scan and M7 check, SLVT share 6.6%, clock tree (``clk_core`` skew 93.1,
73.9 and 65.0 ps at SS, TT and FF, latest insertion 431.3 ps), scan shift through all 16 chains,
the views and each check's failing-input test.

Attempts by class
-----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Attempts
     - Best figure
   * - Test-enable and gate-enable slew
     - E3 (ECO repair released), C4/R5/E4 (tree and route stages released), E5 (cut by
       length), E6 (15% slew margin)
     - 0 pins over at SS (SO5)
   * - Hold at FF on scan inputs
     - E3 (margin 5 ps), E4 (margin 15 ps), E5 and E6 (incremental route, margin 8 ps)
     - +5.9 ps (SO5)
   * - Setup at SS
     - ECO threshold swaps in every attempt
     - +25.4 ps (SO5); at 1,041.7 ps -10.5 ps, TNS -28.4 ps, 5 endpoints on the extraction of
       E6
