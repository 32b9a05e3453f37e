# ============================================================================
# model.patch
# Zone width and revision in the reference model
# ============================================================================

--- a/model/nakusp_model.py
+++ b/model/nakusp_model.py
@@ -20,6 +20,7 @@
 STEPS        = 64
 BANKS        = 4
 LANE_CHOICES = (8, 16, 32)
+REVISIONS    = ("base", "eco")
 
 
 # ----------------------------------------------------------------------------
@@ -34,8 +35,20 @@
     return first, count
 
 
-def zone_word(first, count):
-    return (count << 8) | first
+def zone_word(first, count, width=0):
+    return (width << 16) | (count << 8) | first
+
+
+def zone_width(zone, revision="base"):
+    # Bits 21:16 are reserved in the base revision
+    if revision not in REVISIONS:
+        raise ValueError(f"unknown revision {revision}")
+    return (zone >> 16) & 0x3F if revision == "eco" else 0
+
+
+def zone_columns(width):
+    # Widths 1 to 31 mask the columns from the width on, others give the full zone
+    return width if 1 <= width < COLUMNS else COLUMNS
 
 
 # ----------------------------------------------------------------------------
@@ -118,15 +131,15 @@
     return {key: np.stack([row[key] for row in rows]) for key in rows[0]}
 
 
-def image_beats(result):
+def image_beats(result, columns=COLUMNS):
     # (tuser, tlast, tdata) in raster order
     beats = []
     count = result["out_i"].shape[0]
     for row in range(count):
-        for c in range(COLUMNS):
+        for c in range(columns):
             data  = (int(result["out_q"][row, c]) & 0xFFFF) << 16
             data |= int(result["out_i"][row, c]) & 0xFFFF
-            beats.append((int(row == 0 and c == 0), int(c == COLUMNS - 1), data))
+            beats.append((int(row == 0 and c == 0), int(c == columns - 1), data))
     return beats
 
 
@@ -134,9 +147,9 @@
 # Window fetch and refetch count
 # ----------------------------------------------------------------------------
 
-def bank_fetch(delays):
+def bank_fetch(delays, open_lanes=None):
     # Windows of one bank in one step, in fetch order, with the lanes each counts
-    pending = list(range(len(delays)))
+    pending = list(range(len(delays))) if open_lanes is None else list(open_lanes)
     windows = []
     while pending:
         w       = min(delays[lane] >> 4 for lane in pending)
@@ -158,44 +171,53 @@
     return banks
 
 
-def step_fetches(banks):
-    return max(len(bank_fetch(delays)) for delays in banks)
+def open_lanes(lanes, first_column, columns=COLUMNS):
+    # Lanes of a group whose column lies inside the zone width
+    return [lane for lane in range(lanes) if first_column + lane < columns]
+
+
+def step_fetches(banks, open_lanes=None):
+    # A step whose lanes are all masked still takes its one fetch cycle
+    return max(1, max(len(bank_fetch(delays, open_lanes)) for delays in banks))
 
 
-def refetches(delay, first, count, lanes):
+def refetches(delay, first, count, lanes, columns=COLUMNS):
     total = 0
     for y in range(first, first + count):
         for first_column in range(0, COLUMNS, lanes):
+            opened = open_lanes(lanes, first_column, columns)
             for k in range(STEPS):
-                total += step_fetches(step_banks(delay, y, lanes, first_column, k)) - 1
+                total += step_fetches(step_banks(delay, y, lanes, first_column, k), opened) - 1
     return total
 
 
-def group_counts(capture_i, capture_q, delay, y, lanes, first_column):
+def group_counts(capture_i, capture_q, delay, y, lanes, first_column, columns=COLUMNS):
     # Sign counts of one lane group taken through the windows, as the coherence pass reads them
     negative_i = [0] * lanes
     negative_q = [0] * lanes
     pairs      = [0] * lanes
     extra      = 0
