--- a/model/gangway_model.py
+++ b/model/gangway_model.py
@@ -29,7 +29,9 @@
 RESET_VALUES["ROW_STEP"] = ONE
 RESET_VALUES["COL_STEP"] = ONE
 
-REVISION = 2
+REVISION = 4
+
+ID_VERSIONS = {1: 1, 2: 2, 3: 2, 4: 3}
 
 COUNTER_ADDRESSES = {
     "FRAMES_IN": 0x03,
@@ -41,6 +43,20 @@
 
 DROP_COUNTERS = ("DROP_MALFORMED", "DROP_NO_BUFFER", "DROP_ABORT")
 
+STATUS_ADDRESS = 0x02
+
+# bit and width of each STATUS field
+STATUS_FIELDS = {
+    "IDLE": (0, 1),
+    "RECEIVING": (1, 1),
+    "BUFFERS": (2, 2),
+    "MALFORMED": (8, 1),
+    "NO_BUFFER": (9, 1),
+    "ABORTED": (10, 1),
+    "REFUSED": (11, 1),
+    "SATURATED": (12, 1),
+}
+
 
 def signed(value, bits):
     value &= (1 << bits) - 1
@@ -133,13 +149,24 @@
 # identification and counters
 
 def check_revision(revision):
-    if revision not in (1, 2):
-        raise ValueError(f"revision {revision} is not 1 or 2")
+    if revision not in ID_VERSIONS:
+        raise ValueError(f"revision {revision} is not 1 to 4")
     return revision
 
 
 def id_value(taps, revision=REVISION):
-    return (0x4757 << 16) | (check_revision(revision) << 8) | taps
+    return (0x4757 << 16) | (ID_VERSIONS[check_revision(revision)] << 8) | taps
+
+
+def status_word(**fields):
+    word = 0
+    for name, value in fields.items():
+        low, width = STATUS_FIELDS[name]
+        value = int(value)
+        if not 0 <= value < (1 << width):
+            raise ValueError(f"STATUS field {name} = {value} does not fit in {width} bits")
+        word |= value << low
+    return word
 
 
 def header_words(scan_x, scan_y, frame_number):
@@ -151,18 +178,35 @@
         self.revision = check_revision(revision)
         self.values = dict.fromkeys(COUNTER_ADDRESSES, 0)
 
-    def cycle(self, events=(), clear_counts=False):
+    def saturated(self):
+        if self.revision < 4:
+            return False
+        return any(self.values[name] == 0xFFFF for name in DROP_COUNTERS)
+
+    def read(self, address):
+        # STATUS here gives only the field that follows the counters
+        if address == STATUS_ADDRESS:
+            return status_word(SATURATED=self.saturated())
+        for name, counter_address in COUNTER_ADDRESSES.items():
+            if counter_address == address:
+                return self.values[name]
+        raise ValueError(f"address {address:#04x} is neither a counter nor STATUS")
+
+    def cycle(self, events=(), clear_counts=False, read=None):
         # one clk cycle, in which each counter counts at most one event
+        # a read served in the cycle returns the state before its clock edge
+        data = None if read is None else self.read(read)
         if clear_counts:
             self.values = dict.fromkeys(COUNTER_ADDRESSES, 0)
-            return
+            return data
         for name in set(events):
             value = self.values[name] + 1
 
             # drop counters hold at 0xFFFF from revision 2
-            if self.revision == 2 and name in DROP_COUNTERS:
+            if self.revision >= 2 and name in DROP_COUNTERS:
                 value = min(value, 0xFFFF)
             self.values[name] = value & 0xFFFF
+        return data
 
     def admit(self, clear_counts=False):
         # the header's frame number is FRAMES_IN before the admission
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,3 +1,4 @@
+import itertools
 import os
 import random
 import sys
@@ -336,6 +337,9 @@
 # identification and counters
 
 FULL = 0xFFFF
+REVISIONS = [1, 2, 3, 4]
+STATUS = model.STATUS_ADDRESS
+SATURATED = 1 << 12
 
 
 def count(counters, name, events):
@@ -345,19 +349,23 @@
 
 
 def test_id_value():
-    assert model.id_value(6, revision=1) == 0x4757_0106
-    assert model.id_value(6, revision=2) == 0x4757_0206
-    assert model.id_value(8) == 0x4757_0208
-    with pytest.raises(ValueError):
-        model.id_value(6, revision=3)
-    with pytest.raises(ValueError):
-        model.Counters(revision=0)
+    expected = {1: 0x4757_0106, 2: 0x4757_0206, 3: 0x4757_0206, 4: 0x4757_0306}
+    for revision, value in expected.items():
+        assert model.id_value(6, revision=revision) == value
+    assert model.id_value(4, revision=3) == 0x4757_0204
+    assert model.id_value(8) == 0x4757_0308
+    assert model.Counters().revision == 4
+    for revision in (0, 5):
+        with pytest.raises(ValueError):
+            model.id_value(6, revision=revision)
+        with pytest.raises(ValueError):
+            model.Counters(revision=revision)
 
 
+@pytest.mark.parametrize("revision", [2, 3, 4])
 @pytest.mark.parametrize("name", model.DROP_COUNTERS)
-def test_drop_counter_holds_in_revision_2(name):
-    counters = model.Counters()
-    assert counters.revision == 2
+def test_drop_counter_holds_from_revision_2(name, revision):
+    counters = model.Counters(revision)
     assert count(counters, name, FULL) == FULL
     assert count(counters, name, 3) == FULL
     assert all(value == 0 for other, value in counters.values.items() if other != name)
@@ -375,7 +383,7 @@
     assert count(counters, name, 2) == 2
 
 
-@pytest.mark.parametrize("revision", [1, 2])
+@pytest.mark.parametrize("revision", REVISIONS)
 def test_frame_number_follows_frames_in_past_wrap(revision):
     counters = model.Counters(revision)
     numbers = []
@@ -390,7 +398,7 @@
     assert counters.values["FRAMES_OUT"] == 2
 
 
-@pytest.mark.parametrize("revision", [1, 2])
+@pytest.mark.parametrize("revision", REVISIONS)
 def test_clear_counts_clears_all_five(revision):
     counters = model.Counters(revision)
     names = list(model.COUNTER_ADDRESSES)
@@ -405,7 +413,7 @@
     assert all(value == 1 for value in counters.values.values())
 
 
-@pytest.mark.parametrize("revision", [1, 2])
+@pytest.mark.parametrize("revision", REVISIONS)
 def test_event_in_clear_cycle_is_lost(revision):
     counters = model.Counters(revision)
     names = list(model.COUNTER_ADDRESSES)
@@ -420,3 +428,126 @@
     assert counters.admit(clear_counts=True) == 4
     assert counters.values["FRAMES_IN"] == 0
     assert counters.admit() == 0
+
+
+# saturation flag of revision 4
+
+def test_status_word():
+    assert model.status_word() == 0
+    assert model.status_word(IDLE=1) == 0x0001
+    assert model.status_word(RECEIVING=1, BUFFERS=2) == 0x000A
+    assert model.status_word(MALFORMED=1, REFUSED=1, SATURATED=True) == 0x1900
+    with pytest.raises(ValueError):
+        model.status_word(BUFFERS=4)
+    with pytest.raises(KeyError):
+        model.status_word(ENABLE=1)
+
+
+@pytest.mark.parametrize("name", model.DROP_COUNTERS)
+def test_saturated_at_each_drop_counter(name):
+    counters = model.Counters(4)
+    count(counters, name, FULL - 1)
+    assert not counters.saturated()
+    assert counters.read(STATUS) == 0
+
+    count(counters, name, 1)
+    assert counters.saturated()
+    assert counters.read(STATUS) == SATURATED
+
+    count(counters, name, 2)
+    counters.cycle(list(model.COUNTER_ADDRESSES))
+    assert counters.read(model.COUNTER_ADDRESSES[name]) == FULL
+    assert counters.read(STATUS) == SATURATED
+
+    counters.cycle(clear_counts=True)
+    assert not counters.saturated()
+    assert counters.read(STATUS) == 0
+
+
+def test_frame_counters_do_not_saturate():
+    counters = model.Counters(4)
+    count(counters, "FRAMES_IN", FULL)
+    count(counters, "FRAMES_OUT", FULL)
+    for name in model.DROP_COUNTERS:
+        count(counters, name, FULL - 1)
+    assert counters.read(STATUS) == 0
+
+
+@pytest.mark.parametrize("names", list(itertools.combinations(model.DROP_COUNTERS, 2)))
+def test_saturated_with_two_counters(names):
+    counters = model.Counters(4)
+    for name in names:
+        count(counters, name, FULL - 1)
+
+    # both reach 0xFFFF in one cycle
+    counters.cycle(names)
+    assert all(counters.values[name] == FULL for name in names)
+    assert counters.read(STATUS) == SATURATED
+
+    counters.cycle(clear_counts=True)
+    assert counters.read(STATUS) == 0
+
+    count(counters, names[0], FULL)
+    count(counters, names[1], FULL)
+    assert counters.read(STATUS) == SATURATED
+    counters.cycle(clear_counts=True)
+    assert all(value == 0 for value in counters.values.values())
+    assert counters.read(STATUS) == 0
+
+
+@pytest.mark.parametrize("name", model.DROP_COUNTERS)
+def test_clear_wins_over_saturating_drop(name):
+    counters = model.Counters(4)
+    count(counters, name, FULL - 1)
+
+    assert counters.cycle([name], clear_counts=True, read=STATUS) == 0
+    assert counters.values[name] == 0
+    assert not counters.saturated()
+    assert counters.read(STATUS) == 0
+
+
+@pytest.mark.parametrize("name", model.DROP_COUNTERS)
+def test_read_in_cycle_of_saturating_drop(name):
+    address = model.COUNTER_ADDRESSES[name]
+    for read, before, after in ((STATUS, 0, SATURATED), (address, FULL - 1, FULL)):
+        counters = model.Counters(4)
+        count(counters, name, FULL - 1)
+        assert counters.cycle([name], read=read) == before
+        assert counters.cycle(read=read) == after
+
+
+@pytest.mark.parametrize("revision", [1, 2, 3])
+def test_saturated_reads_0_before_revision_4(revision):
+    counters = model.Counters(revision)
+    full_cycles = 0
+    for _ in range(FULL + 2):
+        assert counters.cycle(model.DROP_COUNTERS, read=STATUS) == 0
+        assert not counters.saturated()
+        full_cycles += counters.values["DROP_ABORT"] == FULL
+    assert full_cycles == (1 if revision == 1 else 3)
+
+
+def test_revision_3_counts_as_revision_2():
+    generator = random.Random(13)
+    revision_2 = model.Counters(2)
+    revision_3 = model.Counters(3)
+    names = list(model.COUNTER_ADDRESSES)
+    addresses = list(model.COUNTER_ADDRESSES.values()) + [STATUS]
+
+    held = 0
+    for _ in range(3):
+        for counters in (revision_2, revision_3):
+            for name in model.DROP_COUNTERS:
+                count(counters, name, FULL - 40)
+        for _ in range(400):
+            events = [name for name in names if generator.random() < 0.3]
+            read = generator.choice(addresses)
+            assert revision_2.cycle(events, read=read) == revision_3.cycle(events, read=read)
+            assert revision_2.values == revision_3.values
+            held += FULL in revision_3.values.values()
+
+        events = [name for name in names if generator.random() < 0.5]
+        assert revision_2.cycle(events, True, STATUS) == revision_3.cycle(events, True, STATUS) == 0
+        assert revision_2.values == revision_3.values
+    assert held >= 600
+    assert model.id_value(6, revision=3) == model.id_value(6, revision=2)
