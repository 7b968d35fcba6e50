import dataclasses
import functools
import pathlib

import numpy as np
import pytest

import make_cases
import rosella_model
from rosella_model import (INFO, SEED, STATUS, Block, Clocks, blur, block_code, block_max, code_level, dilate,
                           front_value, gradient, iterate, neighbour, rear_level, rear_levels, reciprocal,
                           split_frame)

GRADE_1188 = Clocks(842)
GRADE_1300 = Clocks(770)
BOTH = pytest.mark.parametrize("clocks", [GRADE_1188, GRADE_1300], ids=["842ps", "770ps"])


def single_block_codes(column=7, row=3, blocks=16, rows=8, maximum=4095):
    frame = np.zeros((16 * rows, 16 * blocks, 3), dtype=np.int64)
    frame[16 * row + 4, 16 * column + 11, 2] = maximum
    return block_max(frame, blocks, rows)


# BLOCK MAXIMUM

def test_white_and_near_white_keep_full_level():
    for maximum in (4095, 4094, 4093):
        assert block_code(maximum) == 1023
        assert code_level(block_code(maximum)) == 4 * 1023 + 3 == 4095
    for maximum in range(4):
        assert block_code(maximum) == 0
        assert code_level(0) == 3

    white = np.full((128, 256, 3), 4095)
    front, rear = split_frame(white, 16, 8, 16, 0, 4)
    assert (rear == 4095).all()
    assert (front == 4095).all()


# GRADIENT

def test_gradient_term_does_not_wrap():
    # step 512/1024 against a largest neighbour of 256/1024
    assert gradient(256, 512) == 0
    assert gradient(512, 512) == 0
    assert gradient(513, 512) == 1

    # one block of code 256 (pixel 1024) on black; two blocks to its right the
    # blur sees one column of 256 with weights 1, 2, 1: 4 * 256 / 16 = 64
    codes = single_block_codes(maximum=1024)
    stage = iterate(dilate(codes), 512, 1)
    assert stage[3][9] == 64
    assert stage[3][10] == 0


def test_single_bright_block_by_hand():
    dilated = dilate(single_block_codes())
    for row in (2, 3, 4):
        assert dilated[row][6:9] == [1023, 1023, 1023]
    assert dilated[3][9] == 0

    # step 0: the largest neighbour passes unchanged
    first = iterate(dilated, 0, 1)
    assert first[3][9] == 1023
    assert first[3][10] == 0
    assert iterate(dilated, 0, 2)[3][10] == 1023
    assert iterate(dilated, 0, 4)[3][12] == 1023
    assert iterate(dilated, 0, 4)[3][13] < 1023

    # step 1: 1023 - 1 next to the dilated block, then 1022 - 1 one further;
    # the blur there, (1022 + 2 * 1022 + 1022) / 16 = 255.5, stays below it
    first = iterate(dilated, 1, 1)
    assert first[3][9] == 1022
    assert first[2][9] == 1022
    assert iterate(dilated, 1, 2)[3][10] == 1021

    # step 1023: blur only. Column 8 of D with weights 1, 2, 1 gives
    # 4092 / 16 = 255.75 -> 256 in row 3, 3069 / 16 = 191.8 -> 192 in row 2,
    # and the corner tap alone 1023 / 16 = 63.9 -> 64 in row 5
    first = iterate(dilated, 1023, 1)
    assert first[3][9] == 256
    assert first[2][9] == 192
    assert first[5][9] == 64
    assert first[3][10] == 0

    # (192 + 2 * 256 + 192) / 16 = 56
    assert iterate(dilated, 1023, 2)[3][10] == 56


