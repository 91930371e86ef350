diff -ruN a/model/glv.py b/model/glv.py
--- a/model/glv.py
+++ b/model/glv.py
@@ -24,6 +24,7 @@
 UNDERRUN = 1
 TICK_EARLY = 2
 FRAMING = 4
+TICK_SEEN = 8
 
 FREE = "FREE"
 FILLING = "FILLING"
@@ -221,6 +222,9 @@
     Within one cycle, register accesses are applied first, then the raster word,
     then the tick. DARK_COLUMNS counts at the end of a cycle, so a read sees a
     count from the next cycle on.
+
+    TICK_SEEN is held apart from status, which keeps the error bits alone, and
+    joins them in a read of STATUS.
     """
 
     def __init__(self):
@@ -228,11 +232,17 @@
         self.cycle = 0
         self.core_reset(0)
 
-    def core_reset(self, cycle):
+    def core_reset(self, cycle, held=0):
+        """A core reset in this cycle, which holds the core for held cycles more.
+
+        Ticks in the held cycles are ignored and set no status.
+        """
         self._advance(cycle)
+        self.released = cycle + held
         self.enable = False
         self.load = False
         self.status = 0
+        self.tick_seen = False
         self.tick_count = 0
         self.strip_count = 0
         self.last_accepted = None
@@ -257,6 +267,8 @@
             self._write_control(data)
         elif address == STATUS:
             self.status &= ~(data & 7)
+            if data & TICK_SEEN:
+                self.tick_seen = False
         elif address == DARK_COLUMNS:
             # a field that counts in the write's own cycle is left at 1
             self._apply_counts(cycle)
@@ -270,7 +282,7 @@
         if address == CONTROL:
             return (LOAD if self.load else 0) | (ENABLE if self.enable else 0)
         if address == STATUS:
-            return self.status
+            return self.status | (TICK_SEEN if self.tick_seen else 0)
         if address == DARK_COLUMNS:
             self._apply_counts(cycle)
             return (self.early << 16) | self.dark
@@ -370,6 +382,11 @@
 
     def tick(self, cycle):
         """Returns the frame of an accepted tick, 'early', or None (ignored)."""
+        self._advance(cycle)
+        if cycle < self.released:
+            return None
+        # every tick out of reset, with ENABLE high or low
+        self.tick_seen = True
         frame = self._tick(cycle)
         if isinstance(frame, Frame) and frame.dark:
             self._count(frame.start_cycle, "dark")
@@ -428,7 +445,7 @@
     for event in sorted(events, key=lambda event: (event[0], ORDER[event[1]])):
         cycle, kind, *values = event
         if kind == "reset":
-            model.core_reset(cycle)
+            model.core_reset(cycle, *values)
         elif kind == "write":
             model.write(cycle, *values)
         elif kind == "read":
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -360,5 +360,53 @@
         self.assertEqual(model.read(cycle + 67021, glv.DARK_COLUMNS), 0)
 
 
+class TickSeen(Scenario):
+    def seen(self, *cycles):
+        self.events += [(cycle, "read", glv.STATUS) for cycle in cycles]
+        return [bool(value & glv.TICK_SEEN) for event, value in glv.play(self.model, self.events)
+                if event[1] == "read" and event[2] == glv.STATUS]
+
+    def clear(self, cycle):
+        self.events.append((cycle, "write", glv.STATUS, glv.TICK_SEEN))
+
+    def test_every_kind_of_tick_sets_it(self):
+        # with ENABLE low, accepted, early, and ignored once ENABLE fell
+        self.strip(1)
+        self.events.append((20, "tick"))
+        self.clear(30)
+        self.start(1)
+        tick = self.first_tick
+        self.clear(tick - 1)
+        self.clear(tick + 2)
+        self.events.append((tick + 79, "tick"))
+        self.clear(tick + 81)
+        self.events.append((tick + 90, "write", glv.CONTROL, 0))
+        self.events.append((tick + 100, "tick"))
+        found = self.seen(19, 21, 31, tick, tick + 1, tick + 3, tick + 80, tick + 82, tick + 101)
+        self.assertEqual(found, [False, True, False, False, True, False, True, False, True])
+        self.assertEqual(self.model.status, glv.TICK_EARLY)
+
+    def test_a_tick_in_the_cycle_of_a_clear_wins(self):
+        # an early tick sets TICK_EARLY and TICK_SEEN together: a write of 0xA in
+        # its cycle leaves both set, and one a cycle later clears both
+        self.start(1)
+        tick = self.first_tick
+        both = glv.TICK_EARLY | glv.TICK_SEEN
+        self.events += [(tick + 40, "tick"), (tick + 40, "write", glv.STATUS, both)]
+        self.events += [(tick + 50, "tick"), (tick + 51, "write", glv.STATUS, both)]
+        self.events += [(tick + 41, "read", glv.STATUS), (tick + 52, "read", glv.STATUS)]
+        reads = [value for event, value in glv.play(self.model, self.events) if event[1] == "read"]
+        self.assertEqual([value & both for value in reads], [both, 0])
+
+    def test_a_write_of_zero_keeps_it(self):
+        self.events.append((20, "tick"))
+        self.events.append((25, "write", glv.STATUS, 0xFFFFFFF7))
+        self.assertEqual(self.seen(30), [True])
+
+    def test_core_reset_clears_it_and_ignores_ticks_while_held(self):
+        self.events += [(20, "tick"), (30, "reset", 16), (40, "tick"), (45, "tick"), (46, "tick")]
+        self.assertEqual(self.seen(21, 31, 46, 47), [True, False, False, True])
+
+
 if __name__ == "__main__":
     unittest.main()
