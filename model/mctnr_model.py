# MCTNR reference model

from dataclasses import dataclass

FRAME_WIDTH = 1920
TILE_COLUMNS = 240
MAX_FRAME_ROWS = 540
SAMPLE_MAX = 1023
RANGE_X = 72
RANGE_Y = 12
STRIP_COLUMNS = 24
STRIPS = FRAME_WIDTH // STRIP_COLUMNS
BEAT_BYTES = 32
LFSR_SEED = 0xACE1

# register offsets
CTRL = 0x00
STATUS = 0x04
IRQ_ENABLE = 0x08
FRAME_ROWS = 0x0C
REF_BASE = 0x10
VEC_BASE = 0x14
PENALTY = 0x18
BLEND = 0x1C
CONF_TABLE_LOW = 0x20
CONF_TABLE_HIGH = 0x24
DEBLOCK = 0x28
GRID = 0x2C
FRAME_COUNT = 0x30
DROP_COUNT = 0x34

REGISTER_NAMES = {
    CTRL: "CTRL", STATUS: "STATUS", IRQ_ENABLE: "IRQ_ENABLE", FRAME_ROWS: "FRAME_ROWS",
    REF_BASE: "REF_BASE", VEC_BASE: "VEC_BASE", PENALTY: "PENALTY", BLEND: "BLEND",
    CONF_TABLE_LOW: "CONF_TABLE_LOW", CONF_TABLE_HIGH: "CONF_TABLE_HIGH", DEBLOCK: "DEBLOCK",
    GRID: "GRID", FRAME_COUNT: "FRAME_COUNT", DROP_COUNT: "DROP_COUNT",
}

RESET_VALUES = {
    CTRL: 0x0000_0006,
    STATUS: 0,
    IRQ_ENABLE: 0,
    FRAME_ROWS: 540,
    REF_BASE: 0,
    VEC_BASE: 0,
    PENALTY: 0x1008_0400,
    BLEND: 2,
    CONF_TABLE_LOW: 0x2468_ABCC,
    CONF_TABLE_HIGH: 0x0000_0001,
    DEBLOCK: 0x0010_0020,
    GRID: 0,
    FRAME_COUNT: 0,
    DROP_COUNT: 0,
}

WRITE_MASKS = {
    CTRL: 0x0000_0007,
    IRQ_ENABLE: 0x0000_000F,
    FRAME_ROWS: 0x0000_03FF,
    REF_BASE: 0xFFFF_FFE0,
    VEC_BASE: 0xFFFF_FFE0,
    PENALTY: 0xFFFF_FFFF,
    BLEND: 0x0000_0007,
    CONF_TABLE_LOW: 0xFFFF_FFFF,
    CONF_TABLE_HIGH: 0xFFFF_FFFF,
    DEBLOCK: 0x03FF_03FF,
}

# write responses
OKAY = 0
SLVERR = 2

# each DROP_COUNT field holds at its top value
COUNT_MAX = 0xFFFF

# candidate classes, also the byte index into PENALTY
ZERO = 0
SPATIAL = 1
TEMPORAL = 2
UPDATE = 3

CANDIDATE_CLASSES = (ZERO, SPATIAL, SPATIAL, TEMPORAL, TEMPORAL, UPDATE, SPATIAL, UPDATE)

UPDATE_TABLE = ((1, 0), (-1, 0), (0, 1), (0, -1), (2, 0), (-2, 0), (0, 2), (0, -2))

# header fields, input and output lanes
HEADER_START = 1 << 0
HEADER_FRAME_START = 1 << 1
HEADER_ROW_START = 1 << 2
HEADER_PARITY = 1 << 21
POSITION_MASK = (1 << 21) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clip(value):
    return min(max(value, 0), SAMPLE_MAX)


# Tiles and headers

