Scan order on the clock tree (runs HP1, SO-A to SO-C)
=====================================================

In release 1.0 the placement stage stitches the 16 chains by location, in 15 vertical stripes of
``clk_core`` flops and one chain of ``clk_reg`` flops, before the tree exists. Hold buffers were
9.4% of the placed cells of E6.

Measurement on E6 (run HP1)
---------------------------

``scripts/hold_paths.tcl`` classifies every hold buffer of a routed database by the path that
it serves and gives the skew of each shift step (the capture flop's clock arrival minus the launch
flop's, late arrival, propagated clocks, extracted). It was run on E6's ``6_final.odb`` with its
extracted SPEF, once at FF and once at SS. The classes are the same at both corners:

.. list-table:: Hold buffers of E6
   :header-rows: 1

   * - Class
     - Chains
     - Buffers
   * - shift step between flops on one clock net
     - 0
     - 0
   * - shift step between flops on two clock nets
     - 5,381
     - 5,401
   * - functional path
     - 413
     - 415
   * - port
     - 125
     - 281
   * - total
     - 5,919
     - 6,097

Of the 11,719 shift steps, 2,133 join two flops on one clock net, and none of them has a hold
buffer. Steps between two clock nets need one over most of the skew range at FF:

.. list-table:: Shift steps of E6 at FF by skew
   :header-rows: 1

   * - Skew (ps)
     - Steps
     - With a hold buffer
   * - -25 to -10
     - 643
     - 23%
   * - -10 to -5
     - 1,125
     - 29%
   * - -5 to 0
     - 3,965
     - 33%
   * - 0 to +5
     - 4,149
     - 48%
   * - +5 to +10
     - 1,159
     - 94%
   * - +10 and more
     - 647
     - 98 to 100%

Half of the steps go to a later-clocked flop, as expected of an order that ignores the tree.
A step between two clock nets only stays free of a buffer at FF when it goes to an earlier clock
by about 25 ps. The nominal skew leaves out the 5% derate on the part of the two clock paths that
the flops do not share and the 8 ps hold uncertainty, and repair works to a margin of 10 ps. So
an order that only steps from later to earlier clocks is not enough. The step must also stay
within one branch of the tree.

Attempts
--------

Each attempt re-stitched the chains of a tree-stage database taken just before timing repair
(E6's placement, tree of the flow of commit e8e02ca) and counted the scan inputs whose hold slack
is under the 10 ps repair margin, with scan enable and test mode released as in repair, at
placement parasitics. The step length is the sum of the Manhattan distances from each flop's
output pin to the next flop's scan input.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Order within each chain
     - Scan inputs under 10 ps, SS / FF
     - Step length
   * - stitched by location (release 1.0)
     - stripes, north then south
     - 1,469 / 5,383
     - 28.1 mm
   * - SO-A
     - clock nets latest first by SS arrival, in bands of 12 ps swept by location, chain members kept
     - 181 / 2,221
     - 50.3 mm
   * - SO-A, 4 ps bands
     - as SO-A
     - 107 / 2,084
     - 57.3 mm
   * - SO-B
     - as SO-A by FF arrival, bands of 4 and 8 ps
     - 138 / 2,124 and 257 / 2,135
     - 52.6 and 50.3 mm
   * - SO-C, tolerance 0
     - walk of each clock tree, later branch first; the walk cut into 15 equal chains
     - 138 / 221
     - 65.3 mm
   * - SO-C, tolerance 3 ps (chosen)
     - as above, but of the branches within 3 ps of the latest the nearest first
     - 118 / 299
     - 61.1 mm
   * - SO-C, tolerance 8 ps
     - as above
     - 72 / 520
     - 61.0 mm

SO-A was also run through the whole tree stage from E6's placement (run RP2, which served the
reproducibility search too): hold repair found 2,812 endpoints and inserted 2,407 hold buffers,
against 5,999 and 4,687 in the tree stage of E6. SO-B changed little, because at FF most of the
remaining steps had a skew within 5 ps by nominal arrival, and the derate on the unshared clock
path decided them. SO-C follows the tree, so that consecutive flops share all but the last stages
of their clock paths, and brings the scan inputs under the margin at FF from 5,383 to 299. It
roughly doubles the shift wire, since it visits the clock nets of each branch by arrival and not
by location.

The flow of commit 101cb77 uses SO-C with a tolerance of 3 ps (``flow/scripts/scan_order.tcl``).
The chains keep 16 chains, the ``clk_reg`` flops alone on chain 15 and the 15 ``clk_core`` chains
equal to one flop. A chain whose last flop is a synchronizer's first stage ends on the nearest
flop before it that is not.
