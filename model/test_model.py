#!/usr/bin/env python3
# MCTNR reference model checks

import mctnr_model as model


def flat_tile(value):
    return [[value] * 8 for _ in range(8)]


def flat_frame_tiles(frames, frame_rows, value=512):
    tiles = []
    for frame in range(frames):
        for row in range(frame_rows):
            for column in range(model.TILE_COLUMNS):
                header = model.Position.of(column, row, parity=frame & 1).header()
                tiles.append(model.InputTile(header, flat_tile(value), flat_tile(value)))
    return tiles


def test_lfsr_first_values():
    # worked by hand from 16'hACE1 with feedback s15 ^ s13 ^ s12 ^ s10
    assert model.lfsr_step(0xACE1) == 0x59C3
    assert model.lfsr_step(0x59C3) == 0xB387
    assert model.lfsr_step(0xB387) == 0x670F
    assert model.lfsr_value(0, 0) == 0xACE1
    assert model.lfsr_value(0, 3) == 0x670F
    assert model.lfsr_value(1, 0) == 0xACE0
    assert model.lfsr_value(5, 1) == model.lfsr_step(0xACE1 ^ 5)


def test_clamp_at_frame_edges():
    assert model.clamp_vector((-10, 20), 0) == (0, 12)
    assert model.clamp_vector((10, -20), 0) == (10, -12)
    assert model.clamp_vector((10, -20), 239) == (0, -12)
    assert model.clamp_vector((-5, 0), 239) == (-5, 0)
    assert model.clamp_vector((-100, 3), 5) == (-40, 3)
    assert model.clamp_vector((100, 0), 235) == (32, 0)
    assert model.clamp_vector((100, 0), 100) == (72, 0)
    assert model.clamp_vector((-100, 0), 100) == (-72, 0)


def ramp_reference():
    # every line holds Y = 2x, so a tile cut at x + 3 matches at dx = 3 on any line
    line = [(2 * x) & 0x3FF for x in range(model.FRAME_WIDTH)]
    return model.Reference([list(line) for _ in range(16)], [list(line) for _ in range(16)])


def test_sad_and_winner():
    reference = ramp_reference()
    column, row = 10, 1
    luma = [[2 * (8 * column + i + 3) for i in range(8)] for _ in range(8)]
    above = [(0, 0)] * model.TILE_COLUMNS
    above[9] = (1, 0)
    above[11] = (5, 0)

    # s[5:3] = 4 gives U = (2, 0), s[2:0] = 1 gives U = (-1, 0)
    state = 0b100_001
    sources = model.candidate_sources(column, row, 2, above, None, (2, 0), state)
    assert sources == [(0, 0), (1, 0), (5, 0), (0, 0), (0, 0), (7, 0), (2, 0), (1, 0)]

    # SAD is 64 x 2 x |dx - 3|
    candidates = [model.clamp_vector(vector, column) for vector in sources]
    sads = [model.luma_sad(luma, reference, column, row, vector) for vector in candidates]
    assert sads == [384, 256, 256, 384, 384, 512, 128, 256]

    # costs with the default penalties 0, 16, 32, 64: 384 272 272 416 416 576 144 320
    penalty = (0x00, 0x04, 0x08, 0x10)
    assert model.choose_winner(candidates, sads, penalty) == 6

    # equal costs go to the smaller index
    above[11] = (4, 0)
    sources = model.candidate_sources(column, row, 2, above, None, (2, 0), state)
    candidates = [model.clamp_vector(vector, column) for vector in sources]
    sads = [model.luma_sad(luma, reference, column, row, vector) for vector in candidates]
    assert sads[2] == sads[6] == 128
    assert model.choose_winner(candidates, sads, penalty) == 2


def test_unavailable_sources():
    above = [(3, 1)] * model.TILE_COLUMNS
    temporal = [(-2, 2)] * model.TILE_COLUMNS
    state = 0

    # column 0: no left or above-left, update left is U[0] alone
    sources = model.candidate_sources(0, 1, 3, above, temporal, (9, 9), state)
    assert sources == [(0, 0), (0, 0), (3, 1), (-2, 2), (-2, 2), (4, 1), (0, 0), (1, 0)]

    # column 239 in the last row: no above-right and no temporal source
    sources = model.candidate_sources(239, 2, 3, above, None, (5, 0), state)
    assert sources == [(0, 0), (3, 1), (0, 0), (0, 0), (0, 0), (1, 0), (5, 0), (6, 0)]