+    opened     = open_lanes(lanes, first_column, columns)
     for k in range(STEPS):
         s     = k >> 4
         r     = k & 15
         banks = step_banks(delay, y, lanes, first_column, k)
         for b, delays in enumerate(banks):
             t = 4 * b + s
-            for w, counted in bank_fetch(delays):
+            for w, counted in bank_fetch(delays, opened):
                 window_i = capture_i[t, r, 16 * w:16 * w + 32] < 0
                 window_q = capture_q[t, r, 16 * w:16 * w + 32] < 0
                 for lane in counted:
                     negative_i[lane] += int(window_i[delays[lane] - 16 * w])
                     negative_q[lane] += int(window_q[delays[lane] - 16 * w])
                     pairs[lane]      += 1
-        extra += step_fetches(banks) - 1
+        extra += step_fetches(banks, opened) - 1
     return negative_i, negative_q, pairs, extra
 
 
-def pass_lengths(delay, first, count, lanes):
-    extra = refetches(delay, first, count, lanes)
+def pass_lengths(delay, first, count, lanes, columns=COLUMNS):
+    # Masked groups keep their fetch cycles, only their refetches go
+    extra = refetches(delay, first, count, lanes, columns)
     return {
         "amplitude": 128 * count,
         "coherence": count * (COLUMNS // lanes) * STEPS + extra,
@@ -280,10 +302,12 @@
     return words
 
 
-def check_case(folder):
+def check_case(folder, revision="base"):
     folder = Path(folder)
     delay, exponent = table_contents(read_hex(folder / "table.hex"))
-    first, count    = zone_rows(read_hex(folder / "zone.hex")[0])
+    zone            = read_hex(folder / "zone.hex")[0]
+    first, count    = zone_rows(zone)
+    columns         = zone_columns(zone_width(zone, revision))
     stream          = read_hex(folder / "acq.hex")
     beats           = [((word >> 65) & 3, (word >> 64) & 1, word & (2**64 - 1)) for word in stream]
     capture_i, capture_q = capture_from_beats(beats)
@@ -292,7 +316,7 @@
         return "acq.hex framing differs"
 
     result   = image(capture_i, capture_q, delay, exponent, first, count)
-    expected = [(tuser << 33) | (tlast << 32) | data for tuser, tlast, data in image_beats(result)]
+    expected = [(tuser << 33) | (tlast << 32) | data for tuser, tlast, data in image_beats(result, columns)]
     if read_hex(folder / "image.hex") != expected:
         return "image.hex differs"
 
@@ -303,7 +327,7 @@
 
     figures = []
     for lanes in LANE_CHOICES:
-        lengths  = pass_lengths(delay, first, count, lanes)
+        lengths  = pass_lengths(delay, first, count, lanes, columns)
         figures += [lengths["amplitude"], lengths["coherence"], lengths["refetches"]]
     if read_hex(folder / "expect.hex") != figures:
         return "expect.hex differs"
@@ -311,9 +335,14 @@
 
 
 if __name__ == "__main__":
+    arguments = sys.argv[1:]
+    revision  = "base"
+    if arguments[:1] == ["--revision"] and len(arguments) > 1:
+        revision  = arguments[1]
+        arguments = arguments[2:]
     failures = 0
-    for folder in sys.argv[1:]:
-        problem = check_case(folder)
+    for folder in arguments:
+        problem = check_case(folder, revision)
         print(f"{folder}: {problem or 'matches the model'}")
         failures += problem is not None
-    sys.exit(1 if failures or len(sys.argv) < 2 else 0)
+    sys.exit(1 if failures or not arguments else 0)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -48,6 +48,26 @@
     assert model.step_fetches(banks) == 3
 
 
+# Lanes 0 and 1 open (zone width 2), then the whole group masked
+HAND_WINDOWS_WIDTH_2 = [
+    [(0, [0, 1])],
+    [(2, [0, 1])],
+    [(7, [0, 1])],
+    [(2, [0, 1])],
+]
+
+
+def test_hand_step_masked():
+    delay  = hand_table()
+    banks  = model.step_banks(delay, 5, 8, 0, 0)
+    opened = model.open_lanes(8, 0, 2)
+    assert opened == [0, 1]
+    assert [model.bank_fetch(delays, opened) for delays in banks] == HAND_WINDOWS_WIDTH_2
+    assert model.step_fetches(banks, opened) == 1
+    assert model.open_lanes(8, 8, 2) == []
+    assert model.step_fetches(model.step_banks(delay, 5, 8, 8, 0), []) == 1
+
+
 def test_hand_pixel():
     # Every pair reads sample 7. I is -3 on transmits 0 to 3 and 5 elsewhere, Q is 100.
     delay = np.full((model.OFFSETS, model.ROWS), 7, dtype=np.int32)
@@ -160,6 +180,65 @@
 # Vectorized image against the plain pixel sum
 # ----------------------------------------------------------------------------
 
+def test_masked_lanes_count_once():
+    capture_i, capture_q, delay, exponent = random_inputs(17)
+    result = model.image(capture_i, capture_q, delay, exponent, 0, 2)
+    for lanes in model.LANE_CHOICES:
+        for columns in (1, 7, 16, 17, 31):
+            for y in range(2):
+                extra = 0
+                for first_column in range(0, model.COLUMNS, lanes):
+                    negative_i, negative_q, pairs, refetched = model.group_counts(
+                        capture_i, capture_q, delay, y, lanes, first_column, columns)
+                    for lane in range(lanes):
+                        column = first_column + lane
+                        if column < columns:
+                            assert pairs[lane] == 256, (lanes, columns, column)
+                            assert negative_i[lane] == result["negative_i"][y, column]
+                            assert negative_q[lane] == result["negative_q"][y, column]
+                        else:
+                            assert pairs[lane] == 0, (lanes, columns, column)
+                    extra += refetched
+                assert extra == model.refetches(delay, y, 1, lanes, columns)
+                assert extra <= model.refetches(delay, y, 1, lanes)
+
+
+# ----------------------------------------------------------------------------
+# Zone width against the base revision
+# ----------------------------------------------------------------------------
+
+def test_zone_width():
+    zone = model.zone_word(2, 5, 17)
+    assert zone == 0x110502
+    assert model.zone_rows(zone) == (2, 5)
+    assert model.zone_width(zone, "eco") == 17
+    assert model.zone_width(zone, "base") == 0
+    assert model.zone_width(0xFFFFFFFF, "eco") == 63
+    assert [model.zone_columns(w) for w in (0, 1, 15, 16, 17, 31, 32, 63)] == [32, 1, 15, 16, 17, 31, 32, 32]
+
+
+def test_full_widths_give_base():
+    capture_i, capture_q, delay, exponent = random_inputs(19)
+    result = model.image(capture_i, capture_q, delay, exponent, 10, 2)
+    base_beats = model.image_beats(result)
+    for width in (0, 32, 63):
+        columns = model.zone_columns(model.zone_width(model.zone_word(10, 2, width), "eco"))
+        assert model.image_beats(result, columns) == base_beats
+        for lanes in model.LANE_CHOICES:
+            assert model.pass_lengths(delay, 10, 2, lanes, columns) == model.pass_lengths(delay, 10, 2, lanes)
+
+
+def test_narrow_beats():
+    capture_i, capture_q, delay, exponent = random_inputs(23)
+    result = model.image(capture_i, capture_q, delay, exponent, 0, 3)
+    full   = model.image_beats(result)
+    beats  = model.image_beats(result, 17)
+    assert len(beats) == 3 * 17
+    assert [tuser for tuser, _, _ in beats] == [1] + [0] * (3 * 17 - 1)
+    assert [n for n, (_, tlast, _) in enumerate(beats) if tlast] == [16, 33, 50]
+    assert [data for _, _, data in beats] == [full[32 * row + c][2] for row in range(3) for c in range(17)]
+
+
 def test_image_matches_pixel():
     capture_i, capture_q, delay, exponent = random_inputs(11)
     result = model.image(capture_i, capture_q, delay, exponent, 45, 3)
