diff --git a/model/mnc_cases.py b/model/mnc_cases.py
index 055c38c..e9e3ae9 100644
--- a/model/mnc_cases.py
+++ b/model/mnc_cases.py
@@ -1060,6 +1060,19 @@ def traffic_with(case, count, maker):
     return [case.block(maker(step)) for step in range(count)]
 
 
+def restart_visible(case, index):
+    """A window that kept the previous block would re-demap the restarted block differently."""
+    block = model_block(case, index)
+    previous = case.core.blocks[case.core.blocks.index(block) - 1]
+    window = [[previous.sums[level][part] + block.sums[level][part] for part in range(3)]
+              for level in range(4)]
+    _, kept = solve(window, block.config.scale)
+    assert kept is not None and block.redemap_set == block.solution, block.number
+    changed = sum(redemap(sample, kept) != redemap(sample, block.solution)
+                  for samples, _, _ in block.words for sample in samples)
+    assert changed, ("restart not visible", block.number)
+
+
 def case_window(case):
     start(case, window=8)
     case.stall(1, probability=3, short=8, long=64)
@@ -1070,18 +1083,28 @@ def case_window(case):
     case.pause(lambda: case.configure(window=8))
     traffic(case, 3, step=14)
 
-    def rejected():
-        for value in (0, 7, 65, 255):
-            case.write(0x02, [value])
-        case.read(0x02, 1, expect=[8])
+    # A window between the bounds before the writes outside them, so that
+    # the read-back of each clamped write differs from the window it
+    # replaces. The blocks around each write have levels of their own, so
+    # that the restart shows in the soft bits.
+    case.pause(lambda: case.configure(window=32))
+    traffic(case, 2, step=17, swing=0)
+
+    def clamped(value, bound):
+        case.write(0x02, [value])
+        case.poll(STATUS_BUSY, 0)
+        case.read(0x02, 1, expect=[bound])
         case.status()
         case.write(0x01, [0x08])
         case.check_status()
 
-    case.pause(rejected)
-    kept = traffic(case, 3, step=17)
-    for index in kept:
-        assert not model_block(case, index).restart
+    for number, (value, bound) in enumerate(((0, 8), (7, 8), (65, 64), (255, 64))):
+        case.pause(lambda value=value, bound=bound: clamped(value, bound))
+        restarted = traffic(case, 2, step=19 + 2 * number, swing=0)
+        assert model_block(case, restarted[0]).restart, value
+        assert not model_block(case, restarted[1]).restart, value
+        assert model_block(case, restarted[0]).config.window == bound, value
+        restart_visible(case, restarted[0])
 
     def twice():
         case.write(0x02, [16])
diff --git a/model/mnc_model.py b/model/mnc_model.py
index be4e36e..77c75a1 100644
--- a/model/mnc_model.py
+++ b/model/mnc_model.py
@@ -482,12 +482,13 @@ class Ring:
                         events["clear"].add(name)
                         events["transfer"] = True
             elif target == ADDRESS_WINDOW:
-                if 8 <= value <= 64:
-                    self.window = value
-                    events["restart"] = True
-                    events["transfer"] = True
-                else:
+                # From release 1.3 a value outside 8 to 64 commits the nearer
+                # bound and still sets the rejected flag
+                if not 8 <= value <= 64:
                     self.window_rejected = True
+                self.window = clamp(value, 8, 64)
+                events["restart"] = True
+                events["transfer"] = True
             elif target == ADDRESS_SCALE:
                 self.scale = value
                 events["transfer"] = True
