diff -ruN -x __pycache__ -x '*.pyc' a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -41,6 +41,8 @@
                          next_ok[1:0], data[71:0]}``
 ``exp_trk.hex``  17      offset [67:36], region [35:28], pitch [27:0]
 ``ringops.hex``  28      offset [111:80], address [79:64], data [63:0]
+``exp_tstat``    10      offset [39:8], count [7:4] (1 ``ACCEPTS``, 2 ``UPDATES``),
+                         unsure [3:0]
 ===============  ======  ================================================================
 
 After the last stimulus line every input is driven 0. ``exp_trk.hex`` lists
@@ -48,6 +50,13 @@
 comes after that pulse, so the bench can stop there. Every result beat and
 every pulse in that window is listed.
 
+``exp_tstat.hex`` lists each rise of a ``TSTAT`` count at the offset from
+which the count shows it, for the dumps of the epochs that end at offset 62
+and later. A rise is marked unsure when a ring write to the active saved pitch
+was started less than 600 cycles (``RING_REACH``) before the cycle that
+decides it, since the model does not know when the write reaches the pitch
+memory. Every other offset in the window has no rise of that count.
+
 A ring operation is a write request (hop count 0) that the bench starts at
 the first ``ring_clk`` edge at or after core cycle ``t0 + offset``, one at a
 time, each waiting for its response. The scenarios use it only for writes to
@@ -105,6 +114,6 @@
   before has finished draining, since the gap rule alone does not ensure it.
 
 The model does not cover the ring frames and their timing, the ``STATUS``
-and ``TRACK`` registers, resets, scan, the clock gate, ``sum_perr``, the lane
+and ``TRACK`` registers, the ``TSTAT`` values before the first listed dump, resets, scan, the clock gate, ``sum_perr``, the lane
 ports ``bc_*`` and ``sum_*``, or ring writes to the recipe and coefficient
 memories and to ``CTRL`` during the stream.
diff -ruN -x __pycache__ -x '*.pyc' a/model/c2c_model.py b/model/c2c_model.py
--- a/model/c2c_model.py
+++ b/model/c2c_model.py
@@ -30,6 +30,23 @@
 # Target offset from C when a neighbour lag is the largest, in 2^-16 pixel.
 NEIGHBOUR_STEP = (1 << (FRACTION_BITS - 1)) + (1 << (FRACTION_BITS - 6))
 
+# TRACKER STATISTICS
+# Cycles after the boundary E at which the dump of the epoch ending there is
+# judged, the cycles from which each count shows it, and the window in which
+# a select cancels its update
+ACCEPT_CYCLE = 7
+ACCEPT_SHOWN = 9
+UPDATE_SHOWN = 21
+CANCEL_FIRST = 7
+CANCEL_LAST = 17
+ACCEPTS = 1
+UPDATES = 2
+
+# A ring write to the active saved pitch acts as a select when it reaches the
+# pitch memory, which the model only bounds by this many cycles after the
+# bench starts it. Counts that depend on it are listed as unsure.
+RING_REACH = 600
+
 # RING ADDRESSES
 RECIPE_BASE = 0x0000
 PITCH_BASE = 0x0100
@@ -420,6 +437,10 @@
         self.switches = []
         self.steps = []
         self.offset = None
+        self.selected = []
+        self.ring_loads = []
+        self.accepted = {}
+        self.stats = []
 
     # ring and region selects
     def ring_write(self, offset, address, data):
@@ -429,6 +450,7 @@
             region = address - PITCH_BASE
             self.pitches[region] = data & PITCH_MASK
             if region == self.active.region:
+                self.ring_loads.append(offset)
                 self.load_region(offset, region)
         elif COEF_BASE <= address < COEF_BASE + PHASES:
             taps = self.taps
@@ -442,6 +464,7 @@
             raise ValueError("address %04x not modelled" % address)
 
     def select(self, offset, region):
+        self.selected.append(offset)
         self.pitches[self.active.region] = self.tracked & PITCH_MASK
         self.load_region(offset, region)
 
@@ -516,6 +539,48 @@
                     self.pending[start + EPOCH] = Active(
                         new, self.table[phase(new)], self.active.generation, self.active.region)
 
