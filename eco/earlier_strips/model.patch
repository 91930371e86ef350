diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -237,6 +237,27 @@
         # LOAD is refused under a running exposure
         self.assertEqual([result for event, result in results if event[1] == "read"], [glv.ENABLE])
 
+    def test_load_and_enable_together_return_the_earlier_strips(self):
+        # the rising LOAD returns both FULL halves before the tick of its own
+        # cycle looks at them, so tick 0 finds no strip
+        self.strip(1)
+        self.strip(2)
+        self.events.append((self.cycle, "write", glv.CONTROL, 0))
+        rise = self.cycle + 10
+        self.events.append((rise, "write", glv.CONTROL, glv.LOAD | glv.ENABLE))
+        self.events.append((rise, "tick"))
+        self.cycle = rise + 10
+        self.strip(0xFFFFFFFF)
+        self.events.append((self.cycle, "tick"))
+        self.events.append((self.cycle + glv.LATENCY + 1, "read", glv.DARK_COLUMNS))
+        results = glv.play(self.model, self.events)
+        frames = [result for event, result in results if event[1] == "tick"]
+        self.assertEqual((frames[0].tick, frames[0].dark), (0, True))
+        self.assertEqual((frames[1].tick, frames[1].strip), (1, 0))
+        self.assertEqual(frames[1].codes[500], 800)
+        self.assertEqual(self.model.status, glv.UNDERRUN)
+        self.assertEqual([result for event, result in results if event[1] == "read"], [1])
+
     def test_early_across_enable_changes(self):
         self.strip(1)
         self.start(1)
