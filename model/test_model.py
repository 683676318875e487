# -----------------------------------------------------------------------------
# test_model.py
# Tests of the reference and performance models
# -----------------------------------------------------------------------------

import random
import sys
from collections import deque
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases
import perf_model
from feu_model import (CONTROL, CONTROL_CLEAR, CONTROL_SWEEP, ERROR_COUNT, FRONTIER_COUNT,
                       LEVEL, OKAY, RANGE_BASE, REMOTE_RECEIVED, REMOTE_SENT, SLVERR,
                       SOURCE_COUNT, STATUS, STATUS_COMMAND_ERROR, STATUS_DECODE_ERROR,
                       STATUS_IDLE, STATUS_REMOTE_ERROR, UPDATE_COUNT, DecodeError, Feu, Tile,
                       UnknownState, decode_stream, encode_fields, encode_list,
                       encode_varint, keep_length, read_case, read_varint, segment_windows,
                       split_list)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

EXAMPLE_IDS   = [2, 5, 6, 7, 8, 12, 13, 14, 30]
EXAMPLE_MASK  = 0x8000_0000_0000_0001
EXAMPLE_BODY  = bytes.fromhex("02 05 04 04 03 02 02 1C")


def local_words(unit):
    return {index: mask for index, mask in enumerate(unit.next) if mask}


def cleared_unit(base=0):
    unit = Feu(range_base=base)
    unit.clear()
    return unit


# -----------------------------------------------------------------------------
# Varints and lists
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("value, length", [
    (0, 1), (127, 1), (128, 2), (16383, 2), (16384, 3),
    ((1 << 28) - 1, 4), (1 << 28, 5), (0xFFFF_FFFF, 5),
])
def test_varint_round_trip(value, length):
    encoded = encode_varint(value)
    assert len(encoded) == length
    assert read_varint(encoded, 0) == (value, length)


@pytest.mark.parametrize("data, kind", [
    (bytes([0x80, 0x80, 0x80, 0x80, 0x80, 0x00]), "varint_long"),
    (bytes([0xFF, 0xFF, 0xFF, 0xFF, 0x10]),       "overflow"),
    (bytes([0x80, 0x80]),                         "truncated"),
])
def test_varint_malformed(data, kind):
    with pytest.raises(DecodeError) as raised:
        read_varint(data, 0)
    assert raised.value.kind == kind


def test_reference_example_bytes():
    encoded = encode_list(EXAMPLE_MASK, EXAMPLE_IDS)
    assert encoded == EXAMPLE_MASK.to_bytes(8, "little") + EXAMPLE_BODY
    result = decode_stream(encoded)
    assert result.error is None
    assert result.lists == 1
    assert sorted(vertex for vertex, _ in result.updates) == EXAMPLE_IDS
    assert {mask for _, mask in result.updates} == {EXAMPLE_MASK}


def test_residuals_below_intervals_decode_absolute():
    # Residual 2 lies below both intervals, so a base carried over from the intervals gives 16.
    result = decode_stream(EXAMPLE_MASK.to_bytes(8, "little") + EXAMPLE_BODY)
    residuals = [vertex for vertex, _ in result.updates][-2:]
    assert residuals == [2, 30]


def test_list_round_trip_random():
    rng = random.Random(3)
    for _ in range(200):
        ids = set()
        for _ in range(rng.randrange(1, 8)):
            start = rng.choice([0, rng.randrange(1 << 32), 0xFFFF_FFF0, rng.randrange(4096)])
            ids.update(vertex for vertex in range(start, start + rng.randrange(1, 10))
                       if vertex <= 0xFFFF_FFFF)
        mask = rng.getrandbits(64)
        stream = b"".join(encode_list(mask, ids, min_interval=rng.randrange(2, 5))
                          for _ in range(2))
        result = decode_stream(stream)
        assert result.error is None
        assert result.lists == 2
        decoded = [vertex for vertex, _ in result.updates]
        assert sorted(decoded) == sorted(list(ids) * 2)


