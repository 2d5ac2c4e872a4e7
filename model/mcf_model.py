#!/usr/bin/env python3
"""Reference model of the fetcher's predictions, and a cycle model of the workload."""

import argparse
import random
import sys
from collections import deque

# Sizes
FILTER_COLUMNS = 4
TILE_WIDTH = 12
TILE_HEIGHT = 4
STREAMS = 16
PICTURES = 16
BASE_MASK = (1 << 15) - 1
SIZE_FIRST = 0x100

# Interpolation filters of H.265, subclause 8.5.3.3.3
LUMA_FILTER = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (-1, 4, -10, 58, 17, -5, 1, 0),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (0, 1, -5, 17, 58, -10, 4, -1),
)
CHROMA_FILTER = (
    (0, 64, 0, 0),
    (-2, 58, 10, -2),
    (-4, 54, 16, -2),
    (-6, 46, 28, -4),
    (-4, 36, 36, -4),
    (-4, 28, 46, -6),
    (-2, 16, 54, -4),
    (-2, 10, 58, -2),
)
SHIFT1 = 2
SHIFT2 = 6
SHIFT3 = 4


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def decode_command(word):
    return {
        "stream": field(word, 0, 4),
        "picture": field(word, 4, 4),
        "comp": field(word, 8, 2),
        "width8": field(word, 10, 1),
        "height8": field(word, 11, 1),
        "x": field(word, 12, 11),
        "y": field(word, 23, 11),
        "mv_x": signed(field(word, 34, 14), 14),
        "mv_y": signed(field(word, 48, 14), 14),
        "tag": field(word, 62, 2),
    }


def encode_command(stream, picture, comp, width8, height8, x, y, mv_x, mv_y, tag):
    return (stream | picture << 4 | comp << 8 | width8 << 10 | height8 << 11 | x << 12 | y << 23
            | (mv_x & 0x3FFF) << 34 | (mv_y & 0x3FFF) << 48 | tag << 62)


def block_size(command):
    if command["comp"] != 0:
        return 4, 4
    return 4 + 4 * command["width8"], 4 + 4 * command["height8"]


