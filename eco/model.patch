--- a/model/prach_model.py
+++ b/model/prach_model.py
@@ -338,7 +338,8 @@
             if root >= occasion.roots:
                 continue
             power, weight, delay = zone_peak(cells[root], first, last)
-            detected = power >= limits[root]
+            # a peak of zero power never detects, even against a zero threshold
+            detected = power != 0 and power >= limits[root]
             record["zones"].append((root, first, last, preamble, power, weight, delay, detected))
             if not detected:
                 continue
