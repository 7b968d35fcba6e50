from dataclasses import dataclass, field

import numpy as np

MAX_CHANNEL = 4095
MAX_CODE = 1023
MAX_BLOCKS = 480
MIN_BLOCKS = 16
MAX_ROWS = 270
AGE_LIMIT = 8191
RING_NODE = 0

# REGISTER ADDRESSES
WIDTH = 0x0
HEIGHT = 0x1
GRAD_STEP = 0x2
REAR_FLOOR = 0x3
STATUS = 0x4
INFO = 0x5

REGISTER_MASKS = {WIDTH: 0x1FF, HEIGHT: 0x1FF, GRAD_STEP: 0x3FF, REAR_FLOOR: 0xFFF}
RESET_VALUES = {WIDTH: 480, HEIGHT: 270, GRAD_STEP: 16, REAR_FLOOR: 64}

# STATUS AND INFO
ALIGNMENT_FLAG = 0x1
NO_RECORD = 0x2
QUEUE_FULL = 0x4
STEP_OVERRUN = 0x8
LAYOUT_REVISION = 2             # INFO 11:8, 1 in release 1.2, 0 in releases 1.0 to 1.1

EVENT_CAUSES = {
    "display start of frame with no record": NO_RECORD,
    "lookahead start of frame with a full queue": QUEUE_FULL,
    "flush step abandoned": STEP_OVERRUN,
    "lookahead step while a step runs": STEP_OVERRUN,
}

LATENCY = 17                    # register stages from the input pins to the outputs

# PIXEL RESET
# The reset acts from two cycles after the pin is first sampled low, so no
# display pair sampled from 14 cycles before that cycle on comes out.
RESET_SYNC = 2
RESET_DROP = LATENCY - 1 - RESET_SYNC
FIRST_ACCEPT = 4                # cycles after the pin is first sampled high
READY_RING_CYCLES = 10          # a reset this many ring cycles long has its snapshot waiting