def centre_column_blocks(codes, step):
    """Check stage 3 where bit 0 of the larger centre-column neighbour could matter."""
    dilated = dilate(codes)
    previous = iterate(dilated, step, 2)
    stage = rosella_model.iteration_stage(dilated, previous, step)
    found = 0
    for row in range(len(codes)):
        for column in range(len(codes[0])):
            outer = max(neighbour(previous, row - 1, column), neighbour(previous, row + 1, column))
            side = max(neighbour(previous, row + dy, column + dx) for dy in (-1, 0, 1) for dx in (-1, 1))
            if outer % 2 == 0 or outer <= side or outer <= step:
                continue
            found += 1
            assert blur(previous, row, column) >= outer - step
            largest = rosella_model.largest_neighbour(previous, row, column)
            cleared = max(dilated[row][column], blur(previous, row, column), gradient(largest - 1, step))
            assert stage[row][column] == cleared
    return found


def random_code_maps(count):
    generator = np.random.default_rng(29)
    for _ in range(count):
        present = generator.random((8, 16)) < 0.15
        codes = np.where(present, generator.integers(0, 1024, (8, 16)), 0)
        yield codes.tolist(), int(generator.integers(0, 300))


# Where the larger centre-column neighbour is odd and above the six side
# neighbours, the blur at the block is never below that neighbour less the
# step, so bit 0 of that neighbour never decides the block.
def test_odd_centre_column_neighbour_never_decides():
    found = sum(centre_column_blocks(codes, step) for codes, step in random_code_maps(120))
    assert found >= 20


def test_centre_column_rule_fails_on_a_wrong_model(monkeypatch):
    monkeypatch.setattr(rosella_model, "gradient", lambda largest, step: 0)
    with pytest.raises(AssertionError):
        for codes, step in random_code_maps(120):
            centre_column_blocks(codes, step)


# DIVISION

def test_seed_table():
    assert len(SEED) == 64
    assert SEED[:4] == [1016, 1001, 986, 971]
    assert SEED[-4:] == [526, 522, 518, 514]
    for index in range(64):
        divisor = 129 + 2 * index
        assert 2 * (131072 % divisor) != divisor
        assert abs(SEED[index] - 131072 / divisor) < 0.5


def test_blur_rounds_ties_to_even():
    # centre weight 4: 4 * 10 / 16 = 2.5 -> 2
    grid = [[0] * 3 for _ in range(3)]
    grid[1][1] = 10
    assert blur(grid, 1, 1) == 2

    # 4 * 1022 / 16 = 255.5 -> 256
    grid = [[1022, 0, 0, 0] for _ in range(3)]
    assert blur(grid, 1, 1) == 256

    # 4 * 1018 / 16 = 254.5 -> 254
    grid = [[1018, 0, 0, 0] for _ in range(3)]
    assert blur(grid, 1, 1) == 254


def test_denormalization_rounds_ties_to_even():
    # Rf = 31: p = 4, m = 31 << 7 = 3968, index (3968 >> 5) & 63 = 60,
    # y0 = 526, P = 2087168, E = 2^22 - P = 2107136, t = E / 64 = 32924,
    # Y = 526 * 32924 = 17318024, y1 = round(Y / 512) = 33824
    assert SEED[60] == 526
    assert reciprocal(31) == (4, 33824)

    # Q / 2^8 with Q = 4 * 33824 = 528.5 * 256 and Q = 12 * 33824 = 1585.5 * 256
    assert front_value(4, 31) == 528
    assert front_value(12, 31) == 1586


def test_front_times_rear_reproduces_target():
    for target, floored in ((1000, 2000), (64, 256), (1, 3), (3, 3), (2047, 2048), (2134, 2143),
                            (100, 3000), (4000, 4001), (4095, 4095), (17, 4095), (0, 77)):
        front = front_value(target, floored)
        assert abs(front * floored / 4096 - target) < 1
        assert abs(front - min(4096 * target / floored, 4095)) < 1

    generator = np.random.default_rng(2)
    for _ in range(5000):
        floored = int(generator.integers(3, 4096))
        target = int(generator.integers(0, floored + 1))
        assert abs(front_value(target, floored) - min(4096 * target / floored, 4095)) < 1


# REAR LEVEL

