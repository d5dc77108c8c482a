diff -ruN -x __pycache__ a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -467,7 +467,7 @@
 # enables, lane faults and tiles as the bench, and each step records the
 # access with the response and read value that the model gives.
 
-EVENT_COMMAND = "python3 model/make_cases.py --events"
+EVENT_COMMAND = "python3 build/eco/src/model/make_cases.py --events --output eco/cases"
 
 # step kinds of steps.hex
 STEP_WRITE = 1
@@ -481,7 +481,7 @@
 # counts them itself.
 DROP_WINDOWS = {
     "overflow": [(240, 479), (680, 719), (1680 + 440, 1680 + 479)],
-    "drop_count": [(680, 719)],
+    "drop_count": [(680, 719), (1400, 1439)],
 }
 
 
@@ -641,21 +641,29 @@
     run.tiles(3, 720, 959, fault=720 + 120)
     run.read_step()
 
-    # DROP_COUNT is read only
+    # a write at column 100 of a clean frame clears both fields, then drops as in frame 2
+    run.tiles(4, 960, 1059)
     run.write_step(model.DROP_COUNT, 0xFFFF_FFFF)
+    run.tiles(4, 1060, 1199)
+    run.tiles(5, 1200, 1439)
+    run.read_step()
+
+    # writes between frames, the first with no byte strobe
+    run.write_step(model.DROP_COUNT, 0xFFFF_FFFF, 0b0000)
     run.write_step(model.DROP_COUNT, 0x0000_0000)
 
-    # register file reset at column 40, core reset at column 150, each followed by a read
-    run.tiles(4, 960, 999)
+    # A lane slip at column 20 leaves a count for the register file reset at
+    # column 40 to keep. The core reset at column 150 clears it.
+    run.tiles(6, 1440, 1479, fault=1440 + 20)
     run.core.reset_config()
     run.read_step()
-    run.tiles(4, 1000, 1109)
+    run.tiles(6, 1480, 1589, fault=1440 + 20)
     run.core.reset_core()
     run.read_step()
-    run.tiles(4, 1110, 1199)
+    run.tiles(6, 1590, 1679)
 
     # a lane slip while the block is disabled
-    run.tiles(5, 1200, 1439, fault=1200 + 60)
+    run.tiles(7, 1680, 1919, fault=1680 + 60)
     run.read_step()
 
 
@@ -666,8 +674,9 @@
                 "enable cleared and set again, a tile that is not a frame start after the enable."),
     "drop_run": (drop_run_events, "Tiles 33 to 239 of frame 1 dropped as one run."),
     "drop_count": (drop_count_events, "FRAME_ROWS writes with strobes, an enable in mid-frame, drops "
-                   "with the read data stalled, a lane slip, writes to DROP_COUNT, a register file "
-                   "reset and a core reset in mid-frame, a lane slip while disabled."),
+                   "with the read data stalled, a lane slip, a write to DROP_COUNT in mid-frame, drops "
+                   "again, two writes to DROP_COUNT between frames, a lane slip, a register file reset "
+                   "and a core reset in mid-frame, a lane slip while disabled."),
 }
 
 
