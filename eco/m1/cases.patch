diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1,4 +1,5 @@
-# generates the folders of tests/cases from the reference model in model/ssa_model.py
+# generates the folders of tests/cases, or with --set m1 those of tests/cases_m1, from the reference
+# model in model/ssa_model.py
 import argparse
 import itertools
 import random
@@ -15,13 +16,15 @@
 
 
 class Case:
-    def __init__(self, name, seed):
+    def __init__(self, name, seed, revision="ssa"):
         self.name = name
+        self.revision = revision
         self.rng = random.Random(seed)
         self.writes = []
         self.figures = []
         self.segment_shots = 0
         self.extra_reads = []
+        self.reads = None
 
     def write(self, address, value):
         assert not self.figures
@@ -397,8 +400,8 @@
     return case
 
 
-def case_registers():
-    case = Case("registers", 7)
+def case_registers(control=0xFFFF_FFFF, revision="ssa"):
+    case = Case("registers", 7, revision)
     rng = case.rng
 
     for dose in range(32):
@@ -413,7 +416,7 @@
     case.write(ssa.COUNT_LIMIT, 0x0000_F009)
     for address in (ssa.ID, ssa.STATUS, ssa.SEGMENTS_IN, ssa.SHOTS_OUT, 0x01C, 0x040, 0x180,
                     0x3FC, 0x400, 0x800, 0xFFFC, ssa.FORMAT_ERRORS, ssa.COUNT_OVER):
-        case.write(address, 0xFFFF_FFFF)
+        case.write(address, control if address == 0x01C else 0xFFFF_FFFF)
 
     keys = rng.sample(range(256), 60)
     fields = [random_field(rng) for _ in range(2)]
@@ -437,6 +440,58 @@
          case_r8_order, case_registers]
 
 
+# cases of revision ssa_960_m1
+
+def case_registers_m1():
+    # 0x01C is CONTROL, and a set HOLD_OUTPUT would stop the output of the case
+    return case_registers(control=0xFFFF_FFFE, revision="ssa_960_m1")
+
+
+def late_first_segment(case, field, early_shots):
+    # 0xEE is the only sub-field of class C0, so it leaves first, and the writer reaches it last
+    rng = case.rng
+    late = key_of(14, 14)
+    early = [key for key in range(late) if ssa.parity_class(key) != 0]
+    words = [one_piece(rng, key=late) for _ in range(6)]
+    words += [one_piece(rng, key=rng.choice(early)) for _ in range(early_shots)]
+    rng.shuffle(words)
+    case.header(field)
+    for word in words:
+        case.add(word)
+    case.end()
+
+
+def case_hold():
+    case = Case("hold", 8, "ssa_960_m1")
+    rng = case.rng
+    first, second, third, fourth = (random_field(rng) for _ in range(4))
+
+    # a full segment and three more, so that a hold stops the input
+    case.segment(fourth, 2048, workload_maker)
+    case.segment(fourth, 600, random_maker)
+    case.segment(first, 300, workload_maker)
+    case.segment(first, 150, workload_maker)
+
+    # lead-in with a marker, plain, late first sub-field, field change
+    case.segment(second, 4, workload_maker)
+    case.segment(second, 48, workload_maker)
+    late_first_segment(case, second, 120)
+    case.segment(third, 48, workload_maker)
+
+    # marker alone, then nothing at all
+    case.header(first)
+    case.add(outside_figure(rng))
+    case.end()
+    case.header(first)
+    case.end()
+    # totals and counters only, to keep the runs short
+    case.reads = [ssa.ID, ssa.STATUS, 0x01C] + list(ssa.TOTALS) + list(ssa.EVENT_COUNTERS)
+    return case
+
+
+M1_CASES = [case_registers_m1, case_hold]
+
+
 # output files
 
 def hex_lines(count, rows):
@@ -444,17 +499,19 @@
 
 
 def render(case):
-    model = ssa.Ssa()
+    model = ssa.Ssa(revision=case.revision)
     for address, value in case.writes:
         model.write_register(address, value)
     model.push_figures(case.figures)
     assert model.open_segment is None, case.name
     words = model.output_words()
 
-    reads = [ssa.ID, ssa.STATUS, ssa.CHARGE_LIMIT, ssa.COUNT_LIMIT]
-    reads += list(ssa.TOTALS) + list(ssa.EVENT_COUNTERS)
-    reads += [ssa.DOSE_WEIGHT + 4 * dose for dose in range(32)]
-    reads += [ssa.SUBFIELD + 4 * key for key in range(256)]
+    reads = list(case.reads or [])
+    if case.reads is None:
+        reads = [ssa.ID, ssa.STATUS, ssa.CHARGE_LIMIT, ssa.COUNT_LIMIT]
+        reads += list(ssa.TOTALS) + list(ssa.EVENT_COUNTERS)
+        reads += [ssa.DOSE_WEIGHT + 4 * dose for dose in range(32)]
+        reads += [ssa.SUBFIELD + 4 * key for key in range(256)]
     reads += case.extra_reads
     checks = [(address, model.read_register(address)) for address in reads]
 
@@ -480,13 +537,17 @@
 
 def main():
     parser = argparse.ArgumentParser()
-    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
+    parser.add_argument("--set", choices=["base", "m1"], default="base",
+                        help="the cases of the base revisions or of revision ssa_960_m1")
+    parser.add_argument("--out", type=Path)
     parser.add_argument("--check", action="store_true",
                         help="compare with the files in place instead of writing them")
     args = parser.parse_args()
+    if args.out is None:
+        args.out = ROOT / "tests" / ("cases" if args.set == "base" else "cases_m1")
 
     stale = []
-    for make_case in CASES:
+    for make_case in CASES if args.set == "base" else M1_CASES:
         case = make_case()
         files, summary = render(case)
         folder = args.out / case.name
