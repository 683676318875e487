# -----------------------------------------------------------------------------
# feu_model.py
# Reference model of the frontier expansion unit
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field
from typing import NamedTuple

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

ID_MAX            = 0xFFFF_FFFF
MASK_ALL          = (1 << 64) - 1
SLICE_BITS        = 11
SLICE_SIZE        = 1 << SLICE_BITS
BANK_COUNT        = 8
WORDS_PER_BANK    = 256
MASK_BYTES        = 8
WINDOW_BYTES      = 16
SEGMENT_WINDOWS   = 256
SEGMENT_BYTES     = WINDOW_BYTES * SEGMENT_WINDOWS
VARINT_MAX_BYTES  = 5
MIN_INTERVAL      = 3

# Register offsets
CONTROL           = 0x000
STATUS            = 0x004
RANGE_BASE        = 0x008
LEVEL             = 0x00C
SOURCE_COUNT      = 0x010
UPDATE_COUNT      = 0x014
REMOTE_SENT       = 0x018
REMOTE_RECEIVED   = 0x01C
FRONTIER_COUNT    = 0x020
ERROR_COUNT       = 0x024

# STATUS bits
STATUS_IDLE           = 1 << 0
STATUS_BUSY           = 1 << 1
STATUS_DECODE_ERROR   = 1 << 2
STATUS_REMOTE_ERROR   = 1 << 3
STATUS_COMMAND_ERROR  = 1 << 4
STATUS_STICKY         = STATUS_DECODE_ERROR | STATUS_REMOTE_ERROR | STATUS_COMMAND_ERROR

# CONTROL bits
CONTROL_CLEAR     = 1 << 0
CONTROL_SWEEP     = 1 << 1

OKAY              = 0
SLVERR            = 2


class DecodeError(Exception):
    def __init__(self, kind, offset):
        super().__init__(f"{kind} at byte {offset}")
        self.kind = kind
        self.offset = offset


class UnknownState(Exception):
    pass


# -----------------------------------------------------------------------------
# Varints
# -----------------------------------------------------------------------------

def encode_varint(value):
    if value < 0:
        raise ValueError("varint is unsigned")
    out = bytearray()
    while True:
        group = value & 0x7F
        value >>= 7
        if value:
            out.append(group | 0x80)
        else:
            out.append(group)
            return bytes(out)


def read_varint(data, position):
    value = 0
    for k in range(VARINT_MAX_BYTES):
        if position >= len(data):
            raise DecodeError("truncated", position)
        byte = data[position]
        position += 1
        value |= (byte & 0x7F) << (7 * k)
        if not byte & 0x80:
            if value > ID_MAX:
                raise DecodeError("overflow", position)
            return value, position
    raise DecodeError("varint_long", position)


# -----------------------------------------------------------------------------
# Lists
# -----------------------------------------------------------------------------

def split_runs(ids, min_interval=MIN_INTERVAL):
    """Split IDs into maximal runs; runs of min_interval or more become intervals."""
    intervals = []
    residuals = []
    ordered = sorted(set(ids))
    index = 0
    while index < len(ordered):
        end = index
        while end + 1 < len(ordered) and ordered[end + 1] == ordered[end] + 1:
            end += 1
        length = end - index + 1
        if length >= min_interval:
            intervals.append((ordered[index], length))
        else:
            residuals.extend(ordered[index:end + 1])
        index = end + 1
    return intervals, residuals


def encode_fields(mask, interval_fields, residual_gaps):
    """Encode raw fields: interval_fields holds (start gap, length) pairs."""
    out = bytearray(mask.to_bytes(MASK_BYTES, "little"))
    out += encode_varint(len(interval_fields))
    for gap, length in interval_fields:
        out += encode_varint(gap)
        out += encode_varint(length)
    out += encode_varint(len(residual_gaps))
    for gap in residual_gaps:
        out += encode_varint(gap)
    return bytes(out)


def encode_list(mask, ids, min_interval=MIN_INTERVAL):
    intervals, residuals = split_runs(ids, min_interval)
    interval_fields = []
    last = None
    for start, length in intervals:
        gap = start if last is None else start - last
        interval_fields.append((gap, length))
        last = start + length - 1
    residual_gaps = [value - previous for previous, value in zip([0] + residuals, residuals)]
    return encode_fields(mask, interval_fields, residual_gaps)


def split_list(mask, ids, limit=SEGMENT_BYTES):
    """Split one neighbour list into lists that repeat the mask and fit a segment."""
    ordered = sorted(set(ids))
    encoded = encode_list(mask, ordered)
    if len(encoded) <= limit or len(ordered) < 2:
        return [encoded]
    half = len(ordered) // 2
    return split_list(mask, ordered[:half], limit) + split_list(mask, ordered[half:], limit)


