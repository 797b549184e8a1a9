Output order and SEGMENTS_OUT (runs OT1, F4 and RT1)
===================================================

Two faults of the RTL were found at the ports of the block, in every revision and at 8 and 16
merge ways.

The output order sent touching sub-fields that the segment allowed to keep apart. The earlier rule
fixed the class order to C0, C1, C2, C3 and made every class pass a rotation of ascending key
order, so the last sub-field of a pass followed from its first. Shots in (3,0), (3,1), (1,2),
(2,2), (3,2) and (0,3) left as (2,2) (3,0) (1,2) (3,2) (3,1) (0,3), where (3,2) and (3,1) touch,
although ending the C1 pass at (1,2) touches nothing. Shots in (0,0), (5,2), (1,3) and (2,3) left
in the class order C0, C1, C2, C3 with (1,3) next to (2,3), although C2, C1, C0, C3 touches
nothing. The specification's "Output order" now lets both the class order (colour still
alternating) and the first and last sub-field of every pass be chosen, with a tie-break that
fixes the stream.

``SEGMENTS_OUT`` counted two segments once when an empty segment with no marker due was taken in
the cycle in which the sequencer accepted the previous segment's last word. The interleaver
registered ``(sent & sent_last) | silent_end`` as one event. A second completion in the same
cycle is now carried into the next cycle. No other counter shares one increment between two
event sources.

Order engine
------------

``interleave_order`` scans the directory once (66 cycles) for each class's member count and its
six lowest and six highest members, then evaluates the permitted class orders from their last pass
back and picks the first and last sub-field of each pass of the best one going forward. One unit
of six touch comparators serves every step, which kept the engine at 2,653 generic cells in a
Yosys technology-independent count against 1,431 for the rotation engine. A first version with a
comparator matrix for every step came to 6,170 and was rewritten before layout. Synthesis of the
block gives 56,387 instances (24,630.8 um2 with the macros, 51.7% of the fixed core) against
54,701 (52.0%) before.

The engine's order equals the reference model's on 5,000 random directories in its unit test
(``tests/unit/order``), and a copy of the engine with ``<=`` in place of ``<`` in the choice of the
best class order failed it with 4,671 differing orders. The longest computation in that test is
256 cycles, and the interleaver unit test measured 259 from ``out_start`` to the first table read
(limit 260).

Tests before and after the mend (run OT1)
-----------------------------------------

The testbench's order function follows the new rule, and the ``directed`` run holds three new
tests: order case 1, order case 2 and the ``SEGMENTS_OUT`` collision, the last with the last
word held for 8 cycles (1 and 300 shots) and for 0 to 15 cycles with 1 to 300 shots. Run OT1 is
``signoff run --only design,bench`` with these tests on the RTL of commit 7a9fd8f, before the
mend. Only ``directed`` failed (41 errors), among them:

.. code-block:: text

   ERROR ... order case 1: sent (2,2) (3,0) (1,2) (3,2) (3,1) (0,3), expected (2,2) (3,0) (3,2) (1,2) (3,1) (0,3)
   ERROR ... order case 2: sent (0,0) (5,2) (1,3) (2,3), expected (1,3) (5,2) (0,0) (2,3)
   ERROR ... segments_out hold 8: SEGMENTS_OUT went from 0 to 1 over a segment of 1 shots and an empty one
   ERROR ... segments_out hold 8: SEGMENTS_OUT went from 0 to 1 over a segment of 300 shots and an empty one

Every other wait of the last word gave 2. The interleaver unit test, with its reference order
and a new brute-force search over every permitted class order and every first and last
sub-field, failed on the same RTL (171 order errors, 140 minimum errors, 2 directed errors).
The model tests compare the model's order with a search over every permutation of every pass
for up to seven sub-fields (400 draws) and with a search over every first and last sub-field
for 6 to 16 (300 draws).

The expected words of ``r8_order`` and ``random`` were written again from the corrected model
(``python3 tests/gen_cases.py``). The stimulus is unchanged: the draw of ``r8_order`` still picks
directories by the rotation rule's touches, so its figures stay the same.

Function on the mended RTL (run F4)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - F3 (commit 8f41e16)
     - F4 (mended RTL)
   * - Bench runs passing
     - 10 of 10
     - 10 of 10
   * - Cycles per shot, workload
     - 3.426
     - 3.399
   * - Longest output pause, slow sequencer
     - 2,536 cycles
     - 2,192 cycles
   * - Touching pairs, workload
     -
     - 1
   * - Lines, branches covered
     - 99.6%, 99.3%
     - 99.6%, 99.1%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

F4 is ``signoff run --only lock,design,bench,coverage,mutants`` on the mended RTL with the order
cases 3 and 4 in ``directed``. Its first attempt, without those two cases, left three survivors in
the order engine. Order case 4 (C0 and C2 only, four of six C0 sub-fields touching the one C2
sub-field) now catches mutant 27 (``raised[5]`` stuck at 1). Two survive:

- Mutant 7 sets bit 5 of the sixth-highest member in the comparison that keeps the last
  sub-field of a pass apart from its first. That entry is only tried when the five above it are
  excluded, which takes four raised members and the first sub-field among them, so it never
  equals the first sub-field when it is compared. No test can reach it.
- Mutant 108 writes the third pass's all-raised flag in every cycle. Applied by hand to Yosys's
  reading of the engine, it changed the chosen last sub-field of the third pass in about 0.8% of
  clustered random directories, but only in passes of two members, where the walk sends the same
  sub-fields either way. In 70,000 further directories (4 to 30 sub-fields in areas of 3 x 3 to
  7 x 7, all four classes present) no order at the ports changed. Order case 3 is one of the
  directories with a changed internal choice. That the mutant can never change the ports is not
  proved.

Segment rate (run RT1)
----------------------

``scripts/segment_rate.sh`` drives the block with segments back to back at 8 ways, ``shot_ready``
high, and reports the steady cycles per segment (mean of segments 4 to 19 of 20):

.. list-table::
   :header-rows: 1

   * - Shots per segment
     - Cycles per segment
     - Cycles per shot
   * - 1
     - 122.0
     - 122.0
   * - 16
     - 281.4
     - 17.59
   * - 64
     - 391.6
     - 6.12
   * - 256
     - 907.9
     - 3.55
   * - 512
     - 1,613.5
     - 3.15
   * - 1,024
     - 3,158.5
     - 3.08
   * - 2,048
     - 6,250.2
     - 3.05

A segment takes the longer of its three passes (about ``3n + n/64 + 70`` cycles) and its last
pass, order computation and output (``2n + 24 + t + g``), as derived in the specification's
"Passes and buffer roles". With 4 and 16 ways, segments of 2,048 shots took 4.08 and 2.09 cycles
per shot. The bench counts shots per sub-field and markers but does not compare the order with
the model.
