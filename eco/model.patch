diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -113,7 +113,17 @@
   after its ``pix_eol``. The generator spaces such rows so that the row
   before has finished draining, since the gap rule alone does not ensure it.
 
+Parity errors (release 1.5). Each lane keeps the flag that it dumps on
+``sum_perr``: a result beat with ``perr`` sets it, the dump at the epoch
+boundary takes and clears it, and a region load leaves it. While ``PERR_USE``
+(``CTRL[2]``) is 0 in ``E + 7``, a dump that any lane flagged is not accepted
+and gives no step. A ``CTRL`` write that ``ring_write`` gets at an offset is
+taken as its core access, so its fields apply from the next cycle, and one
+written before the stream applies at once. The scenarios write ``CTRL`` only
+before the stream and never set ``TRACK_EN`` and ``PAR_FLIP`` together, so
+their files are those of release 1.4. ``tests/test_perr.py`` covers the rule.
+
 The model does not cover the ring frames and their timing, the ``STATUS``
-and ``TRACK`` registers, the ``TSTAT`` values before the first listed dump, resets, scan, the clock gate, ``sum_perr``, the lane
+and ``TRACK`` registers, the ``TSTAT`` values before the first listed dump, resets, scan, the clock gate, the lane
 ports ``bc_*`` and ``sum_*``, or ring writes to the recipe and coefficient
-memories and to ``CTRL`` during the stream.
+memories during the stream.
diff -ruN a/model/c2c_model.py b/model/c2c_model.py
--- a/model/c2c_model.py
+++ b/model/c2c_model.py
@@ -285,12 +285,19 @@
         self.dropped_beats = 0
         self.truncated_pairs = 0
         self.offset = None
+        self.perr = 0
         self.restart()
 
+    # A region load restarts the sums but not the parity flag.
     def restart(self):
         self.sums = [0, 0, 0]
         self.count = 0
 
+    def take_perr(self):
+        perr = self.perr
+        self.perr = 0
+        return perr
+
     def dump(self):
         sums = (self.sums[0], self.sums[1], self.sums[2], self.count)
         self.restart()
@@ -381,6 +388,7 @@
             if next_ok:
                 assert m + pitch_int + taps // 2 < len(pixels)
                 nxt[bit] = next_reference(pixels, m, pitch_int, values.row)
+        self.perr |= perr
 
         # correlator
         if triggered and in_reach:
@@ -425,6 +433,8 @@
         self.table = {}
         self.track_enable = 0
         self.par_flip = 0
+        self.perr_use = 0
+        self.ctrl_next = None
         self.active = Active(P_RESET << FRACTION_BITS, unit_row(taps), 0, 0)
         self.tracked = self.active.pitch
         self.recipe = None
@@ -433,6 +443,8 @@
         self.blocked = []
         self.pending = {}
         self.dumps = {}
+        self.dump_perr = {}
+        self.barred = {}
         self.pulses = []
         self.switches = []
         self.steps = []
@@ -458,11 +470,23 @@
                 ((data >> (8 * i)) & 0xFF) - (256 if (data >> (8 * i)) & 0x80 else 0)
                 for i in range(taps))
         elif address == CTRL_ADDRESS:
-            self.track_enable = data & 1
-            self.par_flip = (data >> 1) & 1
+            self.ctrl_next = (offset + 1, data)
+
+            # Writes before the stream apply at once.
+            if self.offset is None:
+                self.apply_ctrl(offset + 1)
         else:
             raise ValueError("address %04x not modelled" % address)
 
+    # A CTRL write is modelled at its core access and takes effect in the next cycle.
+    def apply_ctrl(self, offset):
+        if self.ctrl_next is not None and self.ctrl_next[0] <= offset:
+            data = self.ctrl_next[1]
+            self.track_enable = data & 1
+            self.par_flip = (data >> 1) & 1
+            self.perr_use = (data >> 2) & 1
+            self.ctrl_next = None
+
     def select(self, offset, region):
         self.selected.append(offset)
         self.pitches[self.active.region] = self.tracked & PITCH_MASK
@@ -485,6 +509,7 @@
     def step(self, offset, beats, select=None, ring=None):
         assert self.offset is None or offset == self.offset + 1
         self.offset = offset
+        self.apply_ctrl(offset)
         if ring is not None:
             self.ring_write(offset, *ring)
         if select is not None:
@@ -499,6 +524,7 @@
                 for index, value in enumerate(lane.dump()):
                     totals[index] += value
             self.dumps[ended] = (tuple(totals), self.active.pitch)
+            self.dump_perr[ended] = tuple(lane.take_perr() for lane in self.lanes)
             if offset in self.pending:
                 self.active = self.pending.pop(offset)
 