@@ -726,18 +735,22 @@
 
 
 EVENT_README = """\
-Event cases
-===========
+Event cases of release 2.1
+==========================
 
-These cases are made by the reference model's case generator
-(``model/make_cases.py``) and must not be edited by hand. ``make events``
-writes them from the repository root with
+These cases are generated files. They are made by the case generator of the
+patched reference model (``model/make_cases.py`` of release 2.1, which
+``make eco-src`` copies and patches into ``build/eco/src``) and must not be
+edited by hand. ``make eco-cases`` writes them from the repository root with
 
 .. code-block:: sh
 
    {command}
 
-and ``make events-check`` makes them again and fails on any difference.
+and ``make eco-cases-check`` makes them again and fails on any difference.
+In release 2.1 a write to DROP_COUNT clears both fields, so the
+``drop_count`` case differs from release 2.0's and the other three are the
+same.
 
 The bench's tests ``overflow``, ``framing``, ``drop_run`` and ``drop_count``
 check DROP_COUNT and the FRAME_ROWS responses at fixed steps. The generator
@@ -769,7 +782,7 @@
    * - ``overflow``
      - 0: 240 to 479, 1: 680 to 719, 2: 2120 to 2159
    * - ``drop_count``
-     - 0: 680 to 719
+     - 0: 680 to 719, 1: 1400 to 1439
 
 Cases
 -----
diff -ruN -x __pycache__ a/model/mctnr_model.py b/model/mctnr_model.py
--- a/model/mctnr_model.py
+++ b/model/mctnr_model.py
@@ -552,6 +552,8 @@
     def write_register(self, address, data, strobe=0xF):
         was_enabled = bool(self.registers[CTRL] & 1)
         response = self.registers.write(address, data, strobe)
+        if address == DROP_COUNT:
+            self.clear_counts()
         if address != CTRL:
             return response
         now_enabled = bool(self.registers[CTRL] & 1)
@@ -584,6 +586,13 @@
         if was_enabled and self.enabled:
             self.stopping = True
 
+    # clear by a write to DROP_COUNT, from release 2.1
+    def clear_counts(self):
+        """Both fields clear, whatever the data and strobes of the write. The
+        frame and the alignment state stay as they are."""
+        self.dropped_tiles = 0
+        self.alignment_losses = 0
+
     # loss events, counted only while the core runs
     def count_drop(self):
         if self.enabled:
diff -ruN -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -269,9 +269,9 @@
     _, core = model.simulate(config, tiles, dropped=dropped, store=store)
     assert core.read_register(model.DROP_COUNT) == 3
 
-    # read only: a write answers OKAY and changes nothing
-    assert core.write_register(model.DROP_COUNT, 0) == model.OKAY
-    assert core.read_register(model.DROP_COUNT) == 3
+    # from release 2.1 a write answers OKAY and clears the count
+    assert core.write_register(model.DROP_COUNT, 3) == model.OKAY
+    assert core.read_register(model.DROP_COUNT) == 0
 
     # errors while waiting after the enable count nothing
     core = enabled_core()
@@ -337,6 +337,66 @@
     assert core.read_register(model.DROP_COUNT) == 0
 
 
+def test_drop_count_write_clears():
+    # every strobe pattern clears both fields, zero strobes included
+    core = enabled_core()
+    for strobe in range(16):
+        for _ in range(strobe + 1):
+            core.count_drop()
+        core.aligned = True
+        core.framing_error()
+        assert core.read_register(model.DROP_COUNT) == 1 << 16 | strobe + 1
+        assert core.write_register(model.DROP_COUNT, 0xFFFF_FFFF, strobe) == model.OKAY
+        assert core.read_register(model.DROP_COUNT) == 0
+
+    # saturated fields clear, and count again from 0
+    for _ in range(model.COUNT_MAX + 3):
+        core.count_drop()
+        core.aligned = True
+        core.framing_error()
+    assert core.read_register(model.DROP_COUNT) == 0xFFFF_FFFF
+    core.write_register(model.DROP_COUNT, 0)
+    core.count_drop()
+    assert core.read_register(model.DROP_COUNT) == 1
+
+    # writes elsewhere leave the count
+    for address in list(model.REGISTER_NAMES) + [0x38, 0x35]:
+        if address not in (model.DROP_COUNT, model.CTRL, model.FRAME_ROWS):
+            core.write_register(address, 0, 0)
+    assert core.read_register(model.DROP_COUNT) == 1
+
+
+def test_drop_count_write_keeps_frame():
+    # a write in mid-frame leaves the frame, the history and the alignment
+    tiles = flat_frame_tiles(3, 1)
+    core = enabled_core()
+    outputs = []
+    for index, tile in enumerate(tiles):
+        if index == 240 + 100:
+            core.count_drop()
+            state = (core.enabled, core.waiting, core.history_valid, core.aligned, core.expected,
+                     core.parameters)
+            assert core.write_register(model.DROP_COUNT, 0xFFFF_FFFF) == model.OKAY
+            assert (core.enabled, core.waiting, core.history_valid, core.aligned, core.expected,
+                    core.parameters) == state
+            assert core.read_register(model.DROP_COUNT) == 0
+        output = core.process_tile(tile.header, tile.luma, tile.chroma)
+        if output is not None:
+            outputs.append(output)
+    assert len(outputs) == 3 * model.TILE_COLUMNS
+    assert all((tile.payload >> 32) & 1 == 1 for tile in outputs[240:])
+
+    # alignment survives the write, so the next slip counts once
+    core.framing_error()
+    assert core.read_register(model.DROP_COUNT) == 1 << 16
+
+    # a register reset keeps the count, a write after it clears it
+    core.reset_config()
+    assert core.read_register(model.DROP_COUNT) == 1 << 16
+    core.write_register(model.DROP_COUNT, 0, 0)
+    assert core.read_register(model.DROP_COUNT) == 0
+
+
 def main():
     tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
     for name, function in tests:
