diff -ruN a/model/ssa_model.py b/model/ssa_model.py
--- a/model/ssa_model.py
+++ b/model/ssa_model.py
@@ -30,6 +30,7 @@
 SEGMENTS_IN = 0x010
 SEGMENTS_OUT = 0x014
 SHOTS_OUT = 0x018
+CONTROL = 0x01C
 OVERFLOW_SEGMENTS = 0x020
 DROPPED_SHOTS = 0x024
 TRIANGLE_ERRORS = 0x028
@@ -41,6 +42,13 @@
 DOSE_WEIGHT = 0x100
 SUBFIELD = 0x400
 
+HOLD_OUTPUT = 1
+STATUS_ENGINE_BUSY = 1 << 1
+
+# revisions
+REVISIONS = ("ssa", "ssa_960", "ssa_960_m1")
+CONTROL_REVISIONS = ("ssa_960_m1",)
+
 TOTALS = (SEGMENTS_IN, SEGMENTS_OUT, SHOTS_OUT)
 EVENT_COUNTERS = (OVERFLOW_SEGMENTS, DROPPED_SHOTS, TRIANGLE_ERRORS, CLIPPED_PIECES,
                   FORMAT_ERRORS, SATURATED_SUBFIELDS, CHARGE_OVER, COUNT_OVER)
@@ -323,6 +331,7 @@
     order: list = field(default_factory=list)
     marker: bool = False
     words: list = field(default_factory=list)
+    committed: bool = False
 
     @property
     def field_index(self):
@@ -334,10 +343,22 @@
 
 
 class Ssa:
-    def __init__(self, merge_ways=8):
+    """Untimed model of one revision.
+
+    A segment is sorted when its end arrives, and its last pass and commit follow at once
+    unless HOLD_OUTPUT is set. Held segments wait in order: the first at the commit point with
+    its last pass done, the rest before their last pass. The model does not stop the input
+    as the block does when its sort buffers are full.
+    """
+
+    def __init__(self, merge_ways=8, revision="ssa"):
         if merge_ways not in (4, 8, 16):
             raise ValueError("merge_ways must be 4, 8 or 16")
+        if revision not in REVISIONS:
+            raise ValueError("revision must be one of " + ", ".join(REVISIONS))
         self.merge_ways = merge_ways
+        self.revision = revision
+        self.has_control = revision in CONTROL_REVISIONS
         self.output = []
         self.segments = []
         self.reset_core()
@@ -351,6 +372,15 @@
         self.open_segment = None
         self.previous_field = None
         self.subfield_view = {}
+        self.hold_output = False
+        self.sorted_segments = []
+        self.offered = None
+
+    @property
+    def held_segments(self):
+        """Closed segments not yet committed, in order."""
+        offered = [] if self.offered is None else [self.offered]
+        return offered + self.sorted_segments
 
     def count(self, address, amount=1):
         self.counters[address] = min(COUNTER_MAX, self.counters[address] + amount)
@@ -371,14 +401,21 @@
             self.counters[address] = 0
         elif DOSE_WEIGHT <= address < DOSE_WEIGHT + 128:
             self.weights[(address - DOSE_WEIGHT) >> 2] = value & 0xFF
+        elif address == CONTROL and self.has_control:
+            self.hold_output = bool(value & HOLD_OUTPUT)
+            self.advance()
 
     def read_register(self, address):
         address &= 0xFFFC
         if address == ID:
             return ID_VALUE
         if address == STATUS:
+            # output busy never shows, because a committed segment is sent at once
             ways_log2 = self.merge_ways.bit_length() - 1
-            return ways_log2 << 4 | (self.open_segment is not None)
+            engine_busy = STATUS_ENGINE_BUSY if self.sorted_segments else 0
+            return ways_log2 << 4 | engine_busy | (self.open_segment is not None)
+        if address == CONTROL and self.has_control:
+            return int(self.hold_output)
         if address == CHARGE_LIMIT:
             return self.charge_limit
         if address == COUNT_LIMIT:
@@ -452,7 +489,23 @@
         segment.queue = sorted(segment.shots, key=lambda shot: shot.key)
         for index, shot in enumerate(segment.queue):
             segment.directory.setdefault(shot.key, index)
+        self.sorted_segments.append(segment)
+        self.advance()
+
+    def advance(self):
+        """Commit and run last passes in order until the hold or the work stops."""
+        while True:
+            if self.offered is not None:
+                if self.hold_output:
+                    return
+                self.commit(self.offered)
+                self.offered = None
+            if not self.sorted_segments:
+                return
+            self.offered = self.sorted_segments.pop(0)
+            self.last_pass(self.offered)
 
+    def last_pass(self, segment):
         # working set taken at the start of the last pass
         weights = list(self.weights)
         charge_limit = self.charge_limit
@@ -483,9 +536,11 @@
             by_key.setdefault(shot.key, []).append(shot.word)
         for key in segment.order:
             segment.words.extend(by_key[key])
+        self.segments.append(segment)
 
