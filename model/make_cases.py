#!/usr/bin/env python3
# MCTNR test case generator

import argparse
import pathlib
import time

import numpy as np

import mctnr_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
COMMAND = "python3 model/make_cases.py"

VECTOR_BASE = 0x0004_0000


class Layer:
    """A textured plane that moves by (dx, dy) columns and lines a frame.
    A layer with a rectangle covers only that rectangle, which moves with
    it; a layer without one covers the frame. Each band of the texture is
    (count, horizontal periods, vertical periods, amplitude), and a ramp
    adds (slope_x, slope_y) luma levels a column and a line."""

    def __init__(self, motion, rectangle=None, bands=None, ramp=None, detail=0.05):
        self.motion = motion
        self.rectangle = rectangle
        self.bands = FINE_BANDS if bands is None else bands
        self.ramp = ramp
        self.detail = detail


FINE_BANDS = [(4, (150, 500), (75, 250), 0.45), (5, (16, 60), (8, 30), 0.12)]

# A steep ramp with little texture gives a SAD that falls steadily over
# tens of columns or lines towards the true motion, so that the update
# candidates walk out to the range limits within two frames.
FLAT_BANDS = [(3, (60, 200), (30, 100), 0.006)]


CASES = {
    "workload": dict(
        frame_rows=2, frames=3, seed=101, grid=(3, 5),
        layers=[Layer((3, 1)), Layer((-6, 2), rectangle=(700, -40, 260, 100))],
        summary="Sustained traffic with the reset values of the processing registers: global motion (3, 1), "
                "a local object moving (-6, 2), noise and block artifacts at grid phase (3, 5)."),
    # Twelve block rows is the shortest frame whose strip and component strides are
    # those of 540 rows modulo 4 KB, so every block row splits its refill bursts where
    # the same row of a full frame with the same bases modulo 4 KB does. These bases
    # were the slowest of a scan: row 7 splits the luma run of every odd strip after
    # 28 lines, and its row of vectors, which starts on an odd beat, is cut one beat
    # into a burst at a 4 KB boundary and takes nine bursts instead of eight.
    "capacity": dict(
        frame_rows=12, frames=2, seed=102, grid=(3, 5),
        reference_base=0x0000_4F00, vector_base=0x0000_0060,
        layers=[Layer((-2, 0)), Layer((5, -1), rectangle=(1200, -40, 300, 100))],
        summary="Two frames of twelve block rows for the slot figure, with the 4 KB splits of "
                "a full frame with the same bases modulo 4 KB. In row 7 the luma run of every "
                "odd strip splits after 28 lines and the row of vectors needs nine bursts. "
                "Global motion (-2, 0), a local object moving (5, -1), noise and block "
                "artifacts at grid phase (3, 5)."),
    "motion": dict(
        frame_rows=2, frames=3, seed=103, grid=(6, 2), noise=1, artifact=2,
        registers=[(model.PENALTY, 0x0404_0400)],
        layers=[Layer((-76, 0), bands=FLAT_BANDS, ramp=(0.49, 0), detail=0.003),
                Layer((0, 13), rectangle=(0, -60, 120, 200), bands=FLAT_BANDS, ramp=(0, 8), detail=0.003),
                Layer((0, -13), rectangle=(120, -60, 240, 200), bands=FLAT_BANDS, ramp=(0, 8), detail=0.003)],
        summary="Motions beyond the vector range: a background moving (-76, 0) and, at the left "
                "edge, objects moving (0, 13) and (0, -13). Steep ramps, noise of sigma 1, block "
                "offsets of +-2 and equal penalties for the spatial, temporal and update classes "
                "let the update candidates walk out to the limits within two frames, so winners "
                "reach dx = 72, dy = +-12 and the clamp at the right frame edge."),
    "axi": dict(
        frame_rows=3, frames=3, seed=104, grid=(3, 5),
        reference_base=0x0001_0FA0, vector_base=0x0003_0C00,
        layers=[Layer((1, -2)), Layer((4, 3), rectangle=(300, -40, 200, 100))],
        summary="Reference and vector bases placed so that many refill and vector reads "
                "cross a 4 KB boundary. Three block rows, so the first and last rows read "
                "lines clamped at the top and bottom of the frame."),
    "parameters": dict(
        frame_rows=3, frames=3, seed=105, grid=(6, 2), update_frame=1,
        layers=[Layer((-3, 1)), Layer((2, -2), rectangle=(900, -40, 240, 100))],
        updates=[(model.PENALTY, 0x0C06_0302),
                 (model.BLEND, 0x0000_0004),
                 (model.CONF_TABLE_LOW, 0x89AB_CDEF),
                 (model.CONF_TABLE_HIGH, 0x1123_4567),
                 (model.DEBLOCK, 0x0018_0040),
                 (model.FRAME_ROWS, 2)],
        summary="PENALTY, BLEND, both CONF_TABLE words, DEBLOCK and FRAME_ROWS (3 to 2) "
                "written during frame 1 and used from frame 2 on. Frame 2 reads the "
                "reference with the new height, from memory that frame 1 wrote with the old one."),
    # Cases of cut frames and stops. Each lane fault names the lane and the XOR of its
    # header, and each CTRL write the input tile before which it is made.
    "cut_frame": dict(
        frame_rows=1, frames=4, seed=107, grid=(3, 5),
        layers=[Layer((-2, 0)), Layer((4, 0), rectangle=(1000, -40, 200, 100))],
        faults={240 + 206: (1, 0x0000_0100)},
        summary="Four frames of one block row. Lane 1 carries column 238 in the header of "
                "column 206 of frame 1 (tile 446), so the rest of frame 1 is discarded and "
                "frame 2 reads the reference that frame 0 left. Global motion (-2, 0), a local "
                "object moving (4, 0)."),
    "cut_row": dict(
        frame_rows=2, frames=3, seed=108, grid=(6, 2),
        layers=[Layer((3, 0)), Layer((-5, 1), rectangle=(400, -40, 240, 100))],
        faults={240 + 115: (2, 0x0000_0080)},
        summary="Three frames of two block rows. Lane 2 carries column 99 in the header of "
                "column 115 of block row 1 of frame 0 (tile 355), so frame 0 is cut in its "
                "second row, and frame 1 is the first complete frame. Global motion (3, 0), a "
                "local object moving (-5, 1)."),
    "stop_idle": dict(
        frame_rows=1, frames=8, seed=109, grid=(2, 4),
        layers=[Layer((2, 0)), Layer((-3, 1), rectangle=(1400, -40, 200, 100))],
        control={0: 0x6, 240: 0x7, 720: 0x6, 960: 0x7, 1200: 0x6, 1440: 0x7},
        faults={960 + 100: (3, 0x0000_0008)},
        summary="Eight frames of one block row. CTRL enable is cleared before frame 0, after "
                "frame 2 and after frame 4, which lane 3 cuts at column 100 with the header "
                "of column 101 (tile 1060), and set again before frames 1, 4 and 6. Frames "
                "0, 3 and 5 arrive while the block is disabled. Global motion (2, 0), a local "
                "object moving (-3, 1)."),
    "stop_late": dict(
        frame_rows=1, frames=4, seed=110, grid=(5, 3),
        layers=[Layer((-1, 0)), Layer((6, 0), rectangle=(200, -40, 300, 100))],
        control={240 + 100: 0x6, 720: 0x7},
        summary="Four frames of one block row. CTRL enable is cleared at column 100 of frame "
                "1 (tile 340), so frame 1 finishes and frame 2 is discarded, and set again "
                "before frame 3. Global motion (-1, 0), a local object moving (6, 0)."),
    # Frames 0 and 2 show the same picture, so a frame that follows a complete frame of the
    # other picture always matches the model's frame 1 or 2, whichever frames came before.
    "read_stall": dict(
        frame_rows=1, frames=3, seed=111, grid=(3, 5), frame_order=[0, 1, 0],
        registers=[(model.CTRL, 0x0)],
        layers=[Layer((-3, 0)), Layer((5, 0), rectangle=(600, -40, 240, 100))],
        summary="Three frames of one block row with blending and deblocking off. Frame 1 "
                "shows frame 0 moved by (-3, 0) and a local object moving (5, 0), and frame 2 "
                "repeats frame 0."),
}