@@ -531,7 +557,8 @@
         if self.track_enable and is_boundary(start) and epoch_of(start) - 1 in self.dumps:
             measured = epoch_of(start) - 1
             (minus, centre, plus, count), pitch = self.dumps[measured]
-            if not self.stepping_blocked(start, offset) and self.recipe is not None:
+            blocked = self.stepping_blocked(start, offset) or self.barred.get(start, False)
+            if not blocked and self.recipe is not None:
                 new = newton_step(minus, centre, plus, count, pitch, self.recipe)
                 self.steps.append((measured, pitch, new, (minus, centre, plus, count)))
                 if new is not None:
@@ -548,6 +575,8 @@
     def count_stats(self, offset):
         start = offset - ACCEPT_CYCLE
         if is_boundary(start) and epoch_of(start) - 1 in self.dumps:
+            # A dump that any lane flagged is held off the tracker unless PERR_USE is set in E + 7.
+            self.barred[start] = any(self.dump_perr[epoch_of(start) - 1]) and not self.perr_use
             self.accept(start)
         start = offset - CANCEL_LAST - 1
         if start in self.accepted:
@@ -559,7 +588,7 @@
         judged = start + ACCEPT_CYCLE
         switched = any(start <= switch <= judged for switch in self.switches)
         waiting = self.waiting is not None and self.waiting_since < judged
-        accepted = bool(self.track_enable) and not switched and not waiting
+        accepted = bool(self.track_enable) and not switched and not waiting and not self.barred[start]
         unsure = self.ring_near(judged, judged)
         if accepted or unsure:
             self.stats.append((start + ACCEPT_SHOWN, ACCEPTS, unsure))