def test_blend_sample():
    table = model.Parameters.from_registers(model.Registers()).confidence_table
    assert table == (12, 12, 11, 10, 8, 6, 4, 2, 1, 0, 0, 0, 0, 0, 0, 0)
    # d = 4, k = 1, w = 12: (100 x 4 + 104 x 12 + 8) >> 4 = 1656 >> 4
    assert model.blend_sample(100, 104, 2, table, True) == 103
    assert model.blend_sample(100, 104, 2, table, False) == 100
    assert model.blend_sample(1000, 0, 2, table, True) == 1000


def test_edge_filter():
    assert model.filter_edge([100] * 4, [110] * 4, 32, 16) == ([102, 101, 101, 100], [108, 109, 109, 110])
    assert model.filter_edge([110] * 4, [100] * 4, 32, 16) == ([108, 109, 109, 110], [102, 101, 101, 100])

    # the shift rounds towards minus infinity: (-24 + 8) >> 4 = -1, (-8 + 8) >> 4 = 0
    assert model.filter_edge([200] * 4, [192] * 4, 32, 16) == ([199, 199, 200, 200], [193, 193, 192, 192])

    # step and flatness limits are strict
    assert model.filter_edge([100] * 4, [132] * 4, 32, 16) == ([100] * 4, [132] * 4)
    assert model.filter_edge([100, 100, 100, 116], [110] * 4, 32, 16) == ([100, 100, 100, 116], [110] * 4)


def test_edge_inside_tile_with_replication():
    # phase 6: p0 to p3 are columns 5 to 2, q0 to q3 columns 6, 7, 7, 7
    row = [100, 100, 100, 100, 100, 100, 110, 112]
    assert model.filter_across(row, None, 6, 32, 16) == [100, 100, 100, 101, 101, 102, 108, 111]


def test_edge_at_left_registers():
    row = [50, 50, 60, 60, 60, 60, 60, 60]
    assert model.filter_across(row, None, 2, 32, 16) == row
    left = [50, 50, 50, 50]
    assert model.filter_across(row, left, 2, 32, 16) == [51, 52, 58, 59, 59, 60, 60, 60]


def test_grid_phase_detector():
    detector = model.GridDetector()
    assert detector.phases() == (0, 0)
    luma = [[100 + 20 * (i >= 3) + 30 * (j >= 5) for i in range(8)] for j in range(8)]
    detector.accumulate(luma, None, None)
    assert detector.horizontal == [0, 0, 0, 160, 0, 0, 0, 0]
    assert detector.vertical == [0, 0, 0, 0, 0, 240, 0, 0]
    assert detector.phases() == (3, 5)

    # the step to the left column and the line above counts at phase 0
    detector.clear()
    detector.accumulate(flat_tile(100), [60] * 8, [90] * 8)
    assert detector.horizontal[0] == 320 and detector.vertical[0] == 80
    assert detector.phases() == (0, 0)


def test_history_valid_and_shadowing():
    tiles = flat_frame_tiles(3, 1)
    config = [(model.FRAME_ROWS, 1), (model.VEC_BASE, 0x4_0000)]
    updates = [(model.PENALTY, 0x0000_0005)]
    outputs, core = model.simulate(config, tiles, updates, update_frame=1)
    assert len(outputs) == 3 * model.TILE_COLUMNS

    # history is off for frame 0 and on from frame 1
    assert all((tile.payload >> 32) & 1 == 0 for tile in outputs[:240])
    assert all((tile.payload >> 32) & 1 == 1 for tile in outputs[240:])

    # frame 1 still has zero penalty 0, so the zero candidate wins a flat scene
    assert all((tile.payload >> 29) & 7 == 0 for tile in outputs[240:480])

    # from frame 2 the zero candidate costs 20, so the above-left candidate
    # wins, although it reads (0, 0) in block row 0 as well
    assert all((tile.payload >> 29) & 7 == 1 for tile in outputs[480:])
    assert core.parameters.penalty == (5, 0, 0, 0)