def test_bilinear_rear_level_by_hand():
    # x = 13: u = 5, weights 21/32 left and 11/32 right; y = 18: v = 10,
    # weights 11/32 upper and 21/32 lower.
    # top = 1003 * 21 + 2027 * 11 = 43360, bottom = 3 * 21 + 4095 * 11 = 45108,
    # full = 43360 * 11 + 45108 * 21 = 1424228, 1424228 / 1024 = 1390.85 -> 1391
    assert rear_level([[1003, 2027], [3, 4095]], 13, 18) == 1391

    # x = 8, y = 9: top = 3 * 31 + 4095 = 4188, bottom = 131 * 31 + 4095 = 8156,
    # full = 4188 * 29 + 8156 * 3 = 145920 = 142.5 * 1024 -> 142
    assert rear_level([[3, 4095], [131, 4095]], 8, 9) == 142


@pytest.mark.parametrize("seed", range(4))
def test_rear_never_below_largest_channel(seed):
    generator = np.random.default_rng(seed)
    iterations = 3 + seed
    rows = iterations + 3 + seed % 2
    if seed % 2:
        frame = make_cases.random_blocks(256, 16 * rows, generator)
    else:
        frame = generator.integers(0, 4096, size=(16 * rows, 256, 3)) >> int(generator.integers(0, 12))
    step = int(generator.choice([0, 16, 1023]))
    codes = iterate(dilate(block_max(frame, 16, rows)), step, iterations)
    rear = np.array(rear_levels(codes, 256, 16 * rows))
    assert (rear >= frame.max(axis=2)).all()


def test_rear_floor_review_case():
    frame = np.full((128, 256, 3), 64)
    codes = iterate(dilate(block_max(frame, 16, 8)), 16, 4)
    assert codes[0][0] == 16
    assert rear_levels(codes, 256, 128)[40][40] == 67

    front, rear = split_frame(frame, 16, 8, 16, 256, 4)
    assert (rear == 256).all()
    assert (front == 1024).all()


def test_edges_replicated_on_all_four_sides():
    # 16 x 16 blocks, one bright block in the middle of each side in turn.
    # Replication: every blur tap at the block is 1023, and two blocks along
    # the side the outer tap of the column repeats the edge: 4 * 1023 / 16 -> 256.
    # Zero padding would give 767 and 192 instead.
    for row, column, along in ((0, 8, (0, 1)), (15, 8, (0, 1)), (8, 0, (1, 0)), (8, 15, (1, 0))):
        codes = [[0] * 16 for _ in range(16)]
        codes[row][column] = 1023
        stage = iterate(dilate(codes), 1023, 1)
        assert stage[row][column] == 1023
        assert stage[row + 2 * along[0]][column + 2 * along[1]] == 256
        assert stage[row - 2 * along[0]][column - 2 * along[1]] == 256

    # corners: the pixels of the outer half block read their own block only
    generator = np.random.default_rng(3)
    levels = [[code_level(int(code)) for code in row] for row in generator.integers(0, 1024, size=(16, 16))]
    for x, y, row, column in ((0, 0, 0, 0), (255, 0, 0, 15), (0, 255, 15, 0), (255, 255, 15, 15),
                              (7, 7, 0, 0), (248, 248, 15, 15)):
        assert rear_level(levels, x, y) == levels[row][column]


# STREAMS AND RECORDS

def walk(case):
    case.timeline.build()
    cycles = case.timeline.end + 2000
    block = Block(case.iterations, case.clocks)
    return block.walk(case.timeline.stimulus(cycles), case.ring.words, case.ring.resets)


def test_record_window_edges():
    # K = 4, LEAD = 112: display starts of frame at ages 128 after the next
    # lookahead start of frame (taken, two records queued), 129 (missed),
    # 128 twice, none (dropped), 107 (missed), 108 (taken while an older
    # record waits), 110 and 111 (the last frame, with no line after it)
    case = make_cases.run_misaligned(GRADE_1188)
    result = walk(case)
    taken = [frame.record.age if frame.record else None for frame in result.display_frames]
    assert taken == [128, None, 128, 128, None, 108, 110, 111]
    assert result.events == [
        (case.timeline.display_sof(1), "display start of frame with no record"),
        (case.timeline.lookahead_sof(3), "lookahead start of frame with a full queue"),
        (case.timeline.display_sof(5), "display start of frame with no record"),
        (case.timeline.lookahead_sof(6), "lookahead start of frame with a full queue")]

    # the older of two queued records is taken, and a full queue drops the oldest
    starts = [record.frame.start for record in result.records]
    assert [frame.record.frame.start for frame in result.display_frames if frame.record] == \
        [starts[index] for index in (0, 2, 3, 6, 7, 8)]


