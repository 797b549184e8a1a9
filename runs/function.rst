Testbench, coverage and mutants (runs F1 and F2)
================================================

``signoff run signoff/ssa.toml --only lock,design,bench,coverage,mutants`` judges the testbench on
the RTL, its coverage and the mutants drawn from the RTL.

Mutant baseline failure
-----------------------

The first mutants run failed before any mutant was drawn, because the unmutated bench failed on
the RTL as Yosys reads it::

   ERROR mutants      0 of 1 items passed, 192 s
     error run: with no mutant on, run test=random,seed=1 of ssa_tb does not pass on the RTL as
     Yosys reads it: BENCH FAIL: 2 errors, after: ERROR at 36890.777 ns: random word 6849
     (segment 14, word 2 of 16)

Segment 14 of the random case left in another sub-field order (three touching pairs instead of
two). The order engine stored each class's start with a write through a variable-offset
part-select (``class_start[6*cls +: 6] <= found_index``). Yosys turns that write into a shifted
mask and a read at a negative offset, which Verilator evaluates as zero, so only class C0's start
was ever stored in that reading of the RTL. The source RTL was right in every simulation. The
starts are now four fixed 6-bit registers (commit 34cfbf4), and the Yosys reading gives the same
order trace as the source.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - F1 (commit 203c155)
     - F2 (commit 85526af)
     - F3 (commit 8f41e16)
   * - Bench runs passing
     - 10 of 10
     - 10 of 10
     - 10 of 10
   * - Cycles per shot, workload
     - 3.426
     - 3.426
     - 3.426
   * - Longest output pause, slow sequencer
     - 2,536 cycles
     - 2,536 cycles
     - 2,536 cycles
   * - Lines, branches covered
     - 99.6%, 99.0%
     - 99.6%, 99.3%
     - 99.6%, 99.3%
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Between F1 and F2 the bench gained three tests for survivors of F1: a test-mode reset bypass
check in ``reset_core``, core resets inside a merge pass that writes buffer Y, and 40 sparse
segments in ``directed`` whose order the bench computes by the specification's rule.

F3 ran after the four-state check's three RTL fixes (an unreset merge-buffer flop in the
sequencer, the node compare on end-of-run beats, and a part-select that Icarus could not
compile), and its figures are those of F2.

Survivors
---------

Two mutants still survive, and no test through the ports was found for either:

- Mutant 20 keeps the sub-field table SRAM enabled while ``scan_en`` is 1. After a shift every
  core flop holds shifted data, so operation needs a core reset, which clears the directory's
  non-empty flags. Every table entry is then rewritten by a last pass before it is read.
- Mutant 91 lets leaf 1 fetch words past its last run. Its record count still comes from the run
  length, so those words are never presented, and port traces with the mutant in all eight leaves
  were identical cycle by cycle over 15 runs.

Not checked here: gate-level simulation of the netlists, which belongs to the full sign-off run.