def test_dropped_tile():
    tiles = flat_frame_tiles(1, 2)
    config = [(model.FRAME_ROWS, 2), (model.VEC_BASE, 0x4_0000)]
    store = model.FrameStore(strict=False)
    outputs, core = model.simulate(config, tiles, dropped={(0, 5, 0)}, store=store)

    # the gap stays at its own position
    assert len(outputs) == 2 * model.TILE_COLUMNS - 1
    columns = [tile.column for tile in outputs[:239]]
    assert 5 not in columns and columns[5] == 6
    assert store.words[model.vector_address(core.parameters, 5, 0)] == 0

    # the next tile has no left registers and the tile below no line above
    core_probe = model.Core(model.FrameStore(strict=False))
    core_probe.write_register(model.FRAME_ROWS, 2)
    core_probe.write_register(model.VEC_BASE, 0x4_0000)
    core_probe.write_register(model.CTRL, 0x7)
    seen = []
    original = model.GridDetector.accumulate

    def record(detector, luma, left_column, line_above):
        seen.append((left_column is not None, line_above is not None))
        original(detector, luma, left_column, line_above)

    model.GridDetector.accumulate = record
    try:
        for index, tile in enumerate(tiles):
            core_probe.process_tile(tile.header, tile.luma, tile.chroma, dropped=index == 5)
    finally:
        model.GridDetector.accumulate = original
    assert seen[5] == (False, False)
    assert seen[4] == (True, False)
    assert seen[239 + 5] == (True, False)
    assert seen[239 + 6] == (True, True)


def test_overlapping_stores_refused():
    # REF_BASE and VEC_BASE both at their reset value 0
    tiles = flat_frame_tiles(1, 1)
    try:
        model.simulate([(model.FRAME_ROWS, 1)], tiles)
    except ValueError as error:
        assert "overlap" in str(error)
    else:
        raise AssertionError("overlapping stores were accepted")


def test_pixel_packing():
    luma = [[(8 * j + i) * 7 for i in range(8)] for j in range(8)]
    chroma = [[1023 - (8 * j + i) for i in range(8)] for j in range(8)]
    value = model.pack_pixels(luma, chroma)
    assert value & 0x3FF == 0
    assert (value >> 10) & 0x3FF == 7
    assert (value >> 640) & 0x3FF == 1023
    assert model.unpack_pixels(value) == (luma, chroma)
    assert model.pack_payload((-72, -12), 0xFFFF, 7, True) == (0xB8 | 0x14 << 8 | 0xFFFF << 13 | 7 << 29 | 1 << 32)


def test_frame_rows_range():
    registers = model.Registers()

    # the limits pass, every value outside them is refused and the register kept
    assert registers.write(model.FRAME_ROWS, 1) == model.OKAY
    assert registers[model.FRAME_ROWS] == 1
    assert registers.write(model.FRAME_ROWS, 540) == model.OKAY
    for value in (0, 541, 1023, 0x0000_10E0, 0x8000_021C):
        assert registers.write(model.FRAME_ROWS, value) == model.SLVERR
        assert registers[model.FRAME_ROWS] == 540

    # a 1 in bits 31:10 is refused only where its byte is strobed
    assert registers.write(model.FRAME_ROWS, 0x0001_0100, strobe=0x3) == model.OKAY
    assert registers[model.FRAME_ROWS] == 256
    assert registers.write(model.FRAME_ROWS, 0x0000_0500, strobe=0x2) == model.SLVERR
    assert registers[model.FRAME_ROWS] == 256

    # the check is on the merged value: 255 to 512 by byte writes passes 767 or 0
    registers.write(model.FRAME_ROWS, 255)
    assert registers.write(model.FRAME_ROWS, 0x0000_0200, strobe=0x2) == model.SLVERR
    assert registers.write(model.FRAME_ROWS, 0x0000_0000, strobe=0x1) == model.SLVERR
    assert registers[model.FRAME_ROWS] == 255
    assert registers.write(model.FRAME_ROWS, 0x0000_0200, strobe=0x3) == model.OKAY
    assert registers[model.FRAME_ROWS] == 512

    # a byte write that lands inside the range passes
    assert registers.write(model.FRAME_ROWS, 0x0000_0010, strobe=0x1) == model.OKAY
    assert registers[model.FRAME_ROWS] == 0x210

    # other registers take every value and unlisted offsets answer SLVERR
    assert registers.write(model.PENALTY, 0xFFFF_FFFF) == model.OKAY
    assert registers.write(0x38, 1) == model.SLVERR


def enabled_core(frame_rows=1):
    core = model.Core(model.FrameStore(strict=False))
    core.write_register(model.FRAME_ROWS, frame_rows)
    core.write_register(model.VEC_BASE, 0x4_0000)
    core.write_register(model.CTRL, 0x7)
    return core


