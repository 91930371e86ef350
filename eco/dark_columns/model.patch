diff -ruN a/model/glv.py b/model/glv.py
--- a/model/glv.py
+++ b/model/glv.py
@@ -12,6 +12,7 @@
 
 CONTROL = 0x000
 STATUS = 0x001
+DARK_COLUMNS = 0x002
 BLEND = 0x100
 LEFT_RAMP = 0x200
 RIGHT_RAMP = 0x220
@@ -30,6 +31,7 @@
 SHOWN = "SHOWN"
 
 COUNT_MASK = (1 << 26) - 1
+FIELD_MAX = 0xFFFF
 TICK_MASK = (1 << 32) - 1
 
 FNV_OFFSET = 0xCBF29CE484222325
@@ -217,7 +219,8 @@
     """Core-domain state, fed with events in cycle order.
 
     Within one cycle, register accesses are applied first, then the raster word,
-    then the tick.
+    then the tick. DARK_COLUMNS counts at the end of a cycle, so a read sees a
+    count from the next cycle on.
     """
 
     def __init__(self):
@@ -237,6 +240,9 @@
         self.filling = None
         self.strip_words = 0
         self.tables.clear()
+        self.dark = 0
+        self.early = 0
+        self.counts_due = []
 
     def _advance(self, cycle):
         if cycle < self.cycle:
@@ -251,6 +257,11 @@
             self._write_control(data)
         elif address == STATUS:
             self.status &= ~(data & 7)
+        elif address == DARK_COLUMNS:
+            # a field that counts in the write's own cycle is left at 1
+            self._apply_counts(cycle)
+            self.dark = 0
+            self.early = 0
         else:
             self.tables.write(address, data)
 
@@ -260,6 +271,9 @@
             return (LOAD if self.load else 0) | (ENABLE if self.enable else 0)
         if address == STATUS:
             return self.status
+        if address == DARK_COLUMNS:
+            self._apply_counts(cycle)
+            return (self.early << 16) | self.dark
         value = self.tables.read(address)
         return 0 if value is None else value
 
@@ -296,6 +310,21 @@
             self.filling = None
         self.strip_words = 0
 
+    # dark-column count
+
+    def _count(self, cycle, field):
+        self.counts_due.append((cycle, field))
+
+    def _apply_counts(self, cycle):
+        """Adds the counts made at the end of cycles before this one."""
+        due = [entry for entry in self.counts_due if entry[0] < cycle]
+        self.counts_due = [entry for entry in self.counts_due if entry[0] >= cycle]
+        for _, field in sorted(due):
+            if field == "dark":
+                self.dark = min(FIELD_MAX, self.dark + 1)
+            else:
+                self.early = min(FIELD_MAX, self.early + 1)
+
     # raster stream
 
     def word(self, cycle, data, last):
@@ -341,6 +370,12 @@
 
     def tick(self, cycle):
         """Returns the frame of an accepted tick, 'early', or None (ignored)."""
+        frame = self._tick(cycle)
+        if isinstance(frame, Frame) and frame.dark:
+            self._count(frame.start_cycle, "dark")
+        return frame
+
+    def _tick(self, cycle):
         self._advance(cycle)
         if not self.enable:
             return None
@@ -349,6 +384,7 @@
         # the last accepted tick counts across ENABLE changes, up to a core reset
         if self.last_accepted is not None and cycle - self.last_accepted < EARLY_CYCLES:
             self.status |= TICK_EARLY
+            self._count(cycle + 1, "early")
             return "early"
         self.last_accepted = cycle
         self._settle(cycle)
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -87,7 +87,7 @@
         self.assertEqual(glv.digest([5]), step)
 
 
-class Scheduling(unittest.TestCase):
+class Scenario(unittest.TestCase):
     def setUp(self):
         self.model = Datapath()
         unity_tables(self.model)
@@ -113,6 +113,8 @@
         return [result for event, result in glv.play(self.model, self.events)
                 if event[1] == "tick"]
 
+
+class Scheduling(Scenario):
     def test_shown_column_codes(self):
         self.strip(1)
         self.start(2)
@@ -266,5 +268,76 @@
             self.frames()
 
 
