--- a/model/cpnc_model.py
+++ b/model/cpnc_model.py
@@ -1,4 +1,5 @@
 import argparse
+import math
 import re
 import sys
 import zlib
@@ -429,11 +430,25 @@
     return True
 
 
+# STATUS fields. lit and active are live values: a read returns them as they are in the
+# cycle in which the parser takes the CRC word.
+STATUS_LIT_BIT = 13
+STATUS_ACTIVE_SHIFT = 14
+
+
+def status_value(aligned=0, trained=0, slip=0, skew_error=0, lit=0, active=0):
+    return (aligned | trained << 4 | slip << 8 | skew_error << 12
+            | lit << STATUS_LIT_BIT | active << STATUS_ACTIVE_SHIFT)
+
+
 class ConfigUnit:
     def __init__(self):
         self.registers = dict(RESET_VALUES)
         self.pending = []
 
+    def set_status(self, **fields):
+        self.registers[3] = status_value(**fields)
+
     def response(self, op, address, status, data=()):
         words = [(MARKER << 24) | (op << 22) | (address << 16) | (len(data) << 8) | status]
         words.extend(data)
@@ -483,6 +498,130 @@
         return responses
 
 
+# activity fields of STATUS, times in core cycles with core edges at whole numbers
+
+# A valid word keeps its bank's report up to the second bank edge after it. The first
+# synchronizer stage samples the report, and active shows that sample two edges later.
+# lit stays up for the hold after active falls, and while the core reset acts.
+ACTIVITY_STRETCH = 2
+ACTIVITY_DELAY = 2
+HOLD_CYCLES = 128
+
+# after a core reset the top follows the reports again from the fifth core edge after
+# the release
+RESET_LIVE_EDGES = 5
+
+
+def activity_reports(edges):
+    """A bank's report as (rise, fall) intervals from its rising edges, given in time order as
+    (time, taken) pairs: it rises at an edge that takes a valid word and falls at the second
+    edge after the last one. An interval still open falls at infinity."""
+    reports = []
+    previous = False
+    high = False
+    for time, taken in edges:
+        report = taken or previous
+        previous = taken
+        if report and not high:
+            reports.append([time, math.inf])
+        if high and not report:
+            reports[-1][1] = time
+        high = report
+    return [tuple(report) for report in reports]
+
+
+def expected_activity(reports, edge, live_from=-math.inf, margin=1e-6):
+    """lit and active in the cycle that starts at core edge edge, as the interface's ranges fix
+    them: 1 or 0, or None where either is right. reports holds each bank's intervals and
+    live_from is the edge from which the top follows the reports after a core reset."""
+    active = []
+    lit_certain = False
+    lit_possible = False
+    for bank_reports in reports:
+        certain = False
+        possible = False
+        for rise, fall in bank_reports:
+            if edge < live_from:
+                continue
+            if rise + ACTIVITY_DELAY + 1 + margin <= edge <= fall + ACTIVITY_DELAY - margin:
+                certain = True
+            if rise + ACTIVITY_DELAY - margin < edge < fall + ACTIVITY_DELAY + 1 + margin:
+                possible = True
+
+            # the hold counts from the last cycle of active after the core reset
+            start = max(rise + ACTIVITY_DELAY + 1, live_from)
+            if start + margin <= fall + ACTIVITY_DELAY - 1 and start + margin <= edge <= fall + ACTIVITY_DELAY + HOLD_CYCLES - margin:
+                lit_certain = True
+            if (rise + ACTIVITY_DELAY - margin < edge < fall + ACTIVITY_DELAY + HOLD_CYCLES + 1 + margin
+                    and fall + ACTIVITY_DELAY + 1 > live_from):
+                lit_possible = True
+        active.append(1 if certain else (None if possible else 0))
+    lit = 1 if lit_certain else (None if lit_possible else 0)
+    return lit, active
+
+
+def activity_path(bank_edges, cycles, reset_edges=()):
+    """Cycle model of the path from the capture units to lit and active. bank_edges holds each
+    bank's (time, taken) pairs and reset_edges the core edges before which core_rst_n is low,
+    asserted since the edge before. Returns (lit, active) for the cycle that starts at each
+    core edge 0 .. cycles - 1. Flops clocked at one instant all take the values from before it."""
+    banks = len(bank_edges)
+    events = [(time, bank, taken) for bank, edges in enumerate(bank_edges) for time, taken in edges]
+    events += [(float(edge), None, None) for edge in range(cycles)]
+    events.sort(key=lambda event: (event[0], event[1] is None))
+    accepted = [False] * banks
+    activity = [False] * banks
+    first = [False] * banks
+    act = [False] * banks
+    act_seen = [False] * banks
+    hold = 0
+    stage = [False, False]
+    bank_rst_n = False
+    rst_n = False
+    reset = set(reset_edges)
+    result = []
+    index = 0
+    while index < len(events):
+        time = events[index][0]
+        batch = []
+        while index < len(events) and events[index][0] == time:
+            batch.append(events[index])
+            index += 1
+        new_accepted = list(accepted)
+        new_activity = list(activity)
+        core = False
+        for _, bank, taken in batch:
+            if bank is None:
+                core = True
+            else:
+                new_accepted[bank] = taken
+                new_activity[bank] = taken or accepted[bank]
+        if core:
+            edge = int(time)
+            if not rst_n:
+                new_act_seen = [False] * banks
+                new_hold = 0
+            else:
+                new_act_seen = list(act)
+                new_hold = HOLD_CYCLES if any(act_seen) else max(hold - 1, 0)
+            new_first = list(activity)
+            act = list(first)
+            first = new_first
+            act_seen = new_act_seen
+            hold = new_hold
+            # the reset synchronizer clears at once and releases on its second edge
+            if edge in reset:
+                stage = [False, False]
+            rst_n = bank_rst_n
+            bank_rst_n = stage[1]
+            stage = [edge not in reset, stage[0]]
+            lit = any(act_seen) or hold != 0 or not rst_n
+            result.append((int(lit), sum(int(seen) << bank for bank, seen in enumerate(act_seen))))
+        accepted = new_accepted
+        activity = new_activity
+    return result
+
+
 # case files
 
 def read_hex(path):
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -456,3 +456,100 @@
         return ramp.e_prev + (((ramp.e_new - ramp.e_prev) * t) >> (ramp.window + 3))
     monkeypatch.setattr(model.Ramp, "correction", unlimited)
     assert model.check_case(case, model.package_taps()) == ["expected words differ"]