+        self.count_stats(offset)
+
+    # TSTAT events
+    def ring_near(self, first, last):
+        return any(ring <= last and ring + RING_REACH > first for ring in self.ring_loads)
+
+    def count_stats(self, offset):
+        start = offset - ACCEPT_CYCLE
+        if is_boundary(start) and epoch_of(start) - 1 in self.dumps:
+            self.accept(start)
+        start = offset - CANCEL_LAST - 1
+        if start in self.accepted:
+            self.update(start)
+
+    def accept(self, start):
+        # A load at a row start up to E + 5 leaves the dump an old generation,
+        # and a select whose row start comes later still waits in E + 7.
+        judged = start + ACCEPT_CYCLE
+        switched = any(start <= switch <= judged for switch in self.switches)
+        waiting = self.waiting is not None and self.waiting_since < judged
+        accepted = bool(self.track_enable) and not switched and not waiting
+        unsure = self.ring_near(judged, judged)
+        if accepted or unsure:
+            self.stats.append((start + ACCEPT_SHOWN, ACCEPTS, unsure))
+            self.accepted[start] = (unsure, self.recipe)
+
+    def update(self, start):
+        unsure, recipe = self.accepted.pop(start)
+        (minus, centre, plus, count), pitch = self.dumps[epoch_of(start) - 1]
+        if recipe is not None:
+            taken = newton_step(minus, centre, plus, count, pitch, recipe) is not None
+        else:
+            # No recipe was loaded yet, which only matters when there are products.
+            taken = count > 0
+            unsure = unsure or count > 0
+        first = start + CANCEL_FIRST
+        last = start + CANCEL_LAST
+        cancelled = any(first <= select <= last for select in self.selected)
+        unsure = unsure or self.ring_near(first, last)
+        if taken and (unsure or not cancelled):
+            self.stats.append((start + UPDATE_SHOWN, UPDATES, unsure))
+
     # queries for the stimulus builder
     def busy(self):
         return any(lane.busy() for lane in self.lanes)
diff -ruN -x __pycache__ -x '*.pyc' a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -17,6 +17,7 @@
 LANE_DIGITS = 28
 TRK_DIGITS = 17
 RINGOP_DIGITS = 28
+TSTAT_DIGITS = 10
 
 # A ring write to the active region's saved pitch reaches the core after an
 # unknown number of ring cycles, so the stream stays idle this long after the
@@ -346,6 +347,12 @@
             for offset, address, data in self.ringops:
                 handle.write(hex_line((offset << 80) | (address << 64) | data, RINGOP_DIGITS))
             handle.write(end_line(RINGOP_DIGITS))
+        with open(os.path.join(path, "exp_tstat.hex"), "w") as handle:
+            handle.write(head)
+            for offset, kind, unsure in self.model.stats:
+                if 0 < offset <= self.end:
+                    handle.write(hex_line((offset << 8) | (kind << 4) | int(unsure), TSTAT_DIGITS))
+            handle.write(end_line(TSTAT_DIGITS))
 
     def summary(self):
         beats = sum(len(lane.results) for lane in self.model.lanes)