def test_split_list_fits_segments():
    rng = random.Random(5)
    ids = set(rng.sample(range(0, 1 << 24, 3), 3000))
    lists = split_list(0x55, ids)
    assert len(lists) > 1
    decoded = set()
    for encoded in lists:
        assert len(encoded) <= 4096
        result = decode_stream(encoded)
        assert result.error is None
        assert {mask for _, mask in result.updates} == {0x55}
        decoded.update(vertex for vertex, _ in result.updates)
    assert decoded == ids


def test_interval_past_id_max_is_rejected_whole():
    stream = encode_fields(0x1, [(0xFFFF_FFF0, 4), (2, 0x20)], [])
    result = decode_stream(stream)
    assert result.error == "overflow"
    assert [vertex for vertex, _ in result.updates] == [0xFFFF_FFF0, 0xFFFF_FFF1,
                                                        0xFFFF_FFF2, 0xFFFF_FFF3]


@pytest.mark.parametrize("keep, length", [
    (0x0001, 1), (0x00FF, 8), (0xFFFF, 16), (0x0000, None), (0x00F0, None), (0x0101, None),
])
def test_keep_length(keep, length):
    assert keep_length(keep) == length


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def test_reference_example_case_file():
    windows = read_case(CASES_DIR / "reference_example.hex")
    assert len(windows) == 1
    window = windows[0]
    assert (window.first, window.last, window.keep) == (True, True, 0xFFFF)
    assert window.data == EXAMPLE_MASK.to_bytes(8, "little") + EXAMPLE_BODY
    unit = cleared_unit()
    unit.push_windows(windows)
    assert local_words(unit) == {vertex: EXAMPLE_MASK for vertex in EXAMPLE_IDS}
    assert unit.errors == []


def too_long_words():
    words = {}
    for index in range(256):
        mask = 1 << (index % 64)
        start = 256 + 7 * index
        for vertex in (start, start + 1, start + 2, start + 4, start + 5, index % 128):
            words[vertex] = words.get(vertex, 0) | mask
    words[2047] = words.get(2047, 0) | 1
    return words


MALFORMED = {
    "malformed_varint": (
        ["varint_long"], 0,
        {**dict.fromkeys([100, 101, 102, 103, 200], 0x3),
         **dict.fromkeys([400, 401, 402, 403], 0x10)},
        []),
    "malformed_overflow": (
        ["overflow"] * 3, 0,
        {0x7FE: 0x1, 0x7FF: 0x1, 0x000: 0x4, 0x001: 0x4, 0x002: 0x4, 0x003: 0x4, 0x100: 0x8},
        [(0x10, 0x8)]),
    "malformed_length_zero": (
        ["length_zero"], 0,
        {10: 0x1, 11: 0x1, 12: 0x1, 40: 0x2, 41: 0x2, 42: 0x2},
        []),
    "malformed_truncated": (
        ["truncated"] * 2, 0,
        {20: 0x1, 21: 0x1, 30: 0x4, 31: 0x4, 50: 0x8},
        []),
    "malformed_keep": (
        ["bad_keep"] * 2, 0,
        {60: 0x1, 61: 0x1, 62: 0x1, 70: 0x1, 71: 0x1, 72: 0x1, 73: 0x1, 95: 0x8},
        []),
    "malformed_framing": (
        ["first_while_open"], 1,
        {110: 0x1, 111: 0x1, 112: 0x1, 120: 0x1, 121: 0x1, 122: 0x1, 123: 0x1, 5: 0x2,
         130: 0x4, 131: 0x4, 150: 0x10},
        []),
    "malformed_too_long": (
        ["too_long"], 0, too_long_words(), []),
}


@pytest.mark.parametrize("name", sorted(MALFORMED))
def test_malformed_case(name):
    kinds, orphans, words, remote = MALFORMED[name]
    base = 0xFFFF_F800 if name == "malformed_overflow" else 0
    unit = cleared_unit(base)
    unit.push_windows(read_case(CASES_DIR / f"{name}.hex"))
    assert unit.errors == kinds
    assert unit.read_register(ERROR_COUNT) == (len(kinds), OKAY)
    assert unit.read_register(STATUS)[0] == STATUS_IDLE | STATUS_DECODE_ERROR
    assert unit.orphan_windows == orphans
    assert local_words(unit) == words
    assert [(record.id, record.mask) for record in unit.remote_out] == remote


