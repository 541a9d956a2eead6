--- a/model/gangway_model.py
+++ b/model/gangway_model.py
@@ -29,6 +29,18 @@
 RESET_VALUES["ROW_STEP"] = ONE
 RESET_VALUES["COL_STEP"] = ONE
 
+REVISION = 2
+
+COUNTER_ADDRESSES = {
+    "FRAMES_IN": 0x03,
+    "FRAMES_OUT": 0x04,
+    "DROP_MALFORMED": 0x05,
+    "DROP_NO_BUFFER": 0x06,
+    "DROP_ABORT": 0x07,
+}
+
+DROP_COUNTERS = ("DROP_MALFORMED", "DROP_NO_BUFFER", "DROP_ABORT")
+
 
 def signed(value, bits):
     value &= (1 << bits) - 1
@@ -118,6 +130,47 @@
     return output.T.reshape(-1)
 
 
+# identification and counters
+
+def check_revision(revision):
+    if revision not in (1, 2):
+        raise ValueError(f"revision {revision} is not 1 or 2")
+    return revision
+
+
+def id_value(taps, revision=REVISION):
+    return (0x4757 << 16) | (check_revision(revision) << 8) | taps
+
+
+def header_words(scan_x, scan_y, frame_number):
+    return [scan_x & 0xFFFF, scan_y & 0xFFFF, frame_number & 0xFFFF]
+
+
+class Counters:
+    def __init__(self, revision=REVISION):
+        self.revision = check_revision(revision)
+        self.values = dict.fromkeys(COUNTER_ADDRESSES, 0)
+
+    def cycle(self, events=(), clear_counts=False):
+        # one clk cycle, in which each counter counts at most one event
+        if clear_counts:
+            self.values = dict.fromkeys(COUNTER_ADDRESSES, 0)
+            return
+        for name in set(events):
+            value = self.values[name] + 1
+
+            # drop counters hold at 0xFFFF from revision 2
+            if self.revision == 2 and name in DROP_COUNTERS:
+                value = min(value, 0xFFFF)
+            self.values[name] = value & 0xFFFF
+
+    def admit(self, clear_counts=False):
+        # the header's frame number is FRAMES_IN before the admission
+        frame_number = self.values["FRAMES_IN"]
+        self.cycle(["FRAMES_IN"], clear_counts)
+        return frame_number
+
+
 # host helpers
 
 def to_s114(value, name="value"):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -331,3 +331,92 @@
         actual = model.process_frame(image, regs, scan_x, scan_y, coef_row, coef_col)
         assert list(actual) == expected
         assert sum(1 for pixel in expected if 0 < pixel < 65535) > 200
+
+
+# identification and counters
+
+FULL = 0xFFFF
+
+
+def count(counters, name, events):
+    for _ in range(events):
+        counters.cycle([name])
+    return counters.values[name]
+
+
+def test_id_value():
+    assert model.id_value(6, revision=1) == 0x4757_0106
+    assert model.id_value(6, revision=2) == 0x4757_0206
+    assert model.id_value(8) == 0x4757_0208
+    with pytest.raises(ValueError):
+        model.id_value(6, revision=3)
+    with pytest.raises(ValueError):
+        model.Counters(revision=0)
+
+
+@pytest.mark.parametrize("name", model.DROP_COUNTERS)
+def test_drop_counter_holds_in_revision_2(name):
+    counters = model.Counters()
+    assert counters.revision == 2
+    assert count(counters, name, FULL) == FULL
+    assert count(counters, name, 3) == FULL
+    assert all(value == 0 for other, value in counters.values.items() if other != name)
+
+    counters.cycle(clear_counts=True)
+    assert counters.values[name] == 0
+    assert count(counters, name, 2) == 2
+
+
+@pytest.mark.parametrize("name", model.DROP_COUNTERS)
+def test_drop_counter_wraps_in_revision_1(name):
+    counters = model.Counters(revision=1)
+    assert count(counters, name, FULL) == FULL
+    assert count(counters, name, 1) == 0
+    assert count(counters, name, 2) == 2
+
+
+@pytest.mark.parametrize("revision", [1, 2])
+def test_frame_number_follows_frames_in_past_wrap(revision):
+    counters = model.Counters(revision)
+    numbers = []
+    for _ in range(FULL + 3):
+        header = model.header_words(-5, 7, counters.admit())
+        numbers.append(header[2])
+        counters.cycle(["FRAMES_OUT"])
+    assert header[:2] == [0xFFFB, 7]
+    assert numbers[:2] == [0, 1]
+    assert numbers[FULL - 1:] == [FULL - 1, FULL, 0, 1]
+    assert counters.values["FRAMES_IN"] == 2
+    assert counters.values["FRAMES_OUT"] == 2
+
+
+@pytest.mark.parametrize("revision", [1, 2])
+def test_clear_counts_clears_all_five(revision):
+    counters = model.Counters(revision)
+    names = list(model.COUNTER_ADDRESSES)
+    for index, name in enumerate(names):
+        count(counters, name, index + 1)
+    assert list(counters.values.values()) == [1, 2, 3, 4, 5]
+
+    counters.cycle(clear_counts=True)
+    assert all(value == 0 for value in counters.values.values())
+
+    counters.cycle(names)
+    assert all(value == 1 for value in counters.values.values())
+
+
+@pytest.mark.parametrize("revision", [1, 2])
+def test_event_in_clear_cycle_is_lost(revision):
+    counters = model.Counters(revision)
+    names = list(model.COUNTER_ADDRESSES)
+    for name in names:
+        count(counters, name, 4)
+
+    counters.cycle(names, clear_counts=True)
+    assert all(value == 0 for value in counters.values.values())
+
+    # a frame admitted with the clear keeps its number, and the next one is frame 0
+    count(counters, "FRAMES_IN", 4)
+    assert counters.admit(clear_counts=True) == 4
+    assert counters.values["FRAMES_IN"] == 0
+    assert counters.admit() == 0