def test_flush_guard_geometry():
    # Row 2 of frame A is due at display line 16 * 2 - 17 = 15, which starts
    # 124 cycles into lookahead line 13 of the next frame. A flush step of
    # 16 blocks, one every 8 cycles, could not end before line 15 starts, so
    # the scheduler leaves the row to that line's step, and nothing is
    # abandoned.
    case = make_cases.run_misaligned(GRADE_1188)
    case.timeline.build()
    frame = make_cases.MISALIGNED_ORDER.index("A")
    due = case.timeline.line_cycle(frame, 15, display=True)
    assert due - case.timeline.line_cycle(frame + 1, 13) == 124
    assert case.timeline.line_cycle(frame + 1, 15) - due < 8 * 17
    assert case.timeline.frames[frame].display_lines == 112
    assert case.events == []


def test_flush_guard_narrowing_geometry():
    # Owed row m+3 of the 512-pixel frame falls due at its display line
    # 16m+31, which starts one cycle before lookahead line 16m+13 of the
    # 272-pixel frame. Its step line 16m+15 follows 273 cycles later, before
    # a flush step of 40 slots could end. Both frames are shown at age 110.
    case = make_cases.run_abandon(GRADE_1188)
    schedule = case.timeline
    wide, narrow = len(schedule.images) - 2, len(schedule.images) - 1
    assert schedule.images[wide].shape[:2] == (128, 512)
    assert schedule.images[narrow].shape[:2] == (144, 272)

    def starts(stream, frame):
        return {y: cycle for cycle, line_frame, y in schedule.lines[stream] if line_frame == frame}

    wide_lookahead, wide_display = starts(0, wide), starts(1, wide)
    narrow_lookahead, narrow_display = starts(0, narrow), starts(1, narrow)
    assert len(wide_display) == 128 and len(narrow_display) == 144
    assert wide_display[0] == wide_lookahead[110]
    assert narrow_display[0] == narrow_lookahead[110]
    for m in range(5):
        due = wide_display[16 * (m + 3) - 17]
        assert narrow_lookahead[16 * m + 12] + 135 == due
        assert narrow_lookahead[16 * m + 13] - due == 1
        assert narrow_lookahead[16 * m + 15] - due == 273 < 8 * (32 + 8)
    assert all(cycle < wide_lookahead[0] for cycle, _ in case.events)


def test_step_lines_sweep_write_phase():
    # Step lines followed by a display line start 18 to 33 cycles into their
    # line period, plus the display shift, and their pairs follow contiguously.
    case = make_cases.run_misaligned(GRADE_1188)
    case.timeline.build()
    stimulus = case.timeline.stimulus(case.timeline.end)
    shifts = []
    for plan in case.timeline.frames:
        for y, shift in sorted(plan.lookahead_shifts.items()):
            start = case.timeline.slot_start[plan.first_slot + y]
            assert case.timeline.slot_start[plan.first_slot + y + 1] - start == 192
            assert not any(control & 1 for control, _, _, _ in stimulus[start:start + shift])
            assert [control for control, _, _, _ in stimulus[start + shift:start + shift + 128]] == [3] + [1] * 127
            shifts.append(shift)
    assert len(shifts) >= 30
    assert min(shifts) >= 18 and max(shifts) <= 33 + 8
    assert len(set(shifts)) >= 16