@dataclass
class Position:
    column: int
    row: int
    frame_start: bool
    row_start: bool
    parity: int = 0

    @classmethod
    def from_header(cls, header):
        return cls(column=(header >> 3) & 0xFF,
                   row=(header >> 11) & 0x3FF,
                   frame_start=bool(header & HEADER_FRAME_START),
                   row_start=bool(header & HEADER_ROW_START),
                   parity=(header >> 21) & 1)

    @classmethod
    def of(cls, column, row, parity=0):
        return cls(column, row, column == 0 and row == 0, column == 0, parity)

    def header(self):
        value = HEADER_START
        if self.frame_start:
            value |= HEADER_FRAME_START
        if self.row_start:
            value |= HEADER_ROW_START
        value |= self.column << 3
        value |= self.row << 11
        value |= self.parity << 21
        return value


@dataclass
class InputTile:
    header: int
    luma: list
    chroma: list


@dataclass
class OutputTile:
    position: int
    payload: int
    luma: list
    chroma: list

    @property
    def column(self):
        return (self.position >> 3) & 0xFF

    @property
    def row(self):
        return (self.position >> 11) & 0x3FF

    @property
    def vector(self):
        return signed(self.payload, 8), signed(self.payload >> 8, 5)


def pack_pixels(luma, chroma):
    value = 0
    for j in range(8):
        for i in range(8):
            value |= luma[j][i] << (10 * (8 * j + i))
            value |= chroma[j][i] << (10 * (64 + 8 * j + i))
    return value


def unpack_pixels(value):
    luma = [[(value >> (10 * (8 * j + i))) & 0x3FF for i in range(8)] for j in range(8)]
    chroma = [[(value >> (10 * (64 + 8 * j + i))) & 0x3FF for i in range(8)] for j in range(8)]
    return luma, chroma


def pack_payload(vector, sad, winner, history_valid):
    dx, dy = vector
    return ((dx & 0xFF)
            | (dy & 0x1F) << 8
            | (sad & 0xFFFF) << 13
            | (winner & 0x7) << 29
            | int(history_valid) << 32)


def vector_word(vector):
    dx, dy = vector
    return (dx & 0xFF) | (dy & 0x1F) << 8


def word_vector(word):
    return signed(word, 8), signed(word >> 8, 5)


# Registers and shadowed parameters

def strobe_mask(strobe):
    return sum(0xFF << (8 * k) for k in range(4) if strobe >> k & 1)


class Registers:
    def __init__(self):
        self.values = dict(RESET_VALUES)

    def write(self, address, data, strobe=0xF):
        """Merge the strobed bytes into the register and return the response.
        A FRAME_ROWS value outside 1 to 540, or a 1 strobed into bits 31:10,
        is refused and the register is kept."""
        if address not in REGISTER_NAMES:
            return SLVERR
        if address not in WRITE_MASKS:
            return OKAY
        mask = strobe_mask(strobe)
        merged = (self.values[address] & ~mask) | (data & mask)
        if address == FRAME_ROWS and not 1 <= merged <= MAX_FRAME_ROWS:
            return SLVERR
        self.values[address] = merged & WRITE_MASKS[address]
        return OKAY

    def __getitem__(self, address):
        return self.values[address]


@dataclass(frozen=True)
class Parameters:
    deblock_enable: bool
    blend_enable: bool
    frame_rows: int
    reference_base: int
    vector_base: int
    penalty: tuple
    diff_shift: int
    confidence_table: tuple
    beta: int
    gamma: int

    @classmethod
    def from_registers(cls, registers):
        control = registers[CTRL]
        penalty = registers[PENALTY]
        table = registers[CONF_TABLE_HIGH] << 32 | registers[CONF_TABLE_LOW]
        deblock = registers[DEBLOCK]
        return cls(deblock_enable=bool(control & 2),
                   blend_enable=bool(control & 4),
                   frame_rows=registers[FRAME_ROWS] & 0x3FF,
                   reference_base=registers[REF_BASE] & 0xFFFF_FFE0,
                   vector_base=registers[VEC_BASE] & 0xFFFF_FFE0,
                   penalty=tuple((penalty >> (8 * k)) & 0xFF for k in range(4)),
                   diff_shift=registers[BLEND] & 0x7,
                   confidence_table=tuple((table >> (4 * k)) & 0xF for k in range(16)),
                   beta=deblock & 0x3FF,
                   gamma=(deblock >> 16) & 0x3FF)

    @property
    def height(self):
        return 8 * self.frame_rows


