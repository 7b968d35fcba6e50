import argparse
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

from rosella_model import (GRAD_STEP, HEIGHT, INFO, LATENCY, REAR_FLOOR, STATUS, WIDTH,
                           Block, Clocks, Reset, RingWord, Sweep, lead_lines, pack_pair)

FIRST_SLOT = 1000
RING_SPACING = 30
TAIL = 100

# RING EDGES
# A case that places events against clk_ring asks the bench to align it: after
# cycle 0 the clock rises half a clk_pix period after the edge of cycle 0 and
# every ring period after that.

def ring_offset_ps(clocks):
    return clocks.pixel_period_ps // 2


def ring_edge_after(clocks, cycle):
    """Index of the first clk_ring edge after the edge of a cycle."""
    return (cycle * clocks.pixel_period_ps - ring_offset_ps(clocks)) // clocks.ring_period_ps + 1


def cycle_after_edge(clocks, edge):
    """First cycle whose edge follows a clk_ring edge."""
    return (ring_offset_ps(clocks) + edge * clocks.ring_period_ps) // clocks.pixel_period_ps + 1


def cycle_before_edge(clocks, edge):
    """Last cycle whose edge precedes a clk_ring edge, so that a word of that cycle is presented there."""
    return (ring_offset_ps(clocks) + edge * clocks.ring_period_ps - 1) // clocks.pixel_period_ps


def just_after_edge(clocks, cycle):
    """The first cycle from this one on that is the first after a clk_ring edge."""
    edge = ring_edge_after(clocks, cycle) - 1
    if cycle_after_edge(clocks, edge) == cycle:
        return cycle
    return cycle_after_edge(clocks, edge + 1)


# IMAGES