@dataclass
class DecodeResult:
    updates: list
    lists: int
    error: str | None = None
    error_offset: int | None = None


def decode_stream(data):
    """Decode one segment's bytes into (id, mask) updates in decode order.

    An interval whose last ID would pass ID_MAX is rejected whole, because its
    last ID is computed when the pair is parsed, before any ID is expanded.
    """
    updates = []
    lists = 0
    position = 0
    try:
        while position < len(data):
            if len(data) - position < MASK_BYTES:
                raise DecodeError("truncated", len(data))
            mask = int.from_bytes(data[position:position + MASK_BYTES], "little")
            position += MASK_BYTES

            # intervals
            count, position = read_varint(data, position)
            last = None
            for _ in range(count):
                gap, position = read_varint(data, position)
                length, position = read_varint(data, position)
                if length == 0:
                    raise DecodeError("length_zero", position)
                start = gap if last is None else last + gap
                last = start + length - 1
                if last > ID_MAX:
                    raise DecodeError("overflow", position)
                updates.extend((vertex, mask) for vertex in range(start, last + 1))

            # residuals
            count, position = read_varint(data, position)
            vertex = None
            for _ in range(count):
                gap, position = read_varint(data, position)
                vertex = gap if vertex is None else vertex + gap
                if vertex > ID_MAX:
                    raise DecodeError("overflow", position)
                updates.append((vertex, mask))
            lists += 1
    except DecodeError as error:
        return DecodeResult(updates, lists, error.kind, error.offset)
    return DecodeResult(updates, lists)


# -----------------------------------------------------------------------------
# Segments and windows
# -----------------------------------------------------------------------------

@dataclass
class Window:
    data: bytes
    keep: int = 0xFFFF
    first: bool = False
    last: bool = False

    @property
    def word(self):
        return int.from_bytes(self.data.ljust(WINDOW_BYTES, b"\0"), "little")

    @property
    def sideband(self):
        return (int(self.first) << 17) | (int(self.last) << 16) | self.keep

    def hex_line(self):
        return f"{self.sideband:05x}{self.word:032x}"

    @classmethod
    def from_hex_line(cls, line):
        value = int(line, 16)
        sideband = value >> 128
        return cls(data=(value & ((1 << 128) - 1)).to_bytes(WINDOW_BYTES, "little"),
                   keep=sideband & 0xFFFF,
                   first=bool(sideband >> 17 & 1),
                   last=bool(sideband >> 16 & 1))


def keep_length(keep):
    """Byte count of a legal seg_keep, or None when it is zero or not contiguous."""
    if keep == 0 or keep & (keep + 1) or keep > 0xFFFF:
        return None
    return keep.bit_length()


def segment_windows(stream):
    if not 0 < len(stream) <= SEGMENT_BYTES:
        raise ValueError(f"segment of {len(stream)} bytes")
    windows = []
    for offset in range(0, len(stream), WINDOW_BYTES):
        chunk = bytes(stream[offset:offset + WINDOW_BYTES])
        windows.append(Window(chunk.ljust(WINDOW_BYTES, b"\0"), keep=(1 << len(chunk)) - 1))
    windows[0].first = True
    windows[-1].last = True
    return windows


def pack_segments(lists, limit=SEGMENT_BYTES):
    """Pack encoded lists back to back into segment streams of at most limit bytes."""
    segments = []
    current = bytearray()
    for encoded in lists:
        if len(encoded) > limit:
            raise ValueError("list longer than a segment, split it first")
        if len(current) + len(encoded) > limit:
            segments.append(bytes(current))
            current = bytearray()
        current += encoded
    if current:
        segments.append(bytes(current))
    return segments


def read_case(path):
    windows = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                windows.append(Window.from_hex_line(text))
    return windows


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

class RemoteRecord(NamedTuple):
    id: int
    mask: int

    @property
    def word(self):
        return self.mask << 32 | self.id


class FrontierRecord(NamedTuple):
    id: int
    mask: int
    level: int

    @property
    def word(self):
        return self.level << 96 | self.mask << 32 | self.id


# -----------------------------------------------------------------------------
# Frontier expansion unit
# -----------------------------------------------------------------------------

@dataclass
class _OpenSegment:
    stream: bytearray = field(default_factory=bytearray)
    windows: int = 0
    dropping: bool = False


