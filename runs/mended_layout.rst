Layout of the mended RTL (build B15, runs SO18, V18, SV18, MC5 and SM2)
=======================================================================

The RTL of commit 06ea703 (record ``output_order.rst``) changes the interleaver, so the three
revisions are laid out again. Build B15 ran the flow of that commit from synthesis on, with the
frozen outline, pins, macros, power grid and spare groups, on a machine with an empty build folder.
The 960 MHz rounds then ran on B15's routed database, and the metal change of ``ssa_960_m1`` on
the 960 MHz database.

928 MHz base (B15, SO18)
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - B14 (release 1.2)
     - B15
   * - Synthesized instances, macros included
     - 54,701
     - 56,387
   * - Setup slack after placement, ideal clocks
     -
     - +48.2 ps
   * - Setup slack after the tree stage
     -
     - +36.4 ps
   * - Setup slack after routing, extracted
     -
     - +39.1 ps
   * - Detailed routing
     - 54.9 min
     - 28.5 min, 0 violations
   * - Placed cells besides spare cells, hold buffers
     - 59,833, 1,046
     - 61,632, 993
   * - Spare cells
     - 852, 1.40%
     - 852, 1.36%
   * - Setup at SS, hold at FF (signoff run)
     - +31.0 ps, +6.7 ps
     - +14.7 ps, +7.8 ps
   * - Power on the workload
     - 83.77 mW
     - 84.22 mW
   * - clk_core skew at SS, TT, FF (limit 108 ps)
     - 92.6, 73.2, 70.0 ps
     - 107.5, 87.3, 76.9 ps
   * - Latest clk_core insertion at SS (limit 540 ps)
     - 407.5 ps
     - 403.2 ps

Signoff run SO18 (``make signoff SIGNOFF_FLAGS=--record``) ended **SIGNOFF PASS** with 28 checks
passed, and every own check of ``ssa`` passed (``check-final``, SLVT share 7.1%,
``clock-tree``, ``scan-shift-final`` through all 16 chains and ``check-views``). The order engine
adds about 1,700 cells, so the placed cells exceed the 60,000 of release 1.1's target by 1,632.
The ``clk_core`` skew at SS is 0.5 ps under its limit. Both are listed as open items.

960 MHz rounds (V18, SV18)
--------------------------

The rounds changed 120 of 62,484 cells (0.19%, limit 4%). The first signoff run of the revision
failed ``lvs`` with five open nets::

   fail opens: 5 of 63620 nets open: net8333 (_53119_/A on M1 at 161.757 162.890 um does not
   reach place8333/Y), net8734 (...), _18869_ (...), net8396 (...), net8397 (...)

The five nets had no wire at all in the final database, but had one after round 1. Round 2
swapped the threshold flavor of two cells and changed no connection, so ``route_changes`` found
no net to route and returned, after the incremental global router had ended by routing the nets
of the swapped cells again and dropping their detailed wires. Round 1 did the same, but it also
had changed nets, and its detailed routing routed every net without a wire. Rounds 2 and 3 now
end with ``route_unwired`` (``eco/unwired.tcl``), which routes every signal net of two or more
pins that has no wire. In the repeated round 2 it routed exactly these five nets.

The repeated rounds give the revision of SV18. Signoff run SV18 (``--record``) ended **SIGNOFF
PASS** with 29 checks passed, ``lvs`` 7 of 7 and ``frozen`` 10 of 10 among them: setup +16.6 ps
at SS (+162.7 at TT, +231.7 at FF), hold +7.8 ps at FF, 85.7 mW on the workload, static IR drop
0.37%. The own checks of ``ssa_960`` passed (change count 120 cells, layout against the base,
SLVT share, ``clock-tree`` with 107.5 ps at SS, ``scan-shift-final``, ``check-views``). The own
checks had also passed on the first database with the five open nets: none of them traces
connectivity, which only ``lvs`` of the signoff run does.

Metal change (MC5, SM2)
-----------------------

``eco/m1/metal.tcl`` first stopped on B15's 960 MHz database with ``anchor _49107_ is missing
from the base database``: it named the gates it taps and cuts by their synthesized names, which
the new synthesis does not keep. It now finds them from the flops and by function (record
``metal_change.rst``). Its second attempt found three readers of ``out_start``, one of them the
scan input of the next flop on the chain, and cut that too; the run was stopped before routing,
and the scan input is now left off the cut. MC5 then found the write decode ``_84908_``, the
slot decode ``_93710_``, the ``out_start`` D gate ``_90896_``, the ``held_low[0]`` D gate
``_60523_`` and the two gates that read ``out_start`` (``_92269_`` and ``_51020_``), and took
groups g12 and g18 (12 spare cells, the hold buffer of ``held_low[0]`` D included):

.. code-block:: text

   cut                            setup SS    hold FF  estimate SS
   out_start to the accept gates     561.9       64.1        358.2
   out_start D                       489.3       66.7        407.3
   held_low[0] D                     142.9       37.0         59.0

22 nets changed their pins and were routed again, the detailed router reached 0 violations in
19.0 min, and the new nets come to 58.9 um. No cell was added, removed, moved or resized.

Signoff run SM2 (``--record``) on MC5's final database ended **SIGNOFF PASS** with 29 checks
passed: ``frozen`` against V18's database with 0 cells added, removed, resized or moved, 40 nets
routed again and base layers, ports, pins, pin order, outline, clock tree and V7 to M9 unchanged;
``equiv`` against the resynthesized patched RTL; ``bench`` 16 of 16 and ``gatesim`` 24 of 24 with
the patched testbench; setup +16.6 ps at SS, hold +7.8 ps at FF, 85.7 mW, static IR drop 0.37%;
coverage 99.6% of lines and 99.1% of branches; mutants 29 of 30 and 19 of 20. The own checks of
``ssa_960_m1`` passed (four-state on the patched RTL, ``check-final``, layout against V18, SLVT
share, ``clock-tree`` with 107.4 ps at SS, ``scan-shift-final``, ``check-views``).

Run order and times
-------------------

B15 ran ``make final views`` from synthesis at 01:05 and finished at 02:38 (93 min, detailed
routing 28.5 min), beside the function runs of the RTL change. ``make signoff
SIGNOFF_FLAGS=--record`` then ran SO18 and the own checks of ``ssa`` (both pass) and the 960 MHz
rounds, and stopped the m1 build on the old anchors. After the two fixes of commit 2c79c75 the
rounds 2 and 3, final stage and views took 28 min (round 1 kept), then SV18 with the 960 MHz own
checks and the m1 build ran side by side, followed by SM2 and the m1 own checks, ending at 05:30.
These are not the times of one ``make signoff``, which is not measured for B15.

Not run
-------

No clean-checkout ``make signoff`` of the commit that records these runs has run, and no
``signoff run --release``.
