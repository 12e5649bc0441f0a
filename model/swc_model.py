#!/usr/bin/env python3
# ============================================================================
# swc_model.py
# Transaction-level reference model of the cache
# ============================================================================

import argparse
import sys
from collections import deque

from model.swc_mapping import bank_of, addr_of

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------
NUM_PORTS     = 8
AREA_COLUMNS  = 6
COLUMN_ROWS   = 80
AREA_WIDTH    = 96
PAD_X         = 16
PAD_Y         = 8
ID_VALUE      = 0x53574302

EMPTY, QUEUED, FILLING, VALID, FAILED = "EMPTY", "QUEUED", "FILLING", "VALID", "FAILED"

KIND_BLOCK    = 0
KIND_POSITION = 1

OKAY, ERROR = "OKAY", "ERROR"


# ----------------------------------------------------------------------------
# Descriptors
# ----------------------------------------------------------------------------
def block_descriptor(ax, ay, width, height, kind=KIND_BLOCK):
    code = {8: 0, 16: 1, 32: 2, 64: 3}[width]
    return (kind << 46) | ((height - 1) << 16) | (code << 14) | (ay << 7) | ax


def position_descriptor(pic, tx, ty):
    return (KIND_POSITION << 46) | (pic << 14) | (ty << 7) | tx


def decode(desc):
    kind = (desc >> 46) & 3
    low = desc & 0x7F
    mid = (desc >> 7) & 0x7F
    code = (desc >> 14) & 3
    if kind == KIND_POSITION:
        return {"kind": kind, "tx": low, "ty": mid, "pic": code}
    return {"kind": kind, "ax": low, "ay": mid, "width": 8 << code,
            "height": ((desc >> 16) & 0x3F) + 1}


# ----------------------------------------------------------------------------
# Reference pictures in memory
# ----------------------------------------------------------------------------
def picture_sample(pic, x, y):
    return (x * 7 + y * 13 + pic * 29 + ((x * y) >> 3)) & 0xFF


class Memory:
    """Byte memory of the AXI slave with per-address read errors."""

    def __init__(self):
        self.regions = []
        self.error_beats = set()

    def add_picture(self, pic, base, width, height, pitch):
        padded_width = width + 2 * PAD_X
        padded_height = height + 2 * PAD_Y
        strips = padded_width // 16
        image = bytearray(strips * pitch)
        for s in range(strips):
            for r in range(padded_height):
                y = min(max(r - PAD_Y, 0), height - 1)
                for i in range(16):
                    x = min(max(16 * s + i - PAD_X, 0), width - 1)
                    image[s * pitch + r * 16 + i] = picture_sample(pic, x, y)
        self.regions.append((base, image))

    def read_beat(self, address):
        data = bytes(16)
        for base, image in self.regions:
            if base <= address < base + len(image):
                offset = address - base
                data = bytes(image[offset:offset + 16])
        resp = ERROR if address in self.error_beats else OKAY
        return data, resp


def expected_sample(pic, tx, ty, ax, ay, width, height):
    """Sample that the producer stored at area coordinates (ax, ay)."""
    x = 64 * tx - PAD_X + ax
    y = 64 * ty - PAD_Y + ay
    return picture_sample(pic, min(max(x, 0), width - 1), min(max(y, 0), height - 1))


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.refill_enable = 0
        self.axi_error = 0
        self.err_column = 0
        self.strip_pitch = 0
        self.pic_base = [0] * 4
        self.refill_count = 0
        self.read_count = 0


