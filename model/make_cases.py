#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_cases.py
# Writes the directed segment cases and their expectations
# -----------------------------------------------------------------------------

import argparse
import random
from pathlib import Path

from feu_model import (Feu, Window, encode_fields, encode_list, pack_segments,
                       segment_windows, split_list, SEGMENT_WINDOWS, SLICE_SIZE)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

HEX_FORMAT = """\
// One window per line, a 148-bit word for $readmemh:
//   [147:128]  sideband {2'b00, seg_first, seg_last, seg_keep[15:0]}
//   [127:0]    seg_data, stream byte k in bits [8k+7:8k]
"""

EXPECT_FORMAT = """\
// Expected state after every window of the .hex file of the same name was
// pushed into a unit cleared beforehand. One item per line, numbers in hex:
//   B base                RANGE_BASE used for the case
//   E count               ERROR_COUNT (and STATUS.DECODE_ERROR set when nonzero)
//   S count               REMOTE_SENT
//   U minimum maximum     UPDATE_COUNT range (queue merges lower it)
//   N index mask          next word of a local vertex, nonzero ones, ascending index
//   R id mask             remote record, in decode order
"""


# -----------------------------------------------------------------------------
# Window helpers
# -----------------------------------------------------------------------------

def window(data, keep=0xFFFF, first=False, last=False):
    return Window(bytes(data).ljust(16, b"\0"), keep, first, last)


def raw_segment(stream, keep=None):
    """Cut a stream into windows, with an optional forced keep on the last one."""
    windows = segment_windows(stream)
    if keep is not None:
        windows[-1].keep = keep
    return windows


def mask_bytes(mask):
    return mask.to_bytes(8, "little")


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def reference_example():
    """The reference example, neighbours 2, 5..8, 12..14 and 30, in one window."""
    stream = encode_list(0x8000_0000_0000_0001, [2, 5, 6, 7, 8, 12, 13, 14, 30])
    return 0, segment_windows(stream)


def malformed_varint():
    """A 6-byte interval count in the second list; the third list and a good segment follow."""
    good = encode_list(0x0000_0000_0000_0003, [100, 101, 102, 103, 200])
    bad = mask_bytes(0x0000_0000_0000_0004) + bytes([0x80, 0x80, 0x80, 0x80, 0x80, 0x00, 0x00])
    dropped = encode_list(0x0000_0000_0000_0008, [300, 301, 302])
    after = encode_list(0x0000_0000_0000_0010, [400, 401, 402, 403])
    return 0, segment_windows(good + bad + dropped) + segment_windows(after)


def malformed_overflow():
    """ID overflow at the top of the ID space, three ways."""
    base = 0xFFFF_F800
    residual_sum = encode_fields(0x1, [], [0xFFFF_FFFE, 1, 1, 5])
    residual_value = mask_bytes(0x2) + bytes([0x00, 0x01, 0xFF, 0xFF, 0xFF, 0xFF, 0x10])
    interval_start = encode_fields(0x4, [(0xFFFF_F800, 4), (0xFFFF_FFF0, 1)], [])
    after = encode_list(0x8, [0xFFFF_F900, 0x0000_0010])
    windows = []
    for stream in (residual_sum, residual_value, interval_start, after):
        windows += segment_windows(stream)
    return base, windows


def malformed_length_zero():
    """Second interval of length 0; the first interval is applied."""
    bad = encode_fields(0x1, [(10, 3), (5, 0), (1, 1)], [])
    after = encode_list(0x2, [40, 41, 42])
    return 0, segment_windows(bad) + segment_windows(after)


def malformed_truncated():
    """Segments that end inside the mask and inside the residuals."""
    inside_mask = encode_list(0x1, [20, 21]) + mask_bytes(0x2)[:5]
    inside_residuals = encode_fields(0x4, [], [30, 1, 1])[:-1]
    after = encode_list(0x8, [50])
    windows = segment_windows(inside_mask) + segment_windows(inside_residuals)
    return 0, windows + segment_windows(after)


def malformed_keep():
    """Keep not contiguous on a second window, then keep zero on a one-window segment."""
    full = encode_fields(0x1, [(60, 3)], [70, 1, 1, 1])
    assert len(full) == 16
    split_keep = segment_windows(full + encode_list(0x2, [80]))
    split_keep[-1].keep = 0x00F0
    zero_keep = raw_segment(encode_list(0x4, [90]), keep=0x0000)
    after = encode_list(0x8, [95])
    return 0, split_keep + zero_keep + segment_windows(after)