+
+
+# STATUS activity fields
+
+def bank_edges(phase, valid):
+    return [(line + phase, bool(flag)) for line, flag in enumerate(valid)]
+
+
+def random_pattern(rng, lines):
+    valid = []
+    while len(valid) < lines:
+        valid += [rng.random() < 0.7] * rng.choice((1, 2, 3, 5, 20, 150))
+    return valid[:lines]
+
+
+def compare_with_path(edges, cycles, reset_edges=()):
+    path = model.activity_path(edges, cycles, reset_edges)
+    reports = [model.activity_reports(bank) for bank in edges]
+    live_from = model.RESET_LIVE_EDGES - 1
+    either = 0
+    for edge in range(cycles):
+        if edge in reset_edges:
+            live_from = edge + model.RESET_LIVE_EDGES
+        if edge < live_from:
+            continue
+        lit, active = model.expected_activity(reports, edge, live_from)
+        seen_lit, seen_active = path[edge]
+        assert lit is None or lit == seen_lit, f"edge {edge}: lit {seen_lit}, expected {lit}"
+        for bank, value in enumerate(active):
+            seen = seen_active >> bank & 1
+            assert value is None or value == seen, f"edge {edge}: active{bank} {seen}, expected {value}"
+        either += (lit is None) + active.count(None)
+    return either
+
+
+def test_status_fields_pack():
+    value = model.status_value(aligned=1, trained=0b1010, slip=0b0101, skew_error=1, lit=1, active=0b1001)
+    assert value == 0x0002_75A1
+    unit = model.ConfigUnit()
+    unit.set_status(lit=1, active=0b0100)
+    response = unit.process(make_cases.read_request(3, 1))
+    assert response[1] == 0x0001_2000
+
+
+@pytest.mark.parametrize("seed", range(30))
+def test_activity_rule_holds_on_the_cycle_model(seed):
+    rng = random.Random(seed)
+    phases = [rng.random() for _ in range(4)]
+    if seed == 0:
+        phases = [0.0, 0.5, 0.25, 0.999]
+    edges = [bank_edges(phase, random_pattern(rng, 1500)) for phase in phases]
+    either = compare_with_path(edges, 1500)
+    assert either < 1500 * 5 / 10
+
+
+@pytest.mark.parametrize("phase", [step / 64 for step in range(64)])
+def test_activity_latency_ranges(phase):
+    valid = [False] * 20 + [True] * 30 + [False] * 300
+    path = model.activity_path([bank_edges(phase, valid)], 400)
+    first = 20 + phase
+    last = 49 + phase
+    active = [value for _, value in path]
+    lit = [value for value, _ in path]
+    rise = next(edge for edge in range(4, 400) if active[edge])
+    fall = next(edge for edge in range(rise, 400) if not active[edge])
+    lit_rise = next(edge for edge in range(4, 400) if lit[edge])
+    lit_fall = next(edge for edge in range(lit_rise, 400) if not lit[edge])
+    assert 2 < rise - first <= 3
+    assert lit_rise == rise
+    assert 4 < fall - last <= 5
+    assert 132 < lit_fall - last <= 133
+
+
+def test_activity_after_core_reset():
+    valid = [True] * 400
+    reset = set(range(100, 110))
+    edges = [bank_edges(phase, valid) for phase in (0.1, 0.4, 0.6, 0.9)]
+    path = model.activity_path(edges, 400, reset)
+    live = 109 + model.RESET_LIVE_EDGES
+
+    # the gates are open while the pipeline holds the reset, and in the cycle after it
+    # both fields are cleared until the top takes act again
+    assert all(path[edge][0] == 1 for edge in range(102, live - 1))
+    assert path[live - 1] == (0, 0)
+    assert path[live] == (1, 0b1111)
+    reports = [model.activity_reports(bank) for bank in edges]
+    assert model.expected_activity(reports, live + 1, live) == (1, [1, 1, 1, 1])
+    compare_with_path(edges, 400, reset)
+
+    # traffic that stops inside the reset leaves the channel dark at once, with no hold
+    valid = [True] * 102 + [False] * 300
+    edges = [bank_edges(phase, valid) for phase in (0.1, 0.4, 0.6, 0.9)]
+    path = model.activity_path(edges, 400, reset)
+    assert path[live] == (0, 0)
+    reports = [model.activity_reports(bank) for bank in edges]
+    assert model.expected_activity(reports, live, live) == (0, [0, 0, 0, 0])
+    compare_with_path(edges, 400, reset)