# Reference memory format

def beat_address(parameters, component, strip, line):
    height = parameters.height
    address = (parameters.reference_base + strip * 64 * height
               + component * 32 * height + BEAT_BYTES * line)
    return address & 0xFFFF_FFFF


def vector_address(parameters, column, row):
    return (parameters.vector_base + 4 * (TILE_COLUMNS * row + column)) & 0xFFFF_FFFF


class Reference:
    def __init__(self, luma, chroma):
        self.luma = luma
        self.chroma = chroma

    def luma_line(self, y):
        return self.luma[min(max(y, 0), len(self.luma) - 1)]

    def chroma_line(self, y):
        return self.chroma[min(max(y, 0), len(self.chroma) - 1)]


class FrameStore:
    """Reference memory and vector store as the frame writer fills them.
    A strict store refuses reads of unwritten memory and overlapping
    stores, so that no case depends on what the testbench does there."""

    def __init__(self, strict=True):
        self.strict = strict
        self.beats = {}
        self.words = {}

    def refuse_overlap(self, clash, address):
        if clash and self.strict:
            raise ValueError(f"reference and vector stores overlap at 0x{address:08x}")

    def store_tile(self, parameters, tile):
        column, row = tile.column, tile.row
        strip, offset = divmod(8 * column, STRIP_COLUMNS)
        for component, block in ((0, tile.luma), (1, tile.chroma)):
            for j in range(8):
                address = beat_address(parameters, component, strip, 8 * row + j)
                clash = any(word in self.words for word in range(address, address + BEAT_BYTES, 4))
                self.refuse_overlap(clash, address)
                beat = self.beats.setdefault(address, [None] * STRIP_COLUMNS)
                beat[offset:offset + 8] = block[j]
        self.store_word(vector_address(parameters, column, row), vector_word(tile.vector))

    def store_empty(self, parameters, column, row):
        self.store_word(vector_address(parameters, column, row), 0)

    def store_word(self, address, word):
        self.refuse_overlap(address & ~(BEAT_BYTES - 1) in self.beats, address)
        self.words[address] = word

    def read_sample(self, beat, k, address):
        sample = None if beat is None else beat[k]
        if sample is None:
            if self.strict:
                raise ValueError(f"reference read of unwritten memory at 0x{address:08x}")
            sample = 0
        return sample

    def read_reference(self, parameters):
        planes = []
        for component in (0, 1):
            plane = []
            for line in range(parameters.height):
                samples = []
                for strip in range(STRIPS):
                    address = beat_address(parameters, component, strip, line)
                    beat = self.beats.get(address)
                    samples.extend(self.read_sample(beat, k, address) for k in range(STRIP_COLUMNS))
                plane.append(samples)
            planes.append(plane)
        return Reference(planes[0], planes[1])

    def read_temporal_vectors(self, parameters):
        rows = {}
        for row in range(1, parameters.frame_rows):
            vectors = []
            for column in range(TILE_COLUMNS):
                address = vector_address(parameters, column, row)
                if address not in self.words:
                    if self.strict:
                        raise ValueError(f"vector read of unwritten memory at 0x{address:08x}")
                    vectors.append((0, 0))
                else:
                    vectors.append(word_vector(self.words[address]))
            rows[row] = vectors
        return rows


# Candidates

def lfsr_step(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) | feedback) & 0xFFFF


def lfsr_value(row, column):
    state = LFSR_SEED ^ row
    for _ in range(column):
        state = lfsr_step(state)
    return state