def texture(width, height):
    """The full-load image: blocks of differing brightness with a fine texture."""
    y, x, channel = np.meshgrid(np.arange(height), np.arange(width), np.arange(3), indexing="ij")
    block_level = 256 * ((5 * (x // 16) + 3 * (y // 16)) % 15)
    return np.minimum(4095, block_level + (29 * x + 17 * y + 11 * channel) % 256)


def random_blocks(width, height, generator):
    """Mostly dim blocks of random brightness, a few bright ones, each with a random texture."""
    image = np.zeros((height, width, 3), dtype=np.int64)
    for row in range(height // 16):
        for column in range(width // 16):
            chance = generator.random()
            if chance < 0.05:
                top = int(generator.choice([2047, 2048, 3000, 4093, 4094, 4095]))
            elif chance < 0.1:
                top = int(generator.choice([0, 3, 4]))
            else:
                top = int(generator.integers(0, 700))
            spread = int(generator.integers(0, top // 2 + 2))
            block = np.maximum(top - generator.integers(0, spread + 1, size=(16, 16, 3)), 0)
            block[generator.integers(0, 16), generator.integers(0, 16), generator.integers(0, 3)] = top
            image[16 * row:16 * row + 16, 16 * column:16 * column + 16] = block
    return image


def dark_left(image, generator):
    """Dark left five blocks and no bright block in the five after them, so that the rear floor shows."""
    image[:, :160] = np.minimum(image[:, :160], 700)
    image[:, :80] = generator.integers(0, 61, size=(image.shape[0], 80, 3))
    return image


def single_block(width, height, column, row, generator):
    image = np.zeros((height, width, 3), dtype=np.int64)
    block = generator.integers(0, 4096, size=(16, 16, 3))
    block[5, 9, 1] = 4095
    image[16 * row:16 * row + 16, 16 * column:16 * column + 16] = block
    return image


def extreme_blocks(width, height, generator):
    """White, near-white and black blocks side by side."""
    kinds = ["white", "near", "black", "4094", "4093", "dark"]
    image = np.zeros((height, width, 3), dtype=np.int64)
    for row in range(height // 16):
        for column in range(width // 16):
            kind = kinds[(column + 2 * row + (column * row) % 3) % len(kinds)]
            if kind == "white":
                block = np.full((16, 16, 3), 4095)
            elif kind == "near":
                block = generator.integers(4093, 4096, size=(16, 16, 3))
            elif kind == "black":
                block = np.zeros((16, 16, 3), dtype=np.int64)
            elif kind == "dark":
                block = generator.integers(0, 4, size=(16, 16, 3))
            else:
                block = np.full((16, 16, 3), int(kind))
            image[16 * row:16 * row + 16, 16 * column:16 * column + 16] = block
    return image


def random_codes(width, height, generator):
    """Blocks of uniformly random codes, each with a random texture below its maximum."""
    image = np.zeros((height, width, 3), dtype=np.int64)
    for row in range(height // 16):
        for column in range(width // 16):
            top = int(generator.integers(0, 4096))
            block = generator.integers(0, top + 1, size=(16, 16, 3))
            block[generator.integers(0, 16), generator.integers(0, 16), generator.integers(0, 3)] = top
            image[16 * row:16 * row + 16, 16 * column:16 * column + 16] = block
    return image


def bright_and_dark(width, height, generator):
    """Bright and dark blocks at random, each with a random texture below its maximum."""
    image = np.zeros((height, width, 3), dtype=np.int64)
    for row in range(height // 16):
        for column in range(width // 16):
            top = int(generator.integers(2048, 4096) if generator.random() < 0.3 else generator.integers(0, 300))
            block = generator.integers(0, top + 1, size=(16, 16, 3))
            block[generator.integers(0, 16), generator.integers(0, 16), generator.integers(0, 3)] = top
            image[16 * row:16 * row + 16, 16 * column:16 * column + 16] = block
    return image


# TIMELINE

@dataclass
class Frame:
    image: np.ndarray
    blank_before: int = 0          # idle line periods before the lookahead frame
    lookahead_lines: int = None    # lines sent on the lookahead stream
    display: bool = True           # False when the reader drops the display frame
    display_delay: int = 0         # line periods beyond the lead
    display_shift: int = 0         # clk_pix cycles beyond the line period
    display_lines: int = None      # lines sent on the display stream
    lookahead_shifts: dict = field(default_factory=dict)   # line y: clk_pix cycles into its line period
    first_slot: int = 0


@dataclass
class Line:
    frame: int
    y: int
    pairs: int


def contiguous(pairs, generator):
    return list(range(pairs)), pairs


class Timeline:
    """One reader timeline: the display stream repeats the lookahead stream LEAD line periods later."""

    def __init__(self, iterations, pattern=contiguous, seed=1, blank_pairs=128, start=FIRST_SLOT, late_period=0):
        self.start = start
        self.late_period = late_period      # least line period of a lookahead line that starts late
        self.iterations = iterations
        self.lead = lead_lines(iterations)
        self.frames = []
        self.pattern = pattern
        self.generator = np.random.default_rng(seed)
        self.blank_pairs = blank_pairs

    def add(self, image, **options):
        frame = Frame(image, **options)
        if frame.lookahead_lines is None:
            frame.lookahead_lines = image.shape[0]
        if frame.display_lines is None:
            frame.display_lines = image.shape[0]
        previous = self.frames[-1] if self.frames else None
        frame.first_slot = frame.blank_before
        if previous:
            frame.first_slot += previous.first_slot + previous.lookahead_lines
        self.frames.append(frame)
        return len(self.frames) - 1

    def build(self):
        if hasattr(self, "end"):
            return
        lookahead = {}
        display = {}
        periods = {}
        for index, frame in enumerate(self.frames):
            pairs = frame.image.shape[1] // 2
            for y in range(frame.lookahead_lines):
                lookahead[frame.first_slot + y] = Line(index, y, pairs + frame.lookahead_shifts.get(y, 0))
                if y in frame.lookahead_shifts:
                    periods[frame.first_slot + y] = self.late_period
            if frame.display:
                for y in range(frame.display_lines):
                    display[frame.first_slot + self.lead + frame.display_delay + y] = Line(index, y, pairs)
        self.lookahead_slots = lookahead
        self.display_slots = display

        slot_count = max(list(lookahead) + list(display)) + 1
        self.slot_start = []
        self.slot_offsets = []
        cycle = self.start
        for slot in range(slot_count):
            needed = max([line.pairs for line in (lookahead.get(slot), display.get(slot)) if line]
                         or [self.blank_pairs])
            offsets, length = self.pattern(needed, self.generator)
            length = max(length, periods.get(slot, 0))
            self.slot_start.append(cycle)
            self.slot_offsets.append(offsets)
            cycle += length
        self.end = cycle

    def cycle(self, slot, offset=0):
        return self.slot_start[slot] + offset

    def lookahead_sof(self, frame):
        return self.slot_start[self.frames[frame].first_slot]

    def display_sof(self, frame):
        plan = self.frames[frame]
        return self.slot_start[plan.first_slot + self.lead + plan.display_delay] + plan.display_shift

    def line_cycle(self, frame, y, display=False):
        plan = self.frames[frame]
        slot = plan.first_slot + y
        if display:
            return self.slot_start[slot + self.lead + plan.display_delay] + plan.display_shift
        return self.slot_start[slot] + plan.lookahead_shifts.get(y, 0)

    def stimulus(self, cycles):
        controls = np.zeros((cycles, 2), dtype=np.int64)
        data = [[0, 0] for _ in range(cycles)]
        for stream, lines in enumerate((self.lookahead_slots, self.display_slots)):
            for slot, line in lines.items():
                plan = self.frames[line.frame]
                shift = plan.display_shift if stream else plan.lookahead_shifts.get(line.y, 0)
                for pair in range(plan.image.shape[1] // 2):
                    cycle = self.slot_start[slot] + self.slot_offsets[slot][pair] + shift
                    assert controls[cycle, stream] == 0, f"two pairs in cycle {cycle}"
                    control = 1
                    if pair == 0:
                        control |= 2 | (4 if line.y == 0 else 0)
                    controls[cycle, stream] = control
                    pixels = plan.image[line.y, 2 * pair:2 * pair + 2]
                    data[cycle][stream] = pack_pair([[int(value) for value in pixel] for pixel in pixels])
        return [(int(controls[cycle, 0]), data[cycle][0], int(controls[cycle, 1]), data[cycle][1])
                for cycle in range(cycles)]


class Schedule:
    """Lines of each stream at cycles of their own, for streams whose line rates differ."""

    def __init__(self):
        self.images = []
        self.lines = ([], [])              # (cycle, frame, y) of the lookahead and the display stream

    def add(self, image):
        self.images.append(image)
        return len(self.images) - 1

    def line(self, stream, cycle, frame, y):
        self.lines[stream].append((cycle, frame, y))

    def build(self):
        self.end = max(cycle + self.images[frame].shape[1] // 2 for lines in self.lines for cycle, frame, _ in lines)

    def stimulus(self, cycles):
        return self.overlay([(0, 0, 0, 0)] * cycles)

    def overlay(self, stimulus):
        """The stimulus with this schedule's lines added, which must meet no pair of it."""
        rows = [list(row) for row in stimulus]
        for stream, lines in enumerate(self.lines):
            for cycle, frame, y in lines:
                image = self.images[frame]
                for pair in range(image.shape[1] // 2):
                    assert rows[cycle + pair][2 * stream] == 0, f"two pairs in cycle {cycle + pair}"
                    control = 1
                    if pair == 0:
                        control |= 2 | (4 if y == 0 else 0)
                    pixels = image[y, 2 * pair:2 * pair + 2]
                    rows[cycle + pair][2 * stream] = control
                    rows[cycle + pair][2 * stream + 1] = pack_pair([[int(value) for value in pixel] for pixel in pixels])
        return [tuple(row) for row in rows]


# RING TRAFFIC

class Ring:
    def __init__(self, clocks):
        self.clocks = clocks
        self.words = []
        self.resets = []

    def write(self, cycle, address, data):
        self.words.append(RingWord(cycle, True, address, data))
        return cycle + RING_SPACING

    def read(self, cycle, address, check=False, alternatives=False):
        self.words.append(RingWord(cycle, False, address, check=check, alternatives=alternatives))
        return cycle + RING_SPACING

    def sweep(self, group, trial, event, offset, later):
        """One trial of a sweep: a clearing write `offset` ring cycles after the first clk_ring edge
        after the event, a STATUS read in the next ring cycle and another at `later`.

        The bench requires that exactly one trial of the group meets the
        event's ring cycle, so the trials' events must lie at one phase of
        clk_ring."""
        edge = ring_edge_after(self.clocks, event) + offset
        clear = cycle_before_edge(self.clocks, edge)
        self.words.append(RingWord(clear, True, STATUS, 0x0001))
        self.words.append(RingWord(clear + 1, False, STATUS, check=True, chained=True,
                                   sweep=Sweep(group, trial, 1, clear)))
        self.words.append(RingWord(later, False, STATUS, check=True, sweep=Sweep(group, trial, 2, clear)))
        return later + RING_SPACING

    def reset(self, cycle, domain, length=4):
        self.resets.append(Reset(cycle, domain, length))

    def setup(self, cycle, blocks, rows, step=None, floor_level=None):
        cycle = self.write(cycle, WIDTH, blocks)
        cycle = self.write(cycle, HEIGHT, rows)
        if step is not None:
            cycle = self.write(cycle, GRAD_STEP, step)
        if floor_level is not None:
            cycle = self.write(cycle, REAR_FLOOR, floor_level)
        return cycle

    def check_spacing(self):
        assert RING_SPACING * self.clocks.pixel_period_ps > self.clocks.ring_period_ps, \
            f"ring words {RING_SPACING} cycles apart can share a ring cycle at {self.clocks.pixel_period_ps} ps"
        reset_cycles = {reset.cycle for reset in self.resets if reset.domain == "ring"}
        words = sorted(self.words, key=lambda word: word.cycle)
        for before, after in zip(words, words[1:]):
            assert after.cycle - before.cycle >= RING_SPACING or after.chained or after.cycle in reset_cycles \
                or before.cycle in reset_cycles, f"ring words at {before.cycle} and {after.cycle} too close"


@dataclass
class Case:
    name: str
    iterations: int
    width: int
    height: int
    about: str
    timeline: Timeline
    ring: Ring
    extra: int = 0
    events: list = field(default_factory=list)    # alignment events that the stream walk does not see
    tail: Schedule = None                         # lines added after the timeline
    aligned: bool = False                         # clk_ring aligned to cycle 0

    @property
    def clocks(self):
        return self.ring.clocks


# RUNS

def run_workload(clocks, iterations=4, height=128, frames=4):
    timeline = Timeline(iterations)
    image = texture(256, height)
    for _ in range(frames):
        timeline.add(image)
    timeline.add(image, lookahead_lines=timeline.lead, display=False)
    ring = Ring(clocks)
    ring.setup(8, 16, height // 16, 16, 64)
    about = (f"full load, {frames} textured 256x{height} frames back to back and no blanking, "
             f"gradient step 16, rear floor 64")
    return Case("workload", iterations, 256, height, about, timeline, ring)


def bright_edges(image, generator):
    """A bright block in the first and the last block row, at random columns."""
    for row in (0, image.shape[0] // 16 - 1):
        column = int(generator.integers(0, image.shape[1] // 16))
        block = generator.integers(2048, 4096, size=(16, 16, 3))
        block[generator.integers(0, 16), generator.integers(0, 16), generator.integers(0, 3)] = 4095
        image[16 * row:16 * row + 16, 16 * column:16 * column + 16] = block
    return image


def run_k_workload(clocks, iterations, height, frames=3):
    """Frames of differing content back to back, so that rows taken from the wrong frame at a boundary show.

    The lookahead tail is a frame of its own, so that the last displayed
    frame meets a boundary too.
    """
    generator = np.random.default_rng(20 + iterations)
    timeline = Timeline(iterations, seed=20 + iterations)
    for _ in range(frames):
        timeline.add(bright_edges(random_blocks(256, height, generator), generator))
    timeline.add(bright_edges(random_blocks(256, height, generator), generator),
                 lookahead_lines=timeline.lead, display=False)
    ring = Ring(clocks)
    ring.setup(8, 16, height // 16, 16, 64)
    about = (f"full load, {frames} differing 256x{height} frames of random blocks back to back and no blanking, "
             f"each with a bright block in its first and last block rows, then {timeline.lead} lookahead lines "
             f"of a fourth frame; gradient step 16, rear floor 64")
    return Case(f"k{iterations}_workload", iterations, 256, height, about, timeline, ring)


def run_idle(clocks):
    timeline = Timeline(4)
    timeline.add(texture(256, 128))
    ring = Ring(clocks)
    ring.setup(8, 16, 8, 16, 64)
    about = "one textured frame pair, then idle with every valid low and all data zero"
    return Case("idle", 4, 256, 128, about, timeline, ring, extra=4000)


def run_partial(clocks):
    timeline = Timeline(4)
    image = texture(256, 128)
    timeline.add(image)
    timeline.add(image, blank_before=128, display_lines=16)
    ring = Ring(clocks)
    ring.setup(8, 16, 8, 16, 64)
    about = ("partial load, textured frames each followed by a blank of the same length, "
             "the second frame's display cut short at the end of the run")
    return Case("partial", 4, 256, 128, about, timeline, ring)


class RandomBlanking:
    """Random gaps inside lines and horizontal blanking that runs through every remainder modulo 16."""

    def __init__(self):
        self.remainders = []

    def __call__(self, pairs, generator):
        if not self.remainders:
            self.remainders = list(generator.permutation(16))
        blanking = int(self.remainders.pop()) + 16 * int(generator.choice([0, 0, 1, 3]))
        offsets = []
        cycle = 0
        for pair in range(pairs):
            if pair and generator.random() < 0.01:
                cycle += int(generator.integers(1, 40))
            offsets.append(cycle)
            cycle += 1
        return offsets, cycle + blanking


def run_blanking(clocks):
    generator = np.random.default_rng(4)
    timeline = Timeline(4, pattern=RandomBlanking(), seed=4)
    timeline.add(random_blocks(256, 128, generator))
    timeline.add(dark_left(random_blocks(256, 128, generator), generator), blank_before=13, display_lines=64)
    timeline.add(random_blocks(256, 128, generator), lookahead_lines=48, display=False)
    ring = Ring(clocks)
    ring.setup(8, 16, 8, 80, 200)
    about = ("random blocks, step 80, random horizontal blanking through every remainder modulo 16, "
             "13 lines of vertical blanking, then none")
    return Case("blanking", 4, 256, 128, about, timeline, ring)


def run_resets(clocks):
    generator = np.random.default_rng(5)
    timeline = Timeline(4, seed=5)
    for _ in range(5):
        timeline.add(dark_left(random_blocks(256, 128, generator), generator))
    timeline.add(dark_left(random_blocks(256, 128, generator), generator), display_lines=32)
    timeline.build()
    ring = Ring(clocks)
    ring.setup(8, 16, 8, 48, 300)

    # pixel side alone, display frame 0 line 38
    cycle = timeline.cycle(150, 64)
    ring.reset(cycle, "pix")
    ring.read(cycle + 5, REAR_FLOOR)
    ring.read(timeline.display_sof(1) + 700, STATUS, check=True)

    # ring side alone, after the lookahead start of frame 2
    cycle = timeline.cycle(270, 50)
    ring.reset(cycle, "ring")
    ring.read(cycle, WIDTH)
    after = ring.write(cycle + 200, WIDTH, 16)
    after = ring.write(after, HEIGHT, 8)
    after = ring.read(after, REAR_FLOOR)
    after = ring.read(after, GRAD_STEP)
    after = ring.read(after, WIDTH)
    ring.read(cycle + 800, STATUS, check=True)

    # pixel side alone, display frame 2 line 3, with no display frame missed after it
    cycle = timeline.cycle(371, 40)
    ring.reset(cycle, "pix")
    ring.read(cycle + 5, HEIGHT)
    ring.read(cycle + 700, STATUS, check=True)

    # pixel side alone, ending 3 cycles before the lookahead start of frame 4,
    # which is ignored
    cycle = timeline.lookahead_sof(4) - 7
    ring.reset(cycle, "pix")

    # both sides together, display frame 3 line 34
    cycle = timeline.cycle(530, 70)
    ring.reset(cycle, "pix")
    ring.reset(cycle, "ring")
    ring.read(cycle, REAR_FLOOR)
    after = ring.write(cycle + 200, WIDTH, 16)
    after = ring.write(after, HEIGHT, 8)
    after = ring.write(after, REAR_FLOOR, 500)
    ring.write(after, GRAD_STEP, 40)
    ring.read(timeline.display_sof(4) + 700, STATUS, check=True)

    about = ("PIXRESET alone three times, RINGRESET alone and both together, each 4 cycles long "
             "in mid-traffic, with ring words and a lookahead start of frame right after")
    return Case("resets", 4, 256, 128, about, timeline, ring)


def run_resets_flight(clocks):
    """Pixel resets with display pairs in flight, on frames whose height equals the lead.

    The display start of frame of each frame then falls in the same cycle as
    the lookahead start of frame of the next, so one reset meets both.
    """
    generator = np.random.default_rng(11)
    timeline = Timeline(4, seed=11)
    for _ in range(8):
        timeline.add(dark_left(random_blocks(256, 112, generator), generator))
    timeline.add(dark_left(random_blocks(256, 112, generator), generator), display_lines=16)
    timeline.build()
    ring = Ring(clocks)
    ring.setup(8, 16, 7, 24, 200)

    # shortest reset, both starts of frame in the first cycle after it ends
    start = timeline.lookahead_sof(2)
    ring.reset(start - 6, "pix")
    ring.read(start - 6, REAR_FLOOR)

    # long reset, both starts of frame 4 cycles after the pin rises
    start = timeline.lookahead_sof(3)
    ring.reset(start - 304, "pix", 300)
    cycle = ring.read(start + 700, STATUS, check=True)
    cycle = ring.write(cycle, STATUS, 0x0001)
    ring.read(cycle, STATUS, check=True)

    # long reset, both starts of frame 3 cycles after the pin rises
    start = timeline.lookahead_sof(5)
    ring.reset(start - 303, "pix", 300)
    ring.read(start + 700, STATUS, check=True)

    # both sides together, shortest resets, display frame 6 line 40
    cycle = timeline.cycle(7 * 112 + 40, 50)
    ring.reset(cycle, "pix")
    ring.reset(cycle, "ring")
    ring.read(cycle, WIDTH)
    after = ring.write(cycle + 200, WIDTH, 16)
    after = ring.write(after, HEIGHT, 7)
    after = ring.write(after, GRAD_STEP, 24)
    ring.write(after, REAR_FLOOR, 200)

    tail = Schedule()
    reset_crossings(tail, ring, timeline.end + 2000, random_codes(256, 16, generator))

    about = ("PIXRESET with display pairs in flight: 4 cycles with both starts of frame in the first cycle after it, "
             "300 cycles with both 4 and 3 cycles after it, and 4 cycles together with a 4-cycle RINGRESET "
             "in mid-line; 256x112 frames, so that each display start of frame meets a lookahead one; "
             "then each reset alone with an alignment event in the crossing, and STATUS cleared during a "
             f"PIXRESET of {LONG_PIXEL_RESET} cycles")
    return Case("resets_flight", 4, 256, 112, about, timeline, ring, tail=tail)


LONG_PIXEL_RESET = 1300         # 1.09 us at 842 ps, 1.00 us at 770 ps
CROSSING_RESET_RING_CYCLES = 6


def reset_crossings(schedule, ring, start, image):
    """Each reset alone, beginning one ring cycle after an alignment event, while its change is in the crossing.

    The event is a display start of frame that finds no record. A pixel
    reset lets it set STATUS at most once, and a clearing write during the
    reset must stay cleared to its end and after it. A ring reset clears
    STATUS, and the event may set it once more after the reset."""
    frame = schedule.add(image)
    cycle = ring.write(start, STATUS, 0x0001)
    ring.read(cycle, STATUS, check=True)

    # pixel reset
    event = start + 700
    schedule.line(1, event, frame, 0)
    reset = event + ring.clocks.ring_cycle
    ring.reset(reset, "pix", LONG_PIXEL_RESET)
    ring.read(event + 650, STATUS, check=True, alternatives=True)
    cycle = ring.write(event + 700, STATUS, 0x0001)
    while cycle + RING_SPACING <= reset + LONG_PIXEL_RESET + 4:
        cycle = ring.read(cycle, STATUS, check=True)
    ring.read(reset + LONG_PIXEL_RESET + 4, STATUS, check=True)
    ring.read(reset + LONG_PIXEL_RESET + 700, STATUS, check=True)

    # ring reset
    event = reset + LONG_PIXEL_RESET + 2000
    schedule.line(1, event, frame, 0)
    reset = event + ring.clocks.ring_cycle
    ring.reset(reset, "ring", CROSSING_RESET_RING_CYCLES)
    settled = reset + ring.clocks.ring_cycle * (CROSSING_RESET_RING_CYCLES + 3) + 700
    cycle = ring.read(settled, STATUS, check=True, alternatives=True)
    cycle = ring.write(cycle, STATUS, 0x0001)
    ring.read(cycle, STATUS, check=True)
    ring.read(cycle + 700, STATUS, check=True)


def abandon_trial(schedule, wide, narrow, start, display_lines=24):
    """A 768-pixel frame from `start`, then a 256-pixel frame whose lookahead lines 11 to 14 follow back to back.

    Display line 15 of the wide frame starts the flush step of its row 2 in
    the last cycle of lookahead line 11 of the narrow frame. That step issues
    56 slots, one every 8 cycles, and the step line 15 of the narrow frame
    starts 385 cycles after it, before its last slot. Returns the cycles of
    the wide frame's display start of frame, of the narrow frame's start of
    frame and step line 15, and of the end of its last line.
    """
    for y in range(112):
        schedule.line(0, start + 384 * y, wide, y)
    display = start + 384 * 112
    for y in range(display_lines):
        schedule.line(1, display + 384 * y, wide, y)

    # Lines from 32 on follow quickly too, since the display of the wide
    # frame has stopped by then. It stops before row 2, which is lost.
    flush = display + 384 * 15
    line_12 = flush + 1
    line_31 = line_12 + 128 * 3 + 384 * 16
    for y in range(112):
        if y < 12:
            cycle = line_12 - 128 - 384 * (11 - y)
        elif y < 15:
            cycle = line_12 + 128 * (y - 12)
        else:
            cycle = line_31 - 384 * (31 - y) if y <= 31 else line_31 + 128 * (y - 31)
        schedule.line(0, cycle, narrow, y)

    step = line_12 + 128 * 3
    assert step - flush < 8 * (48 + 8)
    return display, line_12 - 128 - 384 * 11, step, line_31 + 128 * 81


def wide_image(image):
    """768 pixels: a 512-pixel image and its left half again."""
    return np.concatenate((image, image[:, :256]), axis=1)


ABANDON_STEP = 384 * 112 + 384 * 15 + 1 + 128 * 3     # from the wide frame's start to the step line


WIDE_BLOCKS = 480
CAUSE_3_OFFSETS = (1, 2, 3, 4)  # ring cycles from the first clk_ring edge after the step line to the clear


def wide_to_narrow(schedule, ring, start, wide, narrow):
    """A 7,680-pixel frame, then a 256-pixel frame, both without display.

    After the last step of the wide frame its K+1 final rows are owed, and
    the first step of the narrow frame, at its line 15, carries them through
    the units: 480 + 8 slots, one every 8 cycles, 3,904 cycles at least. The
    narrow frame's lines 0 to 31 take 128 cycles, so its step line 31 starts
    2,048 cycles after line 15, while that step still runs. From line 32 on
    its lines take 300 cycles, so that a step that carries the wide width,
    at most W/2 + 112 = 3,952 cycles, ends before the next step line.
    Returns the narrow frame's start of frame, its step line 31 and its end.
    """
    for y in range(112):
        schedule.line(0, start + 3840 * y, wide, y)
    narrow_start = start + 3840 * 112
    for y in range(112):
        schedule.line(0, narrow_start + (128 * y if y <= 32 else 128 * 32 + 300 * (y - 32)), narrow, y)
    overrun = narrow_start + 128 * 31
    assert 128 * 16 < 8 * (WIDE_BLOCKS + 8)
    assert 128 + 300 * 15 > 8 * WIDE_BLOCKS + 112
    assert 3840 + 128 * 15 > 8 * WIDE_BLOCKS + 112
    return narrow_start, overrun, narrow_start + 128 * 32 + 300 * 80


def flush_guard(schedule, ring, start, generator, iterations=4):
    """A 512-pixel frame from `start`, then a 272-pixel frame whose lookahead lines 16m+12 to 16m+15 come quickly.

    The flush step of owed row m+3 of the wide frame (m = 0 .. K) falls due
    at a display line that starts in cycle t, as line 16m+12 of the narrow
    frame sends its last pair. Lines 16m+13 to 16m+15 start at t+1, t+137
    and t+273, before a flush step of 40 slots could end, so the row is left
    to the step of line 16m+15. Both frames are shown at age LEAD-2. Returns
    the cycle after the last display pair.
    """
    lead = lead_lines(iterations)
    wide_rows = max(8, iterations + 3)
    narrow_rows = max(9, iterations + 3)
    wide = schedule.add(bright_and_dark(512, 16 * wide_rows, generator))
    narrow = schedule.add(dark_left(random_blocks(272, 16 * narrow_rows, generator), generator))
    pairs = 272 // 2

    def slot(index):
        return start + 256 * index

    ring.setup(start - 2000, 32, wide_rows, 16, 64)
    cycle = ring.write(start + 2000, WIDTH, 17)
    ring.write(cycle, HEIGHT, narrow_rows)

    # wide frame, no blanking
    for y in range(16 * wide_rows):
        schedule.line(0, slot(y), wide, y)
        schedule.line(1, slot(lead - 2 + y), wide, y)

    # narrow frame, one line a slot
    first = 16 * wide_rows
    for y in range(16 * narrow_rows):
        cycle = slot(first + y)
        group, line = divmod(y, 16)
        if group <= iterations and line >= 12:
            due = slot(first + 16 * group + 13)
            cycle = due + (1 - pairs, 1, 1 + pairs, 1 + 2 * pairs)[line - 12]
        schedule.line(0, cycle, narrow, y)
        schedule.line(1, slot(first + lead - 2 + y), narrow, y)

    assert 1 + 2 * pairs < 8 * (32 + 8)
    return slot(first + lead - 2 + 16 * narrow_rows - 1) + pairs


def run_abandon(clocks):
    """A 768-pixel frame, then a 256-pixel frame whose lookahead lines 12 to 14 take 128 cycles.

    Display line 15 of frame a starts the flush step of row 2 in the last
    cycle of lookahead line 11 of frame b, and the step line 15 of frame b
    starts before that step of 48 blocks can end. The later phases take a lookahead
    step over a running one after a 7,680-pixel frame, give all three causes
    of STATUS, sweep a clearing write across the ring cycle of an abandoned
    flush step, and let the owed rows of a 512-pixel frame fall due just
    before step lines of a 272-pixel frame.
    """
    generator = np.random.default_rng(12)
    schedule = Schedule()
    wide = schedule.add(wide_image(dark_left(random_blocks(512, 112, generator), generator)))
    narrow = schedule.add(dark_left(random_blocks(256, 112, generator), generator))

    start = FIRST_SLOT
    _, _, abandoned, narrow_end = abandon_trial(schedule, wide, narrow, start)
    display_b = narrow_end + 200
    for y in range(48):
        schedule.line(1, display_b + 128 * y, narrow, y)

    ring = Ring(clocks)
    ring.setup(8, 48, 7, 24, 200)
    ring.write(start + 2000, WIDTH, 16)
    ring.read(abandoned + 700, STATUS, check=True)
    events = [(abandoned, "flush step abandoned")]

    # 7,680 to 256 pixels, a lookahead step over a running one
    start = display_b + 128 * 48 + 2000
    seven_k = schedule.add(np.zeros((112, 7680, 3), dtype=np.int64))
    short = schedule.add(dark_left(random_blocks(256, 112, generator), generator))
    ring.write(start - 1500, WIDTH, WIDE_BLOCKS)
    cycle = ring.write(start - 1400, STATUS, 0x0001)
    ring.read(cycle, STATUS, check=True)
    ring.write(start + 10000, WIDTH, 16)
    short_start, overrun, end = wide_to_narrow(schedule, ring, start, seven_k, short)
    events.append((overrun, "lookahead step while a step runs"))
    cycle = ring.read(overrun + 700, STATUS, check=True)
    cycle = ring.write(cycle, STATUS, 0x0001)
    ring.read(cycle, STATUS, check=True)
    ring.read(end + 700, STATUS, check=True)
    ring.write(short_start + 10000, WIDTH, 48)

    # All three causes: the first wide frame finds the queue full, and a
    # display start of frame with no record meets the abandoned step.
    start = end + 2000
    cycle = ring.write(start - 700, STATUS, 0x0001)
    ring.read(cycle, STATUS, check=True)
    ring.write(start + 2000, WIDTH, 16)
    _, narrow_start, abandoned, end = abandon_trial(schedule, wide, narrow, start, display_lines=16)
    events.append((abandoned, "flush step abandoned"))
    schedule.line(1, abandoned, narrow, 0)
    ring.read(start + 700, STATUS, check=True)
    ring.read(abandoned + 700, STATUS, check=True)
    ring.write(narrow_start + 1000, WIDTH, 48)

    # Clearing write swept across the ring cycle of an abandoned flush step,
    # with a display start of frame of no record before it. Each trial is
    # moved so that the step line starts in the first clk_pix cycle after a
    # clk_ring edge.
    for trial, offset in enumerate(CAUSE_3_OFFSETS):
        start = end + 1000
        start += just_after_edge(clocks, start + ABANDON_STEP) - start - ABANDON_STEP
        _, narrow_start, abandoned, end = abandon_trial(schedule, wide, narrow, start)
        assert abandoned == start + ABANDON_STEP
        events.append((abandoned, "flush step abandoned"))
        other = start + 384 * 60
        ring.write(other - 700, STATUS, 0x0001)
        schedule.line(1, other, narrow, 0)
        ring.read(other + 700, STATUS, check=True)
        ring.write(start + 2000, WIDTH, 16)
        ring.sweep(3, trial, abandoned, offset, abandoned + 700)
        ring.write(narrow_start + 1000, WIDTH, 48)

    # 512 to 272 pixels, flush steps due next to a step line
    start = end + 4000
    cycle = ring.write(start - 2600, STATUS, 0x0001)
    ring.read(cycle, STATUS, check=True)
    end = flush_guard(schedule, ring, start, generator)
    ring.read(end + 700, STATUS, check=True)

    about = ("width 768 to 256 with 128-cycle lookahead lines, so that a lookahead step falls due during a flush "
             "step, which is abandoned; the display of the wide frame stops before the lost row; then width "
             "7,680 to 256, so that a lookahead step falls due while the step that carries the owed rows runs; "
             "all three causes of STATUS, the queue full at a wide frame and a display start of frame with no "
             "record in the cycle of an abandoned flush step; a clearing write swept across the ring cycle of "
             "four abandoned flush steps; then width 512 to 272, each owed row of the wide frame falling due in "
             "the last cycle of lookahead line 16m+12 with the step line 273 cycles later, so that no flush "
             "step starts and STATUS stays clear")
    case = Case("abandon", 4, 768, 112, about, schedule, ring, aligned=True)
    case.events.extend(events)
    return case


def run_ring(clocks):
    generator = np.random.default_rng(6)
    timeline = Timeline(4, seed=6, start=2600)
    timeline.add(dark_left(random_blocks(256, 128, generator), generator))
    timeline.add(dark_left(random_blocks(368, 128, generator), generator))
    timeline.add(dark_left(random_blocks(264, 120, generator), generator))
    timeline.build()
    ring = Ring(clocks)

    # every register, other nodes and unmapped addresses
    cycle = 8
    for address, value in ((WIDTH, 0xFFFF), (HEIGHT, 0xFFFF), (GRAD_STEP, 0xFFFF), (REAR_FLOOR, 0xFFFF)):
        cycle = ring.read(cycle, address)
        cycle = ring.write(cycle, address, value)
        cycle = ring.read(cycle, address)
    cycle = ring.read(cycle, STATUS, check=True)
    cycle = ring.write(cycle, STATUS, 0xFFFF)
    cycle = ring.read(cycle, STATUS, check=True)
    cycle = ring.read(cycle, INFO)
    cycle = ring.write(cycle, INFO, 0x0007)
    cycle = ring.read(cycle, INFO)
    for address in (0x06, 0x09, 0x0F):
        cycle = ring.write(cycle, address, 0x5555)
        cycle = ring.read(cycle, address)
    cycle = ring.write(cycle, 0x13, 0x0123)
    cycle = ring.read(cycle, 0x13)
    cycle = ring.write(cycle, 0xF0, 0x0456)
    cycle = ring.read(cycle, 0xF4)
    cycle = ring.read(cycle, REAR_FLOOR)
    cycle = ring.read(cycle, WIDTH)
    cycle = ring.setup(cycle, 16, 8, 16, 64)
    for address in (WIDTH, HEIGHT, GRAD_STEP, REAR_FLOOR):
        cycle = ring.read(cycle, address)
    assert cycle + clocks.snapshot_margin < timeline.lookahead_sof(0)

    # between the lookahead and display starts of frame 0: width 368, new step and floor
    cycle = timeline.cycle(40, 20)
    for address, value in ((WIDTH, 23), (GRAD_STEP, 40), (REAR_FLOOR, 900)):
        cycle = ring.write(cycle, address, value)
        cycle = ring.read(cycle, address)

    # between the starts of frame 1: height 2 and width 5, clamped to 7 and 16
    cycle = timeline.cycle(170, 20)
    for address, value in ((HEIGHT, 2), (WIDTH, 5), (GRAD_STEP, 1023), (REAR_FLOOR, 0)):
        cycle = ring.write(cycle, address, value)
        cycle = ring.read(cycle, address)
    ring.read(timeline.display_sof(2) + 1000, STATUS, check=True)

    about = ("register reads and writes, other nodes and unmapped addresses, width 256 to 368, "
             "height 128 to 112 by clamping, step and floor changes between the two starts of frame, "
             "pairs and lines beyond the active size")
    return Case("ring", 4, 256, 128, about, timeline, ring)


MISALIGNED_ORDER = "LMLLNmSAE"
MISALIGNED_STEPS = {1: 268, 3: 40, 5: 700, 7: 120}


def run_misaligned(clocks):
    """Display starts of frame across the record window, with the lookahead steps at shifting phases.

    L: age 128, after the next lookahead start of frame, so that the older of
    two queued records is taken. M: age 129, no record. N: no display frame.
    m: age 107, no record. S: age 108 with a lookahead line starting in the
    same cycle, while an older record waits. A: age 110 with display lines
    that start 124 cycles into the lookahead line, so that its flush steps
    fall due on lookahead line 16j+13 and are left to the lookahead steps.
    E: age 111, as the lookahead stream ends with its frame.
    """
    generator = np.random.default_rng(7)
    timeline = Timeline(4, seed=7, late_period=192)
    options = {
        "L": {"display_delay": 16, "display_shift": 8},
        "M": {"display_delay": 17, "display_shift": 8, "display_lines": 8},
        "N": {"display": False},
        "m": {"display_delay": -5, "display_lines": 8},
        "S": {"display_delay": -4},
        "A": {"display_delay": -2, "display_shift": 124},
        "E": {"display_lines": 40},
    }

    for index, kind in enumerate(MISALIGNED_ORDER):
        image = random_codes(256, 112, generator) if index % 2 == 0 else random_blocks(256, 112, generator)
        timeline.add(image, **options[kind])

    # A step line that is followed by a display line starts 18 to 33 cycles
    # into a longer line period, plus the display shift, so that final-row
    # writes of the upsampler meet its display reads at every phase. Steps
    # during the display of frame A start on time.
    count = 0
    for plan in timeline.frames:
        for y in range(15, plan.lookahead_lines, 16):
            slot = plan.first_slot + y + 1
            shown = [other for other in timeline.frames if other.display
                     and 0 <= slot - other.first_slot - timeline.lead - other.display_delay < other.display_lines]
            if shown and shown[0].display_shift < 64:
                plan.lookahead_shifts[y] = 18 + count % 16 + shown[0].display_shift
                count += 1
    timeline.build()

    ring = Ring(clocks)
    ring.setup(8, 16, 7, 120, 64)
    for frame, step in MISALIGNED_STEPS.items():
        ring.write(timeline.line_cycle(frame, 60), GRAD_STEP, step)

    # age 129
    cycle = ring.read(timeline.display_sof(1) + 700, STATUS, check=True)
    cycle = ring.write(cycle, STATUS, 0x0001)
    ring.read(cycle, STATUS, check=True)

    # full queue, the record of display frame 2 waiting
    cycle = ring.read(timeline.lookahead_sof(3) + 700, STATUS, check=True)
    cycle = ring.write(cycle, STATUS, 0x0000)
    cycle = ring.read(cycle, STATUS, check=True)
    cycle = ring.write(cycle, STATUS, 0x0001)
    ring.read(cycle, STATUS, check=True)

    # age 107, then a full queue five lines later
    cycle = ring.read(timeline.lookahead_sof(6) + 700, STATUS, check=True)
    cycle = ring.write(cycle, STATUS, 0x0001)
    ring.read(cycle, STATUS, check=True)

    # no flush step abandoned during frame A
    ring.read(timeline.line_cycle(len(MISALIGNED_ORDER) - 1, 15) + 700, STATUS, check=True)

    tail = Schedule()
    status_sweeps(tail, ring, timeline.end + 2000, random_codes(256, 16, generator))

    about = ("display starts of frame at ages 128 with two records queued, 129, 107, 108 with an older record "
             "waiting, 110 with display lines 124 cycles into the lookahead line, whose rows the lookahead steps push, "
             "and 111; two dropped display frames and two full queues; step lines 18 to 41 cycles late in "
             "192-cycle line periods; STATUS write-1-to-clear; then lone starts of frame that find no record or a "
             "full queue, with a clearing write swept across the ring cycle of each kind, and both kinds in one "
             "cycle and in one crossing")
    return Case("misaligned", 4, 256, 112, about, timeline, ring, tail=tail, aligned=True)


SWEEP_OFFSETS = range(7)        # ring cycles from the first clk_ring edge after the event to the clear


def status_sweeps(schedule, ring, start, image):
    """Alignment events that find no record or a full queue, each with the other's bit set before it
    and a clearing write swept across its ring cycle, then both in one cycle and in one crossing.

    Lone start-of-frame lines keep the record queue full and its records
    young: every lookahead start of frame drops the oldest record, and no
    display start of frame finds a record of its age. Each event falls in
    the first clk_pix cycle after a clk_ring edge, so that every trial of a
    sweep meets clk_ring at the same phase."""
    frame = schedule.add(image)

    def lookahead(cycle):
        schedule.line(0, cycle, frame, 0)

    def display(cycle):
        schedule.line(1, cycle, frame, 0)

    cycle = ring.write(start, STATUS, 0x0001)
    ring.read(cycle, STATUS, check=True)
    lookahead(start + 200)
    lookahead(start + 400)

    # each cause alone, clear swept across its ring cycle
    cycle = start + 1100
    for group, (other, event) in enumerate(((lookahead, display), (display, lookahead))):
        for trial, offset in enumerate(SWEEP_OFFSETS):
            ring.write(cycle, STATUS, 0x0001)
            other(cycle + 700)
            read = ring.read(cycle + 1400, STATUS, check=True)

            # bits 1 to 3 of a write are ignored
            if trial == 0:
                read = ring.write(read, STATUS, 0x000E)
                ring.read(read, STATUS, check=True)

            moment = just_after_edge(ring.clocks, cycle + 1600)
            event(moment)
            cycle = ring.sweep(group + 1, trial, moment, offset, moment + 700) + 100

    # both causes in one cycle, and each following the other within one crossing
    for first, second, apart in ((lookahead, display, 0), (lookahead, display, 30), (display, lookahead, 30)):
        ring.write(cycle, STATUS, 0x0001)
        first(cycle + 700)
        second(cycle + 700 + apart)
        cycle = ring.read(cycle + 1400 + apart, STATUS, check=True) + 100


def run_gradient(clocks):
    generator = np.random.default_rng(9)
    timeline = Timeline(4, seed=9)
    timeline.add(single_block(256, 112, 7, 3, generator))
    timeline.add(single_block(256, 112, 0, 0, generator))
    timeline.add(single_block(256, 112, 15, 0, generator), display_lines=48)
    timeline.add(np.zeros((112, 256, 3), dtype=np.int64), lookahead_lines=48, display=False)
    timeline.build()
    ring = Ring(clocks)
    ring.setup(8, 16, 7, 0, 0)
    ring.write(timeline.lookahead_sof(0) + 2000, GRAD_STEP, 1)
    ring.write(timeline.lookahead_sof(1) + 2000, GRAD_STEP, 1023)
    about = ("single bright block on black at gradient steps 0, 1 and 1023 (centre and two corners), "
             "rear floor 0, 256x112 frames")
    return Case("gradient", 4, 256, 112, about, timeline, ring)


def halves(width, height, generator):
    """White and near-white blocks on the left, black and near-black blocks on the right."""
    image = extreme_blocks(width, height, generator)
    dark = generator.integers(0, 4, size=(height, width // 2, 3))
    dark[:, : width // 4] = 0
    image[:, width // 2:] = dark
    bright = image[:, : width // 2]
    bright[bright < 4093] = 4095
    return image


def run_extremes(clocks):
    generator = np.random.default_rng(8)
    timeline = Timeline(4, seed=8)
    timeline.add(halves(256, 128, generator))
    timeline.add(halves(256, 128, generator), display_lines=32)
    timeline.add(np.zeros((128, 256, 3), dtype=np.int64), lookahead_lines=16, display=False)
    timeline.build()
    ring = Ring(clocks)
    ring.setup(8, 16, 8, 1023, 0)
    cycle = ring.write(timeline.lookahead_sof(0) + 2000, GRAD_STEP, 0)
    ring.write(cycle, REAR_FLOOR, 4095)
    about = ("white, near-white 4093 to 4095, black and near-black blocks; "
             "step 1023 with floor 0, then step 0 with floor 4095")
    return Case("extremes", 4, 256, 128, about, timeline, ring)


def dark_with_bright_blocks(width, height, generator):
    """A dark frame, so that the rear floor shows, with two bright blocks."""
    image = generator.integers(0, 41, size=(height, width, 3))
    for column, row, top in ((2, 0, 2000), (14, 6, 3000)):
        block = generator.integers(0, top + 1, size=(16, 16, 3))
        block[7, 7, 0] = top
        image[16 * row:16 * row + 16, 16 * column:16 * column + 16] = block
    return image


SNAPSHOT_TESTS = [
    # writes before the reset, reset offset after the last write, new floor, new step
    (2, 500, 1000, 100),
    (1, 8, 333, None),
    (2, 60, 2500, 3),
    (1, 130, 17, None),
]


def run_snapshot(clocks):
    generator = np.random.default_rng(10)
    timeline = Timeline(4, seed=10)
    for _ in range(len(SNAPSHOT_TESTS)):
        timeline.add(dark_with_bright_blocks(256, 128, generator))
    timeline.add(dark_with_bright_blocks(256, 128, generator), display_lines=4)
    timeline.build()
    ring = Ring(clocks)
    ring.setup(8, 16, 8, 16, 64)

    for frame, (writes, offset, floor_level, step) in enumerate(SNAPSHOT_TESTS):
        cycle = timeline.line_cycle(frame, 2, display=True) + 10
        if writes == 2:
            cycle = ring.write(cycle, GRAD_STEP, step)
        ring.write(cycle, REAR_FLOOR, floor_level)
        reset = cycle + offset
        ring.reset(reset, "pix")
    ring.read(timeline.display_sof(len(SNAPSHOT_TESTS)) + 700, STATUS, check=True)

    about = ("PIXRESET after one or two writes, at offsets from 8 to 500 cycles into the snapshot, "
             "each frame after it with a new rear floor")
    return Case("snapshot", 4, 256, 128, about, timeline, ring)


def case_stimulus(case):
    """The stimulus of a whole case, one row a cycle."""
    timeline = case.timeline
    timeline.build()
    end = timeline.end
    if case.tail:
        case.tail.build()
        end = max(end, case.tail.end)
    ring = case.ring
    ring.check_spacing()
    last_ring = max([word.cycle for word in ring.words] + [reset.cycle for reset in ring.resets])
    cycles = max(end + LATENCY, last_ring + 4 * case.clocks.ring_cycle) + TAIL + case.extra
    stimulus = timeline.stimulus(cycles)
    if case.tail:
        stimulus = case.tail.overlay(stimulus)
    return stimulus


def command(folder, clocks):
    """The command line that writes a case set, as recorded in its files."""
    text = f"python3 model/make_cases.py --out {folder}"
    if clocks.pixel_period_ps != Clocks().pixel_period_ps:
        text += f" --period-ps {clocks.pixel_period_ps}"
    return text


def generate(case, out):
    stimulus = case_stimulus(case)
    cycles = len(stimulus)
    ring = case.ring
    clocks = case.clocks

    block = Block(case.iterations, clocks)
    block.events.extend(case.events)
    result = block.walk(stimulus, ring.words, ring.resets)

    folder = pathlib.Path(out) / case.name
    folder.mkdir(parents=True, exist_ok=True)
    header = f"# {command(out, clocks)}\n"
    with open(folder / "stimulus.hex", "w") as handle:
        handle.write(header)
        handle.writelines(f"{la_control:x} {la_data:018x} {dp_control:x} {dp_data:018x}\n"
                          for la_control, la_data, dp_control, dp_data in stimulus)
    with open(folder / "expected.hex", "w") as handle:
        handle.write(header)
        for cycle, control, front, rear in result.outputs:
            assert cycle < cycles
            handle.write(f"{cycle} {control:x} {front:018x} {rear:06x}\n")

    lines = []
    for reset in ring.resets:
        name = "PIXRESET" if reset.domain == "pix" else "RINGRESET"
        lines.append((reset.cycle, 0, f"{reset.cycle} {name} {reset.length}"))
    for word in ring.words:
        if word.write:
            text = f"{word.cycle} W {word.address:02x} {word.data:04x}"
        else:
            if word.expect is None:
                expect = "-"
            elif word.sweep:
                sweep = word.sweep
                expect = f"sweep:{sweep.group}:{sweep.trial}:{sweep.read}:{word.expect:04x}"
            elif isinstance(word.expect, list):
                expect = "|".join(f"{value:04x}" for value in word.expect)
            else:
                expect = f"{word.expect:04x}"
            text = f"{word.cycle} R {word.address:02x} {expect}"
        lines.append((word.cycle, 1, text))
    with open(folder / "ring.txt", "w") as handle:
        handle.write(header)
        handle.writelines(text + "\n" for _, _, text in sorted(lines, key=lambda item: item[:2]))

    with open(folder / "case.txt", "w") as handle:
        handle.write(header)
        handle.write(f"iterations {case.iterations}\n")
        handle.write(f"width {case.width}\n")
        handle.write(f"height {case.height}\n")
        handle.write(f"cycles {cycles}\n")
        handle.write(f"ring_period_ns {clocks.ring_period_ps // 1000}\n")
        if case.aligned:
            handle.write(f"ring_offset_ps {ring_offset_ps(clocks)}\n")
            handle.write(f"pixel_period_ps {clocks.pixel_period_ps}\n")
        handle.write(f"about {case.about}\n")
    return cycles, result


def parser():
    options = argparse.ArgumentParser()
    options.add_argument("--out", default="tests/cases")
    options.add_argument("--period-ps", type=int, default=Clocks().pixel_period_ps,
                         help="the bench's clk_pix period, twice its half period in whole ps")
    options.add_argument("--only", nargs="*")
    return options


def main():
    arguments = parser().parse_args()
    clocks = Clocks(arguments.period_ps)
    for name, build in CASES.items():
        if arguments.only and name not in arguments.only:
            continue
        case = build(clocks)
        cycles, result = generate(case, arguments.out)
        processed = sum(1 for frame in result.display_frames if frame.record)
        print(f"{name}: {cycles} cycles, {len(result.outputs)} outputs, "
              f"{processed} display frames processed, {len(result.events)} alignment events")


CASES = {
    "workload": run_workload,
    "idle": run_idle,
    "partial": run_partial,
    "blanking": run_blanking,
    "resets": run_resets,
    "resets_flight": run_resets_flight,
    "abandon": run_abandon,
    "ring": run_ring,
    "misaligned": run_misaligned,
    "extremes": run_extremes,
    "gradient": run_gradient,
    "snapshot": run_snapshot,
    "k3_workload": lambda clocks: run_k_workload(clocks, 3, 128),
    "k5_workload": lambda clocks: run_k_workload(clocks, 5, 128),
    "k6_workload": lambda clocks: run_k_workload(clocks, 6, 160),
}

if __name__ == "__main__":
    sys.exit(main())