diff -ruN -x __pycache__ -x '*.pyc' a/model/tests/test_tstat.py b/model/tests/test_tstat.py
--- a/model/tests/test_tstat.py
+++ b/model/tests/test_tstat.py
@@ -0,0 +1,114 @@
+import os
+
+import pytest
+
+from model import c2c_model as cm
+from model import gen_vectors
+from model import vector_files
+
+
+def tracking_case(select_delay=None, track_enable=1):
+    # one region at its true pitch, then a long gapless row with a select
+    # presented select_delay cycles after an epoch boundary inside it
+    case = gen_vectors.Scenario("tstat", 11)
+    recipe = gen_vectors.full_range(gain=1, low=40, high=200)
+    case.setup({1: recipe, 2: recipe}, {1: 60.3, 2: 60.3}, track_enable=track_enable)
+    source = gen_vectors.PeriodicSource(case.rng, 60.3, noise=8)
+    case.idle(4)
+    case.select_quiet(case.now, 1)
+    case.idle(cm.LEAD + 2)
+    case.periodic_row(600, source, 60.3)
+    boundary = cm.boundary(cm.epoch_of(case.now) + 4)
+    selects = {}
+    if select_delay is not None:
+        selects[boundary + select_delay - case.now] = 2
+    case.periodic_row(boundary + 200 - case.now, source, 60.3, selects=selects)
+
+    # The generator keeps its own selects in a quiet band, which these leave on purpose.
+    case.check = lambda: None
+    case.finish()
+    return case, boundary
+
+
+def events(case, kind):
+    return {offset for offset, which, unsure in case.model.stats if which == kind}
+
+
+def test_every_dump_counts_with_tracking_on():
+    case, boundary = tracking_case()
+    accepts = events(case, cm.ACCEPTS)
+    updates = events(case, cm.UPDATES)
+    first = min(accepts)
+    for offset in range(first, case.end - cm.EPOCH, cm.EPOCH):
+        assert offset in accepts
+    assert (first - cm.ACCEPT_SHOWN - cm.FIRST_BOUNDARY) % cm.EPOCH == 0
+    assert updates
+    assert {offset - cm.UPDATE_SHOWN + cm.ACCEPT_SHOWN for offset in updates} <= accepts
+    assert len(updates) == sum(1 for step in case.model.steps if step[2] is not None)
+
+
+def test_nothing_counts_with_tracking_off():
+    case, boundary = tracking_case(track_enable=0)
+    assert case.model.stats == []
+
+
+@pytest.mark.parametrize("delay, accepted, updated", [
+    (3, False, False),
+    (6, False, False),
+    (7, True, False),
+    (8, True, False),
+    (17, True, False),
+    (18, True, True),
+    (40, True, True),
+])
+def test_select_against_the_dump(delay, accepted, updated):
+    baseline, boundary = tracking_case()
+    assert boundary + cm.UPDATE_SHOWN in events(baseline, cm.UPDATES)
+    case, boundary = tracking_case(delay)
+    assert (boundary + cm.ACCEPT_SHOWN in events(case, cm.ACCEPTS)) == accepted
+    assert (boundary + cm.UPDATE_SHOWN in events(case, cm.UPDATES)) == updated
+
+
+def test_row_start_after_the_boundary_discards_the_dump():
+    case = gen_vectors.Scenario("tstat", 12)
+    recipe = gen_vectors.full_range(gain=1, low=40, high=200)
+    case.setup({1: recipe, 2: recipe}, {1: 60.3, 2: 60.3}, track_enable=1)
+    source = gen_vectors.PeriodicSource(case.rng, 60.3, noise=8)
+    case.idle(4)
+    case.select_quiet(case.now, 1)
+    case.idle(cm.LEAD + 2)
+    case.periodic_row(600, source, 60.3)
+    boundary = cm.boundary(cm.epoch_of(case.now) + 2)
+    case.row_to(boundary + 3, gen_vectors.RowPixels(source, 60.3, 0), 2)
+    case.periodic_row(300, source, 60.3)
+    case.finish()
+    assert boundary + 3 in case.model.switches
+    assert boundary + cm.ACCEPT_SHOWN not in events(case, cm.ACCEPTS)
+    assert boundary + cm.EPOCH + cm.ACCEPT_SHOWN in events(case, cm.ACCEPTS)
+
+    # The select itself came in the epoch before, so that dump waits too.
+    select = max(case.model.selected)
+    assert select < boundary - cm.LEAD
+    earlier = cm.boundary(cm.epoch_of(select))
+    waited = select < earlier + cm.ACCEPT_CYCLE
+    assert (earlier + cm.ACCEPT_SHOWN not in events(case, cm.ACCEPTS)) == waited
+
+
+def test_ring_writes_leave_counts_unsure():
+    case = gen_vectors.regions()
+    rings = [offset for offset, address, data in case.ringops]
+    unsure = [offset for offset, kind, flag in case.model.stats if flag]
+    assert unsure
+    for offset in unsure:
+        assert any(ring <= offset <= ring + cm.RING_REACH + cm.UPDATE_SHOWN for ring in rings)
+
+
+def test_file_lists_the_events(tmp_path):
+    case, boundary = tracking_case(18)
+    case.write_files(str(tmp_path))
+    path = os.path.join(str(tmp_path), "tstat", "exp_tstat.hex")
+    words = vector_files.read_words(path, gen_vectors.TSTAT_DIGITS)
+    listed = [(word >> 8, (word >> 4) & 0xF, word & 0xF) for word in words]
+    expected = [(offset, kind, int(unsure)) for offset, kind, unsure in case.model.stats
+                if 0 < offset <= case.end]
+    assert listed == expected