# Cases too large to commit, made into the build folder by their make target
LONG_CASES = {
    "fullframe": dict(
        frame_rows=540, frames=2, seed=106, grid=(3, 5),
        reference_base=0x0010_0000, vector_base=VECTOR_BASE,
        layers=[Layer((-2, 0)), Layer((5, -1), rectangle=(1200, 2000, 300, 100))],
        summary="Two full 8K frames at the capacity rates: global motion (-2, 0), a local "
                "object moving (5, -1), noise and block artifacts at grid phase (3, 5)."),
}


# Scene

def texture(rng, height, width, layer):
    """Smooth random texture in about -1 to 1, with the coarse structure the
    recursive search can follow and finer detail that gives a sharp match."""
    y = np.arange(height)[:, None]
    x = np.arange(width)[None, :]
    image = np.zeros((height, width))
    for count, periods_x, periods_y, amplitude in layer.bands:
        for _ in range(count):
            period_x = rng.uniform(*periods_x) * rng.choice([-1, 1])
            period_y = rng.uniform(*periods_y) * rng.choice([-1, 1])
            phase = rng.uniform(0, 2 * np.pi)
            image += amplitude / count * 2 * np.sin(2 * np.pi * (x / period_x + y / period_y) + phase)
    detail = rng.normal(0, 1, (height, width))
    detail = (detail + np.roll(detail, 1, 0) + np.roll(detail, 1, 1) + np.roll(detail, (1, 1), (0, 1))) / 4
    return image + layer.detail * detail


def visible_centre(layer, frames, height, margin_x, margin_y):
    """Plane coordinates of the middle of what the frames show of a layer."""
    left, top, width, rect_height = layer.rectangle or (0, 0, model.FRAME_WIDTH, height)
    dx, dy = layer.motion
    columns = []
    lines = []
    for frame in range(frames):
        first_x = max(left + dx * frame, 0)
        last_x = min(left + dx * frame + width, model.FRAME_WIDTH)
        first_y = max(top + dy * frame, 0)
        last_y = min(top + dy * frame + rect_height, height)
        columns += [first_x - dx * frame, last_x - dx * frame]
        lines += [first_y - dy * frame, last_y - dy * frame]
    return (min(columns) + max(columns)) / 2 + margin_x, (min(lines) + max(lines)) / 2 + margin_y