+    def commit(self, segment):
+        segment.committed = True
         self.output.extend(segment.words)
         self.add_total(SHOTS_OUT, len(segment.queue))
         self.add_total(SEGMENTS_OUT)
-        self.segments.append(segment)
 
diff -ruN a/model/test_ssa_model.py b/model/test_ssa_model.py
--- a/model/test_ssa_model.py
+++ b/model/test_ssa_model.py
@@ -322,3 +322,92 @@
     model.push_figure(end_word())
     assert model.read_register(ssa.FORMAT_ERRORS) == 1
     assert len(model.output_words()) == 2
+
+
+# output hold of ssa_960_m1
+
+def held_model():
+    model = Ssa(revision="ssa_960_m1")
+    model.write_register(ssa.CONTROL, 1)
+    return model
+
+
+def two_segments():
+    return [header_word(1, 2), rectangle(0, 0, 64, 64, dose=3), rectangle(4096, 0, 8, 8), end_word(),
+            header_word(5, 6), rectangle(8192, 4096, 64, 64, dose=3), end_word()]
+
+
+def test_control_only_in_its_revision():
+    for revision in ("ssa", "ssa_960"):
+        model = Ssa(revision=revision)
+        model.write_register(ssa.CONTROL, 1)
+        assert model.read_register(ssa.CONTROL) == 0
+        model.push_figures(two_segments())
+        assert len(model.output_words()) == 5
+
+    model = Ssa(revision="ssa_960_m1")
+    assert model.read_register(ssa.CONTROL) == 0
+    model.write_register(ssa.CONTROL + 2, 0xFFFF_FFFF)
+    assert model.read_register(ssa.CONTROL) == 1
+    model.write_register(ssa.CONTROL, 0xFFFF_FFFE)
+    assert model.read_register(ssa.CONTROL) == 0
+
+    with pytest.raises(ValueError):
+        Ssa(revision="ssa_m1")
+
+
+def test_hold_waits_in_order_and_resumes():
+    free = run(two_segments())
+    model = held_model()
+    model.push_figures(two_segments())
+    assert model.output_words() == []
+    assert len(model.held_segments) == 2
+    assert model.read_register(ssa.SEGMENTS_IN) == 2
+    assert model.read_register(ssa.SEGMENTS_OUT) == 0
+    assert model.read_register(ssa.STATUS) == 0x32
+    # only the first segment has had its last pass
+    assert model.read_register(ssa.SUBFIELD + 4 * key_of(1, 0)) == 1 << 20 | 0
+    assert model.read_register(ssa.SUBFIELD + 4 * key_of(2, 1)) == 0
+
+    model.write_register(ssa.CONTROL, 0)
+    assert model.output_words() == free.output_words()
+    assert model.held_segments == []
+    assert model.read_register(ssa.SEGMENTS_OUT) == 2
+    assert model.read_register(ssa.SHOTS_OUT) == 3
+    assert model.read_register(ssa.STATUS) == 0x30
+    assert [segment.committed for segment in model.segments] == [True, True]
+
+
+def test_hold_between_segments_keeps_markers():
+    model = held_model()
+    model.write_register(ssa.CONTROL, 0)
+    model.push_figures([header_word(1, 2), rectangle(0, 0, 1, 1), end_word()])
+    model.write_register(ssa.CONTROL, 1)
+    model.push_figures([header_word(3, 4), rectangle(0, 0, 1, 1), end_word()])
+    model.push_figures([header_word(3, 4), rectangle(0, 0, 1, 1), end_word()])
+    assert model.output_words() == [ssa.marker_word(1, 2), Shot(0, 0, 0, 0, 0, 1, 1).word]
+    model.write_register(ssa.CONTROL, 0)
+    words = model.output_words()
+    assert words[2] == ssa.marker_word(3, 4)
+    assert len(words) == 5 and sum(map(ssa.is_marker, words)) == 2
+
+
+def test_last_pass_of_a_waiting_segment_takes_later_settings():
+    model = held_model()
+    model.push_figures(two_segments())
+    model.write_register(ssa.DOSE_WEIGHT + 4 * 3, 0x20)
+    model.write_register(ssa.CONTROL, 0)
+    charge = (64 * 64 * 0x10) >> 12
+    assert model.segments[0].table[key_of(0, 0)] == 1 << 20 | charge
+    assert model.segments[1].table[key_of(2, 1)] == 1 << 20 | 2 * charge
+
+
+def test_core_reset_clears_hold_and_drops_waiting_segments():
+    model = held_model()
+    model.push_figures(two_segments())
+    model.reset_core()
+    assert model.read_register(ssa.CONTROL) == 0
+    assert model.held_segments == []
+    model.push_figures([header_word(5, 6), rectangle(0, 0, 1, 1), end_word()])
+    assert model.output_words() == [ssa.marker_word(5, 6), Shot(0, 0, 0, 0, 0, 1, 1).word]
+    assert model.read_register(ssa.SEGMENTS_OUT) == 1