+class DarkColumnCount(Scenario):
+    def counts(self, *cycles):
+        self.events += [(cycle, "read", glv.DARK_COLUMNS) for cycle in cycles]
+        return [(value & 0xFFFF, value >> 16) for event, value in glv.play(self.model, self.events)
+                if event[1] == "read" and event[2] == glv.DARK_COLUMNS]
+
+    def test_each_dark_rule_counts_once(self):
+        self.strip(1)
+        self.strip(2, count=700)
+        self.start(64 * 2 + 1)
+        # period 1 is dark by the bad strip's full half, then by the strip count
+        # above P, and period 2's first tick finds no strip
+        found = self.counts(self.tick_cycle(64) + 9, self.tick_cycle(64) + 10, self.tick_cycle(65) + 10,
+                            self.tick_cycle(128) + 10)
+        self.assertEqual(found, [(0, 0), (1, 0), (2, 0), (65, 0)])
+        self.assertEqual(self.model.status, glv.FRAMING | glv.UNDERRUN)
+
+    def test_early_tick_counts_in_the_cycle_after(self):
+        self.start(1)
+        self.events += [(self.first_tick + glv.LATENCY, "tick"), (self.first_tick + 79, "tick")]
+        cycles = [self.first_tick + glv.LATENCY + offset for offset in range(3)]
+        found = self.counts(*cycles, self.first_tick + 81)
+        self.assertEqual(found, [(0, 0), (1, 0), (1, 1), (1, 2)])
+
+    def test_ticks_with_enable_low_never_count(self):
+        self.events += glv.tick_events(20, 5, 1)
+        self.assertEqual(self.counts(100), [(0, 0)])
+
+    def write_beside_the_count(self, offset):
+        # both fields count in the frame's first beat, EARLY also in the cycle before
+        self.setUp()
+        self.start(1)
+        tick = self.first_tick
+        self.events += [(tick + glv.LATENCY - 2, "tick"), (tick + glv.LATENCY - 1, "tick")]
+        self.events.append((tick + glv.LATENCY + offset, "write", glv.DARK_COLUMNS, 0x1234))
+        return self.counts(tick + 50)[0]
+
+    def test_write_in_the_cycle_of_a_count_leaves_one(self):
+        self.assertEqual(self.write_beside_the_count(-1), (1, 2))
+        self.assertEqual(self.write_beside_the_count(0), (1, 1))
+        self.assertEqual(self.write_beside_the_count(1), (0, 0))
+
+    def test_enable_falling_before_the_first_beat(self):
+        self.start(1)
+        self.events.append((self.first_tick + 3, "write", glv.CONTROL, 0))
+        self.assertEqual(self.counts(self.first_tick + 20), [(1, 0)])
+
+    def test_core_reset_clears_and_cuts_a_frame(self):
+        self.start(2)
+        self.events.append((self.tick_cycle(1) + 5, "reset"))
+        self.assertEqual(self.counts(self.tick_cycle(1) + 100), [(0, 0)])
+
+    def test_read_gives_the_count_of_its_cycle(self):
+        self.start(8)
+        found = self.counts(*[self.tick_cycle(3) + glv.LATENCY + offset for offset in range(3)])
+        self.assertEqual([dark for dark, early in found], [3, 4, 4])
+
+    def test_fields_saturate(self):
+        model = Datapath()
+        model.write(0, glv.CONTROL, glv.ENABLE)
+        for index in range(glv.FIELD_MAX + 2):
+            model.tick(100 + glv.EARLY_CYCLES * index)
+        cycle = 100 + glv.EARLY_CYCLES * (glv.FIELD_MAX + 2)
+        self.assertEqual(model.read(cycle, glv.DARK_COLUMNS), glv.FIELD_MAX)
+        for index in range(67000):
+            model.tick(cycle + index)
+        self.assertEqual(model.read(cycle + 67010, glv.DARK_COLUMNS), 0xFFFFFFFF)
+        model.write(cycle + 67020, glv.DARK_COLUMNS, 0)
+        self.assertEqual(model.read(cycle + 67021, glv.DARK_COLUMNS), 0)
+
+
 if __name__ == "__main__":
     unittest.main()