def render(case, rng):
    frames = case["frames"]
    height = 8 * max(case["rows_of_frame"])
    margin_x = 8 + max(abs(layer.motion[0]) for layer in case["layers"]) * frames
    margin_y = 8 + max(abs(layer.motion[1]) for layer in case["layers"]) * frames

    # draw each layer's planes with room for its motion
    planes = []
    for layer in case["layers"]:
        size = (height + 2 * margin_y, model.FRAME_WIDTH + 2 * margin_x)
        luma = 512 + 330 * texture(rng, *size, layer)
        blue = 512 + 150 * texture(rng, *size, layer)
        red = 512 + 150 * texture(rng, *size, layer)
        if layer.ramp is not None:
            centre_x, centre_y = visible_centre(layer, frames, height, margin_x, margin_y)
            plane_y = np.arange(size[0])[:, None]
            plane_x = np.arange(size[1])[None, :]
            luma += layer.ramp[0] * (plane_x - centre_x) + layer.ramp[1] * (plane_y - centre_y)
        planes.append((layer, luma, blue, red))

    phase_x, phase_y = case["grid"]
    artifact = case.get("artifact", 16)
    noise = case.get("noise", 6)
    y = np.arange(height)[:, None]
    x = np.arange(model.FRAME_WIDTH)[None, :]
    pair = x & ~1
    video = []
    for frame in range(frames):
        luma = np.zeros((height, model.FRAME_WIDTH))
        chroma = np.zeros((height, model.FRAME_WIDTH))
        for layer, luma_plane, blue_plane, red_plane in planes:
            dx, dy = layer.motion
            source_y = y - dy * frame + margin_y
            source_x = x - dx * frame + margin_x
            source_pair = pair - dx * frame + margin_x
            layer_luma = luma_plane[source_y, source_x]
            layer_chroma = np.where(x % 2 == 0, blue_plane[source_y, source_pair], red_plane[source_y, source_pair])
            if layer.rectangle is None:
                inside = np.ones((height, model.FRAME_WIDTH), dtype=bool)
            else:
                left, top, width, rect_height = layer.rectangle
                left += dx * frame
                top += dy * frame
                inside = (x >= left) & (x < left + width) & (y >= top) & (y < top + rect_height)
            luma = np.where(inside, layer_luma, luma)
            chroma = np.where(inside, layer_chroma, chroma)

        # add block artifacts on the coding grid, then noise
        blocks = (height // 8 + 2, model.FRAME_WIDTH // 8 + 2)
        blocks_y = (y - phase_y) // 8 + 1
        blocks_x = (x - phase_x) // 8 + 1
        luma_offsets = rng.integers(-artifact, artifact + 1, blocks)
        chroma_offsets = rng.integers(-(artifact // 2), artifact // 2 + 1, blocks)
        luma = luma + luma_offsets[blocks_y, blocks_x] + rng.normal(0, noise, luma.shape)
        chroma = chroma + chroma_offsets[blocks_y, blocks_x] + rng.normal(0, noise * 2 / 3, chroma.shape)

        rows = case["rows_of_frame"][frame]
        luma = np.clip(np.rint(luma), 0, model.SAMPLE_MAX).astype(int)[:8 * rows]
        chroma = np.clip(np.rint(chroma), 0, model.SAMPLE_MAX).astype(int)[:8 * rows]
        video.append((luma, chroma))
    return video


def case_video(case, rng):
    order = case.get("frame_order")
    if order is None:
        return render(case, rng)
    video = render(dict(case, frames=max(order) + 1), rng)
    return [video[frame] for frame in order]


def tiles_of(video):
    tiles = []
    for frame, (luma, chroma) in enumerate(video):
        for row in range(luma.shape[0] // 8):
            for column in range(model.TILE_COLUMNS):
                lines = slice(8 * row, 8 * row + 8)
                columns = slice(8 * column, 8 * column + 8)
                header = model.Position.of(column, row, parity=frame & 1).header()
                tiles.append(model.InputTile(header, luma[lines, columns].tolist(),
                                             chroma[lines, columns].tolist()))
    return tiles


# Files

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def register_line(address, data):
    return f"{address & 0xFF:02x}{data & 0xFFFF_FFFF:08x}"


def input_line(tile):
    value = tile.header << 1280 | model.pack_pixels(tile.luma, tile.chroma)
    return f"{value:0328x}"


def expected_line(tile):
    """A tile that the model discards has a line of zeros, whose start mark is clear."""
    if tile is None:
        return "0" * 337
    value = tile.payload << 1301 | tile.position << 1280 | model.pack_pixels(tile.luma, tile.chroma)
    return f"{value:0337x}"


# Figures for the case list

def crossings(case, frames=None):
    """Count the reference and vector reads of one frame whose address
    range crosses a 4 KB boundary, per frame with history."""
    parameters_list = case["parameters_of_frame"]
    counts = []
    for frame in frames if frames is not None else range(1, case["frames"]):
        parameters = parameters_list[frame]
        rows = parameters.frame_rows
        height = parameters.height
        pixel = 0
        for row in range(rows):
            first = max(8 * row - 12, 0)
            last = min(8 * row + 19, height - 1)
            for strip in range(model.STRIPS):
                for component in (0, 1):
                    start = model.beat_address(parameters, component, strip, first)
                    end = model.beat_address(parameters, component, strip, last) + 31
                    pixel += start // 4096 != end // 4096
        vector = 0
        for row in range(1, rows):
            start = model.vector_address(parameters, 0, row)
            end = model.vector_address(parameters, model.TILE_COLUMNS - 1, row) + 3
            vector += start // 4096 != end // 4096
        counts.append((pixel, vector))
    return counts


def range_winners(outputs):
    dx_limit = sum(abs(tile.vector[0]) == model.RANGE_X for tile in outputs)
    dy_limit = sum(abs(tile.vector[1]) == model.RANGE_Y for tile in outputs)
    return dx_limit, dy_limit


def statistics(case, outputs, core_phases):
    lines = []
    frame_rows = case["rows_of_frame"]
    index = 0
    for frame in range(case["frames"]):
        count = frame_rows[frame] * model.TILE_COLUMNS
        tiles = outputs[index:index + count]
        index += count
        vectors = [tile.vector for tile in tiles]
        range_x = sum(abs(dx) == model.RANGE_X for dx, dy in vectors)
        range_y = sum(abs(dy) == model.RANGE_Y for dx, dy in vectors)
        winners = [0] * 8
        for tile in tiles:
            winners[(tile.payload >> 29) & 7] += 1
        common = max(set(vectors), key=vectors.count)
        lines.append(f"  frame {frame}: {count} tiles, history {(tiles[0].payload >> 32) & 1}, "
                     f"commonest vector {common} x{vectors.count(common)}, "
                     f"|dx|=72 x{range_x}, |dy|=12 x{range_y}, winners {winners}")
    lines.append(f"  grid phases after the last frame: {core_phases}")
    return lines


def scheduled_statistics(case, results, core_phases):
    lines = []
    count = case["frame_rows"] * model.TILE_COLUMNS
    for frame in range(case["frames"]):
        tiles = [tile for tile in results[frame * count:(frame + 1) * count] if tile is not None]
        if not tiles:
            lines.append(f"  frame {frame}: discarded")
            continue
        vectors = [tile.vector for tile in tiles]
        common = max(set(vectors), key=vectors.count)
        lines.append(f"  frame {frame}: {len(tiles)} of {count} tiles out, history {(tiles[0].payload >> 32) & 1}, "
                     f"commonest vector {common} x{vectors.count(common)}")
    lines.append(f"  grid phases after the last frame: {core_phases}")
    return lines


def scheduled(case):
    return "control" in case or "faults" in case


def run_schedule(case, tiles):
    """Run the tiles with the case's CTRL writes and lane faults. A tile with
    a lane fault, and every later tile of its frame, is discarded with a
    framing error. Returns the output of every input tile (None where
    nothing comes out) and the phases in use in each frame."""
    core = model.Core()
    for address, data in case["config"]:
        core.write_register(address, data)
    core.write_register(model.CTRL, core.registers[model.CTRL] | 1)
    count = case["frame_rows"] * model.TILE_COLUMNS
    results = []
    phases = [None] * case["frames"]
    for index, tile in enumerate(tiles):
        if index in case.get("control", {}):
            core.write_register(model.CTRL, case["control"][index])
        position = model.Position.from_header(tile.header)
        if index in case.get("faults", {}) or (core.enabled and core.waiting and not position.frame_start):
            core.framing_error()
            results.append(None)
            continue
        in_use = core.phases
        output = core.process_tile(tile.header, tile.luma, tile.chroma)
        if output is not None and phases[index // count] is None:
            phases[index // count] = in_use
        results.append(output)
    return results, core, phases


def case_parameters(case):
    case.setdefault("reference_base", 0)
    case.setdefault("vector_base", VECTOR_BASE)
    case.setdefault("updates", [])
    case.setdefault("update_frame", 0)
    config = [(model.FRAME_ROWS, case["frame_rows"]),
              (model.REF_BASE, case["reference_base"]),
              (model.VEC_BASE, case["vector_base"])] + case.get("registers", [])
    case["config"] = config

    # follow the shadow copy frame by frame
    registers = model.Registers()
    for address, data in config:
        registers.write(address, data)
    parameters = [model.Parameters.from_registers(registers)]
    for frame in range(1, case["frames"]):
        if case["updates"] and frame == case["update_frame"] + 1:
            for address, data in case["updates"]:
                registers.write(address, data)
        parameters.append(model.Parameters.from_registers(registers))
    case["parameters_of_frame"] = parameters
    case["rows_of_frame"] = [p.frame_rows for p in parameters]


def make_case(name, case, output_root):
    start = time.time()
    case_parameters(case)
    rng = np.random.default_rng(case["seed"])
    video = case_video(case, rng)
    tiles = tiles_of(video)
    print(f"{name}: {len(tiles)} input tiles in {case['frames']} frames, rows {case['rows_of_frame']}")

    if scheduled(case):
        results, core, phases = run_schedule(case, tiles)
        outputs = [tile for tile in results if tile is not None]
    else:
        outputs, core = model.simulate(case["config"], tiles, case["updates"],
                                       case["update_frame"] if case["updates"] else None)
        if len(outputs) != len(tiles):
            raise RuntimeError(f"{name}: {len(outputs)} output tiles for {len(tiles)} input tiles")
        results = outputs
        phases = core.phases_of_frame[:case["frames"]]

    folder = output_root / name
    folder.mkdir(parents=True, exist_ok=True)
    header = [len(tiles), len(results), case["frames"], case["frame_rows"],
              len(case["config"]), len(case["updates"]),
              case["update_frame"] if case["updates"] else 0] + [0] * 9
    write_lines(folder / "case.hex", [f"{value:08x}" for value in header])
    write_lines(folder / "config.hex", [register_line(a, d) for a, d in case["config"]])
    write_lines(folder / "update.hex", [register_line(a, d) for a, d in case["updates"]])
    write_lines(folder / "input.hex", [input_line(tile) for tile in tiles])
    write_lines(folder / "expected.hex", [expected_line(tile) for tile in results])

    size = sum(path.stat().st_size for path in folder.iterdir())
    case["size"] = size
    case["phases"] = phases
    case["range"] = range_winners(outputs)
    if scheduled(case):
        count = case["frame_rows"] * model.TILE_COLUMNS
        history = [frame for frame in range(case["frames"])
                   if any(tile is not None and tile.payload >> 32 & 1 for tile in results[frame * count:(frame + 1) * count])]
        case["crossings"] = crossings(case, history)
        report = scheduled_statistics(case, results, core.phases)
    else:
        case["crossings"] = crossings(case)
        report = statistics(case, outputs, core.phases)
    for line in report:
        print(line)
    print(f"  4 KB crossings per frame (reference, vectors): {case['crossings']}")
    print(f"  {size / 1e6:.2f} MB written to {folder} in {time.time() - start:.1f} s")


def register_text(case):
    names = model.REGISTER_NAMES
    writes = [f"{names[address]} = 0x{data:08x}" for address, data in case["config"]]
    if case["updates"]:
        writes.append(f"then during frame {case['update_frame']}: "
                      + ", ".join(f"{names[address]} = 0x{data:08x}" for address, data in case["updates"]))
    return "; ".join(writes)


def write_readme(output_root):
    table = []
    for name, case in CASES.items():
        rows = ", ".join(str(r) for r in case["rows_of_frame"])
        phases = ", ".join("-" if phase is None else f"({phase[0]}, {phase[1]})" for phase in case["phases"])
        crossing = ", ".join(f"{p} / {v}" for p, v in case["crossings"])
        dx_limit, dy_limit = case["range"]
        table += [f"   * - ``{name}``",
                  f"     - {case['summary']}",
                  f"     - {case['frames']} ({rows})",
                  f"     - {register_text(case)}",
                  f"     - {phases}",
                  f"     - {crossing}",
                  f"     - {dx_limit} / {dy_limit}",
                  f"     - ``{COMMAND} --only {name}``"]
    text = README_TEMPLATE.format(table="\n".join(table), command=COMMAND)
    (output_root / "README.rst").write_text(text)


README_TEMPLATE = """\
Test cases
==========

Every case in this folder is made by the reference model's case generator
(``model/make_cases.py``) and checked by the testbench against the model's
output, tile for tile and bit for bit. All of them are made from the
repository root with

.. code-block:: sh

   {command}

which also writes this file, and one of them alone with ``--only NAME``. The
video is synthetic 10-bit 4:2:2: a smooth random texture with fine detail,
moving by a whole number of columns and lines a frame, local objects with
motions of their own, Gaussian noise (sigma 6 in luma and 4 in chroma unless
a case says otherwise) and a random offset on every 8x8 block of a coding
grid at a known phase, so that the grid phase detector and the edge filters
have work to do. A seed fixes each case.

Cases
-----

The frames column gives the block rows of each frame in brackets. The
register column lists the writes of ``config.hex`` and ``update.hex``. GRID
gives the grid phases (ph, pv) in use in each frame, which the GRID register
reads, and a dash for a frame of which nothing comes out. The crossings
column counts, for each frame that reads the previous one, the address
ranges that cross a 4 KB boundary: reference reads (one strip, one
component, the lines of one block row's window) and vector reads (one row
of 240 words). The range column counts the output tiles whose
winning vector has dx = +-72 and dy = +-12.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - Frames
     - Registers
     - GRID
     - 4 KB crossings
     - Range
     - Command
{table}

Files
-----

The files follow the contract between the model and the testbench:
``case.hex`` with the counts, ``config.hex`` and ``update.hex`` with register
writes, ``input.hex`` with one input tile a line and ``expected.hex`` with one
output tile a line. None of them carries a comment, because ``$readmemh``
cannot take one safely in every simulator. A case without mid-run writes has
an empty ``update.hex``. A line of zeros in ``expected.hex`` stands for an
input tile of which the model emits nothing, because a lane fault cut its
frame or the block was disabled. Its start mark is clear, which no output
tile has.

Running a case
--------------

The expected output holds only if the testbench does the following.

- After the writes of ``config.hex`` it writes CTRL with the enable bit set,
  to 0x0000_0007 (deblocking and blending on) unless ``config.hex`` holds
  another CTRL value, then sends the tiles of ``input.hex`` in order, with
  the row gap of the input contract before every block row. Frame parity
  starts at 0.
- Where a case names a lane fault, it sends that lane's header of the tile
  with the given XOR. Where it names a CTRL write before a tile, it makes the
  write between frames once the output of the frame before has come out, or,
  in mid-frame, while that tile arrives.
- It makes the writes of ``update.hex`` after the last output tile of frame
  ``case.hex[6] - 1`` has been received and before the last input tile of
  frame ``case.hex[6]`` is sent. The model uses them from frame
  ``case.hex[6] + 1`` on.
- It is the frame writer. It stores every output tile of frame f in the
  reference memory format with the block rows, REF_BASE and VEC_BASE in use
  in frame f, and serves every read of frame f+1 from what frame f stored.
  Because frame f+1 starts reading before the last output tiles of frame f
  arrive, and frame f+1's own output must not reach its reads, the testbench
  keeps one memory image for each frame parity. Reads are served from the
  image of frame f once the last input tile of frame f has been sent: by
  then every read of frame f has completed, and frame f+1 reads nothing
  before its frame boundary, which follows that tile.
- No case reads memory that no frame has written, no case places the vector
  store over the reference frame, and every address lies below 0x0008_0000.
"""


# Event cases of release 1.1
# The bench's event tests check the register port at fixed steps against
# these cases. The model is driven with the same register writes, resets,
# enables, lane faults and tiles as the bench, and each step records the
# access with the response and read value that the model gives.

EVENT_COMMAND = "python3 model/make_cases.py --events --output tests/events"

# step kinds of steps.hex
STEP_WRITE = 1
STEP_READ = 2
STEP_END = 0xF

SYNTHETIC_VECTOR_BASE = 0x0010_0000

# Input index ranges where an overflow can drop tiles in each test. Which
# tiles the queue drops there depends on the RTL's timing, so the bench
# counts them itself.
DROP_WINDOWS = {
    "overflow": [(240, 479), (680, 719), (1680 + 440, 1680 + 479)],
    "drop_count": [(680, 719), (1400, 1439)],
}


class EventRun:
    """The model behind the bench's lanes and register port. Tiles are flat,
    since their samples do not reach DROP_COUNT or FRAME_ROWS."""

    def __init__(self, name, weighted):
        self.core = model.Core(model.FrameStore(strict=False))
        self.windows = DROP_WINDOWS.get(name, []) if weighted else []
        self.steps = []
        self.blank = [[512] * 8 for _ in range(8)]

    # stimulus
    def write(self, address, data):
        self.core.write_register(address, data)

    def configure(self, interrupts, control=0, frame_rows=1):
        self.write(model.FRAME_ROWS, frame_rows)
        self.write(model.VEC_BASE, SYNTHETIC_VECTOR_BASE)
        self.write(model.IRQ_ENABLE, interrupts)
        self.write(model.CTRL, control | 1)

    def dropped(self, index):
        """Mark 2**w tiles of window w as dropped, so that the drop field at
        a step reads as the set of windows whose drops the model counts."""
        for window, (first, _) in enumerate(self.windows):
            if first <= index < first + (1 << window):
                return True
        return False

    def tiles(self, frame, first, last, start=None, rows=1, fault=None, dropped=()):
        """Send input tiles first to last of a frame that starts at input
        index start. The tile at index fault, and every later one of its
        frame, carries a lane fault."""
        start = model.TILE_COLUMNS * frame if start is None else start
        for index in range(first, last + 1):
            row, column = divmod(index - start, model.TILE_COLUMNS)
            header = model.Position.of(column, row, parity=frame & 1).header()
            self.tile(header, index, fault is not None and index >= fault, index in dropped)

    def tile(self, header, index, faulty, dropped):
        core = self.core
        if not core.enabled:
            return
        position = model.Position.from_header(header)

        # A tile with a lane fault, or any other tile while the assembler
        # waits for a frame start, is a framing error.
        if faulty or (core.waiting and not position.frame_start):
            core.framing_error()
            return
        core.process_tile(header, self.blank, self.blank, dropped=dropped or self.dropped(index))

    # steps
    def write_step(self, address, data, strobe=0xF):
        response = self.core.write_register(address, data, strobe)
        self.steps.append((STEP_WRITE, address, strobe, data, response, self.core.read_register(address)))

    def read_step(self, address=model.DROP_COUNT):
        self.steps.append((STEP_READ, address, 0, 0, model.OKAY, self.core.read_register(address)))


def frame_rows_steps(run):
    for data in (0, 541, 1023, 0x0000_10E0, 1, 540):
        run.write_step(model.FRAME_ROWS, data)

    # one byte alone
    run.write_step(model.FRAME_ROWS, 0x0000_00FF, 0b0001)
    run.write_step(model.FRAME_ROWS, 0x0000_0300, 0b0010)
    run.write_step(model.FRAME_ROWS, 0x0000_0400, 0b0010)
    run.write_step(model.FRAME_ROWS, 0x0001_0000, 0b0100)
    run.write_step(model.FRAME_ROWS, 0x8000_0000, 0b1000)
    run.write_step(model.FRAME_ROWS, 0x0000_0010, 0b0001)

    # ones in bytes that are not strobed
    run.write_step(model.FRAME_ROWS, 0xFFFF_0100, 0b0011)
    run.write_step(model.FRAME_ROWS, 0x0000_0000, 0b1100)

    # 255 to 512 by byte writes, in either order, then in one write
    run.write_step(model.FRAME_ROWS, 255)
    for strobe in (0b0001, 0b0010, 0b0010, 0b0001, 0b0011):
        run.write_step(model.FRAME_ROWS, 0x0000_0200, strobe)
    run.write_step(model.FRAME_ROWS, 540)


def overflow_events(run):
    run.configure(0b0001)
    run.tiles(0, 0, 239)
    run.tiles(1, 240, 479)
    run.read_step()
    run.tiles(2, 480, 719)

    # the enable is cleared while frame 3 arrives
    run.tiles(3, 720, 759)
    run.write(model.CTRL, 0)
    run.tiles(3, 760, 959)
    run.read_step()

    # two frames of three block rows with blending on
    run.write(model.FRAME_ROWS, 3)
    run.write(model.IRQ_ENABLE, 0b0001)
    run.write(model.CTRL, 0x5)
    run.read_step()
    run.tiles(0, 960, 1679, start=960, rows=3)
    run.tiles(1, 1680, 2399, start=1680, rows=3)
    run.read_step()


def framing_events(run):
    run.configure(0b0100)
    run.tiles(0, 0, 239, fault=60)
    run.read_step()
    run.tiles(1, 240, 479)
    run.tiles(2, 480, 719, fault=480 + 120)
    run.read_step()

    # the enable is cleared while frame 3 arrives
    run.tiles(3, 720, 739)
    run.write(model.CTRL, 0)
    run.tiles(3, 740, 959)
    run.read_step()

    # A new enable waits for a frame start, so the row start of block row 1 is an error that counts nothing.
    run.write(model.IRQ_ENABLE, 0b0100)
    run.write(model.CTRL, 1)
    run.read_step()
    run.tile(model.Position.of(0, 1, parity=1).header(), -1, False, False)
    run.read_step()
    run.tiles(4, 960, 1199)
    run.read_step()


DROP_RUN_TILES = range(240 + 33, 480)


def drop_run_events(run):
    run.configure(0b0001)
    run.tiles(0, 0, 239)
    run.tiles(1, 240, 479, dropped=DROP_RUN_TILES)
    run.read_step()
    run.tiles(2, 480, 719)
    run.read_step()


def drop_count_events(run):
    frame_rows_steps(run)

    # enable while column 100 of frame 0 arrives
    run.tiles(0, 0, 99)
    run.configure(0b0000)
    run.tiles(0, 100, 239)
    run.tiles(1, 240, 479)
    run.read_step()
    run.tiles(2, 480, 719)
    run.read_step()
    run.tiles(3, 720, 959, fault=720 + 120)
    run.read_step()

    # a write at column 100 of a clean frame clears both fields, then drops as in frame 2
    run.tiles(4, 960, 1059)
    run.write_step(model.DROP_COUNT, 0xFFFF_FFFF)
    run.tiles(4, 1060, 1199)
    run.tiles(5, 1200, 1439)
    run.read_step()

    # writes between frames, the first with no byte strobe
    run.write_step(model.DROP_COUNT, 0xFFFF_FFFF, 0b0000)
    run.write_step(model.DROP_COUNT, 0x0000_0000)

    # A lane slip at column 20 leaves a count for the register file reset at
    # column 40 to keep. The core reset at column 150 clears it.
    run.tiles(6, 1440, 1479, fault=1440 + 20)
    run.core.reset_config()
    run.read_step()
    run.tiles(6, 1480, 1589, fault=1440 + 20)
    run.core.reset_core()
    run.read_step()
    run.tiles(6, 1590, 1679)

    # a lane slip while the block is disabled
    run.tiles(7, 1680, 1919, fault=1680 + 60)
    run.read_step()


EVENT_CASES = {
    "overflow": (overflow_events, "Drops without the row gap and with the read data stalled, a new "
                 "enable, then drops at the end of block row 1 of a three-row frame."),
    "framing": (framing_events, "A header mismatch in column 60, a lane slip from column 120, the "
                "enable cleared and set again, a tile that is not a frame start after the enable."),
    "drop_run": (drop_run_events, "Tiles 33 to 239 of frame 1 dropped as one run."),
    "drop_count": (drop_count_events, "FRAME_ROWS writes with strobes, an enable in mid-frame, drops "
                   "with the read data stalled, a lane slip, a write to DROP_COUNT in mid-frame, drops "
                   "again, two writes to DROP_COUNT between frames, a lane slip, a register file reset "
                   "and a core reset in mid-frame, a lane slip while disabled."),
}


def step_line(step):
    kind, address, strobe, data, response, value = step
    return f"{kind:01x}{address:02x}{strobe:01x}{data:08x}{response:01x}{value:08x}"


def event_steps(name):
    """Run the events twice, without drops in the windows and with 2**w drops
    in window w, and take the windows of each step from the difference."""
    events = EVENT_CASES[name][0]
    plain = EventRun(name, weighted=False)
    events(plain)
    weighted = EventRun(name, weighted=True)
    events(weighted)
    steps = []
    for first, second in zip(plain.steps, weighted.steps):
        windows = (second[5] - first[5]) & 0xFFFF
        if second[:5] != first[:5] or second[5] >> 16 != first[5] >> 16 or windows >= 16:
            raise RuntimeError(f"{name}: drops in a window changed more than the drop field of a step")
        steps.append((first, windows))
    return steps


def write_event_cases(output_root):
    table = []
    for name, (_, summary) in EVENT_CASES.items():
        steps = event_steps(name)
        folder = output_root / name
        folder.mkdir(parents=True, exist_ok=True)
        lines = [f"{step_line(step)}{windows:01x}" for step, windows in steps]
        lines.append(f"{STEP_END:01x}" + "0" * 21)
        write_lines(folder / "steps.hex", lines)
        print(f"{name}: {len(steps)} steps written to {folder}")
        table += [f"   * - ``{name}``", f"     - {summary}", f"     - {len(steps)}",
                  f"     - {step_text(steps)}"]
    text = EVENT_README.format(table="\n".join(table), command=EVENT_COMMAND)
    (output_root / "README.rst").write_text(text)
    print(f"wrote {output_root / 'README.rst'}")


def step_text(steps):
    names = model.REGISTER_NAMES
    parts = []
    for (kind, address, strobe, data, response, value), windows in steps:
        read = f"0x{value:08x}"
        if windows:
            read += " + drops in " + ", ".join(str(w) for w in range(4) if windows >> w & 1)
        if kind == STEP_WRITE:
            answer = "OKAY" if response == model.OKAY else "SLVERR"
            parts.append(f"{names[address]} = 0x{data:08x}/{strobe:04b} {answer} {read}")
        else:
            parts.append(f"{names[address]} {read}")
    return "; ".join(parts)


EVENT_README = """\
Event cases of release 2.1
==========================

These cases are generated files. They are made by the case generator of the
reference model (``model/make_cases.py``) and must not be edited by hand.
``make events`` writes them from the repository root with

.. code-block:: sh

   {command}

and ``make events-check`` makes them again and fails on any difference.
In release 2.1 a write to DROP_COUNT clears both fields, so the
``drop_count`` case differs from release 2.0's and the other three are the
same.

The bench's tests ``overflow``, ``framing``, ``drop_run`` and ``drop_count``
check DROP_COUNT and the FRAME_ROWS responses at fixed steps. The generator
drives the model's register file and core with the same register writes,
enables, resets, lane faults and tile positions as the test, and each step
records the access with the response and the read value that the model
gives. Tile samples do not reach these registers, so the model takes flat
tiles.

Drops in an overflow
--------------------

Which tiles an overflow drops depends on the RTL's timing, which the model
does not follow. Each test therefore names input index ranges (drop windows)
where its overflows may drop tiles, and the bench counts the tiles that it
saw go missing there. The model decides which windows a step counts: the
generator runs the events again with 2**w tiles of window w dropped, and
the difference in the drop field at a step gives its windows. The bench
adds its own count of those windows to the model's value, so the model
still decides when counting starts, stops and clears. In ``drop_run`` the
test's stall drops exactly tiles 33 to 239 of frame 1, which the model is
given as dropped tiles.

.. list-table::
   :header-rows: 1

   * - Test
     - Windows (input indexes)
   * - ``overflow``
     - 0: 240 to 479, 1: 680 to 719, 2: 2120 to 2159
   * - ``drop_count``
     - 0: 680 to 719, 1: 1400 to 1439

Cases
-----

Each step lists the access (a write gives the data, the strobes and the
response), then the read value that follows it.

.. list-table::
   :header-rows: 1

   * - Test
     - Events
     - Steps
     - Steps in order
{table}

Files
-----

``steps.hex`` holds one step a line, 22 hex digits: the kind (1 write and
read back, 2 read, F the end), the offset (2 digits), the strobes, the write
data (8), the response (0 OKAY, 2 SLVERR), the value read after the access
(8) and the drop windows as a bit mask. The bench fails when a test has
more or fewer steps than its case.
"""


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of tests/cases.")
    parser.add_argument("--only", nargs="*", choices=sorted(CASES) + sorted(LONG_CASES), help="cases to make")
    parser.add_argument("--output", type=pathlib.Path, default=None)
    parser.add_argument("--events", action="store_true", help="write the event cases of tests/events alone")
    arguments = parser.parse_args()

    if arguments.events:
        write_event_cases(arguments.output or ROOT / "tests" / "events")
        return

    arguments.output = arguments.output or ROOT / "tests" / "cases"
    names = arguments.only or list(CASES)
    for name in names:
        make_case(name, CASES.get(name) or LONG_CASES[name], arguments.output)

    # list the cases only when all of them were made
    if not arguments.only:
        write_readme(arguments.output)
        print(f"wrote {arguments.output / 'README.rst'}")
    total = sum(path.stat().st_size for path in arguments.output.rglob("*.hex"))
    print(f"all cases: {total / 1e6:.2f} MB")


if __name__ == "__main__":
    main()
