--- a/model/cpnc_model.py
+++ b/model/cpnc_model.py
@@ -507,9 +507,9 @@
 ACTIVITY_DELAY = 2
 HOLD_CYCLES = 128
 
-# after a core reset the top follows the reports again from the fifth core edge after
+# after a core reset the top follows the reports again from the fourth core edge after
 # the release
-RESET_LIVE_EDGES = 5
+RESET_LIVE_EDGES = 4
 
 
 def activity_reports(edges):
@@ -598,11 +598,11 @@
                 new_activity[bank] = taken or accepted[bank]
         if core:
             edge = int(time)
+            # act_seen takes the partitions' copy of the reset, a cycle ahead of the hold's
+            new_act_seen = list(act) if bank_rst_n else [False] * banks
             if not rst_n:
-                new_act_seen = [False] * banks
                 new_hold = 0
             else:
-                new_act_seen = list(act)
                 new_hold = HOLD_CYCLES if any(act_seen) else max(hold - 1, 0)
             new_first = list(activity)
             act = list(first)
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -536,10 +536,11 @@
     path = model.activity_path(edges, 400, reset)
     live = 109 + model.RESET_LIVE_EDGES
 
-    # the gates are open while the pipeline holds the reset, and in the cycle after it
-    # both fields are cleared until the top takes act again
-    assert all(path[edge][0] == 1 for edge in range(102, live - 1))
-    assert path[live - 1] == (0, 0)
+    # with the traffic going on the gates stay open through the reset and its release,
+    # and active is clear from the second edge after the fall to the third after the rise
+    assert all(path[edge][0] == 1 for edge in range(20, 400))
+    assert path[100] == (1, 0b1111)
+    assert all(path[edge] == (1, 0) for edge in range(101, live))
     assert path[live] == (1, 0b1111)
     reports = [model.activity_reports(bank) for bank in edges]
     assert model.expected_activity(reports, live + 1, live) == (1, [1, 1, 1, 1])
@@ -549,7 +550,32 @@
     valid = [True] * 102 + [False] * 300
     edges = [bank_edges(phase, valid) for phase in (0.1, 0.4, 0.6, 0.9)]
     path = model.activity_path(edges, 400, reset)
+    assert path[live - 1] == (1, 0)
     assert path[live] == (0, 0)
     reports = [model.activity_reports(bank) for bank in edges]
     assert model.expected_activity(reports, live, live) == (0, [0, 0, 0, 0])
     compare_with_path(edges, 400, reset)
+
+
+def test_activity_hold_from_the_release():
+    reset = set(range(100, 110))
+    live = 109 + model.RESET_LIVE_EDGES
+    kinds = set()
+    for stop in range(104, 118):
+        for phases in ((0.1, 0.4, 0.6, 0.9), (0.0, 0.0, 0.0, 0.0), (0.95, 0.95, 0.95, 0.95)):
+            valid = [True] * stop + [False] * 400
+            edges = [bank_edges(phase, valid) for phase in phases]
+            path = model.activity_path(edges, 500, reset)
+
+            # a report still up at the fourth edge after the rise takes over from the reset
+            # term with no closed cycle and starts the hold
+            if path[live][1]:
+                last = max(edge for edge in range(500) if path[edge][1])
+                assert all(path[edge][0] == 1 for edge in range(101, last + model.HOLD_CYCLES + 1))
+                assert path[last + model.HOLD_CYCLES + 1][0] == 0
+                kinds.add("held" if last > live else "held from the fourth edge alone")
+            else:
+                assert path[live][0] == 0
+                kinds.add("dark")
+            compare_with_path(edges, 500, reset)
+    assert kinds == {"held", "held from the fourth edge alone", "dark"}
