--- a/model/cpnc_model.py
+++ b/model/cpnc_model.py
@@ -502,14 +502,15 @@
 
 # A valid word keeps its bank's report up to the second bank edge after it. The first
 # synchronizer stage samples the report, and active shows that sample two edges later.
-# lit stays up for the hold after active falls, and while the core reset acts.
+# lit stays up for the hold after active falls, while the core reset acts and for the
+# hold after its release.
 ACTIVITY_STRETCH = 2
 ACTIVITY_DELAY = 2
 HOLD_CYCLES = 128
 
-# after a core reset the top follows the reports again from the fifth core edge after
-# the release
-RESET_LIVE_EDGES = 5
+# after a core reset the top follows the reports again from the fourth core edge after
+# the release, and the hold, loaded in the reset, runs from that edge
+RESET_LIVE_EDGES = 4
 
 
 def activity_reports(edges):
@@ -535,8 +536,8 @@
     them: 1 or 0, or None where either is right. reports holds each bank's intervals and
     live_from is the edge from which the top follows the reports after a core reset."""
     active = []
-    lit_certain = False
-    lit_possible = False
+    lit_certain = live_from <= edge < live_from + HOLD_CYCLES
+    lit_possible = lit_certain
     for bank_reports in reports:
         certain = False
         possible = False
@@ -598,11 +599,11 @@
                 new_activity[bank] = taken or accepted[bank]
         if core:
             edge = int(time)
+            # act_seen takes the partitions' copy of the reset, a cycle ahead of the hold's
+            new_act_seen = list(act) if bank_rst_n else [False] * banks
             if not rst_n:
-                new_act_seen = [False] * banks
-                new_hold = 0
+                new_hold = HOLD_CYCLES
             else:
-                new_act_seen = list(act)
                 new_hold = HOLD_CYCLES if any(act_seen) else max(hold - 1, 0)
             new_first = list(activity)
             act = list(first)
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -513,16 +513,21 @@
 
 @pytest.mark.parametrize("phase", [step / 64 for step in range(64)])
 def test_activity_latency_ranges(phase):
-    valid = [False] * 20 + [True] * 30 + [False] * 300
-    path = model.activity_path([bank_edges(phase, valid)], 400)
-    first = 20 + phase
-    last = 49 + phase
+    valid = [False] * 200 + [True] * 30 + [False] * 300
+    path = model.activity_path([bank_edges(phase, valid)], 500)
+    first = 200 + phase
+    last = 229 + phase
     active = [value for _, value in path]
     lit = [value for value, _ in path]
-    rise = next(edge for edge in range(4, 400) if active[edge])
-    fall = next(edge for edge in range(rise, 400) if not active[edge])
-    lit_rise = next(edge for edge in range(4, 400) if lit[edge])
-    lit_fall = next(edge for edge in range(lit_rise, 400) if not lit[edge])
+
+    # the power-up release is the fourth edge, edge 3, and the hold runs from it
+    power_up = model.RESET_LIVE_EDGES - 1
+    assert all(lit[edge] for edge in range(power_up + model.HOLD_CYCLES))
+    assert not lit[power_up + model.HOLD_CYCLES]
+    rise = next(edge for edge in range(4, 500) if active[edge])
+    fall = next(edge for edge in range(rise, 500) if not active[edge])
+    lit_rise = next(edge for edge in range(power_up + model.HOLD_CYCLES, 500) if lit[edge])
+    lit_fall = next(edge for edge in range(lit_rise, 500) if not lit[edge])
     assert 2 < rise - first <= 3
     assert lit_rise == rise
     assert 4 < fall - last <= 5
@@ -536,20 +541,64 @@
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
     compare_with_path(edges, 400, reset)
 
-    # traffic that stops inside the reset leaves the channel dark at once, with no hold
+    # traffic that stops inside the reset leaves the channel lit for the hold from the
+    # fourth edge after the rise, and dark from the 132nd
     valid = [True] * 102 + [False] * 300
     edges = [bank_edges(phase, valid) for phase in (0.1, 0.4, 0.6, 0.9)]
     path = model.activity_path(edges, 400, reset)
-    assert path[live] == (0, 0)
+    assert all(path[edge] == (1, 0) for edge in range(101, live + model.HOLD_CYCLES))
+    assert all(path[edge] == (0, 0) for edge in range(live + model.HOLD_CYCLES, 400))
+    assert live + model.HOLD_CYCLES == 109 + 132
     reports = [model.activity_reports(bank) for bank in edges]
-    assert model.expected_activity(reports, live, live) == (0, [0, 0, 0, 0])
+    assert model.expected_activity(reports, live, live) == (1, [0, 0, 0, 0])
+    assert model.expected_activity(reports, live + model.HOLD_CYCLES - 1, live) == (1, [0, 0, 0, 0])
+    assert model.expected_activity(reports, live + model.HOLD_CYCLES, live) == (0, [0, 0, 0, 0])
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
+            # the hold runs from the fourth edge after the rise as if active had been set in
+            # the cycle before it, and again from the last cycle of active after that edge
+            if path[live][1]:
+                last = max(edge for edge in range(500) if path[edge][1])
+                kinds.add("held" if last > live else "held from the fourth edge")
+            else:
+                last = live - 1
+                kinds.add("held by the reset alone")
+            assert all(path[edge][0] == 1 for edge in range(101, last + model.HOLD_CYCLES + 1))
+            assert path[last + model.HOLD_CYCLES + 1][0] == 0
+            compare_with_path(edges, 500, reset)
+    assert kinds == {"held", "held from the fourth edge", "held by the reset alone"}
+
+
+def test_activity_pause_at_the_release():
+    reset = set(range(100, 110))
+    for pause in range(106, 118):
+        for phases in ((0.1, 0.4, 0.6, 0.9), (0.0, 0.0, 0.0, 0.0), (0.95, 0.95, 0.95, 0.95)):
+            valid = [True] * 500
+            valid[pause] = valid[pause + 1] = False
+            edges = [bank_edges(phase, valid) for phase in phases]
+            path = model.activity_path(edges, 400, reset)
+
+            # two invalid words on every bank near the release never close the gates
+            assert all(path[edge][0] == 1 for edge in range(20, 400)), f"pause at {pause}"
+            compare_with_path(edges, 400, reset)