# CLOCKS
# Times on the ring side are counted in clk_pix cycles of the bench's period,
# which is made of two whole half periods (842 ps for 841.7 ps, 770 ps for
# 769.2 ps).
@dataclass(frozen=True)
class Clocks:
    pixel_period_ps: int = 842
    ring_period_ps: int = 20000

    def __post_init__(self):
        assert self.pixel_period_ps > 0 and self.pixel_period_ps % 2 == 0, \
            f"clk_pix period of {self.pixel_period_ps} ps is not two whole half periods"

    @property
    def ring_cycle(self):
        """clk_pix cycles per clk_ring cycle, rounded up."""
        return -(-self.ring_period_ps // self.pixel_period_ps)

    @property
    def ready_reset(self):
        return READY_RING_CYCLES * self.ring_cycle

    # A write or the end of a reset reaches the pixel side within 12 ring
    # cycles (up to one to the edge that samples the word, one to ring_out, ten
    # to the snapshot). The model allows 25, and the case generator keeps every
    # start of frame outside that window.
    @property
    def snapshot_margin(self):
        return 25 * self.ring_cycle

    # STATUS takes an event in the third or fourth ring cycle after it, later
    # when the crossing is busy. The model takes an event as set within the
    # snapshot margin, and a read or clear nearer than that to an event as
    # unpredictable.
    @property
    def status_margin(self):
        return self.snapshot_margin


def lead_lines(iterations):
    return 16 * (iterations + 3)


# ROUNDING

def round_half_even(value, shift):
    """Drop `shift` low bits of a non-negative integer, ties to even."""
    if shift == 0:
        return value
    kept = value >> shift
    dropped = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if dropped > half or (dropped == half and kept & 1):
        kept += 1
    return kept


def saturate(value, maximum):
    return min(value, maximum)


# BLOCK MAXIMUM

def block_code(maximum):
    # ufixed(-1 downto -12) to ufixed(-1 downto -10), floor
    return maximum >> 2


def code_level(code):
    # ufixed(-1 downto -10) widened to ufixed(-1 downto -12)
    return 4 * code + 3


def block_max(frame, blocks, rows):
    """Block codes of a frame (lines x pixels x 3 channels)."""
    pixel_max = frame[: 16 * rows, : 16 * blocks].max(axis=2)
    block_maximum = pixel_max.reshape(rows, 16, blocks, 16).max(axis=(1, 3))
    return [[block_code(int(block_maximum[row][column])) for column in range(blocks)]
            for row in range(rows)]


# NEIGHBOURHOODS

def clamp(value, low, high):
    return max(low, min(value, high))


def neighbour(grid, row, column):
    """Edge-replicated access to a grid of block values."""
    rows = len(grid)
    blocks = len(grid[0])
    return grid[clamp(row, 0, rows - 1)][clamp(column, 0, blocks - 1)]


def dilate(codes):
    rows = len(codes)
    blocks = len(codes[0])
    return [[max(neighbour(codes, row + dy, column + dx)
                 for dy in (-1, 0, 1) for dx in (-1, 0, 1))
             for column in range(blocks)]
            for row in range(rows)]


# ITERATION STAGES

BINOMIAL = {-1: 1, 0: 2, 1: 1}


def blur(grid, row, column):
    # weighted sum, ufixed(3 downto -10)
    total = sum(BINOMIAL[dy] * BINOMIAL[dx] * neighbour(grid, row + dy, column + dx)
                for dy in (-1, 0, 1) for dx in (-1, 0, 1))

    # round(sum / 16) to ufixed(-1 downto -10)
    return saturate(round_half_even(total, 4), MAX_CODE)


def gradient(largest, step):
    # max(n - s, 0) by compare, never an unsigned wrap
    return largest - step if largest > step else 0


def largest_neighbour(grid, row, column):
    return max(neighbour(grid, row + dy, column + dx)
               for dy in (-1, 0, 1) for dx in (-1, 0, 1) if (dy, dx) != (0, 0))


def iteration_stage(dilated, previous, step):
    rows = len(dilated)
    blocks = len(dilated[0])
    return [[max(dilated[row][column],
                 blur(previous, row, column),
                 gradient(largest_neighbour(previous, row, column), step))
             for column in range(blocks)]
            for row in range(rows)]


def iterate(dilated, step, iterations):
    current = dilated
    for _ in range(iterations):
        current = iteration_stage(dilated, current, step)
    return current


def final_codes(frame, blocks, rows, step, iterations):
    return iterate(dilate(block_max(frame, blocks, rows)), step, iterations)


# REAR LEVEL

def interpolation_position(coordinate, count):
    """Left (or upper) block, right (or lower) block and u for one coordinate."""
    index = (coordinate - 8) // 16
    offset = coordinate - 8 - 16 * index
    return clamp(index, 0, count - 1), clamp(index + 1, 0, count - 1), offset


def rear_level(levels, x, y):
    rows = len(levels)
    blocks = len(levels[0])
    left, right, u = interpolation_position(x, blocks)
    upper, lower, v = interpolation_position(y, rows)

    # weights (2u+1)/32, ufixed(-1 downto -5)
    right_weight = 2 * u + 1
    left_weight = 31 - 2 * u
    lower_weight = 2 * v + 1
    upper_weight = 31 - 2 * v

    # horizontal sums, ufixed(0 downto -17)
    top = levels[upper][left] * left_weight + levels[upper][right] * right_weight
    bottom = levels[lower][left] * left_weight + levels[lower][right] * right_weight

    # vertical sum, ufixed(1 downto -22)
    full = top * upper_weight + bottom * lower_weight

    # round(full / 1024) to ufixed(-1 downto -12)
    return saturate(round_half_even(full, 10), MAX_CHANNEL)


def rear_levels(codes, width, height):
    levels = [[code_level(code) for code in row] for row in codes]
    return [[rear_level(levels, x, y) for x in range(width)] for y in range(height)]


# DIVISION

def seed_entry(index):
    # round(131072 / (129 + 2i)) to ufixed(-1 downto -10)
    divisor = 129 + 2 * index
    quotient, remainder = divmod(131072, divisor)
    if 2 * remainder > divisor or (2 * remainder == divisor and quotient & 1):
        quotient += 1
    return quotient


SEED = [seed_entry(index) for index in range(64)]

_reciprocals = {}


def reciprocal(floored):
    """Leading-one position p and reciprocal y1 of a floored rear level."""
    if floored in _reciprocals:
        return _reciprocals[floored]

    # normalization, ufixed(0 downto -11)
    position = floored.bit_length() - 1
    normalized = floored << (11 - position)

    # seed, ufixed(-1 downto -10)
    seed = SEED[(normalized >> 5) & 63]

    # P = m * y0, ufixed(0 downto -21)
    product = normalized * seed

    # E = 2 - P, ufixed(2 downto -21), then t to ufixed(0 downto -15)
    error = (1 << 22) - product
    correction = saturate(round_half_even(error, 6), 0xFFFF)

    # Y = y0 * t, ufixed(0 downto -25), then y1 to ufixed(-1 downto -16)
    refined = saturate(round_half_even(seed * correction, 9), 0xFFFF)

    _reciprocals[floored] = (position, refined)
    return position, refined


def front_value(target, floored):
    position, refined = reciprocal(floored)

    # Q = T * y1, ufixed(-1 downto -28)
    quotient = target * refined

    # round(Q / 2^(p+4)) to ufixed(-1 downto -12), saturated
    return saturate(round_half_even(quotient, position + 4), MAX_CHANNEL)


def floored_rear(rear, floor_level):
    return max(rear, floor_level)


# PIXEL PAIRS

def unpack_pair(data):
    return [[(data >> (36 * pixel + 12 * channel)) & 0xFFF for channel in range(3)]
            for pixel in range(2)]


def pack_pair(pixels):
    data = 0
    for pixel in range(2):
        for channel in range(3):
            data |= pixels[pixel][channel] << (36 * pixel + 12 * channel)
    return data


def pack_rear(levels):
    return levels[0] | (levels[1] << 12)


# FRAME RECORDS

@dataclass
class Record:
    blocks: int
    rows: int
    step: int
    floor_level: int
    frame: "LookaheadFrame" = None
    age: int = 0


def latch_record(registers, iterations):
    blocks = clamp(registers[WIDTH], MIN_BLOCKS, MAX_BLOCKS)
    rows = clamp(registers[HEIGHT], iterations + 3, MAX_ROWS)
    return Record(blocks, rows, registers[GRAD_STEP], registers[REAR_FLOOR])


@dataclass
class LookaheadFrame:
    start: int
    blocks: int
    rows: int
    pixels: np.ndarray = None
    received: np.ndarray = None
    line: int = 0
    pair: int = 0
    codes: list = None

    def __post_init__(self):
        self.pixels = np.zeros((16 * self.rows, 16 * self.blocks, 3), dtype=np.int64)
        self.received = np.zeros((16 * self.rows, 8 * self.blocks), dtype=bool)


@dataclass
class DisplayFrame:
    start: int
    record: Record = None
    line: int = 0
    pair: int = 0
    pairs: list = field(default_factory=list)


# BLOCK WALK

@dataclass
class Sweep:
    """A trial of a sweep: its clearing write and which of its two reads this is."""
    group: int
    trial: int
    read: int
    clear: int


@dataclass
class RingWord:
    cycle: int
    write: bool
    address: int
    data: int = 0
    expect: object = None
    check: bool = False
    alternatives: bool = False     # a STATUS read that may return one of several values
    chained: bool = False          # presented in the ring cycle after the word before it
    sweep: Sweep = None


@dataclass
class Reset:
    cycle: int
    domain: str
    length: int


@dataclass
class Result:
    outputs: list
    events: list
    records: list
    display_frames: list


class Block:
    """Cycle walk of the streams, the record queue and the registers."""

    def __init__(self, iterations, clocks):
        self.iterations = iterations
        self.clocks = clocks
        self.lead = lead_lines(iterations)
        self.registers = dict(RESET_VALUES)
        self.status_clears = []
        self.events = []
        self.records = []
        self.display_frames = []
        self.ring_changes = []
        self.ring_resets = []
        self.pixel_resets = []
        self.reset_pixel_side(0, 0)

    def reset_pixel_side(self, cycle, length):
        self.queue = []
        self.lookahead = None
        self.display = None

        # pairs in flight
        for frame in self.display_frames:
            frame.pairs = [pair for pair in frame.pairs if pair[0] < cycle - RESET_DROP]

        # first start of frame that is accepted
        end = cycle + length
        if length:
            self.pixel_resets.append((cycle, end))
        ready_reset = self.clocks.ready_reset
        ring_busy = [finish for _, finish in self.ring_resets if finish > end - ready_reset]
        self.first_accept = end + FIRST_ACCEPT
        if length >= ready_reset and not ring_busy:
            self.ready = self.first_accept
        else:
            self.ready = max([end] + ring_busy) + self.clocks.snapshot_margin

    def event(self, cycle, reason):
        self.events.append((cycle, reason))

    # ring side
    def ring_word(self, word):
        if word.address >> 4 != RING_NODE:
            return
        address = word.address & 0xF
        if word.write:
            if address in REGISTER_MASKS:
                self.registers[address] = word.data & REGISTER_MASKS[address]
                self.ring_changes.append((word.cycle, word.cycle))
            elif address == STATUS and word.data & 1:
                self.status_clears.append((word.cycle, word.cycle))
            return
        if address in REGISTER_MASKS:
            word.expect = self.registers[address]
        elif address == INFO:
            word.expect = LAYOUT_REVISION << 8 | self.iterations
        elif address == STATUS:
            word.expect = "sweep" if word.sweep else "status"
        else:
            word.expect = 0

    def ring_reset(self, reset):
        self.registers = dict(RESET_VALUES)
        window = (reset.cycle, reset.cycle + self.clocks.ring_cycle * (reset.length + 3))
        self.status_clears.append(window)
        self.ring_changes.append(window)
        self.ring_resets.append(window)

    def check_sof(self, cycle, lookahead):
        if cycle < self.first_accept:
            return False
        assert cycle >= self.ready, f"start of frame at {cycle} may meet the pixel side before its first snapshot"
        if lookahead:
            margin = self.clocks.snapshot_margin
            for start, end in self.ring_changes:
                assert not start <= cycle < end + margin, \
                    f"lookahead start of frame at {cycle} within {margin} of a register change at {start}"
        return True

    # lookahead stream
    def lookahead_pair(self, cycle, control, data):
        sof = control & 4
        sol = control & 2 or sof
        if sof and self.check_sof(cycle, True):
            self.count_line()
            record = latch_record(self.registers, self.iterations)
            record.frame = LookaheadFrame(cycle, record.blocks, record.rows)
            if len(self.queue) == 2:
                self.queue.pop(0)
                self.event(cycle, "lookahead start of frame with a full queue")
            self.queue.append(record)
            self.records.append(record)
            self.lookahead = record.frame
        elif sol:
            self.count_line()
            if self.lookahead:
                self.lookahead.line += 1
                self.lookahead.pair = 0
        elif self.lookahead:
            self.lookahead.pair += 1

        frame = self.lookahead
        if frame and frame.line < 16 * frame.rows and frame.pair < 8 * frame.blocks:
            pixels = unpack_pair(data)
            x = 2 * frame.pair
            frame.pixels[frame.line, x:x + 2] = pixels
            frame.received[frame.line, frame.pair] = True

    def count_line(self):
        for record in self.queue:
            record.age = min(record.age + 1, AGE_LIMIT)

    # display stream
    def display_pair(self, cycle, control, data):
        sof = control & 4
        sol = control & 2 or sof
        if sof and self.check_sof(cycle, False):
            record = None
            for index, candidate in enumerate(self.queue):
                if self.lead - 4 <= candidate.age <= self.lead + 16:
                    record = candidate
                    del self.queue[: index + 1]
                    break
            if record is None:
                self.event(cycle, "display start of frame with no record")
            self.display = DisplayFrame(cycle, record)
            self.display_frames.append(self.display)
        elif sol and self.display:
            self.display.line += 1
            self.display.pair = 0
        elif self.display:
            self.display.pair += 1

        frame = self.display
        if frame and frame.record:
            record = frame.record
            if frame.line < 16 * record.rows and frame.pair < 8 * record.blocks:
                frame.pairs.append((cycle, control & 6, frame.line, frame.pair, data))

    def walk(self, stimulus, ring_words, resets):
        ring_words = sorted(ring_words, key=lambda word: word.cycle)
        resets = sorted(resets, key=lambda reset: (reset.cycle, reset.domain != "ring"))

        word_index = 0
        reset_index = 0
        for cycle, (lookahead_control, lookahead_data, display_control, display_data) in enumerate(stimulus):
            while reset_index < len(resets) and resets[reset_index].cycle == cycle:
                reset = resets[reset_index]
                if reset.domain == "ring":
                    self.ring_reset(reset)
                else:
                    self.reset_pixel_side(cycle, reset.length)
                reset_index += 1
            while word_index < len(ring_words) and ring_words[word_index].cycle == cycle:
                self.ring_word(ring_words[word_index])
                word_index += 1

            if lookahead_control & 1:
                self.lookahead_pair(cycle, lookahead_control, lookahead_data)
            if display_control & 1:
                self.display_pair(cycle, display_control, display_data)

        self.resolve_status(ring_words, resets)
        return Result(self.frame_outputs(), self.events, self.records, self.display_frames)

    def delivery(self, cycle):
        """Cycles in which an event can set STATUS, and whether it must."""
        margin = self.clocks.status_margin
        latest = cycle + margin
        certain = True

        # A pixel reset that begins while the event is in the crossing lets
        # it set STATUS at most once.
        for start, _ in self.pixel_resets:
            if start - margin < cycle <= start + RESET_SYNC:
                certain = False

        # A ring reset clears STATUS, and the event may set it again once
        # the reset has ended.
        for start, end in self.ring_resets:
            if start - margin < cycle < end:
                latest = max(latest, end + margin)
                certain = False
        return latest, certain

    def status_values(self, cycle):
        """Every value that a STATUS read at this cycle may return."""
        clears = [end for start, end in self.status_clears if start < cycle]
        last_clear = max(clears, default=-1)
        settled = 0
        optional = []
        for event, reason in self.events:
            latest, certain = self.delivery(event)
            if latest <= last_clear or event > cycle:
                continue

            # An event near a clear may meet it in its ring cycle, which
            # keeps this event's causes and clears the others, as a clear
            # before the event would.
            bits = ALIGNMENT_FLAG | EVENT_CAUSES[reason]
            if certain and event > last_clear + self.clocks.ring_cycle and latest < cycle:
                settled |= bits
            else:
                optional.append(bits)

        values = {settled}
        for bits in optional:
            values |= {value | bits for value in values}
        return sorted(values)

    def sweep_value(self, word):
        """Flag and causes of the one event whose ring cycle a sweep trial's clear may meet."""
        clear = word.sweep.clear
        margin = self.clocks.status_margin
        near = [(event, reason) for event, reason in self.events if abs(event - clear) < margin]
        assert near and len({event for event, _ in near}) == 1, \
            f"sweep trial of the clear at {clear} must meet exactly one event, not {near}"
        event = near[0][0]
        assert self.delivery(event)[1], f"event at {event} of a sweep trial lies near a reset"
        if word.sweep.read == 2:
            assert word.cycle > event + margin, f"later read at {word.cycle} comes before the event has settled"
        value = ALIGNMENT_FLAG
        for _, reason in near:
            value |= EVENT_CAUSES[reason]
        return value

    def resolve_status(self, ring_words, resets):
        for word in ring_words:
            if word.expect == "sweep":
                word.expect = self.sweep_value(word)
            elif word.expect == "status":
                values = self.status_values(word.cycle)
                if len(values) == 1:
                    word.expect = values[0]
                elif word.alternatives:
                    word.expect = values
                else:
                    assert not word.check, f"STATUS read at {word.cycle} may return any of {values}"
                    word.expect = None

    def frame_outputs(self):
        outputs = []
        for display in self.display_frames:
            record = display.record
            if record is None or not display.pairs:
                continue
            lookahead = record.frame
            width = 16 * record.blocks
            height = 16 * record.rows
            last_line = max(line for _, _, line, _, _ in display.pairs)
            needed_rows = min(record.rows, (last_line + 8) // 16 + self.iterations + 2)
            assert lookahead.received[: 16 * needed_rows].all(), \
                f"display frame at {display.start} needs lookahead lines that never came"
            if lookahead.codes is None:
                lookahead.codes = final_codes(lookahead.pixels, record.blocks, record.rows,
                                              record.step, self.iterations)
            levels = rear_levels(lookahead.codes, width, height)
            for cycle, control, line, pair, data in display.pairs:
                pixels = unpack_pair(data)
                rears = []
                fronts = []
                for pixel in range(2):
                    rear = floored_rear(levels[line][2 * pair + pixel], record.floor_level)
                    rears.append(rear)
                    fronts.append([front_value(target, rear) for target in pixels[pixel]])
                outputs.append((cycle + LATENCY - 1, control | 1, pack_pair(fronts), pack_rear(rears)))
        outputs.sort()
        return outputs


def split_frame(frame, blocks, rows, step, floor_level, iterations):
    """Front and floored rear values of a whole frame, for tests."""
    codes = final_codes(frame, blocks, rows, step, iterations)
    levels = rear_levels(codes, 16 * blocks, 16 * rows)
    rear = np.array([[floored_rear(level, floor_level) for level in line] for line in levels])
    front = np.zeros_like(frame)
    for y in range(16 * rows):
        for x in range(16 * blocks):
            for channel in range(3):
                front[y, x, channel] = front_value(int(frame[y, x, channel]), int(rear[y, x]))
    return front, rear