class Feu:
    """Transaction-level model: every command runs on an empty expansion path.

    Merging in the queues depends on timing, so UPDATE_COUNT is modelled as the
    count without merges (update_count) with a lower bound (update_count_min)
    of one write per distinct word touched since the last sweep or clear.
    """

    def __init__(self, range_base=0, level=0, source_count=64):
        self.reset()
        self.write_register(RANGE_BASE, range_base)
        self.write_register(LEVEL, level)
        self.write_register(SOURCE_COUNT, source_count)

    # reset and state

    def reset(self):
        self.range_base = 0
        self.level = 0
        self.source_count = 64
        self.status_sticky = 0
        self.update_count = 0
        self.remote_sent = 0
        self.remote_received = 0
        self.frontier_count = 0
        self.error_count = 0
        self.touched_words = set()
        self.update_count_min = 0
        self.known = False
        self.next = [0] * SLICE_SIZE
        self.seen = [0] * SLICE_SIZE
        self.segment = None
        self.orphan_windows = 0
        self.errors = []
        self.remote_out = []
        self.frontier_out = []

    @property
    def idle(self):
        return self.segment is None

    @property
    def active_mask(self):
        return (1 << self.source_count) - 1

    def is_local(self, vertex):
        return vertex >> SLICE_BITS == self.range_base >> SLICE_BITS

    # errors and updates

    def _error(self, kind, sticky):
        self.errors.append(kind)
        self.status_sticky |= sticky
        self.error_count = (self.error_count + 1) & ID_MAX

    def _apply_local(self, vertex, mask):
        index = vertex & (SLICE_SIZE - 1)
        self.next[index] |= mask
        self.update_count = (self.update_count + 1) & ID_MAX
        word = (index & (BANK_COUNT - 1), index >> 3)
        if word not in self.touched_words:
            self.touched_words.add(word)
            self.update_count_min = (self.update_count_min + 1) & ID_MAX

    def _apply_decoded(self, vertex, mask):
        if self.is_local(vertex):
            self._apply_local(vertex, mask)
        else:
            self.remote_out.append(RemoteRecord(vertex, mask))
            self.remote_sent = (self.remote_sent + 1) & ID_MAX

    # segment port

    def push_window(self, window):
        if window.first:
            if self.segment is not None and not self.segment.dropping:
                self._finish_segment("first_while_open")
            self.segment = _OpenSegment()
        elif self.segment is None:
            self.orphan_windows += 1
            return

        segment = self.segment
        segment.windows += 1
        if segment.dropping:
            pass
        elif segment.windows > SEGMENT_WINDOWS:
            self._finish_segment("too_long")
            segment.dropping = True
        elif window.last:
            length = keep_length(window.keep)
            if length is None:
                self._finish_segment("bad_keep")
            else:
                segment.stream += window.data[:length]
                self._finish_segment(None)
        else:
            segment.stream += window.data[:WINDOW_BYTES]

        if window.last:
            self.segment = None

    def push_windows(self, windows):
        for window in windows:
            self.push_window(window)

    def push_segment(self, stream):
        self.push_windows(segment_windows(stream))

    def _finish_segment(self, abnormal):
        """Decode the bytes up to the error point, apply them and count one error at most."""
        result = decode_stream(bytes(self.segment.stream))
        for vertex, mask in result.updates:
            self._apply_decoded(vertex, mask)
        kind = result.error
        if abnormal and kind in (None, "truncated"):
            kind = abnormal
        if kind:
            self._error(kind, STATUS_DECODE_ERROR)

    # remote-in port

    def push_remote(self, vertex, mask):
        self.remote_received = (self.remote_received + 1) & ID_MAX
        if self.is_local(vertex):
            self._apply_local(vertex, mask)
        else:
            self._error("remote_not_local", STATUS_REMOTE_ERROR)

    def take_remote(self):
        records = self.remote_out
        self.remote_out = []
        return records

    def take_frontier(self):
        records = self.frontier_out
        self.frontier_out = []
        return records

    # commands

    def _check_idle(self):
        if self.segment is not None:
            raise UnknownState("command with a segment open: the unit would wait for its end")

    def clear(self):
        self._check_idle()
        self.next = [0] * SLICE_SIZE
        self.seen = [0] * SLICE_SIZE
        self.known = True
        self.status_sticky = 0
        self.update_count = 0
        self.update_count_min = 0
        self.touched_words = set()
        self.remote_sent = 0
        self.remote_received = 0
        self.frontier_count = 0
        self.error_count = 0

    def sweep(self):
        self._check_idle()
        if not self.known:
            raise UnknownState("sweep before the first clear reads unknown bitmaps")
        active = self.active_mask
        records = []
        for index in range(SLICE_SIZE):
            reached = self.next[index] & ~self.seen[index] & active
            self.seen[index] |= self.next[index] & active
            self.next[index] = 0
            if reached:
                records.append(FrontierRecord(self.range_base | index, reached, self.level))
        self.touched_words = set()
        self.frontier_out.extend(records)
        self.frontier_count = (self.frontier_count + len(records)) & ID_MAX
        return records

    # registers

    def status(self):
        return (STATUS_IDLE if self.idle else 0) | self.status_sticky

    def read_register(self, offset):
        """Return (data, response)."""
        offset &= 0xFFC
        values = {
            CONTROL:          0,
            STATUS:           self.status(),
            RANGE_BASE:       self.range_base,
            LEVEL:            self.level,
            SOURCE_COUNT:     self.source_count,
            UPDATE_COUNT:     self.update_count,
            REMOTE_SENT:      self.remote_sent,
            REMOTE_RECEIVED:  self.remote_received,
            FRONTIER_COUNT:   self.frontier_count,
            ERROR_COUNT:      self.error_count,
        }
        if offset not in values:
            return 0, SLVERR
        return values[offset], OKAY

    def write_register(self, offset, data, strobe=0xF):
        """Return the write response."""
        offset &= 0xFFC
        byte_mask = sum(0xFF << (8 * k) for k in range(4) if strobe >> k & 1)

        def merged(old):
            return (old & ~byte_mask | data & byte_mask) & ID_MAX

        if offset == CONTROL:
            if strobe & 1:
                self._command(data & (CONTROL_CLEAR | CONTROL_SWEEP))
        elif offset == STATUS:
            self.status_sticky &= ~(data & byte_mask & STATUS_STICKY)
        elif offset == RANGE_BASE:
            self.range_base = merged(self.range_base) & ~(SLICE_SIZE - 1)
        elif offset == LEVEL:
            self.level = merged(self.level)
        elif offset == SOURCE_COUNT:
            self.source_count = min(merged(self.source_count) & 0x7F, 64)
        elif offset in (UPDATE_COUNT, REMOTE_SENT, REMOTE_RECEIVED, FRONTIER_COUNT, ERROR_COUNT):
            pass
        else:
            return SLVERR
        return OKAY

    def _command(self, bits):
        if bits == CONTROL_CLEAR | CONTROL_SWEEP:
            self.status_sticky |= STATUS_COMMAND_ERROR
        elif bits == CONTROL_CLEAR:
            self.clear()
        elif bits == CONTROL_SWEEP:
            self.sweep()