def clamp_vector(vector, column):
    dx, dy = vector
    low = max(-RANGE_X, -8 * column)
    high = min(RANGE_X, FRAME_WIDTH - 8 - 8 * column)
    return min(max(dx, low), high), min(max(dy, -RANGE_Y), RANGE_Y)


def add_vectors(first, second):
    return first[0] + second[0], first[1] + second[1]


def candidate_sources(column, row, frame_rows, above, temporal, left, state):
    """Unclamped candidates 0 to 7. above and temporal map a column to a
    vector of the row above and of the row below (None where the row
    does not exist), left is the winner of the tile to the left."""
    zero = (0, 0)
    last_column = column == TILE_COLUMNS - 1
    last_row = row == frame_rows - 1

    above_left = above[column - 1] if above is not None and column > 0 else zero
    above_right = above[column + 1] if above is not None and not last_column else zero
    below = temporal[column] if temporal is not None and not last_row else zero
    below_right = temporal[column + 1] if temporal is not None and not (last_row or last_column) else zero
    left_vector = left if column > 0 and left is not None else zero

    update_above_right = add_vectors(above_right, UPDATE_TABLE[(state >> 3) & 7])
    update_left = add_vectors(left_vector, UPDATE_TABLE[state & 7])

    return [zero, above_left, above_right, below, below_right,
            update_above_right, left_vector, update_left]


# Cost and winner

def luma_sad(luma, reference, column, row, vector):
    dx, dy = vector
    total = 0
    for j in range(8):
        line = reference.luma_line(8 * row + j + dy)
        x = 8 * column + dx
        for i in range(8):
            total += abs(luma[j][i] - line[x + i])
    return total


def choose_winner(candidates, sads, penalty):
    costs = [sad + 4 * penalty[CANDIDATE_CLASSES[index]] for index, sad in enumerate(sads)]
    return min(range(len(costs)), key=lambda index: (costs[index], index))


# Blend

def blend_sample(value, history, diff_shift, table, weighted):
    difference = abs(value - history)
    index = min(difference >> diff_shift, 15)
    weight = table[index] if weighted else 0
    return (value * (16 - weight) + history * weight + 8) >> 4


def blend_tile(luma, chroma, reference, column, row, vector, parameters, weighted):
    dx, dy = vector
    dx_chroma = dx & ~1
    out_luma = []
    out_chroma = []
    for j in range(8):
        y = 8 * row + j + dy
        if reference is None:
            luma_history = [0] * FRAME_WIDTH
            chroma_history = [0] * FRAME_WIDTH
        else:
            luma_history = reference.luma_line(y)
            chroma_history = reference.chroma_line(y)
        out_luma.append([blend_sample(luma[j][i], luma_history[8 * column + i + dx],
                                      parameters.diff_shift, parameters.confidence_table, weighted)
                         for i in range(8)])
        out_chroma.append([blend_sample(chroma[j][i], chroma_history[8 * column + i + dx_chroma],
                                        parameters.diff_shift, parameters.confidence_table, weighted)
                           for i in range(8)])
    return out_luma, out_chroma


# Deblock

def filter_edge(p, q, beta, gamma):
    """p and q list p0..p3 and q0..q3 outwards from the edge."""
    step = q[0] - p[0]
    if abs(step) >= beta or abs(p[3] - p[0]) >= gamma or abs(q[3] - q[0]) >= gamma:
        return list(p), list(q)
    new_p = list(p)
    new_q = list(q)
    for k, weight in enumerate((3, 2, 1)):
        delta = (step * weight + 8) >> 4
        new_p[k] = clip(p[k] + delta)
        new_q[k] = clip(q[k] - delta)
    return new_p, new_q


def filter_across(samples, before, phase, beta, gamma):
    """Filter one line of eight tile samples across the edge in front of
    sample `phase`. before holds the four samples in front of the tile,
    nearest last, or None where they are not valid."""
    if phase < 4 and before is None:
        return list(samples)

    # extend by four in front and by replication behind
    extended = list(before if before is not None else [0] * 4) + list(samples) + [samples[7]] * 4
    edge = 4 + phase
    p = [extended[edge - 1 - k] for k in range(4)]
    q = [extended[edge + k] for k in range(4)]
    new_p, new_q = filter_edge(p, q, beta, gamma)
    for k in range(4):
        extended[edge - 1 - k] = new_p[k]
        extended[edge + k] = new_q[k]
    return extended[4:12]