# ----------------------------------------------------------------------------
# Cache
# ----------------------------------------------------------------------------
class Cache:
    def __init__(self, memory, keep_on_reset=False):
        self.memory = memory
        self.keep_on_reset = keep_on_reset
        self.registers = Registers()
        self.swc_in_reset = False
        self.storage = [dict() for _ in range(NUM_PORTS)]
        self.slots = [[[None, EMPTY] for _ in range(AREA_COLUMNS)] for _ in range(NUM_PORTS)]
        self.position = [None] * NUM_PORTS
        self.last_given = [None] * NUM_PORTS
        self.accepted = [deque() for _ in range(NUM_PORTS)]
        self.refill_queue = [deque() for _ in range(NUM_PORTS)]
        self.next_port = 0
        self.fetch = None

    # ------------------------------------------------------------------------
    # AHB registers
    # ------------------------------------------------------------------------
    def ahb_read(self, address, size=2):
        if self.swc_in_reset or size != 2 or address & 3:
            return ERROR, 0
        regs = self.registers
        if address == 0x000:
            return OKAY, ID_VALUE
        if address == 0x004:
            return OKAY, regs.refill_enable
        if address == 0x008:
            return OKAY, regs.axi_error | (int(self.fetch is not None) << 1)
        if address == 0x00C:
            return OKAY, regs.err_column
        if address == 0x010:
            return OKAY, regs.strip_pitch << 8
        if address == 0x014:
            return OKAY, regs.refill_count & 0xFFFFFFFF
        if address == 0x018:
            return OKAY, regs.read_count & 0xFFFFFFFF
        # READ_PEAK depends on the cycle of every grant, which this model does
        # not have, so it reads None; the rate model gives the figure.
        if address == 0x01C:
            return OKAY, None
        if 0x020 <= address < 0x040:
            pic, high = (address - 0x020) // 8, (address >> 2) & 1
            base = regs.pic_base[pic]
            return OKAY, (base >> 32) & 0xFF if high else base & 0xFFFFFF00
        if 0x080 <= address < 0x0A0:
            held = self.position[(address - 0x080) // 4]
            if held is None:
                return OKAY, 0
            pic, tx, ty = held
            return OKAY, (1 << 31) | (pic << 14) | (ty << 7) | tx
        return ERROR, 0

    def ahb_write(self, address, value, size=2):
        if self.swc_in_reset or size != 2 or address & 3:
            return ERROR
        regs = self.registers
        if address == 0x004:
            regs.refill_enable = value & 1
        elif address == 0x008:
            if value & 1:
                regs.axi_error = 0
                regs.err_column = 0
        elif address == 0x010:
            regs.strip_pitch = (value >> 8) & 0xFFFF
        elif 0x020 <= address < 0x040:
            pic, high = (address - 0x020) // 8, (address >> 2) & 1
            base = regs.pic_base[pic]
            if high:
                base = (base & 0xFFFFFFFF) | ((value & 0xFF) << 32)
            else:
                base = (base & ~0xFFFFFFFF) | (value & 0xFFFFFF00)
            regs.pic_base[pic] = base
        elif address in (0x000, 0x00C, 0x014, 0x018, 0x01C) or 0x080 <= address < 0x0A0:
            pass
        else:
            return ERROR
        return OKAY

    # ------------------------------------------------------------------------
    # Scoreboard
    # ------------------------------------------------------------------------
    def area_tags(self, port):
        pic, tx, ty = self.position[port]
        return [((4 * tx + k) % AREA_COLUMNS, (pic, 4 * tx + k, ty)) for k in range(AREA_COLUMNS)]

    # A FILLING slot named with another tag is queued at once, and its
    # running fetch no longer fills it
    def apply_position(self, port, held):
        self.position[port] = held
        self.refill_queue[port].clear()
        for slot, tag in self.area_tags(port):
            current, state = self.slots[port][slot]
            if current == tag and state in (VALID, FILLING):
                continue
            self.slots[port][slot] = [tag, QUEUED]
            self.refill_queue[port].append(slot)

    def area_ready(self, port):
        if self.position[port] is None:
            return 0
        mask = 0
        for k, (slot, tag) in enumerate(self.area_tags(port)):
            if self.slots[port][slot] == [tag, VALID]:
                mask |= 1 << k
        return mask

    # ------------------------------------------------------------------------
    # Refill, one column at a time in round-robin port order
    # ------------------------------------------------------------------------
    def start_fetch(self):
        if self.fetch is not None or self.swc_in_reset or not self.registers.refill_enable:
            return False
        for i in range(NUM_PORTS):
            port = (self.next_port + i) % NUM_PORTS
            if self.refill_queue[port]:
                slot = self.refill_queue[port].popleft()
                tag = self.slots[port][slot][0]
                pic, strip, ty = tag
                base = (self.registers.pic_base[pic] + strip * (self.registers.strip_pitch << 8)
                        + 64 * ty * 16)
                self.slots[port][slot][1] = FILLING
                self.fetch = {"port": port, "slot": slot, "tag": tag, "base": base, "beat": 0,
                              "failed": False}
                self.next_port = (port + 1) % NUM_PORTS
                return True
        return False

    def fetch_beats(self, count=COLUMN_ROWS):
        fetch = self.fetch
        while fetch is not None and count > 0 and fetch["beat"] < COLUMN_ROWS:
            row = fetch["beat"]
            data, resp = self.memory.read_beat(fetch["base"] + 16 * row)
            if resp != OKAY:
                fetch["failed"] = True
            port, slot, strip = fetch["port"], fetch["slot"], fetch["tag"][1]
            for half in range(2):
                word = data[8 * half:8 * half + 8]
                self.storage[port][(bank_of(strip & 7, row, half), addr_of(slot, row, half))] = word
            fetch["beat"] += 1
            count -= 1
        if fetch is not None and fetch["beat"] == COLUMN_ROWS:
            self.finish_fetch()

    def finish_fetch(self):
        fetch = self.fetch
        self.fetch = None
        port, slot, tag = fetch["port"], fetch["slot"], fetch["tag"]
        regs = self.registers
        regs.refill_count += 1
        if fetch["failed"]:
            if not regs.axi_error:
                pic, strip, ty = tag
                regs.err_column = (1 << 31) | (port << 18) | (pic << 16) | (ty << 9) | strip
            regs.axi_error = 1

        # The end of a fetch whose slot was emptied or retagged is ignored
        if self.slots[port][slot] == [tag, FILLING]:
            self.slots[port][slot] = [tag, FAILED if fetch["failed"] else VALID]

    def refill_all(self):
        while self.start_fetch() or self.fetch is not None:
            self.fetch_beats()

    # ------------------------------------------------------------------------
    # Core channel
    # ------------------------------------------------------------------------
    def send(self, port, desc):
        if self.swc_in_reset:
            return False
        fields = decode(desc)
        if fields["kind"] == KIND_POSITION:
            self.last_given[port] = (fields["pic"], fields["tx"], fields["ty"])
        self.accepted[port].append(fields)
        return True

    def serve(self, port):
        """Beats of the head descriptors that can complete now, in order."""
        beats = []
        queue = self.accepted[port]
        while queue:
            fields = queue[0]
            if fields["kind"] == KIND_POSITION:
                queue.popleft()
                self.apply_position(port, (fields["pic"], fields["tx"], fields["ty"]))
                continue
            if fields["kind"] != KIND_BLOCK:
                queue.popleft()
                beats.append(error_beat())
                continue
            result = self.block_beats(port, fields)
            if result is None:
                break
            queue.popleft()
            beats.extend(result)
        return beats

    def block_beats(self, port, fields):
        ax, ay, width, height = fields["ax"], fields["ay"], fields["width"], fields["height"]
        if self.position[port] is None or ax + width > AREA_WIDTH or ay + height > COLUMN_ROWS:
            return [error_beat()]
        pic, tx, ty = self.position[port]
        columns = range(ax // 16, (ax + width - 1) // 16 + 1)
        states = []
        for k in columns:
            slot, tag = self.area_tags(port)[k]
            current, state = self.slots[port][slot]
            states.append(state if current == tag else EMPTY)
        if any(state in (QUEUED, FILLING, EMPTY) for state in states):
            return None
        if FAILED in states:
            return [error_beat()]

        beats = []
        per_row = max(1, width // 16)
        for row in range(height):
            words = ((ax % 8) + width + 7) // 8
            self.registers.read_count += words
            samples = []
            for j in range(words):
                aw = ax // 8 + j
                k, half = aw // 2, aw & 1
                slot = (4 * tx + k) % AREA_COLUMNS
                strip = 4 * tx + k
                word = self.storage[port][(bank_of(strip & 7, ay + row, half),
                                           addr_of(slot, ay + row, half))]
                samples.extend(word)
            offset = ax % 8
            for j in range(per_row):
                chunk = samples[offset + 16 * j:offset + 16 * j + min(16, width)]
                data = bytes(chunk) + bytes(16 - len(chunk))
                beats.append((data, int(row == height - 1 and j == per_row - 1), 0))
        return beats

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------
    # Every column of the port is emptied, whatever its state, so that no tag
    # outlives the position. Release 1.2 emptied only the queued ones.
    def reset_core(self, port):
        self.accepted[port].clear()
        self.position[port] = None
        self.last_given[port] = None
        self.refill_queue[port].clear()
        for slot in range(AREA_COLUMNS):
            if not self.keep_on_reset or self.slots[port][slot][1] == QUEUED:
                self.slots[port][slot] = [None, EMPTY]

    def reset_swc(self):
        """Return the beats each port sends while it flushes."""
        flushed = []
        for port in range(NUM_PORTS):
            blocks = [f for f in self.accepted[port] if f["kind"] != KIND_POSITION]
            flushed.append([error_beat() for _ in blocks])
            self.accepted[port].clear()
            self.position[port] = None
            self.refill_queue[port].clear()
            self.slots[port] = [[None, EMPTY] for _ in range(AREA_COLUMNS)]
            self.storage[port].clear()
        self.fetch = None
        self.registers.refill_count = 0
        self.registers.read_count = 0
        return flushed

    def release_swc(self):
        for port in range(NUM_PORTS):
            if self.last_given[port] is not None:
                pic, tx, ty = self.last_given[port]
                self.accepted[port].append({"kind": KIND_POSITION, "pic": pic, "tx": tx, "ty": ty})

    def reset_noc(self):
        if self.fetch is not None:
            fetch = self.fetch
            self.fetch = None
            port, slot = fetch["port"], fetch["slot"]
            if self.slots[port][slot] != [fetch["tag"], FILLING]:
                return
            if self.position[port] is None:
                self.slots[port][slot] = [None, EMPTY]
            else:
                self.slots[port][slot][1] = QUEUED
                self.refill_queue[port].appendleft(slot)

    def reset_ahb(self):
        self.registers.reset()


def error_beat():
    return (bytes(16), 1, 1)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def build(width=256, height=192, pitch=None, keep_on_reset=False):
    pitch = pitch or ((height + 16) * 16 + 255) // 256 * 256
    memory = Memory()
    memory.add_picture(0, 0x10000000, width, height, pitch)
    memory.add_picture(1, 0x20000000, width, height, pitch)
    cache = Cache(memory, keep_on_reset)
    cache.ahb_write(0x010, pitch)
    cache.ahb_write(0x020, 0x10000000)
    cache.ahb_write(0x028, 0x20000000)
    cache.ahb_write(0x004, 1)
    return cache, memory, pitch


def check_block(cache, port, pic, tx, ty, ax, ay, width, height, picture=(256, 192)):
    assert cache.send(port, block_descriptor(ax, ay, width, height))
    beats = cache.serve(port)
    per_row = max(1, width // 16)
    assert len(beats) == height * per_row, f"beat count {len(beats)}"
    for n, (data, last, error) in enumerate(beats):
        row, j = divmod(n, per_row)
        assert error == 0 and last == int(n == len(beats) - 1), f"flags of beat {n}"
        for i in range(16):
            if i >= width:
                want = 0
            else:
                want = expected_sample(pic, tx, ty, ax + 16 * j + i, ay + row, *picture)
            assert data[i] == want, f"beat {n} sample {i}: {data[i]} != {want}"


def self_test(fault=None):
    retire_picture(keep_on_reset=fault == "keep")

    cache, memory, pitch = build()
    picture = (256, 192)

    # Read before any position
    cache.send(0, block_descriptor(0, 0, 16, 16))
    assert cache.serve(0) == [error_beat()], "block before position"

    # Fill an area and check every width and alignment
    cache.send(0, position_descriptor(0, 1, 1))
    assert cache.serve(0) == []
    assert cache.area_ready(0) == 0
    cache.refill_all()
    assert cache.area_ready(0) == 0x3F
    for width in (8, 16, 32, 64):
        for ax in (0, 3, 8, 13, 96 - width):
            check_block(cache, 0, 0, 1, 1, ax, 5, width, 7, picture)
    check_block(cache, 0, 0, 1, 1, 95 - 7, 79, 8, 1, picture)

    # Area bounds and reserved kind
    bound = 96 if fault == "bound" else 97
    for ax, ay, width, height in ((81, 0, 16, 1), (0, 65, 16, 16), (bound - 64, 0, 64, 1)):
        cache.send(0, block_descriptor(ax, ay, width, height))
        assert cache.serve(0) == [error_beat()], f"outside block {ax},{ay}"
    cache.send(0, block_descriptor(0, 0, 16, 1, kind=2))
    assert cache.serve(0) == [error_beat()], "reserved kind"

    # Move right: two columns kept, four queued, blocks wait in order
    cache.send(0, position_descriptor(0, 2, 1))
    cache.send(0, block_descriptor(0, 0, 16, 4))
    cache.send(0, block_descriptor(40, 0, 16, 4))
    beats = cache.serve(0)
    assert cache.area_ready(0) == 0x03, hex(cache.area_ready(0))
    assert len(beats) == 4, "block in kept columns"
    assert cache.serve(0) == [], "block on queued column waits"
    cache.refill_all()
    assert len(cache.serve(0)) == 4
    check_block(cache, 0, 0, 2, 1, 17, 30, 32, 9, picture)

    # AXI error marks the column failed and records it
    strip, ty = 4 * 3 + 5, 1
    bad = 0x10000000 + strip * pitch + 64 * ty * 16 + 16 * 3
    memory.error_beats.add(bad)
    cache.send(1, position_descriptor(0, 3, 1))
    cache.serve(1)
    cache.refill_all()
    assert cache.area_ready(1) == 0x1F
    cache.send(1, block_descriptor(70, 0, 16, 2))
    cache.send(1, block_descriptor(90, 0, 8, 2))
    assert cache.serve(1) == [error_beat(), error_beat()], "failed column"
    status, value = cache.ahb_read(0x00C)
    assert value == (1 << 31) | (1 << 18) | (0 << 16) | (ty << 9) | strip, hex(value)
    cache.ahb_write(0x008, 1)
    assert cache.ahb_read(0x008) == (OKAY, 0) and cache.ahb_read(0x00C) == (OKAY, 0)

    # The same position again fetches the failed column again
    memory.error_beats.clear()
    cache.send(1, position_descriptor(0, 3, 1))
    cache.serve(1)
    cache.refill_all()
    assert cache.area_ready(1) == 0x3F, "failed column fetched again"

    # Registers
    assert cache.ahb_read(0x000) == (OKAY, ID_VALUE)
    assert cache.ahb_read(0x002)[0] == ERROR and cache.ahb_read(0x000, size=1)[0] == ERROR
    assert cache.ahb_read(0x100)[0] == ERROR and cache.ahb_write(0x040, 1) == ERROR
    assert cache.ahb_read(0x080) == (OKAY, (1 << 31) | (0 << 14) | (1 << 7) | 2)
    assert cache.ahb_write(0x018, 1) == OKAY and cache.ahb_read(0x01C) == (OKAY, None)

    # READ_COUNT grows by the words read, three a row at ax mod 8 = 3
    before = cache.ahb_read(0x018)[1]
    check_block(cache, 0, 0, 2, 1, 3, 0, 16, 16, picture)
    grown = cache.ahb_read(0x018)[1] - before
    want = 16 if fault == "count" else 48
    assert grown == want, f"READ_COUNT grew by {grown}, expected {want}"

    # Second picture on another port, aliasing rows
    cache.send(2, position_descriptor(1, 2, 1))
    cache.serve(2)
    cache.refill_all()
    check_block(cache, 2, 1, 2, 1, 9, 9, 16, 16, picture)
    check_block(cache, 0, 0, 2, 1, 9, 9, 16, 16, picture)

    # rst_noc_n in mid-column: the column is fetched again
    cache.send(3, position_descriptor(0, 1, 2))
    cache.serve(3)
    assert cache.start_fetch()
    cache.fetch_beats(37)
    cache.reset_noc()
    assert cache.fetch is None and cache.slots[3][4][1] == QUEUED
    cache.refill_all()
    check_block(cache, 3, 0, 1, 2, 0, 16, 64, 64, picture)
    check_block(cache, 3, 0, 1, 2, 32, 0, 64, 64, picture)

    # rst_swc_n flushes accepted blocks and resends the last position given
    cache.send(0, block_descriptor(0, 0, 16, 1))
    cache.send(0, position_descriptor(0, 3, 1))
    cache.send(0, block_descriptor(0, 0, 16, 1))
    cache.swc_in_reset = True
    flushed = cache.reset_swc()
    assert flushed[0] == [error_beat(), error_beat()], "flush"
    assert cache.ahb_read(0x000)[0] == ERROR and not cache.send(0, block_descriptor(0, 0, 16, 1))
    cache.swc_in_reset = False
    cache.release_swc()
    assert cache.ahb_read(0x004) == (OKAY, 1), "registers keep their values"
    assert cache.ahb_read(0x018) == (OKAY, 0), "READ_COUNT after rst_swc_n"
    cache.serve(0)
    assert cache.position[0] == (0, 3, 1) and cache.area_ready(0) == 0
    cache.refill_all()
    check_block(cache, 0, 0, 3, 1, 5, 5, 16, 16, picture)

    # rst_coreN_n drops the position and empties every column
    cache.reset_core(0)
    assert cache.position[0] is None and cache.ahb_read(0x080) == (OKAY, 0)
    cache.send(0, position_descriptor(0, 3, 1))
    cache.serve(0)
    assert cache.area_ready(0) == 0, "columns kept over rst_coreN_n"
    cache.refill_all()
    check_block(cache, 0, 0, 3, 1, 5, 5, 16, 16, picture)

    # hresetn disables refill; queued columns wait
    cache.reset_ahb()
    cache.send(4, position_descriptor(0, 1, 2))
    cache.serve(4)
    cache.refill_all()
    assert cache.area_ready(4) == 0, "refill disabled after hresetn"

    # Register write takes effect at the next column fetched
    cache.ahb_write(0x010, pitch + 256 if fault == "pitch" else pitch)
    cache.ahb_write(0x020, 0x10000000)
    cache.ahb_write(0x028, 0x20000000)
    cache.ahb_write(0x004, 1)
    cache.refill_all()
    check_block(cache, 4, 0, 1, 2, 11, 3, 32, 20, picture)
    return True


def retire_picture(keep_on_reset=False):
    """Picture identifier 0 gets a new picture while other ports go on."""
    cache, memory, pitch = build(keep_on_reset=keep_on_reset)
    picture = (256, 192)
    memory.add_picture(2, 0x30000000, *picture, pitch)

    # Port 0 valid on picture 0
    cache.send(0, position_descriptor(0, 1, 1))
    cache.serve(0)
    cache.refill_all()
    check_block(cache, 0, 0, 1, 1, 0, 0, 64, 4, picture)

    # Port 1 reset with its second column in flight, then port 0 reset
    cache.send(1, position_descriptor(0, 2, 1))
    cache.serve(1)
    assert cache.start_fetch() and cache.fetch["port"] == 1
    cache.fetch_beats()
    assert cache.start_fetch() and cache.fetch["port"] == 1
    cache.fetch_beats(37)
    count = cache.ahb_read(0x014)[1]
    cache.reset_core(1)
    cache.fetch_beats()
    assert cache.ahb_read(0x014)[1] == count + 1, "fetch of a reset port counted"
    cache.reset_core(0)

    # Port 2 moves to picture 1 with a column of picture 0 in flight
    cache.send(2, position_descriptor(0, 3, 1))
    cache.serve(2)
    assert cache.start_fetch() and cache.fetch["port"] == 2
    moved = cache.fetch["slot"]
    cache.fetch_beats(37)
    cache.send(2, position_descriptor(1, 3, 1))
    cache.serve(2)
    assert cache.slots[2][moved] == [(1, 12, 1), QUEUED], "moved slot queued at once"

    # No position on picture 0, then the new base
    for port in range(NUM_PORTS):
        value = cache.ahb_read(0x080 + 4 * port)[1]
        assert not (value >> 31 and (value >> 14) & 3 == 0), f"POSITION[{port}] on picture 0"
    cache.ahb_write(0x020, 0x30000000)

    # Back on picture 0 before the old fetch ends
    for port, tx in ((0, 1), (1, 2), (2, 3)):
        cache.send(port, position_descriptor(0, tx, 1))
        cache.serve(port)
    cache.fetch_beats()
    assert cache.slots[2][moved] == [(0, 12, 1), QUEUED], "old fetch ignored"
    cache.refill_all()
    for port, tx in ((0, 1), (1, 2), (2, 3)):
        check_block(cache, port, 2, tx, 1, 0, 0, 64, 4, picture)
        check_block(cache, port, 2, tx, 1, 32, 60, 64, 20, picture)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--fault", choices=["pitch", "bound", "count", "keep"], default=None)
    args = parser.parse_args()
    if not args.self_test:
        parser.print_usage()
        return 2
    try:
        self_test(args.fault)
    except AssertionError as failure:
        print(f"swc_model self-test FAIL: {failure}")
        return 1
    print("swc_model self-test PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