# -----------------------------------------------------------------------------
# Tile of units running a multi-source BFS
# -----------------------------------------------------------------------------

def batch_start_lists(sources):
    """One list per source: its own mask bit and the source as the one residual."""
    return [encode_list(1 << bit, [vertex]) for bit, vertex in enumerate(sources)]


class Tile:
    def __init__(self, range_bases):
        self.units = [Feu(range_base=base) for base in range_bases]
        self.owner = {base >> SLICE_BITS: unit for base, unit in zip(range_bases, self.units)}

    def unit_of(self, vertex):
        return self.owner[vertex >> SLICE_BITS]

    def send_lists(self, lists_by_unit):
        for unit, lists in lists_by_unit.items():
            for stream in pack_segments(lists):
                unit.push_segment(stream)

    def exchange_remote(self):
        """Route remote records until none is left in flight."""
        moved = True
        while moved:
            moved = False
            for unit in self.units:
                for record in unit.take_remote():
                    self.unit_of(record.id).push_remote(record.id, record.mask)
                    moved = True

    def barrier_holds(self):
        sent = sum(unit.read_register(REMOTE_SENT)[0] for unit in self.units)
        received = sum(unit.read_register(REMOTE_RECEIVED)[0] for unit in self.units)
        idle = all(unit.read_register(STATUS)[0] & STATUS_IDLE for unit in self.units)
        return idle and sent == received

    def sweep_all(self, level):
        if not self.barrier_holds():
            raise UnknownState("sweep started with remote records in flight")
        records = []
        for unit in self.units:
            unit.write_register(LEVEL, level)
            unit.write_register(CONTROL, CONTROL_SWEEP)
            records.extend(unit.take_frontier())
        return records

    def run_batch(self, adjacency, sources, batch_start=True, max_levels=64):
        """Run one batch; return {(source bit, vertex): level} from the frontier records."""
        for unit in self.units:
            unit.write_register(SOURCE_COUNT, len(sources))
            unit.write_register(CONTROL, CONTROL_CLEAR)

        if batch_start:
            # Every source list goes to the first unit, so most sources take the remote path.
            self.send_lists({self.units[0]: batch_start_lists(sources)})
            self.exchange_remote()
            frontier = self.sweep_all(0)
        else:
            frontier = [FrontierRecord(vertex, 1 << bit, 0) for bit, vertex in enumerate(sources)]
        level = 0

        reached = {}
        while frontier and level < max_levels:
            for record in frontier:
                for bit in range(len(sources)):
                    if record.mask >> bit & 1:
                        reached.setdefault((bit, record.id), []).append(record.level)

            level += 1
            lists_by_unit = {}
            for record in frontier:
                neighbours = adjacency.get(record.id, [])
                if neighbours:
                    unit = self.unit_of(record.id)
                    lists_by_unit.setdefault(unit, []).extend(split_list(record.mask, neighbours))
            self.send_lists(lists_by_unit)
            self.exchange_remote()
            frontier = self.sweep_all(level)
        return reached