def filter_vertical_edges(luma, left, phase, beta, gamma):
    return [filter_across(luma[j], None if left is None else left[j], phase, beta, gamma)
            for j in range(8)]


def filter_horizontal_edges(block, above, phase, beta, gamma):
    columns = []
    for i in range(8):
        before = None if above is None else [above[k][i] for k in range(4)]
        columns.append(filter_across([block[j][i] for j in range(8)], before, phase, beta, gamma))
    return [[columns[i][j] for i in range(8)] for j in range(8)]


class GridDetector:
    def __init__(self):
        self.clear()

    def clear(self):
        self.horizontal = [0] * 8
        self.vertical = [0] * 8

    def accumulate(self, luma, left_column, line_above):
        for p in range(1, 8):
            self.horizontal[p] += sum(abs(luma[j][p] - luma[j][p - 1]) for j in range(8))
            self.vertical[p] += sum(abs(luma[p][i] - luma[p - 1][i]) for i in range(8))
        if left_column is not None:
            self.horizontal[0] += sum(abs(luma[j][0] - left_column[j]) for j in range(8))
        if line_above is not None:
            self.vertical[0] += sum(abs(luma[0][i] - line_above[i]) for i in range(8))
        self.horizontal = [value & 0xFFFF_FFFF for value in self.horizontal]
        self.vertical = [value & 0xFFFF_FFFF for value in self.vertical]

    def phases(self):
        horizontal = max(range(8), key=lambda p: (self.horizontal[p], -p))
        vertical = max(range(8), key=lambda p: (self.vertical[p], -p))
        return horizontal, vertical


# Core