def test_drop_count_events():
    tiles = flat_frame_tiles(1, 2)
    config = [(model.FRAME_ROWS, 2), (model.VEC_BASE, 0x4_0000)]
    store = model.FrameStore(strict=False)
    dropped = {(0, 5, 0), (0, 6, 0), (0, 100, 1)}
    _, core = model.simulate(config, tiles, dropped=dropped, store=store)
    assert core.read_register(model.DROP_COUNT) == 3

    # from release 2.1 a write answers OKAY and clears the count
    assert core.write_register(model.DROP_COUNT, 3) == model.OKAY
    assert core.read_register(model.DROP_COUNT) == 0

    # errors while waiting after the enable count nothing
    core = enabled_core()
    core.framing_error()
    core.framing_error()
    assert core.read_register(model.DROP_COUNT) == 0

    # one slip counts once, however many errors follow before a frame start
    tiles = flat_frame_tiles(2, 1)
    for tile in tiles[:10]:
        core.process_tile(tile.header, tile.luma, tile.chroma)
    for _ in range(5):
        core.framing_error()
    assert core.read_register(model.DROP_COUNT) == 1 << 16

    # the tiles up to the next frame start are skipped, then alignment is back
    for tile in tiles[10:]:
        core.process_tile(tile.header, tile.luma, tile.chroma)
    assert core.aligned and not core.waiting
    core.framing_error()
    assert core.read_register(model.DROP_COUNT) == 2 << 16


def test_drop_count_saturates():
    core = enabled_core()
    for _ in range(model.COUNT_MAX + 3):
        core.count_drop()
    assert core.read_register(model.DROP_COUNT) == 0x0000_FFFF

    # the fields hold independently
    for _ in range(model.COUNT_MAX + 3):
        core.aligned = True
        core.framing_error()
    assert core.read_register(model.DROP_COUNT) == 0xFFFF_FFFF


def test_drop_count_clears():
    # a new enable clears both fields
    core = enabled_core()
    core.count_drop()
    core.aligned = True
    core.framing_error()
    assert core.read_register(model.DROP_COUNT) == 0x0001_0001
    core.write_register(model.CTRL, 0x6)
    for tile in flat_frame_tiles(1, 1):
        core.process_tile(tile.header, tile.luma, tile.chroma)
    assert not core.enabled
    core.write_register(model.CTRL, 0x7)
    assert core.read_register(model.DROP_COUNT) == 0

    # a register reset keeps them, a core reset clears them
    core.count_drop()
    core.reset_config()
    assert core.read_register(model.DROP_COUNT) == 1
    core.reset_core()
    assert core.read_register(model.DROP_COUNT) == 0

    # the register reset cleared the enable, so the block is stopped and counts nothing
    assert not core.enabled
    core.count_drop()
    core.aligned = True
    core.framing_error()
    assert core.read_register(model.DROP_COUNT) == 0


def test_drop_count_write_clears():
    # every strobe pattern clears both fields, zero strobes included
    core = enabled_core()
    for strobe in range(16):
        for _ in range(strobe + 1):
            core.count_drop()
        core.aligned = True
        core.framing_error()
        assert core.read_register(model.DROP_COUNT) == 1 << 16 | strobe + 1
        assert core.write_register(model.DROP_COUNT, 0xFFFF_FFFF, strobe) == model.OKAY
        assert core.read_register(model.DROP_COUNT) == 0

    # saturated fields clear, and count again from 0
    for _ in range(model.COUNT_MAX + 3):
        core.count_drop()
        core.aligned = True
        core.framing_error()
    assert core.read_register(model.DROP_COUNT) == 0xFFFF_FFFF
    core.write_register(model.DROP_COUNT, 0)
    core.count_drop()
    assert core.read_register(model.DROP_COUNT) == 1

    # writes elsewhere leave the count
    for address in list(model.REGISTER_NAMES) + [0x38, 0x35]:
        if address not in (model.DROP_COUNT, model.CTRL, model.FRAME_ROWS):
            core.write_register(address, 0, 0)
    assert core.read_register(model.DROP_COUNT) == 1


def test_drop_count_write_keeps_frame():
    # a write in mid-frame leaves the frame, the history and the alignment
    tiles = flat_frame_tiles(3, 1)
    core = enabled_core()
    outputs = []
    for index, tile in enumerate(tiles):
        if index == 240 + 100:
            core.count_drop()
            state = (core.enabled, core.waiting, core.history_valid, core.aligned, core.expected,
                     core.parameters)
            assert core.write_register(model.DROP_COUNT, 0xFFFF_FFFF) == model.OKAY
            assert (core.enabled, core.waiting, core.history_valid, core.aligned, core.expected,
                    core.parameters) == state
            assert core.read_register(model.DROP_COUNT) == 0
        output = core.process_tile(tile.header, tile.luma, tile.chroma)
        if output is not None:
            outputs.append(output)
    assert len(outputs) == 3 * model.TILE_COLUMNS
    assert all((tile.payload >> 32) & 1 == 1 for tile in outputs[240:])

    # alignment survives the write, so the next slip counts once
    core.framing_error()
    assert core.read_register(model.DROP_COUNT) == 1 << 16

    # a register reset keeps the count, a write after it clears it
    core.reset_config()
    assert core.read_register(model.DROP_COUNT) == 1 << 16
    core.write_register(model.DROP_COUNT, 0, 0)
    assert core.read_register(model.DROP_COUNT) == 0