def test_registers_clamped_at_record_latch():
    case = make_cases.run_ring(GRADE_1188)
    result = walk(case)
    assert [(record.blocks, record.rows, record.step, record.floor_level) for record in result.records] == \
        [(16, 8, 16, 64), (23, 8, 40, 900), (16, 7, 1023, 0)]

    # pairs beyond W/2 and lines beyond H of the last frame are not processed
    assert len(result.display_frames[2].pairs) == 112 * 128
    reads = {(word.cycle, word.address): word.expect for word in case.ring.words if not word.write}
    assert [expect for (_, address), expect in sorted(reads.items()) if address in (0x00, 0x01)][:4] == \
        [480, 511, 270, 511]


def test_outputs_pass_seventeen_register_stages():
    # The sampling edge is stage 1, so the output registers load 16 edges later.
    case = make_cases.run_idle(GRADE_1188)
    result = walk(case)
    start = case.timeline.display_sof(0)
    assert result.outputs[0][:2] == (start + 16, 7)
    assert result.outputs[1][:2] == (start + 17, 1)
    assert result.outputs[128][:2] == (case.timeline.line_cycle(0, 1, display=True) + 16, 3)


# CLOCKS

@pytest.mark.parametrize("period_ns, clocks, ring_cycle, ready_reset, margin, offset",
                         [(0.8417, GRADE_1188, 24, 240, 600, 421), (0.7692, GRADE_1300, 26, 260, 650, 385)],
                         ids=["842ps", "770ps"])
def test_clocks_follow_the_bench_period(period_ns, clocks, ring_cycle, ready_reset, margin, offset):
    # two half periods of round(period_ns x 500) ps, as the bench makes clk_pix
    assert 2 * round(period_ns * 500) == clocks.pixel_period_ps
    assert clocks.ring_cycle == ring_cycle
    assert (ring_cycle - 1) * clocks.pixel_period_ps < clocks.ring_period_ps <= ring_cycle * clocks.pixel_period_ps
    assert clocks.ready_reset == ready_reset
    assert clocks.snapshot_margin == clocks.status_margin == margin
    assert make_cases.ring_offset_ps(clocks) == offset


def check_short_reset(clocks, ready):
    block = Block(4, clocks)
    block.reset_pixel_side(1000, 250)
    assert block.ready == ready


# A pixel reset of 250 cycles lasts 210.5 ns at 842 ps, so its snapshot is
# waiting and a start of frame in R+4 is accepted. At 770 ps it lasts
# 192.5 ns, less than 10 ring cycles, and only the snapshot margin holds.
@pytest.mark.parametrize("clocks, ready", [(GRADE_1188, 1254), (GRADE_1300, 1250 + 650)], ids=["842ps", "770ps"])
def test_short_reset_waits_for_its_snapshot(clocks, ready):
    check_short_reset(clocks, ready)


def test_short_reset_fails_on_a_wrong_ring_cycle(monkeypatch):
    monkeypatch.setattr(Clocks, "ring_cycle", property(lambda clocks: 24))
    with pytest.raises(AssertionError):
        check_short_reset(GRADE_1300, 1250 + 650)