class Core:
    def __init__(self, store=None):
        self.registers = Registers()
        self.store = store if store is not None else FrameStore()
        self.enabled = False
        self.stopping = False
        self.waiting = True
        self.frame_in_progress = False
        self.ring_cut = False
        self.history_valid = False
        self.parameters = None
        self.phases = (0, 0)
        self.phases_of_frame = []
        self.detector = GridDetector()
        self.reference = None
        self.temporal = None
        self.line_luma = [[0] * FRAME_WIDTH for _ in range(4)]
        self.line_chroma = [[0] * FRAME_WIDTH for _ in range(4)]
        self.line_valid = [False] * TILE_COLUMNS
        self.expected = (0, 0)
        self.aligned = False
        self.dropped_tiles = 0
        self.alignment_losses = 0

    # register port
    def write_register(self, address, data, strobe=0xF):
        was_enabled = bool(self.registers[CTRL] & 1)
        response = self.registers.write(address, data, strobe)
        if address == DROP_COUNT:
            self.clear_counts()
        if address != CTRL:
            return response
        now_enabled = bool(self.registers[CTRL] & 1)
        if now_enabled and not was_enabled:
            self.enable()
        elif was_enabled and not now_enabled:
            self.disable()
        return response

    def read_register(self, address):
        if address == DROP_COUNT:
            return self.alignment_losses << 16 | self.dropped_tiles
        return self.registers.values.get(address, 0)

    # resets of one domain
    def reset_core(self):
        self.dropped_tiles = 0
        self.alignment_losses = 0
        self.aligned = False
        self.enabled = False
        self.stopping = False
        self.waiting = True
        self.frame_in_progress = False
        self.ring_cut = False
        self.history_valid = False
        if self.registers[CTRL] & 1:
            self.enable()

    def reset_config(self):
        was_enabled = bool(self.registers[CTRL] & 1)
        self.registers = Registers()
        if was_enabled and self.enabled:
            self.disable()

    # stop on a cleared enable
    def disable(self):
        """A frame in progress finishes and the core stops at its boundary or
        when it is cut. With no frame in progress the core stops at once."""
        if self.frame_in_progress:
            self.stopping = True
        else:
            self.stop()

    def stop(self):
        self.enabled = False
        self.stopping = False

    # clear by a write to DROP_COUNT, from release 2.1
    def clear_counts(self):
        """Both fields clear, whatever the data and strobes of the write. The
        frame and the alignment state stay as they are."""
        self.dropped_tiles = 0
        self.alignment_losses = 0

    # loss events, counted only while the core runs
    def count_drop(self):
        if self.enabled:
            self.dropped_tiles = min(self.dropped_tiles + 1, COUNT_MAX)

    def framing_error(self):
        """A framing error counts as a loss of alignment only when a tile was
        taken since the enable or the previous error. The core then waits for
        a frame start, as after a joined tile out of order."""
        if not self.enabled:
            return
        if self.aligned:
            self.alignment_losses = min(self.alignment_losses + 1, COUNT_MAX)
        self.aligned = False
        self.ring_cut = False
        self.cut_frame()

    def cut_frame(self):
        """The rest of the frame is lost. The next frame start begins block row
        0 afresh, with the history, the shadow copy and the grid sums as they
        are, and without a frame boundary."""
        self.waiting = True
        self.frame_in_progress = False
        self.expected = (0, 0)
        if self.stopping:
            self.stop()

    def enable(self):
        self.enabled = True
        self.stopping = False
        self.waiting = True
        self.frame_in_progress = False
        self.ring_cut = False
        self.aligned = False
        self.dropped_tiles = 0
        self.alignment_losses = 0
        self.history_valid = False
        self.parameters = Parameters.from_registers(self.registers)
        self.phases = (0, 0)
        self.phases_of_frame = [self.phases]
        self.detector.clear()
        self.reference = None
        self.temporal = None
        self.expected = (0, 0)

    # frame boundary
    def end_frame(self):
        self.phases = self.detector.phases()
        self.phases_of_frame.append(self.phases)
        self.detector.clear()
        self.history_valid = True
        self.parameters = Parameters.from_registers(self.registers)
        self.expected = (0, 0)
        self.frame_in_progress = False
        if self.stopping:
            self.stop()
        self.reference = self.store.read_reference(self.parameters)
        self.temporal = self.store.read_temporal_vectors(self.parameters)

    def start_row(self, row):
        self.vectors_above = self.vectors_current if row > 0 else None
        self.vectors_current = [(0, 0)] * TILE_COLUMNS
        self.left_vector = None
        self.left_emitted = None
        self.left_blended = None

    def process_tile(self, header, luma=None, chroma=None, dropped=False, lost=False):
        """Take one tile in arrival order. A dropped tile passes as an empty
        tile. A lost tile found the header ring full: it counts as a drop and
        cuts its frame, and every later tile of that frame counts as a drop
        until the next frame start. Returns the output tile, or None where
        nothing is emitted."""
        if not self.enabled:
            return None
        position = Position.from_header(header)
        if self.waiting and not position.frame_start:
            if self.ring_cut:
                self.count_drop()
            return None
        column, row = position.column, position.row
        if (column, row) != self.expected:
            raise ValueError(f"tile ({column}, {row}) arrived where ({self.expected[0]}, {self.expected[1]}) was due")
        self.aligned = True
        if lost:
            self.count_drop()
            self.ring_cut = True
            self.cut_frame()
            return None
        self.waiting = False
        if position.frame_start:
            self.ring_cut = False
            self.frame_in_progress = True
        if column == 0:
            self.start_row(row)

        if dropped:
            self.count_drop()
            output = None
            self.take_empty(column, row)
            self.store.store_empty(self.parameters, column, row)
        else:
            output = self.take_tile(column, row, luma, chroma)
            self.store.store_tile(self.parameters, output)

        # advance position, frame boundary after the last tile
        if column < TILE_COLUMNS - 1:
            self.expected = (column + 1, row)
        elif row < self.parameters.frame_rows - 1:
            self.expected = (0, row + 1)
        else:
            self.end_frame()
        return output

    def take_empty(self, column, row):
        self.vectors_current[column] = (0, 0)
        self.left_vector = (0, 0)
        self.left_emitted = None
        self.left_blended = None
        self.line_valid[column] = False

    def take_tile(self, column, row, luma, chroma):
        parameters = self.parameters

        # match
        if self.history_valid:
            temporal = self.temporal.get(row + 1)
            sources = candidate_sources(column, row, parameters.frame_rows, self.vectors_above,
                                        temporal, self.left_vector, lfsr_value(row, column))
            candidates = [clamp_vector(vector, column) for vector in sources]
            sads = [luma_sad(luma, self.reference, column, row, vector) for vector in candidates]
            winner = choose_winner(candidates, sads, parameters.penalty)
            vector = candidates[winner]
            sad = sads[winner]
        else:
            winner = 0
            vector = (0, 0)
            sad = 0

        # blend
        weighted = self.history_valid and parameters.blend_enable
        blended_luma, blended_chroma = blend_tile(luma, chroma, self.reference, column, row,
                                                  vector, parameters, weighted)

        # read left registers and line banks
        left = self.left_emitted
        above_valid = row > 0 and self.line_valid[column]
        span = range(8 * column, 8 * column + 8)
        above_luma = [[self.line_luma[k][x] for x in span] for k in range(4)] if above_valid else None
        above_chroma = [[self.line_chroma[k][x] for x in span] for k in range(4)] if above_valid else None

        # detect grid
        self.detector.accumulate(blended_luma, self.left_blended,
                                 above_luma[3] if above_valid else None)

        # deblock
        if parameters.deblock_enable:
            phase_x, phase_y = self.phases
            out_luma = filter_vertical_edges(blended_luma, left, phase_x, parameters.beta, parameters.gamma)
            out_luma = filter_horizontal_edges(out_luma, above_luma, phase_y, parameters.beta, parameters.gamma)
            out_chroma = filter_horizontal_edges(blended_chroma, above_chroma, phase_y,
                                                 parameters.beta, parameters.gamma)
        else:
            out_luma = blended_luma
            out_chroma = blended_chroma

        # update row state
        self.vectors_current[column] = vector
        self.left_vector = vector
        self.left_emitted = [out_luma[j][4:8] for j in range(8)]
        self.left_blended = [blended_luma[j][7] for j in range(8)]
        for k in range(4):
            self.line_luma[k][8 * column:8 * column + 8] = out_luma[4 + k]
            self.line_chroma[k][8 * column:8 * column + 8] = out_chroma[4 + k]
        self.line_valid[column] = True

        position = Position.of(column, row).header() & POSITION_MASK
        payload = pack_payload(vector, sad, winner, self.history_valid)
        return OutputTile(position, payload, out_luma, out_chroma)


def simulate(config_writes, tiles, update_writes=(), update_frame=None, dropped=(), store=None, lost=()):
    """Run a tile sequence from reset. config_writes are written before
    enable and update_writes before the first tile of frame update_frame.
    dropped holds (frame, column, row) of tiles that pass as empty tiles,
    and lost those that find the header ring full."""
    core = Core(store)
    for address, data in config_writes:
        core.write_register(address, data)
    core.write_register(CTRL, core.registers[CTRL] | 1)

    dropped = set(dropped)
    lost = set(lost)
    outputs = []
    frame = -1
    for tile in tiles:
        position = Position.from_header(tile.header)
        if position.frame_start:
            frame += 1
            if frame == update_frame:
                for address, data in update_writes:
                    core.write_register(address, data)
        place = (frame, position.column, position.row)
        output = core.process_tile(tile.header, tile.luma, tile.chroma, dropped=place in dropped,
                                   lost=place in lost)
        if output is not None:
            outputs.append(output)
    return outputs, core