diff -ruN a/model/tests/test_perr.py b/model/tests/test_perr.py
--- a/model/tests/test_perr.py
+++ b/model/tests/test_perr.py
@@ -0,0 +1,154 @@
+import pytest
+
+from model import c2c_model as cm
+from model import gen_vectors
+
+PITCH = 60.3
+TRACK_EN = 1
+PAR_FLIP = 2
+PERR_USE = 4
+
+
+def tracking_case(ctrl, seed=31):
+    # one region at its true pitch with tracking on, and a first row that
+    # brings the tracker into step
+    case = gen_vectors.Scenario("perr", seed)
+    recipe = gen_vectors.full_range(gain=1, low=40, high=200)
+    case.setup({1: recipe}, {1: PITCH}, track_enable=1)
+    case.write(cm.CTRL_ADDRESS, ctrl)
+    source = gen_vectors.PeriodicSource(case.rng, PITCH, noise=8)
+    case.idle(4)
+    case.select_quiet(case.now, 1)
+    case.idle(cm.LEAD + 2)
+    case.periodic_row(600, source, PITCH)
+
+    # The lanes carry rows of their own below, which the generator's own check does not allow.
+    case.check = lambda: None
+    return case, source
+
+
+def solo_row(case, source, lane, beats, flip_on, flip_off, ctrl):
+    # Every lane starts the row, and only `lane` goes on while PAR_FLIP is
+    # set from offset flip_on to flip_off within the row. The other lanes
+    # finish their rows afterwards.
+    pixels = gen_vectors.RowPixels(source, PITCH, case.position)
+    start = case.now
+    case.ring_write_at(start + flip_on, cm.CTRL_ADDRESS, ctrl | PAR_FLIP)
+    case.ring_write_at(start + flip_off, cm.CTRL_ADDRESS, ctrl)
+    for index in range(beats):
+        lanes = [gen_vectors.IDLE] * cm.LANES
+        for other in range(cm.LANES):
+            if other == lane or index == 0:
+                first = pixels(other, 2 * index)
+                second = pixels(other, 2 * index + 1)
+                lanes[other] = (1, int(index == 0), int(index == beats - 1), first | (second << 12))
+        case.cycle(lanes)
+    case.idle(2 * cm.EPOCH)
+    for index in range(1, beats):
+        lanes = [gen_vectors.IDLE] * cm.LANES
+        for other in range(cm.LANES):
+            if other != lane:
+                first = pixels(other, 2 * index)
+                second = pixels(other, 2 * index + 1)
+                lanes[other] = (1, 0, int(index == beats - 1), first | (second << 12))
+        case.cycle(lanes)
+    case.position += 2 * beats
+
+
+def events(case, kind):
+    return {offset for offset, which, unsure in case.model.stats if which == kind}
+
+
+def flagged(case):
+    return {epoch: flags for epoch, flags in case.model.dump_perr.items() if any(flags)}
+
+
+def measured_steps(case):
+    return {step[0] for step in case.model.steps}
+
+
+def test_reset_value_and_write_timing():
+    model = cm.C2CModel()
+    assert model.perr_use == 0
+    model.ring_write(-1000, cm.CTRL_ADDRESS, TRACK_EN | PERR_USE)
+    assert (model.track_enable, model.par_flip, model.perr_use) == (1, 0, 1)
+    model.step(1, [gen_vectors.IDLE] * cm.LANES, ring=(cm.CTRL_ADDRESS, PAR_FLIP))
+    assert model.perr_use == 1
+    model.step(2, [gen_vectors.IDLE] * cm.LANES)
+    assert (model.track_enable, model.par_flip, model.perr_use) == (0, 1, 0)
+
+
+def test_region_load_keeps_the_parity_flag():
+    lane = cm.Lane(0)
+    lane.perr = 1
+    lane.restart()
+    assert lane.take_perr() == 1
+    assert lane.take_perr() == 0
+
+
+@pytest.mark.parametrize("lane", range(cm.LANES))
+@pytest.mark.parametrize("perr_use", [0, 1])
+def test_one_lane_error(lane, perr_use):
+    ctrl = TRACK_EN | (PERR_USE if perr_use else 0)
+    case, source = tracking_case(ctrl)
+    solo_row(case, source, lane, 200, 20, 120, ctrl)
+    case.idle(3 * cm.EPOCH)
+    case.finish()
+    errors = flagged(case)
+    assert errors
+    accepts = events(case, cm.ACCEPTS)
+    steps = measured_steps(case)
+    for epoch, flags in errors.items():
+        assert flags == tuple(int(index == lane) for index in range(cm.LANES))
+        shown = cm.boundary(epoch + 1) + cm.ACCEPT_SHOWN
+        assert (shown in accepts) == bool(perr_use)
+        assert (epoch in steps) == bool(perr_use)
+
+    # Dumps without an error are accepted either way.
+    first = cm.epoch_of(case.model.switches[-1]) + 1
+    for epoch in range(first, max(case.model.dumps)):
+        if epoch not in errors:
+            assert cm.boundary(epoch + 1) + cm.ACCEPT_SHOWN in accepts
+
+
+@pytest.mark.parametrize("perr_use", [0, 1])
+def test_error_in_every_lane(perr_use):
+    ctrl = TRACK_EN | (PERR_USE if perr_use else 0)
+    case, source = tracking_case(ctrl | PAR_FLIP)
+    case.periodic_row(400, source, PITCH)
+    case.ring_write_at(case.now, cm.CTRL_ADDRESS, ctrl)
+    case.periodic_row(300, source, PITCH)
+    case.finish()
+    errors = flagged(case)
+    assert len(errors) >= 4
+    accepts = events(case, cm.ACCEPTS)
+    updates = events(case, cm.UPDATES)
+    for epoch, flags in errors.items():
+        assert flags == (1,) * cm.LANES
+        boundary = cm.boundary(epoch + 1)
+        assert (boundary + cm.ACCEPT_SHOWN in accepts) == bool(perr_use)
+        if not perr_use:
+            assert boundary + cm.UPDATE_SHOWN not in updates
+    assert bool(measured_steps(case) & set(errors)) == bool(perr_use)
+
+
+@pytest.mark.parametrize("access, applies", [(5, True), (6, True), (7, False), (8, False)])
+def test_write_against_the_dump(access, applies):
+    # PAR_FLIP stays set, so every dump of the long row carries an error,
+    # and PERR_USE is written with its access near one boundary E.
+    case, source = tracking_case(TRACK_EN | PAR_FLIP)
+    boundary = cm.boundary(cm.epoch_of(case.now) + 6)
+    case.ring_write_at(boundary + access, cm.CTRL_ADDRESS, TRACK_EN | PAR_FLIP | PERR_USE)
+    case.periodic_row(boundary + 200 - case.now, source, PITCH)
+    case.finish()
+    measured = cm.epoch_of(boundary) - 1
+    assert all(case.model.dump_perr[epoch] == (1,) * cm.LANES for epoch in (measured - 1, measured, measured + 1))
+    (minus, centre, plus, count), pitch = case.model.dumps[measured]
+    assert cm.newton_step(minus, centre, plus, count, pitch, case.model.recipe) is not None
+    accepts = events(case, cm.ACCEPTS)
+    updates = events(case, cm.UPDATES)
+    assert boundary - cm.EPOCH + cm.ACCEPT_SHOWN not in accepts
+    assert (boundary + cm.ACCEPT_SHOWN in accepts) == applies
+    assert (boundary + cm.UPDATE_SHOWN in updates) == applies
+    assert (measured in measured_steps(case)) == applies
+    assert boundary + cm.EPOCH + cm.ACCEPT_SHOWN in accepts