def parse_expectation(path):
    items = {"N": {}, "R": []}
    for line in path.read_text().splitlines():
        if line.startswith("//") or not line.strip():
            continue
        key, *values = line.split()
        numbers = [int(value, 16) for value in values]
        if key == "N":
            items["N"][numbers[0]] = numbers[1]
        elif key == "R":
            items["R"].append(tuple(numbers))
        else:
            items[key] = numbers
    return items


@pytest.mark.parametrize("path", sorted(CASES_DIR.glob("*.hex")), ids=lambda path: path.stem)
def test_case_expectations(path):
    expected = parse_expectation(path.with_suffix(".exp"))
    first_line = path.read_text().splitlines()[0]
    assert first_line.startswith("// Generated by model/make_cases.py")
    unit = cleared_unit(expected["B"][0])
    unit.push_windows(read_case(path))
    assert expected["E"] == [unit.error_count]
    assert expected["S"] == [unit.remote_sent]
    assert expected["U"] == [unit.update_count_min, unit.update_count]
    assert expected["N"] == local_words(unit)
    assert expected["R"] == [(record.id, record.mask) for record in unit.remote_out]


def test_cases_are_current(tmp_path, monkeypatch):
    monkeypatch.setattr(sys, "argv", ["make_cases.py", "--output", str(tmp_path)])
    make_cases.main()
    generated = sorted(path.name for path in tmp_path.iterdir())
    committed = sorted(path.name for path in CASES_DIR.iterdir())
    assert generated == committed
    for name in generated:
        assert (tmp_path / name).read_bytes() == (CASES_DIR / name).read_bytes(), name


# -----------------------------------------------------------------------------
# Unit behaviour
# -----------------------------------------------------------------------------

def test_local_split_at_slice_edges():
    unit = cleared_unit(0x0000_1000)
    unit.push_segment(encode_list(0x3, [0x0FFF, 0x1000, 0x17FF, 0x1800]))
    assert local_words(unit) == {0x000: 0x3, 0x7FF: 0x3}
    assert [record.id for record in unit.remote_out] == [0x0FFF, 0x1800]
    assert unit.read_register(REMOTE_SENT) == (2, OKAY)


def test_top_of_id_space_is_not_modular():
    unit = cleared_unit()
    unit.write_register(RANGE_BASE, 0xFFFF_FC00)
    assert unit.read_register(RANGE_BASE) == (0xFFFF_F800, OKAY)
    unit.push_segment(encode_list(0x1, [5, 0xFFFF_F805]))
    assert local_words(unit) == {5: 0x1}
    assert [record.id for record in unit.remote_out] == [5]


def test_sweep_masks_sources_and_orders_records():
    unit = cleared_unit(0x0002_0000)
    unit.write_register(SOURCE_COUNT, 3)
    unit.write_register(LEVEL, 7)
    stream = encode_list(0x3F, [0x0002_0009, 0x0002_0004]) + encode_list(0x38, [0x0002_0001])
    unit.push_segment(stream)
    unit.seen[4] = 0x1
    records = unit.sweep()
    assert [(record.id, record.mask, record.level) for record in records] == [
        (0x0002_0004, 0x6, 7), (0x0002_0009, 0x7, 7)]
    assert records[0].word == 7 << 96 | 0x6 << 32 | 0x0002_0004
    assert unit.seen[4] == 0x7 and unit.seen[9] == 0x7 and unit.seen[1] == 0
    assert not any(unit.next)
    assert unit.read_register(FRONTIER_COUNT) == (2, OKAY)
    assert unit.sweep() == []


def test_remote_in():
    unit = cleared_unit(0x0000_0800)
    unit.push_remote(0x0000_0801, 0x10)
    unit.push_remote(0x0000_1000, 0x20)
    assert local_words(unit) == {1: 0x10}
    assert unit.read_register(REMOTE_RECEIVED) == (2, OKAY)
    assert unit.read_register(ERROR_COUNT) == (1, OKAY)
    assert unit.read_register(STATUS)[0] == STATUS_IDLE | STATUS_REMOTE_ERROR


