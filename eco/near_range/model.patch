diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,13 +1,15 @@
 import argparse
 import os
+import random
 import sys
 from collections import Counter
 
 import lens
 import scenes
-from glasseye_model import (CX, CY, DISPLACEMENT, END, FILL_THRESHOLD, FX, FY, GAP,
-                            GRID_RELOAD, HEIGHT, PIXEL, RECIP_WIDTH, REGISTER_WRITE,
-                            WIDTH, GlasseyeModel, ratio, write_hex)
+from glasseye_model import (CHECK, CX, CY, DISPLACEMENT, DROP_COUNT, END, FILL_THRESHOLD,
+                            FILLED, FX, FY, GAP, GRID_RELOAD, HEIGHT, LAST_COLUMN,
+                            MIN_RANGE, PIXEL, POST, RECIP_WIDTH, REGISTER_WRITE, STATUS,
+                            STATUS_BITS, WIDTH, GlasseyeModel, ratio, write_hex)
 
 REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 FILL_THRESHOLD_VALUE = 0x0030
@@ -29,6 +31,18 @@
     return GAP << 28 | cycles
 
 
+def check(address, expected=0):
+    """Read of a register once the stream has drained (release 1.2 bench).
+
+    The generator fills in the value that the model reads at this point."""
+    return CHECK << 28 | address << 16 | expected
+
+
+def post(address, data):
+    """Write posted on the ring while the stream goes on (release 1.2 bench)."""
+    return POST << 28 | address << 16 | data
+
+
 def configuration(displacement=4):
     return [
         write(FX, lens.FX),
@@ -132,6 +146,175 @@
     return commands + start_of_frame()
 
 
+# NEAR-RANGE CUT (RELEASE 1.2)
+# Near limits of the four frames of near_range, and the values written in mid-frame
+NEAR_LIMIT = 0x0D00            # frame 1, 832 mm: the centre of the 800 mm face is near
+NEAR_LIMIT_STOPPED = 0x0200    # written with the stream stopped at line 100 of frame 1
+NEAR_LIMIT_POSTED = 0x8001     # posted at line 170 of frame 1, taken by frame 2
+NEAR_LIMIT_LATE = 0x1234       # posted in frame 2, overwritten before frame 3
+NEAR_LIMIT_LAST = 0x0400       # frame 4, equal to the range of the closing sof word
+FAR_OFFSET = 0x7000            # frame 2's ranges straddle 0x8000
+notes = {}
+
+
+def reference_run(commands, grid):
+    model = GlasseyeModel(grid)
+    model.window_log = []
+    model.run(commands + [END << 28])
+    return model
+
+
+def same_word_pairs(log, distance):
+    """(line, column) of points that reach the window word of the point distance columns
+    before them in the same line, both written or kept."""
+    pairs = []
+    for index in range(len(log) - distance):
+        before, after = log[index], log[index + distance]
+        if before[4] not in ("written", "kept") or after[4] not in ("written", "kept"):
+            continue
+        if (before[1], before[0] + distance) != (after[1], after[0]):
+            continue
+        if (before[3][1], before[3][0] // 2) == (after[3][1], after[3][0] // 2):
+            pairs.append((before[1], before[0]))
+    return pairs
+
+
+def lone_entries(model):
+    """(line, column, target) of pixels that alone write an entry whose neighbours would fill it."""
+    writers = Counter()
+    for _, _, _, target, outcome in model.window_log:
+        if outcome in ("written", "kept"):
+            writers[target] += 1
+    picks = []
+    for u, v, _, target, outcome in model.window_log:
+        if outcome != "written" or writers[target] != 1 or not 1 <= target[0] <= LAST_COLUMN - 1:
+            continue
+        row = model.rect[target[1] * WIDTH:(target[1] + 1) * WIDTH]
+        left, right = row[target[0] - 1][2], row[target[0] + 1][2]
+        if left and right and not (left | right) & FILLED and abs(left - right) <= FILL_THRESHOLD_VALUE:
+            picks.append((v, u, target))
+    return picks
+
+
+def near_range(grid):
+    ray = lens.grid_ray_function(grid)
+    near = NEAR_LIMIT - 1
+    counts = Counter()
+
+    # Frame 1, from a reference run at min_range 0: single near pixels between two points on
+    # one window word, near pixels on each side of two such points, and lone writers of an
+    # entry that the drain fills from its neighbours once the writer is near
+    first = [list(row) for row in scenes.room(seed=31).ranges(ray)]
+    reference = reference_run(configuration() + frame(first), grid)
+    taken = set()
+
+    def mark(v, columns, value=near):
+        if v in taken or v in (0, 50, 51, 60, 61, 100, 170):
+            return False
+        taken.add(v)
+        for u in columns:
+            first[v][u] = value
+        return True
+
+    pairs = same_word_pairs(reference.window_log, 2)
+    for v, u in pairs[::max(1, len(pairs) // 16)]:
+        counts["near between two points on one word"] += mark(v, [u + 1])
+    pairs = [(v, u) for v, u in same_word_pairs(reference.window_log, 1) if 1 <= u <= WIDTH - 3]
+    for v, u in pairs[::max(1, len(pairs) // 16)]:
+        counts["near on each side of two points on one word"] += mark(v, [u - 1, u + 2])
+    lone = lone_entries(reference)
+    filled_targets = []
+    for v, u, target in lone[::max(1, len(lone) // 24)]:
+        if mark(v, [u], value=v % 2 * near):
+            filled_targets.append(target)
+
+    # Marked places: the sof pixel, eol pixels, a line start, a whole line,
+    # the limit itself and one below it
+    first[0][0] = near
+    for v in (3, 4):
+        first[v][LAST_COLUMN] = near
+    first[5][LAST_COLUMN] = NEAR_LIMIT
+    first[51][0] = 0
+    first[50] = [near - u % 7 for u in range(WIDTH)]
+    for v in range(20, 30):
+        for u in range(5 + v, WIDTH, 40):
+            first[v][u] = NEAR_LIMIT if u % 80 < 40 else near
+
+    commands = configuration() + [write(MIN_RANGE, NEAR_LIMIT)]
+    for number in range(HEIGHT):
+        row = first[number]
+        if number == 100:
+            commands += [check(STATUS), check(DROP_COUNT), write(STATUS, 0x0040),
+                         write(MIN_RANGE, NEAR_LIMIT_STOPPED), check(MIN_RANGE), check(STATUS)]
+        if number in (60, 61):
+            # Long lines: column 319 is near, the columns beyond keep their outcome
+            tail = [0, 1, 2, 3, near]
+            commands += [pixel(row[u] if u < LAST_COLUMN else near, sof=False) for u in range(LAST_COLUMN + 1)]
+            commands += [pixel(value, eol=index == len(tail) - 1) for index, value in enumerate(tail)]
+        elif number == 170:
+            commands += [pixel(value) for value in row[:50]] + [post(MIN_RANGE, NEAR_LIMIT_POSTED)]
+            commands += [pixel(value, eol=u == LAST_COLUMN) for u, value in enumerate(row) if u >= 50]
+        else:
+            commands += line(first, number, sof=number == 0)
+    commands += [check(MIN_RANGE), check(STATUS), check(DROP_COUNT)]
+
+    # Frame 2 at 0x8001: ranges on both sides of 0x8000, compared unsigned
+    second = [[min(0xFFFF, value + FAR_OFFSET) for value in row]
+              for row in scenes.blocks(seed=32).ranges(ray)[:30]]
+    second[5][100:108] = [0x7FFF, 0x8000, 0x8001, 0xFFFF, 0x8000, 0x7FFF, 0x8002, 0x0000]
+    for number in range(30):
+        if number == 10:
+            commands += [pixel(value) for value in second[number][:160]]
+            commands += [post(MIN_RANGE, NEAR_LIMIT_LATE)]
+            commands += [pixel(value, eol=u == LAST_COLUMN)
+                         for u, value in enumerate(second[number]) if u >= 160]
+        else:
+            if number == 20:
+                commands += [check(MIN_RANGE)]
+            commands += line(second, number, sof=number == 0)
+
+    # Frame 3 at 1: range 0 is near and no longer counted as a drop
+    third = scenes.ramp(seed=33).ranges(ray)[:40]
+    third[0][0] = max(1, third[0][0])
+    for v in range(10, 13):
+        third[v][100:111] = [0] * 11
+    commands += [write(DROP_COUNT, 0), write(MIN_RANGE, 1)]
+    commands += frame(third, lines=40)
+    commands += [check(DROP_COUNT), check(STATUS), write(STATUS, STATUS_BITS), check(STATUS),
+                 write(MIN_RANGE, NEAR_LIMIT_LAST), check(MIN_RANGE)]
+
+    # Frame 4: every pixel after the sof is near, and no register access until the end
+    generator = random.Random(34)
+    fourth = [[generator.randrange(NEAR_LIMIT_LAST) for _ in range(WIDTH)] for _ in range(24)]
+    fourth[0][:3] = [SOF_RANGE, NEAR_LIMIT_LAST - 1, 0]
+    commands += frame(fourth, lines=24)
+
+    # Coverage of the marked places, from a run of the whole stimulus
+    model = reference_run(commands, grid)
+    rect_rows = model.rect[:HEIGHT * WIDTH]
+    counts["near entries filled by the drain"] = sum(
+        rect_rows[row * WIDTH + column][2] & FILLED != 0 for column, row in filled_targets)
+    counts["near pixels"] = sum(entry[4] == "near" for entry in model.window_log)
+    notes["near_range"] = counts
+    return commands + start_of_frame()
+
+
+def near_edges(grid):
+    """Ranges below min_range where no pixel is near: before the first sof, beyond
+    column 319 and after line 239. In the grid every range equals the limit."""
+    commands = configuration() + [write(MIN_RANGE, 0xFFFF)]
+    commands += [pixel(value, eol=value == 9) for value in range(20)]
+    commands += [pixel(0xFFFF if u <= LAST_COLUMN else u - WIDTH, sof=u == 0, eol=u == WIDTH + 9)
+                 for u in range(WIDTH + 10)]
+    for number in range(1, HEIGHT - 1):
+        commands += [pixel(0xFFFF, eol=u == 3) for u in range(4)]
+    commands += [pixel(0xFFFF if u <= LAST_COLUMN else 0, eol=u == WIDTH) for u in range(WIDTH + 1)]
+    for number in range(3):
+        commands += [pixel((u + number) % 16, eol=u == LAST_COLUMN) for u in range(WIDTH)]
+    commands += [check(STATUS), check(MIN_RANGE), write(MIN_RANGE, NEAR_LIMIT_LAST)]
+    return commands + [gap(20)] + start_of_frame()
+
+
 # COVERAGE SUMMARY
 def window_summary(log):
     counts = Counter()
@@ -179,6 +362,13 @@
     model.window_log = []
     model.run(commands, grid2)
 
+    # Each check command carries the value that the model reads at its place
+    checks = iter(model.checks)
+    for index, command in enumerate(commands):
+        if command >> 28 == CHECK:
+            address, _, value = next(checks)
+            commands[index] = check(address, value)
+
     write_hex(os.path.join(folder, "grid.hex"), grid, 12)
     if grid2 is not None:
         write_hex(os.path.join(folder, "grid2.hex"), grid2, 12)
@@ -208,6 +398,8 @@
         "early_sof": (grid, None, lambda: early_sof(grid)),
         "d_change": (grid, None, lambda: d_change(grid)),
         "grid_reload": (grid, grid2, lambda: grid_reload(grid, grid2)),
+        "near_range": (grid, None, lambda: near_range(grid)),
+        "near_edges": (grid, None, lambda: near_edges(grid)),
     }
 
     print(f"Writing generated case files to {arguments.output} (RECIP_WIDTH = "
@@ -230,6 +422,8 @@
               f"drop_count {model.drop_count}, {size} bytes")
         summary = window_summary(model.window_log) + rect_summary(model.rect)
         print("    " + ", ".join(f"{key} {value}" for key, value in sorted(summary.items())))
+        if name in notes:
+            print("    " + ", ".join(f"{key} {value}" for key, value in sorted(notes[name].items())))
     print(f"total {total} bytes")
 
 
diff -ruN a/model/glasseye_model.py b/model/glasseye_model.py
--- a/model/glasseye_model.py
+++ b/model/glasseye_model.py
@@ -26,6 +26,7 @@
 GRID_Z = 0x0B
 STATUS = 0x0C
 DROP_COUNT = 0x0D
+MIN_RANGE = 0x0E                 # release 1.2
 BIST_STATUS = 0x10
 BIST_CONTROL = 0x11
 
@@ -39,14 +40,22 @@
 EXTRA_LINE = 1 << 3
 WAIT_SOF = 1 << 4
 POINT_DROPPED = 1 << 5
+NEAR_RANGE = 1 << 6              # release 1.2
+STATUS_BITS = 0x7F
 
 # STIMULUS COMMAND KINDS
 PIXEL = 0
 REGISTER_WRITE = 1
 GAP = 2
 GRID_RELOAD = 3
+CHECK = 4                        # release 1.2 bench: read a register, compare
+POST = 5                         # release 1.2 bench: write without stopping the stream
 END = 15
 
+# Registers that a POST may write: both are taken by the next sof, so a write
+# posted well inside a frame reaches the next frame whatever the timing.
+POSTABLE = (0x01, 0x0E)
+
 ENTRY_VALID = 0x8000
 FILLED = 0x8000
 
@@ -180,6 +189,7 @@
         self.points = []
         self.rect = []
         self.window_log = None
+        self.checks = []
         self.reset()
 
     # RESET STATE
@@ -197,10 +207,12 @@
         self.status = 0
         self.drop_count = 0
         self.bist_control = 0
+        self.min_range = 0
 
         self.waiting_for_sof = True
         self.frame_open = False
         self.frame_displacement = 0
+        self.frame_min_range = 0
         self.column = 0
         self.line = 0
         self.last_line = 0
@@ -279,11 +291,13 @@
                                   data << 32 | self.grid_y << 16 | self.grid_x)
             self.advance_grid_address()
         elif address == STATUS:
-            self.status &= ~data & 0x3F
+            self.status &= ~data & STATUS_BITS
         elif address == DROP_COUNT:
             self.drop_count = 0
         elif address == BIST_CONTROL:
             self.bist_control = data & 0xF
+        elif address == MIN_RANGE:
+            self.min_range = data
 
     def read_register(self, address):
         if address == GRID_Z:
@@ -306,6 +320,7 @@
             DROP_COUNT: self.drop_count,
             BIST_STATUS: 0,
             BIST_CONTROL: self.bist_control,
+            MIN_RANGE: self.min_range,
         }
         return values.get(address, 0)
 
@@ -318,6 +333,7 @@
             self.waiting_for_sof = False
             self.frame_open = True
             self.frame_displacement = self.displacement
+            self.frame_min_range = self.min_range
             self.released_up_to = -1
             self.column = 0
             self.line = 0
@@ -338,13 +354,23 @@
             self.points.append((sof, eol, 0))
             return
 
+        # A near pixel (release 1.2) sets near_range and its markers count as any
+        # pixel's; its token writes nothing and is not counted, as one beyond
+        # column 319
+        near = u <= LAST_COLUMN and range_value < self.frame_min_range
+        if near:
+            self.status |= NEAR_RANGE
         if eol and u < LAST_COLUMN:
             self.status |= SHORT_LINE
         if u > LAST_COLUMN:
             self.status |= LONG_LINE
 
         self.last_line = v
-        if u <= LAST_COLUMN:
+        if near:
+            self.points.append((sof, eol, 0))
+            if self.window_log is not None:
+                self.window_log.append((u, v, (0, 0, 0), None, "near"))
+        elif u <= LAST_COLUMN:
             point = convert(range_value, self.ray(u, v))
             self.points.append((sof, eol, point_word(point)))
             self.splat(u, v, point)
@@ -404,6 +430,15 @@
                 self.write_register(command >> 16 & 0xFF, command & 0xFFFF)
             elif kind == GRID_RELOAD:
                 self.reload_grid(grid2)
+            elif kind == CHECK:
+                address = command >> 16 & 0xFF
+                if address == GRID_Z:
+                    raise ValueError("a check may not read grid_z, whose read moves the address")
+                self.checks.append((address, command & 0xFFFF, self.read_register(address)))
+            elif kind == POST:
+                if command >> 16 & 0xFF not in POSTABLE:
+                    raise ValueError(f"posted write to a register not taken by the sof: {command:08x}")
+                self.write_register(command >> 16 & 0xFF, command & 0xFFFF)
             elif kind == END:
                 return
             elif kind != GAP:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,13 +4,13 @@
 
 import gen_cases
 import lens
-from glasseye_model import (CX, CY, DISPLACEMENT, DROP_COUNT, EARLY_SOF, ENTRY_VALID,
-                            EXTRA_LINE, FILL_THRESHOLD, FX, FY, GRID_ADDRESS,
-                            GRID_ENTRIES, GRID_X, GRID_Y, GRID_Z, LAST_COLUMN, LONG_LINE,
-                            POINT_DROPPED, SHORT_LINE, STATUS, WAIT_SOF, WIDTH,
-                            GlasseyeModel, convert, drain_row, interpolate,
-                            interpolate_ray, pack_entry, project, ratio, read_hex,
-                            reciprocal, round_half_away)
+from glasseye_model import (CHECK, CX, CY, DISPLACEMENT, DROP_COUNT, EARLY_SOF, END,
+                            ENTRY_VALID, EXTRA_LINE, FILL_THRESHOLD, FILLED, FX, FY,
+                            GRID_ADDRESS, GRID_ENTRIES, GRID_X, GRID_Y, GRID_Z, LAST_COLUMN,
+                            LONG_LINE, MIN_RANGE, NEAR_RANGE, POINT_DROPPED, POST,
+                            SHORT_LINE, STATUS, WAIT_SOF, WIDTH, GlasseyeModel, convert,
+                            drain_row, interpolate, interpolate_ray, pack_entry, project,
+                            ratio, read_hex, reciprocal, round_half_away)
 
 PINHOLE_GRID = lens.Lens(256.0, 161.5, 118.75, 0.0, 0.0).grid()
 NEAR = 4000
@@ -275,6 +275,138 @@
     assert model.read_register(STATUS) == SHORT_LINE | POINT_DROPPED
 
 
+# NEAR-RANGE CUT (RELEASE 1.2)
+def test_min_range_reads_back_and_resets():
+    model = configured_model()
+    assert model.read_register(MIN_RANGE) == 0
+    for value in (0xFFFF, 0x8000, 0x0001, 0x1234):
+        model.write_register(MIN_RANGE, value)
+        assert model.read_register(MIN_RANGE) == value
+    model.reset()
+    assert model.read_register(MIN_RANGE) == 0
+
+
+def test_near_pixel_gives_point_zero_and_no_drop():
+    model = configured_model()
+    model.write_register(MIN_RANGE, 1)
+    model.accept(0, sof=True)
+    model.accept(NEAR)
+    model.accept(0, eol=True)
+    assert model.points[0] == (True, False, 0)
+    assert model.points[1][2] != 0
+    assert model.points[2] == (False, True, 0)
+    assert model.drop_count == 0
+    assert model.status == NEAR_RANGE | SHORT_LINE    # the near eol ends a short line
+
+    # At min_range 0, range 0 is a point 0 that is dropped, as in release 1.1
+    model = configured_model()
+    model.accept(0, sof=True)
+    assert model.drop_count == 1 and model.status == POINT_DROPPED
+
+
+def test_near_compares_unsigned_and_below_only():
+    model = configured_model()
+    model.write_register(MIN_RANGE, 0x8001)
+    for value in (0x7FFF, 0x8000, 0x8001, 0xFFFF):
+        model.accept(value, sof=value == 0x7FFF)
+    assert [data == 0 for _, _, data in model.points] == [True, True, False, False]
+
+
+def test_min_range_is_taken_at_sof():
+    model = configured_model()
+    model.write_register(MIN_RANGE, FAR)
+    feed_lines(model, 1, NEAR)
+    model.write_register(MIN_RANGE, 0)
+    feed_lines(model, 1, NEAR, first_line=1, sof=False)
+    assert all(data == 0 for _, _, data in model.points)
+    model.accept(NEAR, sof=True)
+    assert model.points[-1][2] != 0
+
+
+def test_near_pixels_keep_tokens_and_release():
+    near = configured_model()
+    near.write_register(MIN_RANGE, FAR)
+    plain = configured_model()
+    for model in (near, plain):
+        feed_lines(model, 240, NEAR)
+        model.accept(NEAR, sof=True)
+    assert [(sof, eol) for sof, eol, _ in near.points] == [(sof, eol) for sof, eol, _ in plain.points]
+    assert len(near.rect) == len(plain.rect) == 240 * WIDTH
+    assert all(data == 0 for _, _, data in near.rect[:240 * WIDTH])
+    assert near.status == NEAR_RANGE
+
+
+def test_near_pixel_leaves_a_hole_that_the_drain_fills():
+    def frame_with_one_near_pixel(min_range):
+        model = configured_model()
+        model.write_register(MIN_RANGE, min_range)
+        for line in range(240):
+            for column in range(WIDTH):
+                model.accept(0 if (column, line) == (160, 120) else NEAR,
+                             sof=line == 0 and column == 0, eol=column == LAST_COLUMN)
+        return model
+
+    near = frame_with_one_near_pixel(1)
+    column, row = project(convert(NEAR, near.ray(160, 120)), lens.FX, lens.FY, lens.CX, lens.CY)
+    assert near.rect[row * WIDTH + column][2] & FILLED
+    assert (near.drop_count, near.status) == (0, NEAR_RANGE)
+
+    # The same hole as a range-0 pixel leaves at min_range 0, which is counted as a drop
+    plain = frame_with_one_near_pixel(0)
+    assert plain.rect == near.rect
+    assert (plain.drop_count, plain.status) == (1, POINT_DROPPED)
+
+
+def test_near_status_and_edges():
+    model = configured_model()
+    model.write_register(MIN_RANGE, 0xFFFF)
+    model.accept(0)                                   # before the first sof
+    assert model.status == WAIT_SOF
+    model.accept(0, sof=True, eol=True)               # near, and the eol of a short line
+    assert model.status == WAIT_SOF | NEAR_RANGE | SHORT_LINE
+    model.write_register(STATUS, NEAR_RANGE | WAIT_SOF | SHORT_LINE)
+    for column in range(WIDTH + 2):                   # column 319 near, beyond it not
+        model.accept(0 if column >= LAST_COLUMN else 0xFFFF, eol=column == WIDTH + 1)
+    assert model.status == NEAR_RANGE | LONG_LINE
+    assert model.drop_count == 0
+    model.write_register(STATUS, 0xFFFF)
+    feed_lines(model, 238, 0xFFFF, first_line=2, sof=False)
+    assert not model.status & NEAR_RANGE
+    model.accept(0)                                   # line 240
+    assert not model.status & NEAR_RANGE and model.status & EXTRA_LINE
+    model.accept(0, sof=True)                         # a new frame, not early
+    assert model.status & NEAR_RANGE and not model.status & EARLY_SOF
+
+
+def test_near_sof_that_closes_a_frame_is_still_early():
+    model = configured_model()
+    model.write_register(MIN_RANGE, FAR)
+    feed_lines(model, 3, FAR)
+    model.accept(NEAR, sof=True)
+    assert model.status & EARLY_SOF and model.status & NEAR_RANGE
+    assert model.points[-1] == (True, False, 0)
+
+
+def test_status_bit_6_clears_on_write_one():
+    model = configured_model()
+    model.status = NEAR_RANGE | SHORT_LINE
+    model.write_register(STATUS, SHORT_LINE)
+    assert model.read_register(STATUS) == NEAR_RANGE
+    model.write_register(STATUS, NEAR_RANGE)
+    assert model.read_register(STATUS) == 0
+
+
+def test_checks_and_posted_writes():
+    model = configured_model()
+    model.run([POST << 28 | MIN_RANGE << 16 | 0x1234, CHECK << 28 | MIN_RANGE << 16,
+               CHECK << 28 | STATUS << 16, END << 28])
+    assert model.checks == [(MIN_RANGE, 0, 0x1234), (STATUS, 0, 0)]
+    with pytest.raises(ValueError):
+        model.run([POST << 28 | FX << 16 | 1, END << 28])
+    with pytest.raises(ValueError):
+        model.run([CHECK << 28 | GRID_Z << 16, END << 28])
+
+
 # GRID ACCESS
 def test_grid_registers_write_and_move_on():
     model = GlasseyeModel([0] * GRID_ENTRIES)
@@ -309,12 +441,16 @@
     assert 0 < outside < 480
 
 
-def test_committed_case_matches_generator():
-    folder = os.path.join(gen_cases.REPOSITORY, "tests", "cases", "early_sof")
+@pytest.mark.parametrize("name", ["early_sof", "near_edges", "near_range"])
+def test_committed_case_matches_generator(name):
+    folder = os.path.join(gen_cases.REPOSITORY, "tests", "cases", name)
     grid = lens.WORKLOAD_LENS.grid()
-    commands = gen_cases.early_sof(grid) + [gen_cases.END << 28]
+    commands = getattr(gen_cases, name)(grid) + [gen_cases.END << 28]
     model = GlasseyeModel(grid)
     model.run(commands)
+    for index, (address, _, value) in zip(
+            [i for i, command in enumerate(commands) if command >> 28 == CHECK], model.checks):
+        commands[index] = gen_cases.check(address, value)
     assert read_hex(os.path.join(folder, "grid.hex")) == grid
     assert read_hex(os.path.join(folder, "stimulus.hex")) == commands
     points = read_hex(os.path.join(folder, "points.hex"))