def malformed_framing():
    """seg_first while a segment is open, then a window with no segment open."""
    complete = encode_fields(0x1, [(110, 3)], [120, 1, 1, 1])
    assert len(complete) == 16
    open_windows = [window(complete, first=True), window(mask_bytes(0x2) + b"\x00\x01\x05")]
    restart = segment_windows(encode_list(0x4, [130, 131]))
    orphan = [window(encode_list(0x8, [140]), keep=0x07FF, last=True)]
    after = segment_windows(encode_list(0x10, [150]))
    return 0, open_windows + restart + orphan + after


def malformed_too_long():
    """258 windows of 16-byte lists: window 257 is flagged and the rest dropped."""
    stream = bytearray()
    for index in range(SEGMENT_WINDOWS + 2):
        start = 256 + 7 * index
        one = encode_fields(1 << (index % 64), [(start, 3), (2, 2)], [index % 128])
        assert len(one) == 16
        stream += one
    windows = [window(stream[offset:offset + 16]) for offset in range(0, len(stream), 16)]
    windows[0].first = True
    windows[-1].last = True
    after = segment_windows(encode_list(0x1, [2047]))
    return 0, windows + after


def random_lists():
    """Random lists of mixed locality, packed into segments of varied length."""
    rng = random.Random(7)
    base = 0x0004_0000
    lists = []
    for _ in range(60):
        mask = rng.getrandbits(64) or 1
        neighbours = set()
        for _ in range(rng.randrange(1, 6)):
            start = base + rng.randrange(SLICE_SIZE - 16)
            neighbours.update(range(start, start + rng.randrange(1, 12)))
        for _ in range(rng.randrange(0, 6)):
            if rng.random() < 0.25:
                neighbours.add(rng.randrange(0, 0xFFFF_FFFF))
            else:
                neighbours.add(base + rng.randrange(SLICE_SIZE))
        lists += split_list(mask, neighbours)
    windows = []
    for size in (1, 3, 7, 20):
        chunk, lists = lists[:size], lists[size:]
        for stream in pack_segments(chunk):
            windows += segment_windows(stream)
    for stream in pack_segments(lists, limit=256):
        windows += segment_windows(stream)
    return base, windows


CASES = [reference_example, malformed_varint, malformed_overflow, malformed_length_zero,
         malformed_truncated, malformed_keep, malformed_framing, malformed_too_long, random_lists]


# -----------------------------------------------------------------------------
# Expectations and output
# -----------------------------------------------------------------------------

def expect(base, windows):
    unit = Feu(range_base=base)
    unit.clear()
    unit.push_windows(windows)
    lines = [f"B {base:08x}",
             f"E {unit.error_count:08x}",
             f"S {unit.remote_sent:08x}",
             f"U {unit.update_count_min:08x} {unit.update_count:08x}"]
    lines += [f"N {index:03x} {mask:016x}" for index, mask in enumerate(unit.next) if mask]
    lines += [f"R {record.id:08x} {record.mask:016x}" for record in unit.remote_out]
    return unit, lines


def write_case(function, directory):
    base, windows = function()
    name = function.__name__
    title = function.__doc__.strip()
    _, expected = expect(base, windows)

    hex_lines = [f"// Generated by model/make_cases.py, do not edit",
                 f"// {name}: {title}"]
    hex_lines += HEX_FORMAT.splitlines()
    hex_lines += [line.hex_line() for line in windows]
    (directory / f"{name}.hex").write_text("\n".join(hex_lines) + "\n")

    exp_lines = [f"// Generated by model/make_cases.py, do not edit",
                 f"// {name}: {title}"]
    exp_lines += EXPECT_FORMAT.splitlines()
    exp_lines += expected
    (directory / f"{name}.exp").write_text("\n".join(exp_lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the segment cases.")
    parser.add_argument("--output", type=Path, default=CASES_DIR)
    arguments = parser.parse_args()
    arguments.output.mkdir(parents=True, exist_ok=True)
    for function in CASES:
        write_case(function, arguments.output)


if __name__ == "__main__":
    main()
