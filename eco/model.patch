diff -ruN -x __pycache__ a/model/mctnr_model.py b/model/mctnr_model.py
--- a/model/mctnr_model.py
+++ b/model/mctnr_model.py
@@ -27,12 +27,13 @@
 DEBLOCK = 0x28
 GRID = 0x2C
 FRAME_COUNT = 0x30
+DROP_COUNT = 0x34
 
 REGISTER_NAMES = {
     CTRL: "CTRL", STATUS: "STATUS", IRQ_ENABLE: "IRQ_ENABLE", FRAME_ROWS: "FRAME_ROWS",
     REF_BASE: "REF_BASE", VEC_BASE: "VEC_BASE", PENALTY: "PENALTY", BLEND: "BLEND",
     CONF_TABLE_LOW: "CONF_TABLE_LOW", CONF_TABLE_HIGH: "CONF_TABLE_HIGH", DEBLOCK: "DEBLOCK",
-    GRID: "GRID", FRAME_COUNT: "FRAME_COUNT",
+    GRID: "GRID", FRAME_COUNT: "FRAME_COUNT", DROP_COUNT: "DROP_COUNT",
 }
 
 RESET_VALUES = {
@@ -49,6 +50,7 @@
     DEBLOCK: 0x0010_0020,
     GRID: 0,
     FRAME_COUNT: 0,
+    DROP_COUNT: 0,
 }
 
 WRITE_MASKS = {
@@ -64,6 +66,13 @@
     DEBLOCK: 0x03FF_03FF,
 }
 
+# write responses
+OKAY = 0
+SLVERR = 2
+
+# each DROP_COUNT field holds at its top value
+COUNT_MAX = 0xFFFF
+
 # candidate classes, also the byte index into PENALTY
 ZERO = 0
 SPATIAL = 1
@@ -189,14 +198,28 @@
 
 # Registers and shadowed parameters
 
+def strobe_mask(strobe):
+    return sum(0xFF << (8 * k) for k in range(4) if strobe >> k & 1)
+
+
 class Registers:
     def __init__(self):
         self.values = dict(RESET_VALUES)
 
-    def write(self, address, data):
+    def write(self, address, data, strobe=0xF):
+        """Merge the strobed bytes into the register and return the response.
+        A FRAME_ROWS value outside 1 to 540, or a 1 strobed into bits 31:10,
+        is refused and the register is kept."""
+        if address not in REGISTER_NAMES:
+            return SLVERR
         if address not in WRITE_MASKS:
-            return
-        self.values[address] = data & WRITE_MASKS[address]
+            return OKAY
+        mask = strobe_mask(strobe)
+        merged = (self.values[address] & ~mask) | (data & mask)
+        if address == FRAME_ROWS and not 1 <= merged <= MAX_FRAME_ROWS:
+            return SLVERR
+        self.values[address] = merged & WRITE_MASKS[address]
+        return OKAY
 
     def __getitem__(self, address):
         return self.values[address]
@@ -521,23 +544,70 @@
         self.line_chroma = [[0] * FRAME_WIDTH for _ in range(4)]
         self.line_valid = [False] * TILE_COLUMNS
         self.expected = (0, 0)
+        self.aligned = False
+        self.dropped_tiles = 0
+        self.alignment_losses = 0
 
     # register port
-    def write_register(self, address, data):
+    def write_register(self, address, data, strobe=0xF):
         was_enabled = bool(self.registers[CTRL] & 1)
-        self.registers.write(address, data)
+        response = self.registers.write(address, data, strobe)
         if address != CTRL:
-            return
+            return response
         now_enabled = bool(self.registers[CTRL] & 1)
         if now_enabled and not was_enabled:
             self.enable()
         elif was_enabled and not now_enabled:
             self.stopping = True
+        return response
+
+    def read_register(self, address):
+        if address == DROP_COUNT:
+            return self.alignment_losses << 16 | self.dropped_tiles
+        return self.registers.values.get(address, 0)
+
+    # resets of one domain
+    def reset_core(self):
+        self.dropped_tiles = 0
+        self.alignment_losses = 0
+        self.aligned = False
+        self.enabled = False
+        self.stopping = False
+        self.waiting = True
+        self.history_valid = False
+        if self.registers[CTRL] & 1:
+            self.enable()
+
+    def reset_config(self):
+        was_enabled = bool(self.registers[CTRL] & 1)
+        self.registers = Registers()
+        if was_enabled and self.enabled:
+            self.stopping = True
+
+    # loss events, counted only while the core runs
+    def count_drop(self):
+        if self.enabled:
+            self.dropped_tiles = min(self.dropped_tiles + 1, COUNT_MAX)
+
+    def framing_error(self):
+        """A framing error counts as a loss of alignment only when a tile was
+        taken since the enable or the previous error. The core then waits for
+        a frame start, as after a joined tile out of order."""
+        if not self.enabled:
+            return
+        if self.aligned:
+            self.alignment_losses = min(self.alignment_losses + 1, COUNT_MAX)
+        self.aligned = False
+        self.waiting = True
+        self.expected = (0, 0)
 
     def enable(self):
         self.enabled = True
         self.stopping = False
         self.waiting = True
+        self.aligned = False
+        self.dropped_tiles = 0
+        self.alignment_losses = 0
         self.history_valid = False
         self.parameters = Parameters.from_registers(self.registers)
         self.phases = (0, 0)
@@ -583,8 +653,10 @@
             raise ValueError(f"tile ({column}, {row}) arrived where ({self.expected[0]}, {self.expected[1]}) was due")
         if column == 0:
             self.start_row(row)
+        self.aligned = True
 
         if dropped:
+            self.count_drop()
             output = None
             self.take_empty(column, row)
             self.store.store_empty(self.parameters, column, row)