def test_registers():
    unit = Feu()
    assert unit.read_register(STATUS) == (STATUS_IDLE, OKAY)
    assert unit.read_register(SOURCE_COUNT) == (64, OKAY)
    assert unit.read_register(0x028) == (0, SLVERR)
    assert unit.write_register(0x100, 1) == SLVERR
    assert unit.write_register(UPDATE_COUNT, 5) == OKAY
    assert unit.read_register(UPDATE_COUNT) == (0, OKAY)

    unit.write_register(SOURCE_COUNT, 100)
    assert unit.read_register(SOURCE_COUNT) == (64, OKAY)
    unit.write_register(LEVEL, 0x1122_3344)
    unit.write_register(LEVEL, 0xAABB_CCDD, strobe=0b0101)
    assert unit.read_register(LEVEL) == (0x11BB_33DD, OKAY)

    unit.write_register(CONTROL, CONTROL_CLEAR | CONTROL_SWEEP)
    assert unit.read_register(STATUS)[0] == STATUS_IDLE | STATUS_COMMAND_ERROR
    assert not unit.known
    unit.write_register(STATUS, STATUS_COMMAND_ERROR)
    assert unit.read_register(STATUS)[0] == STATUS_IDLE

    unit.write_register(CONTROL, CONTROL_CLEAR, strobe=0b1110)
    assert not unit.known
    unit.write_register(CONTROL, CONTROL_CLEAR)
    assert unit.known
    assert unit.read_register(CONTROL) == (0, OKAY)


def test_clear_zeroes_counters_and_errors():
    unit = cleared_unit()
    unit.push_segment(encode_list(0x1, [3, 70000]))
    unit.push_remote(90000, 0x1)
    unit.sweep()
    assert unit.error_count == 1 and unit.update_count == 1 and unit.remote_sent == 1
    unit.write_register(CONTROL, CONTROL_CLEAR)
    for offset in (UPDATE_COUNT, REMOTE_SENT, REMOTE_RECEIVED, FRONTIER_COUNT, ERROR_COUNT):
        assert unit.read_register(offset) == (0, OKAY)
    assert unit.read_register(STATUS)[0] == STATUS_IDLE
    assert not any(unit.seen)


def test_sweep_before_clear_is_refused():
    unit = Feu()
    unit.push_segment(encode_list(0x1, [3]))
    with pytest.raises(UnknownState):
        unit.sweep()


def test_open_segment_blocks_commands():
    unit = cleared_unit()
    windows = segment_windows(encode_list(0x1, list(range(0, 40, 2))))
    unit.push_windows(windows[:-1])
    assert not unit.read_register(STATUS)[0] & STATUS_IDLE
    with pytest.raises(UnknownState):
        unit.sweep()
    unit.push_window(windows[-1])
    assert unit.read_register(STATUS)[0] & STATUS_IDLE


def test_reset_drops_rest_of_segment():
    unit = cleared_unit()
    windows = segment_windows(encode_list(0x1, list(range(0, 40, 2))))
    unit.push_windows(windows[:1])
    unit.reset()
    unit.clear()
    unit.push_windows(windows[1:])
    assert unit.errors == []
    assert unit.orphan_windows == len(windows) - 1
    assert local_words(unit) == {}


# -----------------------------------------------------------------------------
# Multi-unit BFS
# -----------------------------------------------------------------------------

BASES = [0x0000_0000, 0x0000_1000, 0x0012_3800, 0xFFFF_F800]


def plain_bfs(adjacency, source):
    levels = {source: 0}
    queue = deque([source])
    while queue:
        vertex = queue.popleft()
        for neighbour in adjacency.get(vertex, []):
            if neighbour not in levels:
                levels[neighbour] = levels[vertex] + 1
                queue.append(neighbour)
    return levels


def random_graph(seed):
    rng = random.Random(seed)
    blocks = []
    for base in BASES:
        for _ in range(10):
            start = base + rng.randrange(0, 2048 - 8)
            blocks.append(list(range(start, start + 8)))
    vertices = sorted({vertex for block in blocks for vertex in block})
    adjacency = {}
    for vertex in vertices:
        neighbours = set(rng.sample(vertices, rng.randrange(0, 4)))
        if rng.random() < 0.3:
            neighbours.update(rng.choice(blocks))
        neighbours.discard(vertex)
        adjacency[vertex] = sorted(neighbours)
    return vertices, adjacency


