import importlib.util
import json
import pathlib
import sys
import unittest
import zlib

HERE = pathlib.Path(__file__).resolve().parent

# With --mutant the suite runs on a copy of the model with a wrong crossing
# type code, and must fail. The expected values below are typed from the
# Interface chapter and never taken from the model.
MUTANT = ("CROSSING_TYPE = 0xC5", "CROSSING_TYPE = 0xC4")


def load_model(mutant):
    source = (HERE / "obb_model.py").read_text()
    if mutant:
        if source.count(MUTANT[0]) != 1:
            raise RuntimeError("mutant constant not found in the model")
        source = source.replace(*MUTANT)
    name = "obb_model_mutant" if mutant else "obb_model"
    spec = importlib.util.spec_from_loader(name, loader=None)
    module = importlib.util.module_from_spec(spec)
    sys.modules[name] = module
    exec(compile(source, str(HERE / "obb_model.py"), "exec"), module.__dict__)
    return module


RUN_MUTANT = "--mutant" in sys.argv
if RUN_MUTANT:
    sys.argv.remove("--mutant")
obb = load_model(RUN_MUTANT)

ID = 0x000
CTRL = 0x004
RUN = 0x00C
RING = 0x010
DATA_BASE_LO = 0x014
DATA_BASE_HI = 0x018
DESC_BASE_LO = 0x01C
DESC_BASE_HI = 0x020
CONS_IDX = 0x024
PROD_IDX = 0x028
PAGE_COUNT = 0x030
BAD_CPL_COUNT = 0x034
PAGE_WAIT_COUNT = 0x038

DATA_BASE = 0x0000_0012_3450_0000
DESC_BASE = 0x0000_0009_8760_0040
FILL = 0xFFFF_FFFF_FFFF_FFFF


def beat(words):
    value = 0
    for k, word in enumerate(words):
        value |= word << (64 * k)
    return value


def to_bytes(value):
    return value.to_bytes(64, "little")


def crossing(bunch, mask, last):
    return 0xC5 << 56 | last << 20 | mask << 12 | bunch


def header(run, orbit):
    return beat([0x4F42_425F_4845_4144, orbit << 32 | run])


def trailer(data_beats, crossings, run, orbit, crc):
    return beat([0x4F42_425F_5441_494C, crossings << 32 | data_beats, orbit << 32 | run, 0, 0, 0, 0, crc << 32])


def block_crc(beats):
    stream = b"".join(to_bytes(b) for b in beats[:-1]) + to_bytes(beats[-1])[:60]
    return zlib.crc32(stream)


def lanes(*objects):
    return beat(list(objects))


def object_word(n):
    return 0x0123_4567_0000_0000 + n


def started(run=7, ring_log2=4, map_version=0x0101):
    model = obb.ObbModel(map_version=map_version)
    model.apb_write(DATA_BASE_LO, DATA_BASE & 0xFFFF_FFFF)
    model.apb_write(DATA_BASE_HI, DATA_BASE >> 32)
    model.apb_write(DESC_BASE_LO, DESC_BASE & 0xFFFF_FFFF)
    model.apb_write(DESC_BASE_HI, DESC_BASE >> 32)
    model.apb_write(RUN, run)
    model.apb_write(RING, ring_log2)
    model.apb_write(CTRL, 1)
    return model


def full_beat(model, first, orbit=0x100, bunch=1, last=1):
    model.beat(beat([object_word(first + k) for k in range(8)]), 0xFF, last, orbit, bunch)


def data_requests(model):
    return [r for r in model.requests if r.kind == "data"]


def desc_requests(model):
    return [r for r in model.requests if r.kind == "desc"]


class OneBeatBlock(unittest.TestCase):
    def setUp(self):
        self.model = started(run=7)
        self.model.beat(lanes(0xAAAA, 0, 0xCCCC), 0b0000_0101, 1, 0x1234, 0x0AB)
        self.model.apb_write(CTRL, 0b11)

    def test_beats(self):
        data = beat([crossing(0x0AB, 0b101, 1), 0xAAAA, 0xCCCC, FILL, FILL, FILL, FILL, FILL])
        expected = [header(7, 0x1234), data]
        crc = block_crc(expected + [trailer(1, 1, 7, 0x1234, 0)])
        expected.append(trailer(1, 1, 7, 0x1234, crc))
        (request,) = data_requests(self.model)
        self.assertEqual(request.beats, expected)
        self.assertEqual(request.addr, DATA_BASE)
        self.assertEqual(request.length, 192)

    def test_descriptor(self):
        (request,) = desc_requests(self.model)
        self.assertEqual(request.addr, DESC_BASE)
        self.assertEqual(request.length, 32)
        expected = bytes([0, 0, 0, 0, 0xC0, 0x00, 0x03, 0x00, 0x34, 0x12, 0, 0]) + bytes(20)
        self.assertEqual(self.model.read(DESC_BASE, 32), expected)
        self.assertEqual(request.beats, [int.from_bytes(expected, "little")])
        self.assertEqual(request.tkeep, 0xFFFF_FFFF)

    def test_host_image(self):
        (request,) = data_requests(self.model)
        image = self.model.read(DATA_BASE, 192)
        self.assertEqual(image, b"".join(to_bytes(b) for b in request.beats))

    def test_tags_in_order(self):
        self.assertEqual([r.tag for r in self.model.requests], [0, 1])


class SixtyFourDataBeats(unittest.TestCase):
    # 56 dense beats of nine words and one beat of seven objects and its
    # crossing word give exactly 512 words, so 64 data beats and no fill.
    def setUp(self):
        self.model = started(run=3)
        for n in range(56):
            full_beat(self.model, 8 * n, orbit=0x55, bunch=n)
        self.model.beat(beat([object_word(1000 + k) for k in range(7)]), 0x7F, 1, 0x55, 56)
        self.model.apb_write(CTRL, 0b11)

    def test_two_pages(self):
        first, second = data_requests(self.model)
        self.assertEqual(len(first.beats), 64)
        self.assertEqual(len(second.beats), 2)
        self.assertEqual(first.length, 4096)
        self.assertEqual(second.length, 128)
        self.assertEqual(first.beats[0], header(3, 0x55))
        self.assertEqual(first.addr, DATA_BASE)
        self.assertEqual(second.addr, DATA_BASE + 4096)

    def test_trailer(self):
        first, second = data_requests(self.model)
        beats = first.beats + second.beats
        last_data = beat([object_word(1000 + k) for k in range(7)])
        self.assertEqual(beats[-1], trailer(64, 57, 3, 0x55, block_crc(beats)))
        self.assertNotIn(FILL, obb.beat_to_words(beats[-2]))
        self.assertEqual(beats[-2] >> 64, last_data)

    def test_descriptors(self):
        first, second = desc_requests(self.model)
        self.assertEqual(first.addr, DESC_BASE)
        self.assertEqual(second.addr, DESC_BASE + 32)
        self.assertEqual(self.model.read(DESC_BASE, 12), bytes([0, 0, 0, 0, 0x00, 0x10, 0x01, 0, 0x55, 0, 0, 0]))
        self.assertEqual(self.model.read(DESC_BASE + 32, 12), bytes([1, 0, 0, 0, 0x80, 0x00, 0x02, 0, 0x55, 0, 0, 0]))


class OrbitChange(unittest.TestCase):
    def test_new_block_on_new_page(self):
        model = started(run=9)
        model.beat(lanes(0x11), 0x01, 1, 0x200, 5)
        model.beat(lanes(0x22), 0x01, 1, 0x201, 6)
        self.assertEqual(len(data_requests(model)), 1)
        model.apb_write(CTRL, 0b11)
        first, second = data_requests(model)
        self.assertEqual(first.beats[0], header(9, 0x200))
        self.assertEqual(second.beats[0], header(9, 0x201))
        self.assertEqual(second.addr, DATA_BASE + 4096)
        self.assertEqual(first.beats[2], trailer(1, 1, 9, 0x200, block_crc(first.beats)))
        self.assertEqual(model.read(DESC_BASE + 32, 12), bytes([1, 0, 0, 0, 0xC0, 0, 0x03, 0, 0x01, 0x02, 0, 0]))
        self.assertEqual(model.orbit_count, 2)


class Flush(unittest.TestCase):
    def test_flush_splits_a_crossing(self):
        model = started(run=1)
        model.beat(lanes(0x31, 0x32), 0x03, 0, 0x300, 77)
        model.apb_write(CTRL, 0b11)
        model.beat(lanes(0x33), 0x01, 1, 0x300, 77)
        model.apb_write(CTRL, 0b00)
        first, second = data_requests(model)
        self.assertEqual(first.beats[1], beat([crossing(77, 0x03, 0), 0x31, 0x32, FILL, FILL, FILL, FILL, FILL]))
        self.assertEqual(first.beats[2], trailer(1, 0, 1, 0x300, block_crc(first.beats)))
        self.assertEqual(second.beats[0], header(1, 0x300))
        self.assertEqual(second.beats[2], trailer(1, 1, 1, 0x300, block_crc(second.beats)))

    def test_flush_without_block(self):
        model = started()
        model.apb_write(CTRL, 0b11)
        self.assertEqual(model.requests, [])
        self.assertEqual(model.orbit_count, 0)


class SparseMask(unittest.TestCase):
    def test_lanes_in_order(self):
        model = started(run=2)
        model.beat(lanes(0xA0, 0xA1, 0xA2, 0xA3, 0xA4, 0xA5, 0xA6, 0xA7), 0b1001_0010, 1, 0x400, 0xFFF)
        model.beat(lanes(0xB0), 0x00, 0, 0x400, 0x001)
        model.apb_write(CTRL, 0b11)
        (request,) = data_requests(model)
        words = [crossing(0xFFF, 0b1001_0010, 1), 0xA1, 0xA4, 0xA7, crossing(0x001, 0, 0), FILL, FILL, FILL]
        self.assertEqual(request.beats[1], beat(words))
        self.assertEqual(request.beats[2], trailer(1, 1, 2, 0x400, block_crc(request.beats)))


class Crc(unittest.TestCase):
    def setUp(self):
        self.model = started(run=0xDEAD_BEEF)
        for n in range(10):
            full_beat(self.model, 8 * n, orbit=0xCAFE_0001, bunch=n, last=n % 3 == 2)
        self.model.apb_write(CTRL, 0b11)
        (request,) = data_requests(self.model)
        self.image = self.model.read(request.addr, request.length)

    def test_against_zlib(self):
        stored = int.from_bytes(self.image[-4:], "little")
        self.assertEqual(stored, zlib.crc32(self.image[:-4]))

    def test_trailer_fields_are_covered(self):
        stored = int.from_bytes(self.image[-4:], "little")
        trailer_start = len(self.image) - 64
        fields = {"magic": 0, "beat count": 8, "crossing count": 12, "run": 16, "orbit": 20}
        for name, offset in fields.items():
            for bit in (0, 7):
                with self.subTest(field=name, bit=bit):
                    corrupt = bytearray(self.image)
                    corrupt[trailer_start + offset] ^= 1 << bit
                    self.assertNotEqual(zlib.crc32(bytes(corrupt[:-4])), stored)

    def test_counts(self):
        trailer_words = obb.beat_to_words(int.from_bytes(self.image[-64:], "little"))
        self.assertEqual(trailer_words[1], 3 << 32 | 12)


class CreditAndCompletions(unittest.TestCase):
    def setUp(self):
        self.model = started(ring_log2=1)
        for n in range(3):
            self.model.beat(lanes(n), 0x01, 1, 0x500 + n, n)
        self.model.apb_write(CTRL, 0b11)

    def test_ring_of_two_waits_for_the_consumer(self):
        self.assertEqual([r.slot for r in desc_requests(self.model)], [0, 1])
        self.model.apb_write(CONS_IDX, 1)
        self.assertEqual([r.slot for r in desc_requests(self.model)], [0, 1, 2])
        third = desc_requests(self.model)[2]
        self.assertEqual(third.addr, DESC_BASE)
        self.assertEqual(self.model.read(DESC_BASE, 4), bytes([2, 0, 0, 0]))

    def test_producer_index_holds_at_a_delayed_descriptor(self):
        self.model.apb_write(CONS_IDX, 1)
        tags = [r.tag for r in self.model.requests]
        self.assertEqual(tags, [0, 1, 2, 3, 4, 5])
        self.model.completion(0)
        for tag in (2, 3, 4, 5):
            self.model.completion(tag)
        self.assertEqual(self.model.apb_read(PROD_IDX), 0)
        self.assertEqual(self.model.apb_read(PAGE_COUNT), 2)
        self.model.completion(1)
        self.assertEqual(self.model.apb_read(PROD_IDX), 3)
        self.assertEqual(self.model.apb_read(PAGE_COUNT), 3)

    def test_tags_return_to_the_tail(self):
        self.model.completion(1)
        self.model.completion(0)
        self.assertEqual(self.model.free_tags[-2:], [1, 0])
        self.assertEqual(self.model.free_tags[0], 4)

    def test_unknown_completion_is_counted(self):
        self.model.completion(31)
        self.model.completion(0)
        self.model.completion(0)
        self.assertEqual(self.model.apb_read(BAD_CPL_COUNT), 2)
        self.assertEqual(self.model.apb_read(PAGE_COUNT), 0)

    def test_illegal_ring_is_refused(self):
        self.assertTrue(self.model.apb_write(RING, 13))
        self.assertEqual(self.model.apb_read(RING), 1)


class PageWait(unittest.TestCase):
    # one-beat blocks on distinct orbits take a page each
    def blocks(self, model, count):
        for n in range(count):
            model.beat(lanes(n), 0x01, 1, 0x700 + n, n)

    def tags_of(self, model, slots):
        return [r.tag for r in model.requests if r.slot in slots]

    def test_no_count_while_a_page_is_free(self):
        model = started()
        self.blocks(model, 6)
        model.cycles(500)
        self.assertEqual(model.apb_read(PAGE_WAIT_COUNT), 0)

    def test_counts_while_completions_are_late(self):
        model = started()
        self.blocks(model, 7)
        model.cycles(150)
        model.cycles(250)
        self.assertEqual(model.apb_read(PAGE_WAIT_COUNT), 400)
        for tag in self.tags_of(model, [0]):
            model.completion(tag)
        model.cycles(300)
        self.assertEqual(model.apb_read(PAGE_WAIT_COUNT), 400)
        self.assertEqual(model.apb_read(PAGE_COUNT), 1)

    def test_counts_while_the_ring_has_no_credit(self):
        model = started(ring_log2=1)
        self.blocks(model, 9)
        for tag in self.tags_of(model, [0, 1]):
            model.completion(tag)
        model.cycles(50)
        self.assertEqual(model.apb_read(PAGE_WAIT_COUNT), 50)
        model.apb_write(CONS_IDX, 2)
        for tag in self.tags_of(model, [2, 3]):
            model.completion(tag)
        model.cycles(50)
        self.assertEqual(model.apb_read(PAGE_WAIT_COUNT), 50)

    def test_saturates(self):
        model = started()
        self.blocks(model, 7)
        model.page_wait_count = 0xFFFF_FFF0
        model.cycles(0x0F)
        self.assertEqual(model.apb_read(PAGE_WAIT_COUNT), 0xFFFF_FFFF)
        model.cycles(1)
        model.cycles(1000)
        self.assertEqual(model.apb_read(PAGE_WAIT_COUNT), 0xFFFF_FFFF)

    def test_cleared_by_either_reset(self):
        for apb in (False, True):
            with self.subTest(apb=apb):
                model = started(ring_log2=3)
                self.blocks(model, 7)
                model.cycles(20)
                model.reset(apb=apb)
                self.assertEqual(model.apb_read(PAGE_WAIT_COUNT), 0)
                self.assertEqual(model.apb_read(CTRL), 0)
                self.assertEqual(model.apb_read(RING), 4 if apb else 3)

    def test_write_is_refused(self):
        model = started()
        self.blocks(model, 7)
        model.cycles(5)
        self.assertTrue(model.apb_write(PAGE_WAIT_COUNT, 0))
        model.cycles(1)
        self.assertEqual(model.apb_read(PAGE_WAIT_COUNT), 6)


class MapVersion(unittest.TestCase):
    def test_id(self):
        self.assertEqual(obb.ObbModel().apb_read(ID), 0x0B0B_0101)
        self.assertEqual(obb.ObbModel(map_version=0x0100).apb_read(ID), 0x0B0B_0100)

    def test_page_wait_count_is_new_in_0x0101(self):
        old = obb.ObbModel(map_version=0x0100)
        new = obb.ObbModel(map_version=0x0101)
        self.assertTrue(old.apb_read_error(PAGE_WAIT_COUNT))
        self.assertTrue(old.apb_write(PAGE_WAIT_COUNT, 0))
        self.assertFalse(new.apb_read_error(PAGE_WAIT_COUNT))
        self.assertTrue(new.apb_read_error(0x03C))
        for offset in range(0, PAGE_WAIT_COUNT, 4):
            self.assertFalse(old.apb_read_error(offset))

    def test_unknown_version(self):
        with self.assertRaises(ValueError):
            obb.ObbModel(map_version=0x0200)


class CaseFile(unittest.TestCase):
    def test_orbit_changes_on_a_ring_of_two(self):
        with open(HERE.parent / "tests" / "cases" / "model_orbit_change.json") as handle:
            events = json.load(handle)
        model = obb.run_events(events)
        slots = [(r.slot, r.addr) for r in desc_requests(model)]
        self.assertEqual(slots, [(0, 0x8760_0040), (1, 0x8760_0060), (2, 0x8760_0040)])
        self.assertEqual([r.beats[0] for r in data_requests(model)], [header(9, 0x200 + n) for n in range(3)])
        self.assertEqual(model.apb_read(PROD_IDX), 1)
        self.assertEqual(model.apb_read(PAGE_COUNT), 1)
        self.assertEqual(model.apb_read(BAD_CPL_COUNT), 1)
        self.assertEqual(model.orbit_count, 3)


if __name__ == "__main__":
    unittest.main()
