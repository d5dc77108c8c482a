diff -ruN -x __pycache__ a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -461,12 +461,355 @@
 """
 
 
+# Event cases of release 1.1
+# The bench's event tests check the register port at fixed steps against
+# these cases. The model is driven with the same register writes, resets,
+# enables, lane faults and tiles as the bench, and each step records the
+# access with the response and read value that the model gives.
+
+EVENT_COMMAND = "python3 model/make_cases.py --events"
+
+# step kinds of steps.hex
+STEP_WRITE = 1
+STEP_READ = 2
+STEP_END = 0xF
+
+SYNTHETIC_VECTOR_BASE = 0x0010_0000
+
+# Input index ranges where an overflow can drop tiles in each test. Which
+# tiles the queue drops there depends on the RTL's timing, so the bench
+# counts them itself.
+DROP_WINDOWS = {
+    "overflow": [(240, 479), (680, 719), (1680 + 440, 1680 + 479)],
+    "drop_count": [(680, 719)],
+}
+
+
+class EventRun:
+    """The model behind the bench's lanes and register port. Tiles are flat,
+    since their samples do not reach DROP_COUNT or FRAME_ROWS."""
+
+    def __init__(self, name, weighted):
+        self.core = model.Core(model.FrameStore(strict=False))
+        self.windows = DROP_WINDOWS.get(name, []) if weighted else []
+        self.steps = []
+        self.blank = [[512] * 8 for _ in range(8)]
+
+    # stimulus
+    def write(self, address, data):
+        self.core.write_register(address, data)
+
+    def configure(self, interrupts, control=0, frame_rows=1):
+        self.write(model.FRAME_ROWS, frame_rows)
+        self.write(model.VEC_BASE, SYNTHETIC_VECTOR_BASE)
+        self.write(model.IRQ_ENABLE, interrupts)
+        self.write(model.CTRL, control | 1)
+
+    def dropped(self, index):
+        """Mark 2**w tiles of window w as dropped, so that the drop field at
+        a step reads as the set of windows whose drops the model counts."""
+        for window, (first, _) in enumerate(self.windows):
+            if first <= index < first + (1 << window):
+                return True
+        return False
+
+    def tiles(self, frame, first, last, start=None, rows=1, fault=None, dropped=()):
+        """Send input tiles first to last of a frame that starts at input
+        index start. The tile at index fault, and every later one of its
+        frame, carries a lane fault."""
+        start = model.TILE_COLUMNS * frame if start is None else start
+        for index in range(first, last + 1):
+            row, column = divmod(index - start, model.TILE_COLUMNS)
+            header = model.Position.of(column, row, parity=frame & 1).header()
+            self.tile(header, index, fault is not None and index >= fault, index in dropped)
+
+    def tile(self, header, index, faulty, dropped):
+        core = self.core
+        if not core.enabled:
+            return
+        position = model.Position.from_header(header)
+
+        # A tile with a lane fault, or any other tile while the assembler
+        # waits for a frame start, is a framing error.
+        if faulty or (core.waiting and not position.frame_start):
+            core.framing_error()
+            return
+        core.process_tile(header, self.blank, self.blank, dropped=dropped or self.dropped(index))
+
+    # steps
+    def write_step(self, address, data, strobe=0xF):
+        response = self.core.write_register(address, data, strobe)
+        self.steps.append((STEP_WRITE, address, strobe, data, response, self.core.read_register(address)))
+
+    def read_step(self, address=model.DROP_COUNT):
+        self.steps.append((STEP_READ, address, 0, 0, model.OKAY, self.core.read_register(address)))
+
+
+def frame_rows_steps(run):
+    for data in (0, 541, 1023, 0x0000_10E0, 1, 540):
+        run.write_step(model.FRAME_ROWS, data)
+
+    # one byte alone
+    run.write_step(model.FRAME_ROWS, 0x0000_00FF, 0b0001)
+    run.write_step(model.FRAME_ROWS, 0x0000_0300, 0b0010)
+    run.write_step(model.FRAME_ROWS, 0x0000_0400, 0b0010)
+    run.write_step(model.FRAME_ROWS, 0x0001_0000, 0b0100)
+    run.write_step(model.FRAME_ROWS, 0x8000_0000, 0b1000)
+    run.write_step(model.FRAME_ROWS, 0x0000_0010, 0b0001)
+
+    # ones in bytes that are not strobed
+    run.write_step(model.FRAME_ROWS, 0xFFFF_0100, 0b0011)
+    run.write_step(model.FRAME_ROWS, 0x0000_0000, 0b1100)
+
+    # 255 to 512 by byte writes, in either order, then in one write
+    run.write_step(model.FRAME_ROWS, 255)
+    for strobe in (0b0001, 0b0010, 0b0010, 0b0001, 0b0011):
+        run.write_step(model.FRAME_ROWS, 0x0000_0200, strobe)
+    run.write_step(model.FRAME_ROWS, 540)
+
+
+def overflow_events(run):
+    run.configure(0b0001)
+    run.tiles(0, 0, 239)
+    run.tiles(1, 240, 479)
+    run.read_step()
+    run.tiles(2, 480, 719)
+
+    # the enable is cleared while frame 3 arrives
+    run.tiles(3, 720, 759)
+    run.write(model.CTRL, 0)
+    run.tiles(3, 760, 959)
+    run.read_step()
+
+    # two frames of three block rows with blending on
+    run.write(model.FRAME_ROWS, 3)
+    run.write(model.IRQ_ENABLE, 0b0001)
+    run.write(model.CTRL, 0x5)
+    run.read_step()
+    run.tiles(0, 960, 1679, start=960, rows=3)
+    run.tiles(1, 1680, 2399, start=1680, rows=3)
+    run.read_step()
+
+
+def framing_events(run):
+    run.configure(0b0100)
+    run.tiles(0, 0, 239, fault=60)
+    run.read_step()
+    run.tiles(1, 240, 479)
+    run.tiles(2, 480, 719, fault=480 + 120)
+    run.read_step()
+
+    # the enable is cleared while frame 3 arrives
+    run.tiles(3, 720, 739)
+    run.write(model.CTRL, 0)
+    run.tiles(3, 740, 959)
+    run.read_step()
+
+    # A new enable waits for a frame start, so the row start of block row 1 is an error that counts nothing.
+    run.write(model.IRQ_ENABLE, 0b0100)
+    run.write(model.CTRL, 1)
+    run.read_step()
+    run.tile(model.Position.of(0, 1, parity=1).header(), -1, False, False)
+    run.read_step()
+    run.tiles(4, 960, 1199)
+    run.read_step()
+
+
+DROP_RUN_TILES = range(240 + 33, 480)
+
+
+def drop_run_events(run):
+    run.configure(0b0001)
+    run.tiles(0, 0, 239)
+    run.tiles(1, 240, 479, dropped=DROP_RUN_TILES)
+    run.read_step()
+    run.tiles(2, 480, 719)
+    run.read_step()
+
+
+def drop_count_events(run):
+    frame_rows_steps(run)
+
+    # enable while column 100 of frame 0 arrives
+    run.tiles(0, 0, 99)
+    run.configure(0b0000)
+    run.tiles(0, 100, 239)
+    run.tiles(1, 240, 479)
+    run.read_step()
+    run.tiles(2, 480, 719)
+    run.read_step()
+    run.tiles(3, 720, 959, fault=720 + 120)
+    run.read_step()
+
+    # DROP_COUNT is read only
+    run.write_step(model.DROP_COUNT, 0xFFFF_FFFF)
+    run.write_step(model.DROP_COUNT, 0x0000_0000)
+
+    # register file reset at column 40, core reset at column 150, each followed by a read
+    run.tiles(4, 960, 999)
+    run.core.reset_config()
+    run.read_step()
+    run.tiles(4, 1000, 1109)
+    run.core.reset_core()
+    run.read_step()
+    run.tiles(4, 1110, 1199)
+
+    # a lane slip while the block is disabled
+    run.tiles(5, 1200, 1439, fault=1200 + 60)
+    run.read_step()
+
+
+EVENT_CASES = {
+    "overflow": (overflow_events, "Drops without the row gap and with the read data stalled, a new "
+                 "enable, then drops at the end of block row 1 of a three-row frame."),
+    "framing": (framing_events, "A header mismatch in column 60, a lane slip from column 120, the "
+                "enable cleared and set again, a tile that is not a frame start after the enable."),
+    "drop_run": (drop_run_events, "Tiles 33 to 239 of frame 1 dropped as one run."),
+    "drop_count": (drop_count_events, "FRAME_ROWS writes with strobes, an enable in mid-frame, drops "
+                   "with the read data stalled, a lane slip, writes to DROP_COUNT, a register file "
+                   "reset and a core reset in mid-frame, a lane slip while disabled."),
+}
+
+
+def step_line(step):
+    kind, address, strobe, data, response, value = step
+    return f"{kind:01x}{address:02x}{strobe:01x}{data:08x}{response:01x}{value:08x}"
+
+
+def event_steps(name):
+    """Run the events twice, without drops in the windows and with 2**w drops
+    in window w, and take the windows of each step from the difference."""
+    events = EVENT_CASES[name][0]
+    plain = EventRun(name, weighted=False)
+    events(plain)
+    weighted = EventRun(name, weighted=True)
+    events(weighted)
+    steps = []
+    for first, second in zip(plain.steps, weighted.steps):
+        windows = (second[5] - first[5]) & 0xFFFF
+        if second[:5] != first[:5] or second[5] >> 16 != first[5] >> 16 or windows >= 16:
+            raise RuntimeError(f"{name}: drops in a window changed more than the drop field of a step")
+        steps.append((first, windows))
+    return steps
+
+
+def write_event_cases(output_root):
+    table = []
+    for name, (_, summary) in EVENT_CASES.items():
+        steps = event_steps(name)
+        folder = output_root / name
+        folder.mkdir(parents=True, exist_ok=True)
+        lines = [f"{step_line(step)}{windows:01x}" for step, windows in steps]
+        lines.append(f"{STEP_END:01x}" + "0" * 21)
+        write_lines(folder / "steps.hex", lines)
+        print(f"{name}: {len(steps)} steps written to {folder}")
+        table += [f"   * - ``{name}``", f"     - {summary}", f"     - {len(steps)}",
+                  f"     - {step_text(steps)}"]
+    text = EVENT_README.format(table="\n".join(table), command=EVENT_COMMAND)
+    (output_root / "README.rst").write_text(text)
+    print(f"wrote {output_root / 'README.rst'}")
+
+
+def step_text(steps):
+    names = model.REGISTER_NAMES
+    parts = []
+    for (kind, address, strobe, data, response, value), windows in steps:
+        read = f"0x{value:08x}"
+        if windows:
+            read += " + drops in " + ", ".join(str(w) for w in range(4) if windows >> w & 1)
+        if kind == STEP_WRITE:
+            answer = "OKAY" if response == model.OKAY else "SLVERR"
+            parts.append(f"{names[address]} = 0x{data:08x}/{strobe:04b} {answer} {read}")
+        else:
+            parts.append(f"{names[address]} {read}")
+    return "; ".join(parts)
+
+
+EVENT_README = """\
+Event cases of release 1.1
+==========================
+
+These cases are made by the patched reference model's case generator
+(``model/make_cases.py`` of release 1.1, applied by ``make eco-src``) and
+must not be edited by hand. ``make eco-cases`` writes them from the
+repository root with
+
+.. code-block:: sh
+
+   {command}
+
+and ``make eco-cases-check`` makes them again and fails on any difference.
+
+The bench's tests ``overflow``, ``framing``, ``drop_run`` and ``drop_count``
+check DROP_COUNT and the FRAME_ROWS responses at fixed steps. The generator
+drives the model's register file and core with the same register writes,
+enables, resets, lane faults and tile positions as the test, and each step
+records the access with the response and the read value that the model
+gives. Tile samples do not reach these registers, so the model takes flat
+tiles.
+
+Drops in an overflow
+--------------------
+
+Which tiles an overflow drops depends on the RTL's timing, which the model
+does not follow. Each test therefore names input index ranges (drop windows)
+where its overflows may drop tiles, and the bench counts the tiles that it
+saw go missing there. The model decides which windows a step counts: the
+generator runs the events again with 2**w tiles of window w dropped, and
+the difference in the drop field at a step gives its windows. The bench
+adds its own count of those windows to the model's value, so the model
+still decides when counting starts, stops and clears. In ``drop_run`` the
+test's stall drops exactly tiles 33 to 239 of frame 1, which the model is
+given as dropped tiles.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Test
+     - Windows (input indexes)
+   * - ``overflow``
+     - 0: 240 to 479, 1: 680 to 719, 2: 2120 to 2159
+   * - ``drop_count``
+     - 0: 680 to 719
+
+Cases
+-----
+
+Each step lists the access (a write gives the data, the strobes and the
+response), then the read value that follows it.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Test
+     - Events
+     - Steps
+     - Steps in order
+{table}
+
+Files
+-----
+
+``steps.hex`` holds one step a line, 22 hex digits: the kind (1 write and
+read back, 2 read, F the end), the offset (2 digits), the strobes, the write
+data (8), the response (0 OKAY, 2 SLVERR), the value read after the access
+(8) and the drop windows as a bit mask. The bench fails when a test has
+more or fewer steps than its case.
+"""
+
+
 def main():
     parser = argparse.ArgumentParser(description="Write the test cases of tests/cases.")
     parser.add_argument("--only", nargs="*", choices=sorted(CASES) + sorted(LONG_CASES), help="cases to make")
-    parser.add_argument("--output", type=pathlib.Path, default=ROOT / "tests" / "cases")
+    parser.add_argument("--output", type=pathlib.Path, default=None)
+    parser.add_argument("--events", action="store_true", help="write the event cases of release 1.1 alone")
     arguments = parser.parse_args()
 
+    if arguments.events:
+        write_event_cases(arguments.output or ROOT / "eco" / "cases")
+        return
+
+    arguments.output = arguments.output or ROOT / "tests" / "cases"
     names = arguments.only or list(CASES)
     for name in names:
         make_case(name, CASES.get(name) or LONG_CASES[name], arguments.output)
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