def expected_levels(adjacency, sources):
    expected = {}
    for bit, source in enumerate(sources):
        for vertex, level in plain_bfs(adjacency, source).items():
            expected[(bit, vertex)] = [level]
    return expected


@pytest.mark.parametrize("seed", [11, 12])
def test_multi_unit_bfs_matches_plain_bfs(seed):
    vertices, adjacency = random_graph(seed)
    sources = random.Random(seed).sample(vertices, 12)
    tile = Tile(BASES)
    reached = tile.run_batch(adjacency, sources)
    assert reached == expected_levels(adjacency, sources)
    assert max(level for levels in reached.values() for level in levels) >= 3
    assert sum(unit.remote_sent for unit in tile.units) > 0


def test_second_batch_reuses_source_bits():
    vertices, adjacency = random_graph(21)
    tile = Tile(BASES)
    first = vertices[:5]
    second = vertices[-5:]
    assert tile.run_batch(adjacency, first) == expected_levels(adjacency, first)
    assert tile.run_batch(adjacency, second) == expected_levels(adjacency, second)


def test_path_back_to_source_is_not_reported_again():
    source, middle, far = 0x0000_0010, 0x0000_1020, 0x0000_0030
    adjacency = {source: [middle], middle: [source, far], far: []}
    tile = Tile(BASES[:2])
    reached = tile.run_batch(adjacency, [source])
    assert reached == {(0, source): [0], (0, middle): [1], (0, far): [2]}

    # Without the level-0 sweep nothing marks the source seen, so it comes back at level 2.
    reached = tile.run_batch(adjacency, [source], batch_start=False)
    assert reached[(0, source)] == [0, 2]


def test_sweep_with_remote_in_flight_is_refused():
    tile = Tile(BASES[:2])
    for unit in tile.units:
        unit.clear()
    tile.units[0].push_segment(encode_list(0x1, [0x1005]))
    with pytest.raises(UnknownState):
        tile.sweep_all(1)
    tile.exchange_remote()
    assert [record.id for record in tile.sweep_all(1)] == [0x1005]


# -----------------------------------------------------------------------------
# Performance model
# -----------------------------------------------------------------------------

def test_perf_depth_eight_rate():
    result = perf_model.simulate(perf_model.Config(queue_depth=8, cycles=12_000, warmup=2_000))
    assert result.cycles == 10_000
    assert 2.5 < result.updates_per_cycle < 3.75
    assert result.queue_max == 8
    assert result.decoded_per_cycle <= 4.0
    assert abs(result.remote_in_per_cycle - 0.25) < 0.03


def test_perf_one_enqueue_per_bank_caps_rate():
    one = perf_model.simulate(perf_model.Config(enqueues_per_bank=1, cycles=12_000, warmup=2_000))
    two = perf_model.simulate(perf_model.Config(enqueues_per_bank=2, cycles=12_000, warmup=2_000))
    assert 2.2 < one.updates_per_cycle < 2.6
    assert two.updates_per_cycle > one.updates_per_cycle + 0.5


def test_perf_same_word_bursts_lose_nothing():
    result = perf_model.simulate(perf_model.Config(queue_depth=4, hot_indices=16, cycles=3_000,
                                                   warmup=0, drain=True))
    assert result.merges > 100
    assert result.bitmap == result.expected


def test_perf_remote_latency_without_contention():
    result = perf_model.simulate(perf_model.Config(decoder_rate=0, remote_in_rate=0,
                                                   remote_arrivals=(5, 20), cycles=40,
                                                   warmup=0, drain=True))
    assert result.remote_latency_max == 4
    assert result.bitmap == result.expected


@pytest.mark.parametrize("credits, rate", [(1, 1 / 3), (2, 1 / 2)])
def test_perf_credit_loop_of_one_bank(credits, rate):
    result = perf_model.simulate(perf_model.Config(banks_used=1, credits=credits, remote_in_rate=0,
                                                   cycles=6_000, warmup=1_000))
    assert result.updates_per_cycle == pytest.approx(rate, abs=0.01)
