diff -ru a/model/feu_model.py b/model/feu_model.py
--- a/model/feu_model.py
+++ b/model/feu_model.py
@@ -41,6 +41,7 @@
 STATUS_DECODE_ERROR   = 1 << 2
 STATUS_REMOTE_ERROR   = 1 << 3
 STATUS_COMMAND_ERROR  = 1 << 4
+STATUS_SWEEP_EMPTY    = 1 << 5
 STATUS_STICKY         = STATUS_DECODE_ERROR | STATUS_REMOTE_ERROR | STATUS_COMMAND_ERROR
 
 # CONTROL bits
@@ -50,6 +51,9 @@
 OKAY              = 0
 SLVERR            = 2
 
+# Releases, oldest first
+RELEASES          = ("1.0", "1.1")
+
 
 class DecodeError(Exception):
     def __init__(self, kind, offset):
@@ -323,9 +327,13 @@
     Merging in the queues depends on timing, so UPDATE_COUNT is modelled as the
     count without merges (update_count) with a lower bound (update_count_min)
     of one write per distinct word touched since the last sweep or clear.
+    Release "1.0" has no STATUS.SWEEP_EMPTY and reads bit 5 as 0.
     """
 
-    def __init__(self, range_base=0, level=0, source_count=64):
+    def __init__(self, range_base=0, level=0, source_count=64, release="1.1"):
+        if release not in RELEASES:
+            raise ValueError(f"unknown release {release}")
+        self.release = release
         self.reset()
         self.write_register(RANGE_BASE, range_base)
         self.write_register(LEVEL, level)
@@ -338,6 +346,7 @@
         self.level = 0
         self.source_count = 64
         self.status_sticky = 0
+        self.sweep_empty = False
         self.update_count = 0
         self.remote_sent = 0
         self.remote_received = 0
@@ -354,6 +363,12 @@
         self.remote_out = []
         self.frontier_out = []
 
+    def bus_reset(self):
+        """The bus reset alone: every register keeps its value.
+
+        Only responses owed on the bus are lost, and this model holds none.
+        """
+
     @property
     def idle(self):
         return self.segment is None
@@ -464,6 +479,7 @@
 
     def clear(self):
         self._check_idle()
+        self.sweep_empty = False
         self.next = [0] * SLICE_SIZE
         self.seen = [0] * SLICE_SIZE
         self.known = True
@@ -491,12 +507,16 @@
         self.touched_words = set()
         self.frontier_out.extend(records)
         self.frontier_count = (self.frontier_count + len(records)) & ID_MAX
+        self.sweep_empty = not records
         return records
 
     # registers
 
     def status(self):
-        return (STATUS_IDLE if self.idle else 0) | self.status_sticky
+        value = (STATUS_IDLE if self.idle else 0) | self.status_sticky
+        if self.release != "1.0" and self.sweep_empty:
+            value |= STATUS_SWEEP_EMPTY
+        return value
 
     def read_register(self, offset):
         """Return (data, response)."""
@@ -561,8 +581,8 @@
 
 
 class Tile:
-    def __init__(self, range_bases):
-        self.units = [Feu(range_base=base) for base in range_bases]
+    def __init__(self, range_bases, release="1.1"):
+        self.units = [Feu(range_base=base, release=release) for base in range_bases]
         self.owner = {base >> SLICE_BITS: unit for base, unit in zip(range_bases, self.units)}
 
     def unit_of(self, vertex):
@@ -589,6 +609,10 @@
         idle = all(unit.read_register(STATUS)[0] & STATUS_IDLE for unit in self.units)
         return idle and sent == received
 
+    def search_done(self):
+        """True when the last sweep of every unit found no new vertex."""
+        return all(unit.read_register(STATUS)[0] & STATUS_SWEEP_EMPTY for unit in self.units)
+
     def sweep_all(self, level):
         if not self.barrier_holds():
             raise UnknownState("sweep started with remote records in flight")
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -15,12 +15,12 @@
 import make_cases
 import perf_model
 from feu_model import (CONTROL, CONTROL_CLEAR, CONTROL_SWEEP, ERROR_COUNT, FRONTIER_COUNT,
-                       LEVEL, OKAY, RANGE_BASE, REMOTE_RECEIVED, REMOTE_SENT, SLVERR,
-                       SOURCE_COUNT, STATUS, STATUS_COMMAND_ERROR, STATUS_DECODE_ERROR,
-                       STATUS_IDLE, STATUS_REMOTE_ERROR, UPDATE_COUNT, DecodeError, Feu, Tile,
-                       UnknownState, decode_stream, encode_fields, encode_list,
-                       encode_varint, keep_length, read_case, read_varint, segment_windows,
-                       split_list)
+                       LEVEL, MASK_ALL, OKAY, RANGE_BASE, REMOTE_RECEIVED, REMOTE_SENT,
+                       SLVERR, SOURCE_COUNT, STATUS, STATUS_COMMAND_ERROR,
+                       STATUS_DECODE_ERROR, STATUS_IDLE, STATUS_REMOTE_ERROR,
+                       STATUS_SWEEP_EMPTY, UPDATE_COUNT, DecodeError, Feu, Tile, UnknownState,
+                       decode_stream, encode_fields, encode_list, encode_varint, keep_length,
+                       read_case, read_varint, segment_windows, split_list)
 
 CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
 
@@ -33,8 +33,8 @@
     return {index: mask for index, mask in enumerate(unit.next) if mask}
 
 
-def cleared_unit(base=0):
-    unit = Feu(range_base=base)
+def cleared_unit(base=0, release="1.1"):
+    unit = Feu(range_base=base, release=release)
     unit.clear()
     return unit
 
@@ -362,6 +362,136 @@
 
 
 # -----------------------------------------------------------------------------
+# Sweep result
+# -----------------------------------------------------------------------------
+
+def sweep_empty(unit):
+    return bool(unit.read_register(STATUS)[0] & STATUS_SWEEP_EMPTY)
+
+
+def swept_unit(ids, release="1.1"):
+    unit = cleared_unit(release=release)
+    if ids:
+        unit.push_segment(encode_list(0x1, ids))
+    unit.write_register(CONTROL, CONTROL_SWEEP)
+    return unit
+
+
+def test_sweep_empty_follows_each_sweep():
+    unit = cleared_unit()
+    assert not sweep_empty(unit)
+
+    unit.push_segment(encode_list(0x1, [3, 9]))
+    unit.write_register(CONTROL, CONTROL_SWEEP)
+    assert len(unit.take_frontier()) == 2
+    assert not sweep_empty(unit)
+
+    unit.write_register(CONTROL, CONTROL_SWEEP)
+    assert unit.take_frontier() == []
+    assert unit.read_register(STATUS) == (STATUS_IDLE | STATUS_SWEEP_EMPTY, OKAY)
+
+    unit.push_segment(encode_list(0x1, [5]))
+    unit.write_register(CONTROL, CONTROL_SWEEP)
+    assert not sweep_empty(unit)
+
+
+def test_sweep_empty_ignores_vertices_already_seen():
+    # Vertex 3 is already seen by source 0, so next is non-zero but the sweep makes no record.
+    unit = swept_unit([3])
+    assert len(unit.take_frontier()) == 1
+    unit.push_segment(encode_list(0x1, [3]))
+    unit.push_remote(3, 0x1)
+    assert unit.next[3] == 0x1
+    unit.write_register(CONTROL, CONTROL_SWEEP)
+    assert unit.take_frontier() == []
+    assert sweep_empty(unit)
+
+
+def test_sweep_empty_matches_frontier_count():
+    rng = random.Random(31)
+    unit = cleared_unit()
+    for _ in range(20):
+        ids = rng.sample(range(2048), rng.choice([0, 0, 1, 5]))
+        if ids:
+            unit.push_segment(encode_list(1 << rng.randrange(4), ids))
+        before = unit.read_register(FRONTIER_COUNT)[0]
+        unit.write_register(CONTROL, CONTROL_SWEEP)
+        after = unit.read_register(FRONTIER_COUNT)[0]
+        assert sweep_empty(unit) == (before == after)
+
+
+def test_sweep_empty_with_no_active_sources():
+    unit = cleared_unit()
+    unit.write_register(SOURCE_COUNT, 0)
+    unit.push_segment(encode_list(MASK_ALL, [3, 9]))
+    unit.write_register(CONTROL, CONTROL_SWEEP)
+    assert unit.take_frontier() == []
+    assert sweep_empty(unit)
+
+
+def test_sweep_empty_cleared_by_clear():
+    unit = swept_unit([])
+    assert sweep_empty(unit)
+    unit.write_register(CONTROL, CONTROL_CLEAR)
+    assert unit.read_register(STATUS) == (STATUS_IDLE, OKAY)
+
+
+def test_sweep_empty_kept_by_rejected_command():
+    for ids, expected in (([], True), ([3], False)):
+        unit = swept_unit(ids)
+        unit.write_register(CONTROL, CONTROL_CLEAR | CONTROL_SWEEP)
+        status = unit.read_register(STATUS)[0]
+        assert status & STATUS_COMMAND_ERROR
+        assert bool(status & STATUS_SWEEP_EMPTY) == expected
+
+
+def test_sweep_empty_kept_by_status_write():
+    unit = swept_unit([])
+    unit.write_register(CONTROL, CONTROL_CLEAR | CONTROL_SWEEP)
+    unit.write_register(STATUS, 0xFFFF_FFFF)
+    assert unit.read_register(STATUS) == (STATUS_IDLE | STATUS_SWEEP_EMPTY, OKAY)
+
+
+def test_sweep_empty_and_core_reset():
+    unit = swept_unit([])
+    assert sweep_empty(unit)
+    unit.reset()
+    assert unit.read_register(STATUS) == (STATUS_IDLE, OKAY)
+    unit.clear()
+    unit.write_register(CONTROL, CONTROL_SWEEP)
+    assert sweep_empty(unit)
+
+
+def test_sweep_empty_and_bus_reset():
+    unit = swept_unit([])
+    unit.bus_reset()
+    assert sweep_empty(unit)
+
+    # The core runs on through a bus reset, so a sweep under it reports as usual.
+    unit.push_segment(encode_list(0x1, [3]))
+    unit.bus_reset()
+    unit.write_register(CONTROL, CONTROL_SWEEP)
+    unit.bus_reset()
+    assert not sweep_empty(unit)
+    assert unit.read_register(FRONTIER_COUNT) == (1, OKAY)
+
+
+@pytest.mark.parametrize("ids", [[], [3]])
+def test_release_1_0_reads_bit_5_as_zero(ids):
+    old = swept_unit(ids, release="1.0")
+    new = swept_unit(ids)
+    assert old.read_register(STATUS) == (STATUS_IDLE, OKAY)
+    assert new.read_register(STATUS)[0] & ~STATUS_SWEEP_EMPTY == STATUS_IDLE
+    assert sweep_empty(new) == (not ids)
+    assert old.read_register(FRONTIER_COUNT) == new.read_register(FRONTIER_COUNT)
+
+
+def test_unknown_release_is_refused():
+    with pytest.raises(ValueError):
+        Feu(release="1.2")
+
+
+# -----------------------------------------------------------------------------
 # Multi-unit BFS
 # -----------------------------------------------------------------------------
 
@@ -438,6 +568,21 @@
     assert reached[(0, source)] == [0, 2]
 
 
+def test_search_ends_when_every_unit_sweeps_empty():
+    vertices, adjacency = random_graph(13)
+    tile = Tile(BASES)
+    sources = vertices[:4]
+    tile.run_batch(adjacency, sources)
+    assert tile.search_done()
+
+    tile.run_batch(adjacency, sources, max_levels=1)
+    assert not tile.search_done()
+
+    old_tile = Tile(BASES, release="1.0")
+    assert old_tile.run_batch(adjacency, sources) == expected_levels(adjacency, sources)
+    assert not old_tile.search_done()
+
+
 def test_sweep_with_remote_in_flight_is_refused():
     tile = Tile(BASES[:2])
     for unit in tile.units:
