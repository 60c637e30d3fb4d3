import argparse
import json
import sys
import zlib
from dataclasses import dataclass, field

LANES = 8
BEAT_BYTES = 64
PAGE_BEATS = 64
PAGE_BYTES = 4096
DESC_BYTES = 32
COUNTER_MOD = 8192
TAG_COUNT = 32
PAGES = 6

CROSSING_TYPE = 0xC5
FILL_WORD = 0xFFFF_FFFF_FFFF_FFFF
HEADER_MAGIC = 0x4F42_425F_4845_4144
TRAILER_MAGIC = 0x4F42_425F_5441_494C
CRC_BYTES = 60

BLOCK_CODE = 0x0B0B
MAP_VERSION = 0x0101

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_RUN = 0x00C
REG_RING = 0x010
REG_DATA_BASE_LO = 0x014
REG_DATA_BASE_HI = 0x018
REG_DESC_BASE_LO = 0x01C
REG_DESC_BASE_HI = 0x020
REG_CONS_IDX = 0x024
REG_PROD_IDX = 0x028
REG_ORBIT_COUNT = 0x02C
REG_PAGE_COUNT = 0x030
REG_BAD_CPL_COUNT = 0x034
REG_PAGE_WAIT_COUNT = 0x038

# register maps by version
RELEASE_1_2_MAP = (
    REG_ID, REG_CTRL, REG_STATUS, REG_RUN, REG_RING,
    REG_DATA_BASE_LO, REG_DATA_BASE_HI, REG_DESC_BASE_LO, REG_DESC_BASE_HI,
    REG_CONS_IDX, REG_PROD_IDX, REG_ORBIT_COUNT, REG_PAGE_COUNT, REG_BAD_CPL_COUNT,
)
REGISTER_MAPS = {
    0x0100: RELEASE_1_2_MAP,
    0x0101: RELEASE_1_2_MAP + (REG_PAGE_WAIT_COUNT,),
}

MASK32 = 0xFFFF_FFFF
MASK64 = (1 << 64) - 1


def words_to_beat(words):
    beat = 0
    for k, word in enumerate(words):
        beat |= (word & MASK64) << (64 * k)
    return beat


def beat_to_words(beat):
    return [(beat >> (64 * k)) & MASK64 for k in range(LANES)]


def beat_bytes(beat):
    return beat.to_bytes(BEAT_BYTES, "little")


def crossing_word(bunch, tkeep, tlast):
    return (bunch & 0xFFF) | ((tkeep & 0xFF) << 12) | ((tlast & 1) << 20) | (CROSSING_TYPE << 56)


def header_beat(run, orbit):
    return words_to_beat([HEADER_MAGIC, (run & MASK32) | ((orbit & MASK32) << 32)])


def trailer_beat(data_beats, crossings, run, orbit, prefix_crc):
    words = [0] * LANES
    words[0] = TRAILER_MAGIC
    words[1] = (data_beats & MASK32) | ((crossings & MASK32) << 32)
    words[2] = (run & MASK32) | ((orbit & MASK32) << 32)
    body = words_to_beat(words)
    crc = zlib.crc32(beat_bytes(body)[:CRC_BYTES], prefix_crc)
    return body | (crc << (BEAT_BYTES * 8 - 32))


def descriptor_bytes(slot, length, first, last, orbit):
    flags = (1 if first else 0) | (2 if last else 0)
    head = (slot % COUNTER_MOD).to_bytes(4, "little")
    head += length.to_bytes(2, "little")
    head += bytes([flags, 0])
    head += (orbit & MASK32).to_bytes(4, "little")
    return head + bytes(DESC_BYTES - len(head))


@dataclass
class Page:
    orbit: int
    first: bool
    beats: list = field(default_factory=list)
    last: bool = False
    full: bool = False
    slot: int = -1
    outstanding: set = field(default_factory=set)


@dataclass
class Request:
    kind: str
    addr: int
    length: int
    tag: int
    beats: list
    tkeep: int
    slot: int


class Block:
    def __init__(self, run, orbit):
        self.run = run
        self.orbit = orbit
        self.words = []
        self.data_beats = 0
        self.crossings = 0
        self.crc = 0


class ObbModel:
    """Beats are accepted in the order given, once ENABLE is set, and a
    register write takes effect after every beat accepted before it. A page
    is committed as soon as it is full and the ring has credit, so the tags
    agree with the block's when each completion is given after its request.
    """

    def __init__(self, pages=PAGES, map_version=MAP_VERSION):
        if map_version not in REGISTER_MAPS:
            raise ValueError(f"unknown register map version {map_version:#06x}")
        self.pages = pages
        self.map_version = map_version
        self.pending = []
        self.requests = []
        self.memory = {}
        self._reset_registers()
        self._reset_core()

    def _reset_registers(self):
        self.enable = False
        self.run = 0
        self.ring_log2 = 4
        self.data_base = 0
        self.desc_base = 0
        self.cons_idx = 0

    def _reset_core(self):
        self.block = None
        self.filling = None
        self.waiting = []
        self.full_queue = []
        self.held = []
        self.taken = 0
        self.free_tags = list(range(TAG_COUNT))
        self.tags = {}

        self.orbit_count = 0
        self.page_count = 0
        self.bad_cpl_count = 0
        self.page_wait_count = 0

    # state once a reset has ended, for presetn once its abort has ended
    def reset(self, apb=False):
        if apb:
            self._reset_registers()
        else:
            self.enable = False
            self.cons_idx = 0
        self._reset_core()

    # registers

    def apb_write(self, offset, value, strb=0xF):
        """Returns True when the write completes with an error response."""
        byte_mask = sum(0xFF << (8 * i) for i in range(4) if strb >> i & 1)

        def merge(old):
            return (old & ~byte_mask & MASK32) | (value & byte_mask)

        if offset == REG_CTRL:
            ctrl = merge(int(self.enable))
            enable = bool(ctrl & 1)
            flush = bool(ctrl & 2)
            if self.block is not None and (flush or not enable):
                self._close_block()
            self.enable = enable
            self._accept()
        elif offset == REG_RUN:
            self.run = merge(self.run)
        elif offset == REG_RING:
            ring = merge(self.ring_log2) & 0xF
            if not 1 <= ring <= 12:
                return True
            self.ring_log2 = ring
        elif offset == REG_DATA_BASE_LO:
            low = merge(self.data_base & MASK32) & 0xFFFF_F000
            self.data_base = (self.data_base & ~MASK32) | low
        elif offset == REG_DATA_BASE_HI:
            self.data_base = (merge(self.data_base >> 32) << 32) | (self.data_base & MASK32)
        elif offset == REG_DESC_BASE_LO:
            low = merge(self.desc_base & MASK32) & 0xFFFF_FFE0
            self.desc_base = (self.desc_base & ~MASK32) | low
        elif offset == REG_DESC_BASE_HI:
            self.desc_base = (merge(self.desc_base >> 32) << 32) | (self.desc_base & MASK32)
        elif offset == REG_CONS_IDX:
            self.cons_idx = merge(self.cons_idx) % COUNTER_MOD
        else:
            return True
        self._pump()
        return False

    def apb_read_error(self, offset):
        return offset not in REGISTER_MAPS[self.map_version]

    def apb_read(self, offset):
        if self.apb_read_error(offset):
            return 0
        values = {
            REG_ID: BLOCK_CODE << 16 | self.map_version,
            REG_CTRL: int(self.enable),
            REG_STATUS: int(self.idle()),
            REG_RUN: self.run,
            REG_RING: self.ring_log2,
            REG_DATA_BASE_LO: self.data_base & MASK32,
            REG_DATA_BASE_HI: self.data_base >> 32,
            REG_DESC_BASE_LO: self.desc_base & MASK32,
            REG_DESC_BASE_HI: self.desc_base >> 32,
            REG_CONS_IDX: self.cons_idx,
            REG_PROD_IDX: self.prod_idx(),
            REG_ORBIT_COUNT: self.orbit_count & MASK32,
            REG_PAGE_COUNT: self.page_count & MASK32,
            REG_BAD_CPL_COUNT: self.bad_cpl_count,
            REG_PAGE_WAIT_COUNT: self.page_wait_count,
        }
        return values[offset]

    def idle(self):
        return self.block is None and not self.held and not self.waiting

    # aggregator port

    def beat(self, tdata, tkeep, tlast, orbit, bunch):
        self.pending.append((tdata, tkeep, tlast, orbit, bunch))
        self._accept()

    def _accept(self):
        while self.enable and self.pending:
            self._take_beat(*self.pending.pop(0))
        self._pump()

    def _take_beat(self, tdata, tkeep, tlast, orbit, bunch):
        if self.block is not None and self.block.orbit != orbit:
            self._close_block()
        if self.block is None:
            self._open_block(orbit)
        block = self.block
        block.words.append(crossing_word(bunch, tkeep, tlast))
        for lane in range(LANES):
            if tkeep >> lane & 1:
                block.words.append((tdata >> (64 * lane)) & MASK64)
        if tlast:
            block.crossings += 1
        while len(block.words) >= LANES:
            self._emit_data(block.words[:LANES])
            del block.words[:LANES]

    def _open_block(self, orbit):
        self.block = Block(self.run, orbit)
        header = header_beat(self.run, orbit)
        self.block.crc = zlib.crc32(beat_bytes(header))
        self._emit(header, header=True)

    def _emit_data(self, words):
        block = self.block
        beat = words_to_beat(words)
        block.crc = zlib.crc32(beat_bytes(beat), block.crc)
        block.data_beats += 1
        self._emit(beat)

    def _close_block(self):
        block = self.block
        if block.words:
            self._emit_data(block.words + [FILL_WORD] * (LANES - len(block.words)))
            block.words = []
        trailer = trailer_beat(block.data_beats, block.crossings, block.run, block.orbit, block.crc)
        page = self._emit(trailer)
        page.last = True
        page.full = True
        self.filling = None
        self.block = None
        self.orbit_count += 1

    def _emit(self, beat, header=False):
        if self.filling is None:
            self.filling = Page(orbit=self.block.orbit, first=header)
            self.waiting.append(self.filling)
        page = self.filling
        page.beats.append(beat)
        if len(page.beats) == PAGE_BEATS:
            page.full = True
            self.filling = None
        return page

    # time
    # the model has no clock, so a test lets cycles pass here. they count as page waits
    # while a started page waits in self.waiting, which after _pump means no page is free.
    def cycles(self, count):
        if self.waiting:
            self.page_wait_count = min(self.page_wait_count + count, MASK32)

    # pages, credit and requests

    def ring_size(self):
        return 1 << self.ring_log2

    def _pump(self):
        while self.waiting and len(self.held) < self.pages:
            self.held.append(self.waiting.pop(0))
            self.full_queue.append(self.held[-1])
        while self.full_queue and self.full_queue[0].full:
            if (self.taken - self.cons_idx) % COUNTER_MOD >= self.ring_size():
                break
            self._commit(self.full_queue.pop(0))

    def _commit(self, page):
        page.slot = self.taken
        self.taken = (self.taken + 1) % COUNTER_MOD
        index = page.slot % self.ring_size()
        length = BEAT_BYTES * len(page.beats)

        data_tag = self._take_tag(page, "data")
        data_addr = self.data_base + PAGE_BYTES * index
        self.requests.append(Request("data", data_addr, length, data_tag, list(page.beats), (1 << 64) - 1, page.slot))
        for k, beat in enumerate(page.beats):
            self._write(data_addr + BEAT_BYTES * k, beat_bytes(beat))

        desc = descriptor_bytes(page.slot, length, page.first, page.last, page.orbit)
        desc_tag = self._take_tag(page, "desc")
        desc_addr = self.desc_base + DESC_BYTES * index
        desc_beat = int.from_bytes(desc + bytes(DESC_BYTES), "little")
        self.requests.append(Request("desc", desc_addr, DESC_BYTES, desc_tag, [desc_beat], (1 << 32) - 1, page.slot))
        self._write(desc_addr, desc)

    def _take_tag(self, page, kind):
        tag = self.free_tags.pop(0)
        self.tags[tag] = (page, kind)
        page.outstanding.add(kind)
        return tag

    def completion(self, tag):
        if tag not in self.tags:
            self.bad_cpl_count = min(self.bad_cpl_count + 1, 0xFFFF)
            return
        page, kind = self.tags.pop(tag)
        self.free_tags.append(tag)
        page.outstanding.discard(kind)
        if not page.outstanding:
            self.held.remove(page)
            self.page_count += 1
        self._pump()

    def prod_idx(self):
        pending = [p.slot for p in self.held if p.slot >= 0 and "desc" in p.outstanding]
        if not pending:
            return self.taken
        return max(pending, key=lambda slot: (self.taken - slot) % COUNTER_MOD)

    # host memory

    def _write(self, addr, data):
        for k, value in enumerate(data):
            self.memory[addr + k] = value

    def read(self, addr, length):
        return bytes(self.memory.get(addr + k, 0) for k in range(length))