def check_ring_edges(clocks, placed):
    """Cycles that the generator places with the clocks `placed`, against clk_ring edges of an aligned run."""
    period = clocks.pixel_period_ps
    offset = make_cases.ring_offset_ps(clocks)
    times = [offset + edge * clocks.ring_period_ps for edge in range(12000)]
    for edge, time in enumerate(times):
        before = make_cases.cycle_before_edge(placed, edge)
        assert before * period < time < (before + 1) * period
        assert make_cases.cycle_after_edge(placed, edge) == before + 1
        assert make_cases.ring_edge_after(placed, before) == edge

    # first cycles after an edge, found by search
    firsts = sorted(time // period + 1 for time in times)
    for cycle in range(0, 200000, 97):
        assert make_cases.just_after_edge(placed, cycle) == next(first for first in firsts if first >= cycle)


@BOTH
def test_ring_edges_placed_against_the_bench_clock(clocks):
    check_ring_edges(clocks, clocks)


def test_ring_edges_fail_on_the_other_period():
    with pytest.raises(AssertionError):
        check_ring_edges(GRADE_1300, GRADE_1188)


@pytest.mark.parametrize("folder, clocks", [("cases", GRADE_1188), ("cases_1300", GRADE_1300)])
def test_case_sets_record_their_period(folder, clocks):
    root = pathlib.Path(__file__).resolve().parent.parent
    aligned = []
    for name in make_cases.CASES:
        lines = (root / "tests" / folder / name / "case.txt").read_text().splitlines()
        assert lines[0] == f"# {make_cases.command(f'tests/{folder}', clocks)}"
        arguments = make_cases.parser().parse_args(lines[0].split()[3:])
        assert arguments.out == f"tests/{folder}" and Clocks(arguments.period_ps) == clocks
        settings = dict(line.split(" ", 1) for line in lines[1:])
        if "ring_offset_ps" in settings:
            aligned.append(name)
            assert int(settings["pixel_period_ps"]) == clocks.pixel_period_ps
            assert int(settings["ring_offset_ps"]) == make_cases.ring_offset_ps(clocks)
    assert aligned == ["abandon", "misaligned"]


# PIXEL RESET

def check_reset_rule(case, result):
    timeline = case.timeline

    # Reset pin low in cycles S-6 to S-3, so the logic is reset from S-4 on.
    # The last pair to come out is the one sampled at S-21, in cycle S-5.
    start = timeline.lookahead_sof(2)
    before = [cycle for cycle, _, _, _ in result.outputs if cycle < start]
    assert before[-1] == start - 5
    assert before[-128:] == list(range(start - 132, start - 4))

    # Starts of frame in the first cycle after the shortest reset and 3
    # cycles after the long one are ignored, 4 cycles after it they are
    # accepted, and only frames 0, 3, 6 and 8 find their records.
    shown = [frame.start for frame in result.display_frames if frame.record]
    assert shown == [timeline.display_sof(frame) for frame in (0, 3, 6, 8)]
    assert [cycle for cycle, _ in result.events] == [timeline.display_sof(frame) for frame in (2, 5, 7)]

    # Display frame 6 stops at the reset in its line 40, with the pair
    # sampled 15 cycles before the reset pin falls.
    reset = timeline.cycle(7 * 112 + 40, 50)
    frame_6 = [cycle for cycle, _, _, _ in result.outputs if timeline.display_sof(6) <= cycle < timeline.display_sof(7)]
    assert frame_6[-1] == reset + 1


@BOTH
def test_pixel_reset_drops_pairs_in_flight(clocks):
    case = make_cases.run_resets_flight(clocks)
    check_reset_rule(case, walk(case))


@pytest.mark.parametrize("name, value", [("RESET_DROP", 13), ("RESET_DROP", 15), ("FIRST_ACCEPT", 3),
                                         ("FIRST_ACCEPT", 5)])
def test_reset_rule_fails_on_a_wrong_model(monkeypatch, name, value):
    monkeypatch.setattr(rosella_model, name, value)
    case = make_cases.run_resets_flight(GRADE_1188)
    result = walk(case)
    with pytest.raises(AssertionError):
        check_reset_rule(case, result)


# STATUS AND INFO

@functools.lru_cache(maxsize=None)
def whole_stimulus(name, clocks):
    return make_cases.case_stimulus(make_cases.CASES[name](clocks))


def status_walk(name, clocks):
    """A case built afresh and walked over its whole stimulus, later phases included."""
    case = make_cases.CASES[name](clocks)
    case.timeline.build()
    if case.tail:
        case.tail.build()
    block = Block(case.iterations, clocks)
    block.events.extend(case.events)
    block.walk(whole_stimulus(name, clocks), case.ring.words, case.ring.resets)
    return case


def status_reads(case, start=0):
    words = sorted(case.ring.words, key=lambda word: word.cycle)
    return [word.expect for word in words
            if not word.write and word.address == STATUS and not word.sweep and word.cycle >= start]


def sweep_values(case):
    return sorted({(word.sweep.group, word.expect) for word in case.ring.words if word.sweep})


def check_misaligned_status(case):
    timeline = case.timeline
    reads = {word.cycle: word.expect for word in case.ring.words if not word.write and word.address == STATUS}

    # no record, a full queue, and both five lines apart
    assert reads[timeline.display_sof(1) + 700] == 0x3
    assert reads[timeline.lookahead_sof(3) + 700] == 0x5
    assert reads[timeline.lookahead_sof(6) + 700] == 0x7

    # Each trial of a sweep reads the other cause before its event, the
    # first after a write of bits 1 to 3 too. Both causes in one cycle or one
    # crossing set both bits.
    sweeps = len(make_cases.SWEEP_OFFSETS)
    assert status_reads(case, timeline.end) == [0] + [0x5] * (sweeps + 1) + [0x3] * (sweeps + 1) + [0x7] * 3
    assert sweep_values(case) == [(1, 0x3), (2, 0x5)]


def check_info(case):
    infos = [word.expect for word in case.ring.words if not word.write and word.address == INFO]
    assert infos and all(expect == 0x0204 for expect in infos)


def check_reset_crossings(case):
    # Before the clearing write the event in the crossing may have set
    # STATUS once. After it STATUS stays clear through the pixel reset and
    # after it. A ring reset may let the event set it once after the reset.
    reads = status_reads(case, case.timeline.end)
    assert reads[:2] == [0, [0, 0x3]]
    assert reads[2:-3] == [0] * (len(reads) - 5) and len(reads) - 5 >= 20
    assert reads[-3:] == [[0, 0x3], 0, 0]


def check_abandon_status(case):
    # flush step abandoned; 7,680 to 256; all three causes; the sweep trials;
    # flush steps held off
    trials = len(make_cases.CAUSE_3_OFFSETS)
    assert status_reads(case) == [0x9, 0, 0x9, 0, 0, 0, 0x5, 0xF] + [0x3] * trials + [0, 0]
    assert sweep_values(case) == [(3, 0x9)]


STATUS_CHECKS = {
    "misaligned": check_misaligned_status,
    "ring": check_info,
    "resets_flight": check_reset_crossings,
    "abandon": check_abandon_status,
}


@BOTH
@pytest.mark.parametrize("name", STATUS_CHECKS)
def test_status_and_info_reads(name, clocks):
    STATUS_CHECKS[name](status_walk(name, clocks))


def clear_on_any_write(monkeypatch):
    ring_word = Block.ring_word

    def wrong(block, word):
        if word.write and word.address == STATUS:
            word = dataclasses.replace(word, data=word.data | 1)
        ring_word(block, word)
    monkeypatch.setattr(Block, "ring_word", wrong)


def sweep_keeps_other_causes(monkeypatch):
    sweep_value = Block.sweep_value
    monkeypatch.setattr(Block, "sweep_value",
                        lambda block, word: sweep_value(block, word) | max(block.status_values(word.sweep.clear - 30)))


WRONG_MODELS = [
    ("misaligned", "causes swapped", lambda monkeypatch: monkeypatch.setitem(
        rosella_model.EVENT_CAUSES, "display start of frame with no record", rosella_model.QUEUE_FULL)),
    ("misaligned", "write of bits 1 to 3 clears", clear_on_any_write),
    ("misaligned", "clear in the event's cycle keeps other causes", sweep_keeps_other_causes),
    ("ring", "revision 0", lambda monkeypatch: monkeypatch.setattr(rosella_model, "LAYOUT_REVISION", 0)),
    ("resets_flight", "resets ignored", lambda monkeypatch: monkeypatch.setattr(
        Block, "delivery", lambda block, cycle: (cycle + block.clocks.status_margin, True))),
    ("abandon", "overrun without its bit", lambda monkeypatch: monkeypatch.setitem(
        rosella_model.EVENT_CAUSES, "lookahead step while a step runs", 0)),
]


@pytest.mark.parametrize("name, wrong, change", WRONG_MODELS, ids=[wrong for _, wrong, _ in WRONG_MODELS])
def test_status_checks_fail_on_a_wrong_model(monkeypatch, name, wrong, change):
    change(monkeypatch)
    with pytest.raises(AssertionError):
        STATUS_CHECKS[name](status_walk(name, GRADE_1188))
