diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -6,10 +6,10 @@
 
 import lens
 import scenes
-from glasseye_model import (CHECK, CX, CY, DISPLACEMENT, DROP_COUNT, END, FILL_THRESHOLD,
-                            FILLED, FX, FY, GAP, GRID_RELOAD, HEIGHT, LAST_COLUMN,
-                            MIN_RANGE, PIXEL, POST, RECIP_WIDTH, REGISTER_WRITE, STATUS,
-                            STATUS_BITS, WIDTH, GlasseyeModel, ratio, write_hex)
+from glasseye_model import (CHECK, CX, CY, DISPLACEMENT, DROP_COUNT, END, FILL_DISABLE,
+                            FILL_THRESHOLD, FILLED, FX, FY, GAP, GRID_RELOAD, HEIGHT,
+                            LAST_COLUMN, MIN_RANGE, PIXEL, POST, RECIP_WIDTH, REGISTER_WRITE,
+                            STATUS, STATUS_BITS, WIDTH, GlasseyeModel, ratio, write_hex)
 
 REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 FILL_THRESHOLD_VALUE = 0x0030
@@ -43,6 +43,13 @@
     return POST << 28 | address << 16 | data
 
 
+def fill_off(commands):
+    """The same stimulus with bit 15 set in every write of fill_threshold (release 2.3). The
+    bench and the generator set the bit before the stimulus as well."""
+    return [command | FILL_DISABLE if command >> 28 == REGISTER_WRITE and command >> 16 & 0xFF == FILL_THRESHOLD
+            else command for command in commands]
+
+
 def configuration(displacement=4):
     return [
         write(FX, lens.FX),
@@ -315,6 +322,14 @@
     return commands + [gap(20)] + start_of_frame()
 
 
+# FILL DISABLE (RELEASE 2.3)
+def fill_reset(grid):
+    """40 lines at the reset threshold, since the stimulus never writes fill_threshold."""
+    commands = [command for command in configuration() if command >> 16 & 0xFF != FILL_THRESHOLD]
+    commands += frame(scenes.room(seed=41).ranges(lens.grid_ray_function(grid)), lines=40)
+    return commands + start_of_frame()
+
+
 # COVERAGE SUMMARY
 def window_summary(log):
     counts = Counter()
@@ -378,7 +393,16 @@
     write_hex(os.path.join(folder, "rect.hex"),
               [eol << 17 | sof << 16 | data for sof, eol, data in model.rect] + [RECT_END], 5)
     write_hex(os.path.join(folder, "final.hex"), [model.status, model.drop_count], 4)
-    return model
+
+    # Release 2.3: the rectified pixels with the hole fill off, where nothing else may change
+    nofill = GlasseyeModel(grid, recip_width)
+    nofill.write_register(FILL_THRESHOLD, FILL_DISABLE | nofill.fill_threshold)
+    nofill.run(fill_off(commands), grid2)
+    if (nofill.points, nofill.status, nofill.drop_count) != (model.points, model.status, model.drop_count):
+        raise ValueError(f"{folder}: fill_disable changed the points or the final registers")
+    write_hex(os.path.join(folder, "rect_nofill.hex"),
+              [eol << 17 | sof << 16 | data for sof, eol, data in nofill.rect] + [RECT_END], 5)
+    return model, nofill
 
 
 def main():
@@ -400,6 +424,7 @@
         "grid_reload": (grid, grid2, lambda: grid_reload(grid, grid2)),
         "near_range": (grid, None, lambda: near_range(grid)),
         "near_edges": (grid, None, lambda: near_edges(grid)),
+        "fill_reset": (grid, None, lambda: fill_reset(grid)),
     }
 
     print(f"Writing generated case files to {arguments.output} (RECIP_WIDTH = "
@@ -414,7 +439,7 @@
             continue
         folder = os.path.join(arguments.output, name)
         commands = build() + [END << 28]
-        model = write_case(folder, case_grid, case_grid2, commands, arguments.recip_width)
+        model, nofill = write_case(folder, case_grid, case_grid2, commands, arguments.recip_width)
         size = sum(os.path.getsize(os.path.join(folder, file)) for file in os.listdir(folder))
         total += size
         print(f"{name}: {len(commands)} commands, {len(model.points)} points, "
@@ -422,6 +447,8 @@
               f"drop_count {model.drop_count}, {size} bytes")
         summary = window_summary(model.window_log) + rect_summary(model.rect)
         print("    " + ", ".join(f"{key} {value}" for key, value in sorted(summary.items())))
+        changed = sum(on != off for on, off in zip(model.rect, nofill.rect))
+        print(f"    fill off: {changed} filled pixels left as holes")
         if name in notes:
             print("    " + ", ".join(f"{key} {value}" for key, value in sorted(notes[name].items())))
     print(f"total {total} bytes")
diff -ruN a/model/glasseye_model.py b/model/glasseye_model.py
--- a/model/glasseye_model.py
+++ b/model/glasseye_model.py
@@ -58,6 +58,7 @@
 
 ENTRY_VALID = 0x8000
 FILLED = 0x8000
+FILL_DISABLE = 0x8000            # release 2.3: bit 15 of fill_threshold
 
 
 def signed(value, bits):
@@ -163,12 +164,12 @@
 
 
 # DRAIN
-def drain_row(entries, threshold, first_row):
+def drain_row(entries, threshold, first_row, fill=True):
     """Rectified words of one row as (sof, eol, data)."""
     words = []
     for column, entry in enumerate(entries):
         data = entry & 0x7FFF if entry & ENTRY_VALID else 0
-        if not entry & ENTRY_VALID and 0 < column < LAST_COLUMN:
+        if fill and not entry & ENTRY_VALID and 0 < column < LAST_COLUMN:
             left = entries[column - 1]
             right = entries[column + 1]
             if left & ENTRY_VALID and right & ENTRY_VALID:
@@ -196,6 +197,7 @@
     def reset(self):
         self.displacement = 4
         self.fill_threshold = 0x0020
+        self.fill_disable = False
         self.fx = 0x7D00
         self.fy = 0x7D00
         self.cx = 0x5000
@@ -270,6 +272,7 @@
             self.displacement = min(data & 0x7, MAX_DISPLACEMENT)
         elif address == FILL_THRESHOLD:
             self.fill_threshold = data & 0x7FFF
+            self.fill_disable = bool(data & FILL_DISABLE)
         elif address == FX:
             self.fx = data
         elif address == FY:
@@ -308,7 +311,7 @@
         values = {
             BLOCK_ID: BLOCK_ID_VALUE,
             DISPLACEMENT: self.displacement,
-            FILL_THRESHOLD: self.fill_threshold,
+            FILL_THRESHOLD: self.fill_threshold | (FILL_DISABLE if self.fill_disable else 0),
             FX: self.fx,
             FY: self.fy,
             CX: self.cx,
@@ -409,10 +412,12 @@
             self.window_log.append((u, line, point, target, outcome))
 
     # RELEASE AND DRAIN
+    # A row is drained whole at its release, so a write of fill_disable is followed exactly only while no
+    # row drains. The block switches at the first pixel that its fill stage forms after the write.
     def release(self, last_row):
         for row in range(self.released_up_to + 1, last_row + 1):
             entries = self.rows.pop(row, [0] * WIDTH)
-            self.rect.extend(drain_row(entries, self.fill_threshold, row == 0))
+            self.rect.extend(drain_row(entries, self.fill_threshold, row == 0, not self.fill_disable))
         self.released_up_to = max(self.released_up_to, last_row)
 
     def close_frame(self, last_row):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,7 +5,7 @@
 import gen_cases
 import lens
 from glasseye_model import (CHECK, CX, CY, DISPLACEMENT, DROP_COUNT, EARLY_SOF, END,
-                            ENTRY_VALID, EXTRA_LINE, FILL_THRESHOLD, FILLED, FX, FY,
+                            ENTRY_VALID, EXTRA_LINE, FILL_DISABLE, FILL_THRESHOLD, FILLED, FX, FY,
                             GRID_ADDRESS, GRID_ENTRIES, GRID_X, GRID_Y, GRID_Z, LAST_COLUMN,
                             LONG_LINE, MIN_RANGE, NEAR_RANGE, POINT_DROPPED, POST,
                             SHORT_LINE, STATUS, WAIT_SOF, WIDTH, GlasseyeModel, convert,
@@ -407,6 +407,74 @@
         model.run([CHECK << 28 | GRID_Z << 16, END << 28])
 
 
+# FILL DISABLE (RELEASE 2.3)
+def test_fill_disable_reads_back_and_resets():
+    model = configured_model()
+    assert model.read_register(FILL_THRESHOLD) == 0x0030
+    for value, expected in ((0x8030, 0x8030), (0x4030, 0x4030), (0xFFFF, 0xFFFF), (0x7FFF, 0x7FFF),
+                            (0x8000, 0x8000)):
+        model.write_register(FILL_THRESHOLD, value)
+        assert model.read_register(FILL_THRESHOLD) == expected
+        assert model.fill_threshold == value & 0x7FFF
+    assert model.read_register(DISPLACEMENT) == 4 and model.read_register(MIN_RANGE) == 0
+    model.reset()
+    assert model.read_register(FILL_THRESHOLD) == 0x0020
+    assert not model.fill_disable
+
+
+def test_fill_disable_leaves_every_hole_empty():
+    entries = entries_with({10: 500, 12: 530, 20: 500, 22: 531, 30: 700})
+    on = drain_row(entries, 30, True)
+    off = drain_row(entries, 30, True, fill=False)
+    assert on[11] == (False, False, FILLED | 500)
+    assert off[11] == (False, False, 0)
+    assert [word for column, word in enumerate(on) if column != 11] == \
+        [word for column, word in enumerate(off) if column != 11]
+
+
+def feed_textured(model, lines, first_line=0, sof=True):
+    """Lines through a distorting lens, with depths that leave holes to fill."""
+    for line in range(first_line, first_line + lines):
+        for column in range(WIDTH):
+            model.accept(NEAR + 37 * (column % 5) + 11 * (line % 3), sof=sof and line == 0 and column == 0,
+                         eol=column == LAST_COLUMN)
+
+
+def test_fill_disable_changes_filled_pixels_alone():
+    def frame(fill_threshold):
+        model = configured_model(grid=lens.WORKLOAD_LENS.grid())
+        model.write_register(FILL_THRESHOLD, fill_threshold)
+        feed_textured(model, 240)
+        model.accept(FAR, sof=True)
+        return model
+
+    on = frame(0x30)
+    off = frame(FILL_DISABLE | 0x30)
+    assert (off.points, off.status, off.drop_count) == (on.points, on.status, on.drop_count)
+    assert len(off.rect) == len(on.rect) == 240 * WIDTH
+    changed = 0
+    for (sof, eol, data), word in zip(on.rect, off.rect):
+        if data & FILLED:
+            assert word == (sof, eol, 0)
+            changed += 1
+        else:
+            assert word == (sof, eol, data)
+    assert changed > 0
+
+
+def test_fill_disable_acts_on_rows_drained_after_the_write():
+    model = configured_model(grid=lens.WORKLOAD_LENS.grid())
+    feed_textured(model, 10)
+    model.write_register(FILL_THRESHOLD, FILL_DISABLE | 0x30)
+    feed_textured(model, 230, first_line=10, sof=False)
+    rows = rect_rows(model)
+    assert any(data & FILLED for row in rows[:6] for _, data in row)
+    assert not any(data & FILLED for row in rows[6:] for _, data in row)
+    model.write_register(FILL_THRESHOLD, 0x30)
+    feed_textured(model, 240)
+    assert any(data & FILLED for row in rect_rows(model)[240:] for _, data in row)
+
+
 # GRID ACCESS
 def test_grid_registers_write_and_move_on():
     model = GlasseyeModel([0] * GRID_ENTRIES)
@@ -441,7 +509,7 @@
     assert 0 < outside < 480
 
 
-@pytest.mark.parametrize("name", ["early_sof", "near_edges", "near_range"])
+@pytest.mark.parametrize("name", ["early_sof", "near_edges", "near_range", "fill_reset"])
 def test_committed_case_matches_generator(name):
     folder = os.path.join(gen_cases.REPOSITORY, "tests", "cases", name)
     grid = lens.WORKLOAD_LENS.grid()
@@ -458,3 +526,10 @@
     rect = read_hex(os.path.join(folder, "rect.hex"))
     assert rect == [e << 17 | s << 16 | d for s, e, d in model.rect] + [gen_cases.RECT_END]
     assert read_hex(os.path.join(folder, "final.hex")) == [model.status, model.drop_count]
+
+    # Release 2.3: the same stimulus with the hole fill off
+    nofill = GlasseyeModel(grid)
+    nofill.write_register(FILL_THRESHOLD, FILL_DISABLE | nofill.fill_threshold)
+    nofill.run(gen_cases.fill_off(commands))
+    rect = read_hex(os.path.join(folder, "rect_nofill.hex"))
+    assert rect == [e << 17 | s << 16 | d for s, e, d in nofill.rect] + [gen_cases.RECT_END]
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -14,35 +14,45 @@
 ``--recip-width N`` writes the outputs expected for another width (16 to 20), ``--case NAME`` writes one case only, and
 ``--output DIR`` writes elsewhere. The model's self-checks
 (``python3 -m pytest model``) compare the committed ``early_sof``,
-``near_edges`` and ``near_range`` cases with a fresh run, so a stale set of
-files fails them.
+``near_edges``, ``near_range`` and ``fill_reset`` cases with a fresh run, so
+a stale set of files fails them.
 
 Release 1.2 adds the cases ``near_range`` and ``near_edges`` and the command
 kinds 4 and 5. The model of release 1.2 rewrites the six cases of release 1.1
 byte for byte, since none of them writes ``min_range``.
 
+Release 2.3 adds ``rect_nofill.hex`` to every case, and the case
+``fill_reset``. ``rect_nofill.hex`` holds the rectified pixels with
+``fill_disable`` (bit 15 of ``fill_threshold``) written before the stimulus and
+set in every write of ``fill_threshold`` that the stimulus makes. Every pixel
+that ``rect.hex`` holds as filled is then a hole (0x0000), and the points, the
+other pixels and ``final.hex`` stay as they are. The model of release 2.3
+rewrites the other files byte for byte, since no stimulus sets bit 15.
+
 Files
 -----
 
 Every file is read with ``$readmemh``. It holds one hex value per line, with
 no comments and no address marks.
 
-================  ======  =========================================================
-file              digits  content
-================  ======  =========================================================
-``grid.hex``      12      336 ray grid entries {z, y, x} in Q1.15, in the order
-                          r * 21 + c (r grid row, c grid column)
-``grid2.hex``     12      second grid in the same format, only where the stimulus
-                          has a grid reload
-``stimulus.hex``  8       commands, kind in bits 31:28 (below)
-``points.hex``    13      expected points in output order (bit 49 ``point_eol``,
-                          bit 48 ``point_sof``, bits 47:0 ``point_data``), then an
-                          end line with bit 51 set
-``rect.hex``      5       expected rectified pixels in output order (bit 17
-                          ``rect_eol``, bit 16 ``rect_sof``, bits 15:0
-                          ``rect_data``), then an end line with bit 19 set
-``final.hex``     4       ``status``, then ``drop_count``, after the whole stimulus
-================  ======  =========================================================
+====================  ======  =========================================================
+file                  digits  content
+====================  ======  =========================================================
+``grid.hex``          12      336 ray grid entries {z, y, x} in Q1.15, in the order
+                              r * 21 + c (r grid row, c grid column)
+``grid2.hex``         12      second grid in the same format, only where the stimulus
+                              has a grid reload
+``stimulus.hex``      8       commands, kind in bits 31:28 (below)
+``points.hex``        13      expected points in output order (bit 49 ``point_eol``,
+                              bit 48 ``point_sof``, bits 47:0 ``point_data``), then an
+                              end line with bit 51 set
+``rect.hex``          5       expected rectified pixels in output order (bit 17
+                              ``rect_eol``, bit 16 ``rect_sof``, bits 15:0
+                              ``rect_data``), then an end line with bit 19 set
+``rect_nofill.hex``   5       release 2.3: the rectified pixels in the same format
+                              with the hole fill off (above)
+``final.hex``         4       ``status``, then ``drop_count``, after the whole stimulus
+====================  ======  =========================================================
 
 =========  ================  ========================  ================================
 kind       fields            testbench                 model
@@ -150,6 +160,10 @@
                  of 321 pixels, then lines 240 to 242 of ranges below 16. A check of
                  ``status`` (no ``near_range``) and ``min_range``, a write of 0x0400,
                  and a ``sof`` word.
+``fill_reset``   release 2.3. The register writes without ``fill_threshold``, which
+                 stays at its reset value 0x0020, then 40 lines of the room scene and
+                 a ``sof`` word. The testbench sets ``fill_disable`` and clears it by
+                 a core reset with no write in between.
 ===============  ==================================================================
 
 Lens and scenes