def line_address(base, comp, x, y):
    return (base & BASE_MASK) << 19 | comp << 17 | (y // TILE_HEIGHT) << 8 | x // TILE_WIDTH


class Memory:
    """Lines as pairs of 256-bit beats; a line never written reads as zero."""

    def __init__(self):
        self.lines = {}

    def sample(self, base, comp, x, y):
        beats = self.lines.get(line_address(base, comp, x, y), (0, 0))
        row = y % TILE_HEIGHT
        low = 120 * (row % 2) + 10 * (x % TILE_WIDTH)
        return (beats[row // 2] >> low) & 0x3FF

    def set_sample(self, base, comp, x, y, value):
        address = line_address(base, comp, x, y)
        beats = list(self.lines.get(address, (0, 0)))
        row = y % TILE_HEIGHT
        low = 120 * (row % 2) + 10 * (x % TILE_WIDTH)
        beats[row // 2] = beats[row // 2] & ~(0x3FF << low) | (value & 0x3FF) << low
        self.lines[address] = tuple(beats)


class Fetcher:
    def __init__(self, memory):
        self.memory = memory
        self.base = [0] * (STREAMS * PICTURES)
        self.size = [0] * STREAMS

    def write_register(self, address, data):
        if address < SIZE_FIRST:
            self.base[address] = data
        elif address < SIZE_FIRST + STREAMS:
            self.size[address - SIZE_FIRST] = data

    def plane_size(self, stream, comp):
        width = self.size[stream] & 0x7FF
        height = (self.size[stream] >> 16) & 0x7FF
        if comp != 0:
            return width // 2, height // 2
        return width, height

    def predict(self, command):
        """Prediction samples of one block, as rows of columns."""
        stream, comp = command["stream"], command["comp"]
        base = self.base[stream * PICTURES + command["picture"]]
        width, height = self.plane_size(stream, comp)
        w, h = block_size(command)
        if comp == 0:
            taps, vector_shift, frac_mask = LUMA_FILTER, 2, 3
        else:
            taps, vector_shift, frac_mask = CHROMA_FILTER, 3, 7
        x_int = command["x"] + (command["mv_x"] >> vector_shift)
        y_int = command["y"] + (command["mv_y"] >> vector_shift)
        x_frac = command["mv_x"] & frac_mask
        y_frac = command["mv_y"] & frac_mask
        reach = len(taps[0]) // 2 - 1

        def reference(x, y):
            x = min(max(x, 0), width - 1)
            y = min(max(y, 0), height - 1)
            return self.memory.sample(base, comp, x, y)

        def horizontal(x, y):
            return sum(c * reference(x + i - reach, y) for i, c in enumerate(taps[x_frac])) >> SHIFT1

        prediction = []
        for row in range(h):
            samples = []
            for column in range(w):
                x, y = x_int + column, y_int + row
                if x_frac == 0 and y_frac == 0:
                    value = reference(x, y) << SHIFT3
                elif y_frac == 0:
                    value = horizontal(x, y)
                elif x_frac == 0:
                    value = sum(c * reference(x, y + i - reach) for i, c in enumerate(taps[y_frac])) >> SHIFT1
                else:
                    value = sum(c * horizontal(x, y + i - reach) for i, c in enumerate(taps[y_frac])) >> SHIFT2
                samples.append(value)
            prediction.append(samples)
        return prediction

    def words(self, command):
        """Prediction words (data, tag, last) in strips of FILTER_COLUMNS columns."""
        prediction = self.predict(command)
        w, h = block_size(command)
        words = []
        for strip in range(w // FILTER_COLUMNS):
            for row in range(h):
                data = 0
                for k in range(FILTER_COLUMNS):
                    data |= (prediction[row][FILTER_COLUMNS * strip + k] & 0xFFFF) << 16 * k
                words.append([data, command["tag"], 0])
        words[-1][2] = 1
        return [tuple(word) for word in words]


# Files

def read_commands(path):
    """Register writes ("w ADDRESS DATA") and 64-bit commands, in hex, in order."""
    items = []
    with open(path) as source:
        for line in source:
            text = line.split("#")[0].split()
            if not text:
                continue
            if text[0] == "w":
                items.append(("write", int(text[1], 16), int(text[2], 16)))
            else:
                items.append(("command", int(text[0], 16)))
    return items


def read_memory(path, memory):
    """One line a text line: line address, beat 0 and beat 1, in hex."""
    with open(path) as source:
        for line in source:
            text = line.split("#")[0].split()
            if text:
                memory.lines[int(text[0], 16)] = (int(text[1], 16), int(text[2], 16))


def run_files(command_path, memory_path, output):
    memory = Memory()
    read_memory(memory_path, memory)
    fetcher = Fetcher(memory)
    for item in read_commands(command_path):
        if item[0] == "write":
            fetcher.write_register(item[1], item[2])
        else:
            for data, tag, last in fetcher.words(decode_command(item[1])):
                output.write(f"{data:016x} {tag} {last}\n")


# Self-test

def self_test():
    memory = Memory()
    fetcher = Fetcher(memory)
    base = 0x123
    fetcher.write_register(0x005 * PICTURES + 2, base)
    fetcher.write_register(SIZE_FIRST + 5, 64 << 16 | 96)

    def luma(x, y, mv_x, mv_y, width8=1, height8=1):
        return decode_command(encode_command(5, 2, 0, width8, height8, x, y, mv_x, mv_y, 1))

    def chroma(x, y, mv_x, mv_y):
        return decode_command(encode_command(5, 2, 1, 0, 0, x, y, mv_x, mv_y, 1))

    checks = []

    # Layout: sample (25, 6) of Cb is row 2 of tile (2, 1), in beat 1 at bit 10
    checks.append(("line address", line_address(base, 1, 25, 6), 0x123 << 19 | 1 << 17 | 1 << 8 | 2))
    memory.lines[line_address(base, 1, 25, 6)] = (0, 0x2A5 << 10)
    checks.append(("sample position", memory.sample(base, 1, 25, 6), 0x2A5))

    # Integer vector: the sample << 4
    memory.set_sample(base, 0, 17, 9, 0x2A5)
    checks.append(("integer vector", fetcher.predict(luma(16, 8, 4, 4))[0][0], 0x2A50))

    # Ramp of luma columns, sample = x + 100: the half-sample value is 16 (x + 100) + 8
    for y in range(64):
        for x in range(96):
            memory.set_sample(base, 0, x, y, x + 100)
    checks.append(("half sample on a ramp", fetcher.predict(luma(20, 20, 2, 0))[0][0], 16 * 120 + 8))
    checks.append(("quarter sample on a ramp", fetcher.predict(luma(20, 20, 1, 0))[0][0],
                   (64 * 120 + (3 - 8 + 10 + 0 + 17 - 10 + 3)) >> 2))
    checks.append(("vertical on a ramp", fetcher.predict(luma(20, 20, 0, 3))[0][0], 16 * 120))
    checks.append(("both fractions on a ramp", fetcher.predict(luma(20, 20, 2, 2))[0][0], 16 * 120 + 8))

    # Left edge: xInt = -2, so column 0 is repeated
    checks.append(("left edge", fetcher.predict(luma(0, 0, -8, 0))[0][1], 100 << 4))
    # Right edge: xInt = 98 for column 0 of a picture 96 wide
    checks.append(("right edge", fetcher.predict(luma(88, 0, 40, 0))[0][7], 195 << 4))
    # Top edge on a vertical half sample: the rows above 0 repeat row 0
    checks.append(("top edge", fetcher.predict(luma(20, 0, 0, -6))[0][0], 16 * 120))

    # One bright sample: a negative value, with the shift rounding down
    for y in range(64):
        for x in range(96):
            memory.set_sample(base, 0, x, y, 0)
    memory.set_sample(base, 0, 40, 30, 1023)
    checks.append(("negative lobe", fetcher.predict(luma(38, 30, 2, 0))[0][0], (-11 * 1023) >> 2))
    checks.append(("negative in both passes", fetcher.predict(luma(38, 30, 2, 2))[0][0],
                   (40 * ((-11 * 1023) >> 2)) >> 6))

    # Chroma: eighth samples, 4-tap filter, half the luma size
    for y in range(32):
        for x in range(48):
            memory.set_sample(base, 1, x, y, 3 * x)
    checks.append(("chroma half sample", fetcher.predict(chroma(10, 10, 4, 0))[0][0], 16 * 30 + 24))
    checks.append(("chroma right edge", fetcher.predict(chroma(46, 10, 0, 0))[0][3], (3 * 47) << 4))

    # Word order: strips of four columns, rows top to bottom
    words = fetcher.words(luma(0, 0, 0, 0, 1, 1))
    checks.append(("words of an 8x8 block", len(words), 16))
    checks.append(("last flag", [w[2] for w in words].count(1), 1))
    words = fetcher.words(chroma(8, 4, 0, 0))
    checks.append(("chroma word", words[0][0], (3 * 8 << 4) | (3 * 9 << 4) << 16 | (3 * 10 << 4) << 32
                   | (3 * 11 << 4) << 48))

    failed = 0
    for name, value, expected in checks:
        if value != expected:
            failed += 1
            print(f"FAIL {name}: {value} against {expected}")
    print(f"{len(checks) - failed} passed, {failed} failed")
    return failed == 0


# Workload of the throughput figure

WORKLOAD_WIDTH = 1920
WORKLOAD_HEIGHT = 1088


def workload(seed, macroblocks):
    """Register writes and commands: one macroblock of each stream in turn."""
    rng = random.Random(seed)
    items = []
    for stream in range(STREAMS):
        items.append(("write", SIZE_FIRST + stream, WORKLOAD_HEIGHT << 16 | WORKLOAD_WIDTH))
        for picture in range(2):
            items.append(("write", stream * PICTURES + picture, 2 * stream + picture + 1))
    position = [[rng.randint(0, 119), rng.randint(0, 67)] for _ in range(STREAMS)]
    vector = [[[rng.randint(-64, 64) for _ in range(2)] for _ in range(2)] for _ in range(STREAMS)]
    tag = 0
    for _ in range(macroblocks):
        for stream in range(STREAMS):
            mb_x, mb_y = position[stream]
            for picture in range(2):
                for axis in range(2):
                    vector[stream][picture][axis] = min(max(vector[stream][picture][axis] + rng.randint(-6, 6),
                                                            -256), 256)
                mv_x, mv_y = vector[stream][picture]
                for part in range(4):
                    items.append(("command", encode_command(stream, picture, 0, 1, 1, 16 * mb_x + 8 * (part % 2),
                                                            16 * mb_y + 8 * (part // 2), mv_x, mv_y, tag)))
                    tag = (tag + 1) % 4
                for comp in (1, 2):
                    for part in range(4):
                        items.append(("command", encode_command(stream, picture, comp, 0, 0, 8 * mb_x + 4 * (part % 2),
                                                                8 * mb_y + 4 * (part // 2), mv_x, mv_y, tag)))
                        tag = (tag + 1) % 4
            position[stream][0] += 1
            if position[stream][0] == 120:
                position[stream] = [0, (mb_y + 1) % 68]
    return items


# Cycle model of the cache path

QUEUE_DEPTH = 32
ORDER_FIFO_DEPTH = 64
DISPATCH_DEPTH = 4
SCHEDULER_DELAY = 4
QUEUE_TO_LOOKUP = 2
WAYS = 4
MISS_ENTRIES = 16
AXI_LATENCY = 128
FILL_DELAY = 2
FILL_SLOTS = 8
FILL_SKID = 4
GRANT_TO_READ = 3
READ_TO_WORD = 12
EGRESS_ROOM = 33
LOCK_MAX = 15
HIT_STALL_USERS = 13


class Block:
    def __init__(self, index, command, width, height):
        self.index = index
        self.stream = command["stream"]
        self.picture = command["picture"]
        self.comp = command["comp"]
        self.cache = self.stream % 4
        w, h = block_size(command)
        taps = 8 if self.comp == 0 else 4
        vector_shift = 2 if self.comp == 0 else 3
        x0 = command["x"] + (command["mv_x"] >> vector_shift) - taps // 2 + 1
        y0 = command["y"] + (command["mv_y"] >> vector_shift) - taps // 2 + 1
        if self.comp != 0:
            width, height = width // 2, height // 2
        columns = [min(max(x0 + j, 0), width - 1) for j in range(w + taps - 1)]
        rows = [min(max(y0 + i, 0), height - 1) for i in range(h + taps - 1)]
        tile_columns = sorted({c // TILE_WIDTH for c in columns})
        tile_rows = sorted({r // TILE_HEIGHT for r in rows})
        self.tiles = [(tx, ty) for ty in tile_rows for tx in tile_columns]
        self.strip_slices = (h + taps) // 2
        self.strips = w // FILTER_COLUMNS
        self.slices = self.strips * self.strip_slices
        self.words = w * h // FILTER_COLUMNS
        # Column parities that each slice reads, for the fill writes it blocks
        self.slice_parities = []
        for strip in range(self.strips):
            strip_columns = columns[FILTER_COLUMNS * strip:FILTER_COLUMNS * strip + FILTER_COLUMNS + taps - 1]
            parities = {(c // TILE_WIDTH) & 1 for c in strip_columns}
            self.slice_parities += [parities] * self.strip_slices
        self.word_offsets = [READ_TO_WORD + GRANT_TO_READ + self.strip_slices * strip + row
                             for strip in range(self.strips) for row in range(h)]
        self.looked = 0
        self.open = 0
        self.stalled = None
        self.stall_reason = None
        self.ways = []
        self.issued = None
        self.dispatched = None
        self.looked_up = None
        self.granted = None

    def key(self, tile):
        return (self.stream, self.picture, self.comp) + tile

    def set_index(self, tile):
        tx, ty = tile
        fold = ((tx >> 1) ^ (ty >> 2) ^ self.picture ^ (self.comp >> 1)) & 1
        return (self.stream >> 2) << 4 | (ty & 3) << 2 | fold << 1 | (tx & 1)


class Entry:
    def __init__(self, hold):
        self.way = None
        self.hold = hold
        self.written = 0


class Way:
    def __init__(self):
        self.key = None
        self.present = False
        self.filled = None
        self.users = 0
        self.late = None


class Cache:
    def __init__(self):
        self.ways = [[Way() for _ in range(WAYS)] for _ in range(64)]
        self.pointer = [0] * 64
        self.queue = deque()
        self.pending = {stream: deque() for stream in range(4)}
        self.turn = 0
        self.write_back = None
        self.free_entries = MISS_ENTRIES
        self.requests = deque()
        self.fill_buffer = []
        self.arriving = 0
        self.reads = {}
        self.releases = {}
        self.last_read = -1
        self.last_release = -1
        self.deferred = None
        self.deferred_tried = 0


class CycleModel:
    """The cache path as the specification describes it, one cycle a step."""

    def __init__(self, items):
        self.size = [0] * STREAMS
        self.blocks = []
        for item in items:
            if item[0] == "write":
                if SIZE_FIRST <= item[1] < SIZE_FIRST + STREAMS:
                    self.size[item[1] - SIZE_FIRST] = item[2]
                continue
            command = decode_command(item[1])
            stream = command["stream"]
            self.blocks.append(Block(len(self.blocks), command, self.size[stream] & 0x7FF,
                                     (self.size[stream] >> 16) & 0x7FF))
        self.caches = [Cache() for _ in range(4)]
        self.stats = {"lookups": 0, "hits": 0, "merges": 0, "misses": 0, "set_full_cycles": 0,
                      "entry_cycles": 0, "set_full_tiles": 0, "entry_tiles": 0, "beats": 0,
                      "fill_waits": 0, "hold_waits": 0, "users_cycles": 0, "deferred": 0, "deferred_cycles": 0, "rready_low": 0, "lost": {}}

    def run(self):
        caches = self.caches
        blocks = self.blocks
        next_issue = 0
        dispatch = deque()
        order = deque()
        axi = []
        r_queue = []
        egress = {}
        reserved = 0
        last_grant = None
        last_slices = 0
        done_words = 0
        total_words = sum(block.words for block in blocks)
        serial = 0
        cycle = 0
        last_word = 0
        while done_words < total_words:
            # Commands enter the scheduler, one a cycle
            if next_issue < len(blocks) and len(dispatch) < DISPATCH_DEPTH and len(order) < ORDER_FIFO_DEPTH:
                block = blocks[next_issue]
                block.issued = cycle
                dispatch.append(block)
                order.append(block)
                next_issue += 1

            # One descriptor a cycle to its cache
            if dispatch and dispatch[0].issued + SCHEDULER_DELAY <= cycle:
                cache = caches[dispatch[0].cache]
                if len(cache.queue) < QUEUE_DEPTH:
                    block = dispatch.popleft()
                    block.dispatched = cycle
                    cache.queue.append(block)
                    cache.pending[block.stream >> 2].append(block)

            for cache in caches:
                self.lookup(cache, cycle)

            # Line requests, one AR a cycle over the caches
            for step in range(4):
                cache = caches[(cycle + step) % 4]
                if cache.requests and cache.requests[0][1] < cycle:
                    entry, _ = cache.requests.popleft()
                    for beat in range(2):
                        r_queue.append((cycle + AXI_LATENCY + beat, serial, (cycle + step) % 4, entry, beat))
                        serial += 1
                    break

            # R channel: one beat a cycle, held while any fill buffer is short of room
            if all(FILL_SLOTS - len(c.fill_buffer) - c.arriving >= FILL_SKID for c in caches):
                due = [beat for beat in r_queue if beat[0] <= cycle]
                if due:
                    beat = min(due)
                    r_queue.remove(beat)
                    axi.append((cycle + FILL_DELAY, beat))
                    caches[beat[2]].arriving += 1
                    self.stats["beats"] += 1
            elif any(beat[0] <= cycle for beat in r_queue):
                self.stats["rready_low"] += 1
            while axi and axi[0][0] <= cycle:
                _, beat = axi.pop(0)
                caches[beat[2]].arriving -= 1
                caches[beat[2]].fill_buffer.append(beat)

            for cache in caches:
                self.fill(cache, cycle)

            # Grant of the oldest block in command order
            if order:
                block = order[0]
                cache = caches[block.cache]
                spaced = last_grant is None or cycle >= last_grant + last_slices
                if spaced:
                    reason = self.waiting(block, cache, cycle)
                    if reason is None and reserved + block.words > EGRESS_ROOM:
                        reason = "egress room"
                    if reason is None:
                        order.popleft()
                        block.granted = cycle
                        cache.queue.remove(block)
                        for k, parities in enumerate(block.slice_parities):
                            cache.reads.setdefault(cycle + GRANT_TO_READ + k, set()).update(parities)
                        for number, way in enumerate(block.ways):
                            cache.releases.setdefault(cycle + number // 2, []).append(way)
                        cache.last_read = max(cache.last_read, cycle + GRANT_TO_READ + block.slices - 1)
                        for offset in block.word_offsets:
                            egress[cycle + offset] = egress.get(cycle + offset, 0) + 1
                        reserved += block.words
                        last_grant, last_slices = cycle, block.slices
                    else:
                        if block.index == 0:
                            reason = "first block"
                        lost = self.stats["lost"]
                        lost[reason] = lost.get(reason, 0) + 1

            # Locks taken off from the grant on, words leaving at the port
            for cache in caches:
                for way in cache.releases.pop(cycle, []):
                    way.users -= 1
                    cache.last_release = cycle
                cache.reads.pop(cycle, None)
            if cycle in egress:
                count = egress.pop(cycle)
                reserved -= count
                done_words += count
                last_word = cycle
            cycle += 1
        self.cycles = last_word - blocks[0].issued + 1
        self.samples = total_words * FILTER_COLUMNS

    def lookup(self, cache, cycle):
        """One tile a cycle; a tile that cannot go on waits, or is deferred once a cache."""
        if cache.write_back == cycle:
            return
        if cache.deferred and cache.last_release >= cache.deferred_tried:
            cache.deferred_tried = cycle
            self.place(cache, cycle)
            return
        for step in range(4):
            stream = (cache.turn + step) % 4
            queue = cache.pending[stream]
            if not queue or queue[0].dispatched + QUEUE_TO_LOOKUP > cycle:
                continue
            block = queue[0]
            tile = block.tiles[block.looked]
            key = block.key(tile)
            index = block.set_index(tile)
            if cache.deferred and cache.deferred[0].stream == block.stream and cache.deferred[3] == index:
                self.stats["deferred_cycles"] += 1
                continue
            ways = cache.ways[index]
            way = next((w for w in ways if w.key == key), None)
            if way is not None and way.users >= HIT_STALL_USERS:
                self.stats["users_cycles"] += 1
                continue
            if way is None:
                victim = self.victim(cache, index)
                if victim is None and cache.deferred is None and cache.free_entries > 0:
                    entry = Entry(cache.last_read if cache.last_read >= cycle else None)
                    cache.free_entries -= 1
                    cache.requests.append((entry, cycle))
                    cache.deferred = (block, tile, key, index, entry)
                    cache.deferred_tried = cycle + 1
                    block.open += 1
                    self.stats["deferred"] += 1
                    self.stats["misses"] += 1
                    self.advance(block, queue, cycle)
                    cache.turn = (stream + 1) % 4
                    return
                reason = None
                if victim is None:
                    reason = "set_full"
                elif cache.free_entries == 0:
                    reason = "entry"
                if reason:
                    self.stats[reason + "_cycles"] += 1
                    if block.stalled != block.looked:
                        block.stalled = block.looked
                        self.stats[reason + "_tiles"] += 1
                    block.stall_reason = reason
                    continue
                way = ways[victim]
                cache.pointer[index] = (victim + 1) % WAYS
                way.key, way.present = key, False
                way.late = block.stall_reason
                cache.free_entries -= 1
                entry = Entry(cache.last_read if cache.last_read >= cycle else None)
                entry.way = way
                cache.requests.append((entry, cycle))
                cache.write_back = cycle + 1
                self.stats["misses"] += 1
            elif not way.present:
                self.stats["merges"] += 1
            else:
                self.stats["hits"] += 1
            assert way.users < LOCK_MAX, "lock count overflow"
            way.users += 1
            block.ways.append(way)
            block.stall_reason = None
            self.advance(block, queue, cycle)
            cache.turn = (stream + 1) % 4
            return

    def victim(self, cache, index):
        ways = cache.ways[index]
        for offset in range(WAYS):
            if ways[(cache.pointer[index] + offset) % WAYS].users == 0:
                return (cache.pointer[index] + offset) % WAYS
        return None

    def advance(self, block, queue, cycle):
        block.looked += 1
        self.stats["lookups"] += 1
        if block.looked == len(block.tiles):
            queue.popleft()
            if block.open == 0:
                block.looked_up = cycle

    def place(self, cache, cycle):
        """The deferred tile takes a way once one is unlocked, and its early entry with it."""
        block, tile, key, index, entry = cache.deferred
        victim = self.victim(cache, index)
        if victim is None:
            return False
        way = cache.ways[index][victim]
        cache.pointer[index] = (victim + 1) % WAYS
        way.key, way.present, way.late = key, False, "set_full"
        way.users += 1
        entry.way = way
        block.ways.append(way)
        block.open -= 1
        if block.open == 0 and block.looked == len(block.tiles):
            block.looked_up = cycle
        cache.deferred = None
        cache.write_back = cycle + 1
        return True

    def fill(self, cache, cycle):
        """One beat a cycle into the line memory, into bank groups that no read uses."""
        busy = cache.reads.get(cycle, set())
        for beat in cache.fill_buffer:
            entry = beat[3]
            way = entry.way
            if way is None:
                continue
            if (way.key[3] & 1) in busy:
                self.stats["fill_waits"] += 1
                continue
            if entry.hold is not None and entry.hold >= cycle:
                self.stats["hold_waits"] += 1
                continue
            cache.fill_buffer.remove(beat)
            entry.written += 1
            if entry.written == 2:
                way.present = True
                way.filled = cycle
                cache.free_entries += 1
            return

    def waiting(self, block, cache, cycle):
        """What keeps a block from its grant in this cycle, or None."""
        if block.dispatched is None:
            return "not yet at its cache"
        if block.looked_up is None or block.looked_up >= cycle:
            reason = "set_full" if block.open else block.stall_reason
            if reason == "set_full":
                return "lookup waits for an unlocked way"
            if reason == "entry":
                return "lookup waits for a miss entry"
            return "lookup in progress"
        for way in block.ways:
            if not way.present or way.filled >= cycle:
                if way.late == "set_full":
                    return "fill, lookup waited for a way"
                if way.late == "entry":
                    return "fill, lookup waited for a miss entry"
                return "fill latency"
        return None

    def report(self, seed, macroblocks):
        s = self.stats
        count = len(self.blocks) // 24
        busy = sum(block.slices for block in self.blocks)
        lines = 0
        crowded = 0
        for first in range(0, len(self.blocks), 24):
            group = {(b.set_index(t), b.key(t)) for b in self.blocks[first:first + 24] for t in b.tiles}
            lines += len(group)
            per_set = [index for index, _ in group]
            if max(per_set.count(index) for index in per_set) > WAYS:
                crowded += 1
        print(f"workload: seed {seed}, {macroblocks} macroblocks a stream, {len(self.blocks)} blocks, "
              f"{self.samples} samples in {self.cycles} cycles")
        print(f"FIGURE samples_per_kcycle {self.samples * 1000 // self.cycles}")
        print(f"cycles a macroblock {self.cycles / count:.1f}, filter busy {busy / count:.1f}")
        print(f"lines a macroblock {lines / count:.1f}, tile lookups a macroblock {s['lookups'] / count:.1f}")
        print(f"misses a macroblock {s['misses'] / count:.1f} (merges {s['merges'] / count:.1f}, "
              f"hits {s['hits'] / count:.1f}), R beats {s['beats']}")
        print(f"macroblocks with more than {WAYS} lines in one set: {crowded} of {count}")
        print(f"misses deferred in a locked set: {s['deferred']}, tiles held behind them: "
              f"{s['deferred_cycles']} stream-cycles")
        print(f"lookups stalled on a locked set: {s['set_full_tiles']} tiles, {s['set_full_cycles']} stream-cycles")
        print(f"lookups stalled on the miss table: {s['entry_tiles']} tiles, {s['entry_cycles']} stream-cycles")
        print(f"fill beats held by reads: {s['fill_waits']} beat-cycles, by reads of released lines: "
              f"{s['hold_waits']}, R channel held by fill room: {s['rready_low']} cycles")
        print(f"hits held by a full lock count: {s['users_cycles']} stream-cycles")
        print("filter cycles lost before a grant:")
        for reason, value in sorted(s["lost"].items(), key=lambda item: -item[1]):
            print(f"  {reason:36} {value:7} ({value / count:.1f} a macroblock)")
        print(f"  {'total':36} {sum(s['lost'].values()):7}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("commands", nargs="?", help="command file")
    parser.add_argument("memory", nargs="?", help="memory file")
    parser.add_argument("-o", "--output", help="prediction words, one a line (default: standard output)")
    parser.add_argument("--self-test", action="store_true", help="hand-checked values")
    parser.add_argument("--workload", action="store_true", help="cycle model of the throughput workload")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--macroblocks", type=int, default=5, help="macroblocks of each stream")
    parser.add_argument("--write-workload", metavar="FILE", help="write the workload as a command file")
    arguments = parser.parse_args()

    if arguments.self_test:
        return 0 if self_test() else 1
    if arguments.workload or arguments.write_workload:
        items = workload(arguments.seed, arguments.macroblocks)
        if arguments.write_workload:
            with open(arguments.write_workload, "w") as target:
                for item in items:
                    target.write(f"w {item[1]:03x} {item[2]:08x}\n" if item[0] == "write" else f"{item[1]:016x}\n")
        if arguments.workload:
            model = CycleModel(items)
            model.run()
            model.report(arguments.seed, arguments.macroblocks)
        return 0
    if not arguments.commands or not arguments.memory:
        parser.error("a command file and a memory file are needed")
    if arguments.output:
        with open(arguments.output, "w") as output:
            run_files(arguments.commands, arguments.memory, output)
    else:
        run_files(arguments.commands, arguments.memory, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