def number(value):
    return int(value, 0) if isinstance(value, str) else value


def run_events(events, pages=PAGES, map_version=MAP_VERSION):
    model = ObbModel(pages=pages, map_version=map_version)
    for event in events:
        kind = event["event"]
        if kind == "beat":
            fields = [number(event[name]) for name in ("tdata", "tkeep", "tlast", "orbit", "bunch")]
            model.beat(*fields)
        elif kind == "write":
            model.apb_write(number(event["offset"]), number(event["value"]), number(event.get("strb", 0xF)))
        elif kind == "completion":
            model.completion(number(event["tag"]))
        elif kind == "cycles":
            model.cycles(number(event["count"]))
        else:
            raise ValueError(f"unknown event {kind}")
    return model


def main(argv=None):
    parser = argparse.ArgumentParser(description="obb reference model")
    parser.add_argument("events", help="JSON list of beat, write, completion and cycles events")
    parser.add_argument("--pages", type=int, default=PAGES)
    parser.add_argument("--map-version", type=lambda text: int(text, 0), default=MAP_VERSION)
    args = parser.parse_args(argv)

    with open(args.events) as handle:
        events = json.load(handle)
    model = run_events(events, pages=args.pages, map_version=args.map_version)
    result = {
        "requests": [
            {"kind": r.kind, "addr": hex(r.addr), "len": r.length, "tag": r.tag, "slot": r.slot,
             "beats": [f"{b:0128x}" for b in r.beats]}
            for r in model.requests
        ],
        "prod_idx": model.prod_idx(),
        "orbit_count": model.orbit_count,
        "page_count": model.page_count,
        "bad_cpl_count": model.bad_cpl_count,
        "page_wait_count": model.apb_read(REG_PAGE_WAIT_COUNT),
    }
    json.dump(result, sys.stdout, indent=1)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