def run_tiles(core, tiles, lost=()):
    outputs = []
    for index, tile in enumerate(tiles):
        if index in lost:
            output = core.process_tile(tile.header, tile.luma, tile.chroma, lost=True)
        else:
            output = core.process_tile(tile.header, tile.luma, tile.chroma)
        if output is not None:
            outputs.append(output)
    return outputs


def test_stop_with_no_frame_in_progress():
    # cleared right after the enable, the core stops at once and discards the next frame
    core = enabled_core()
    core.write_register(model.CTRL, 0x6)
    assert not core.enabled
    assert run_tiles(core, flat_frame_tiles(1, 1)) == []
    assert core.read_register(model.DROP_COUNT) == 0

    # cleared between frames, likewise
    core = enabled_core()
    tiles = flat_frame_tiles(2, 1)
    assert len(run_tiles(core, tiles[:240])) == 240
    core.write_register(model.CTRL, 0x6)
    assert not core.enabled
    assert run_tiles(core, tiles[240:]) == []

    # cleared in mid-frame, the frame finishes and the next is discarded
    core = enabled_core()
    assert len(run_tiles(core, tiles[:100])) == 100
    core.write_register(model.CTRL, 0x6)
    assert core.enabled
    assert len(run_tiles(core, tiles[100:240])) == 140
    assert not core.enabled
    assert run_tiles(core, tiles[240:]) == []

    # the register file reset clears the enable in the same way
    core = enabled_core()
    run_tiles(core, tiles[:240])
    core.reset_config()
    assert not core.enabled


def test_stop_after_cut():
    # a frame cut by a lane fault ends the frame in progress, so a later stop acts at once
    core = enabled_core()
    tiles = flat_frame_tiles(2, 1)
    run_tiles(core, tiles[:100])
    core.framing_error()
    core.write_register(model.CTRL, 0x6)
    assert not core.enabled
    assert run_tiles(core, tiles[240:]) == []

    # a cut while the core waits for the end of its frame stops it too
    core = enabled_core()
    run_tiles(core, tiles[:100])
    core.write_register(model.CTRL, 0x6)
    assert core.enabled
    core.framing_error()
    assert not core.enabled
    assert run_tiles(core, tiles[240:]) == []
    assert core.read_register(model.DROP_COUNT) == 1 << 16


def test_lost_tile_cuts_frame():
    tiles = flat_frame_tiles(3, 1)
    core = enabled_core()
    assert len(run_tiles(core, tiles[:240])) == 240
    assert core.history_valid
    parameters = core.parameters
    phases = core.phases

    # The lost tile and every later tile of its frame count as drops, and no
    # boundary follows: a FRAME_ROWS write in the cut frame waits for the next one.
    core.write_register(model.FRAME_ROWS, 2)
    outputs = run_tiles(core, tiles[240:480], lost={100})
    assert len(outputs) == 100
    assert core.read_register(model.DROP_COUNT) == 140
    assert core.waiting and not core.frame_in_progress
    assert core.parameters == parameters and core.phases == phases and core.history_valid

    # the next frame starts at row 0 with the history of the last boundary
    outputs = run_tiles(core, tiles[480:720])
    assert len(outputs) == 240
    assert all((tile.payload >> 32) & 1 == 1 for tile in outputs)
    assert core.parameters.frame_rows == 2
    assert core.read_register(model.DROP_COUNT) == 140

    # a lost frame start cuts the frame before it begins
    core = enabled_core()
    run_tiles(core, tiles[:240])
    assert run_tiles(core, tiles[240:480], lost={0}) == []
    assert core.read_register(model.DROP_COUNT) == 240
    assert len(run_tiles(core, tiles[480:720])) == 240

    # simulate takes lost tiles by frame and position
    config = [(model.FRAME_ROWS, 1), (model.VEC_BASE, 0x4_0000)]
    outputs, core = model.simulate(config, tiles, store=model.FrameStore(strict=False), lost={(1, 50, 0)})
    assert len(outputs) == 240 + 50 + 240
    assert core.read_register(model.DROP_COUNT) == 190


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    for name, function in tests:
        function()
        print(f"{name}: pass")
    print(f"{len(tests)} checks passed")


if __name__ == "__main__":
    main()