diff -ruN -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -219,6 +219,124 @@
     assert model.pack_payload((-72, -12), 0xFFFF, 7, True) == (0xB8 | 0x14 << 8 | 0xFFFF << 13 | 7 << 29 | 1 << 32)
 
 
+def test_frame_rows_range():
+    registers = model.Registers()
+
+    # the limits pass, every value outside them is refused and the register kept
+    assert registers.write(model.FRAME_ROWS, 1) == model.OKAY
+    assert registers[model.FRAME_ROWS] == 1
+    assert registers.write(model.FRAME_ROWS, 540) == model.OKAY
+    for value in (0, 541, 1023, 0x0000_10E0, 0x8000_021C):
+        assert registers.write(model.FRAME_ROWS, value) == model.SLVERR
+        assert registers[model.FRAME_ROWS] == 540
+
+    # a 1 in bits 31:10 is refused only where its byte is strobed
+    assert registers.write(model.FRAME_ROWS, 0x0001_0100, strobe=0x3) == model.OKAY
+    assert registers[model.FRAME_ROWS] == 256
+    assert registers.write(model.FRAME_ROWS, 0x0000_0500, strobe=0x2) == model.SLVERR
+    assert registers[model.FRAME_ROWS] == 256
+
+    # the check is on the merged value: 255 to 512 by byte writes passes 767 or 0
+    registers.write(model.FRAME_ROWS, 255)
+    assert registers.write(model.FRAME_ROWS, 0x0000_0200, strobe=0x2) == model.SLVERR
+    assert registers.write(model.FRAME_ROWS, 0x0000_0000, strobe=0x1) == model.SLVERR
+    assert registers[model.FRAME_ROWS] == 255
+    assert registers.write(model.FRAME_ROWS, 0x0000_0200, strobe=0x3) == model.OKAY
+    assert registers[model.FRAME_ROWS] == 512
+
+    # a byte write that lands inside the range passes
+    assert registers.write(model.FRAME_ROWS, 0x0000_0010, strobe=0x1) == model.OKAY
+    assert registers[model.FRAME_ROWS] == 0x210
+
+    # other registers take every value and unlisted offsets answer SLVERR
+    assert registers.write(model.PENALTY, 0xFFFF_FFFF) == model.OKAY
+    assert registers.write(0x38, 1) == model.SLVERR
+
+
+def enabled_core(frame_rows=1):
+    core = model.Core(model.FrameStore(strict=False))
+    core.write_register(model.FRAME_ROWS, frame_rows)
+    core.write_register(model.VEC_BASE, 0x4_0000)
+    core.write_register(model.CTRL, 0x7)
+    return core
+
+
+def test_drop_count_events():
+    tiles = flat_frame_tiles(1, 2)
+    config = [(model.FRAME_ROWS, 2), (model.VEC_BASE, 0x4_0000)]
+    store = model.FrameStore(strict=False)
+    dropped = {(0, 5, 0), (0, 6, 0), (0, 100, 1)}
+    _, core = model.simulate(config, tiles, dropped=dropped, store=store)
+    assert core.read_register(model.DROP_COUNT) == 3
+
+    # read only: a write answers OKAY and changes nothing
+    assert core.write_register(model.DROP_COUNT, 0) == model.OKAY
+    assert core.read_register(model.DROP_COUNT) == 3
+
+    # errors while waiting after the enable count nothing
+    core = enabled_core()
+    core.framing_error()
+    core.framing_error()
+    assert core.read_register(model.DROP_COUNT) == 0
+
+    # one slip counts once, however many errors follow before a frame start
+    tiles = flat_frame_tiles(2, 1)
+    for tile in tiles[:10]:
+        core.process_tile(tile.header, tile.luma, tile.chroma)
+    for _ in range(5):
+        core.framing_error()
+    assert core.read_register(model.DROP_COUNT) == 1 << 16
+
+    # the tiles up to the next frame start are skipped, then alignment is back
+    for tile in tiles[10:]:
+        core.process_tile(tile.header, tile.luma, tile.chroma)
+    assert core.aligned and not core.waiting
+    core.framing_error()
+    assert core.read_register(model.DROP_COUNT) == 2 << 16
+
+
+def test_drop_count_saturates():
+    core = enabled_core()
+    for _ in range(model.COUNT_MAX + 3):
+        core.count_drop()
+    assert core.read_register(model.DROP_COUNT) == 0x0000_FFFF
+
+    # the fields hold independently
+    for _ in range(model.COUNT_MAX + 3):
+        core.aligned = True
+        core.framing_error()
+    assert core.read_register(model.DROP_COUNT) == 0xFFFF_FFFF
+
+
+def test_drop_count_clears():
+    # a new enable clears both fields
+    core = enabled_core()
+    core.count_drop()
+    core.aligned = True
+    core.framing_error()
+    assert core.read_register(model.DROP_COUNT) == 0x0001_0001
+    core.write_register(model.CTRL, 0x6)
+    for tile in flat_frame_tiles(1, 1):
+        core.process_tile(tile.header, tile.luma, tile.chroma)
+    assert not core.enabled
+    core.write_register(model.CTRL, 0x7)
+    assert core.read_register(model.DROP_COUNT) == 0
+
+    # a register reset keeps them, a core reset clears them
+    core.count_drop()
+    core.reset_config()
+    assert core.read_register(model.DROP_COUNT) == 1
+    core.reset_core()
+    assert core.read_register(model.DROP_COUNT) == 0
+
+    # the register reset cleared the enable, so the block is stopped and counts nothing
+    assert not core.enabled
+    core.count_drop()
+    core.aligned = True
+    core.framing_error()
+    assert core.read_register(model.DROP_COUNT) == 0
+
+
 def main():
     tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
     for name, function in tests:
