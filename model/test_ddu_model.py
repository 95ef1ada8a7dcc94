#!/usr/bin/env python3
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ddu_model as model


def text_key(text):
    return int.from_bytes(text.encode(), "little")


class HashTest(unittest.TestCase):
    # products worked by hand from the fold; only the low 32 bits are kept
    def test_one_byte(self):
        # "a" is 0x61; the length 1 is XORed in: fold 0x60.
        # 0x60 * 0x9E3779B1 = 0x3B_54CD_A260
        key = text_key("a")
        self.assertEqual(model.fold(key, 1), 0x60)
        self.assertEqual(model.key_hash(key, 1), 0x54CDA260)
        self.assertEqual(model.bank_and_set(key, 1), (1, 0x53))

    def test_four_bytes(self):
        # "abcd" is the word 0x64636261; with the length 4: fold 0x64636265.
        # 0x64636265 * 0x9E3779B1 = 0x3E0B_17CC_DBEB_C4D5
        key = text_key("abcd")
        self.assertEqual(model.fold(key, 4), 0x64636265)
        self.assertEqual(model.key_hash(key, 4), 0xDBEBC4D5)
        self.assertEqual(model.bank_and_set(key, 4), (3, 0x6F))

    def test_eleven_bytes(self):
        # "hello world": words 0x6C6C6568, 0x6F77206F, 0x00646C72.
        # Their XOR is 0x037F2975, and the length 11 gives 0x037F297E.
        # 0x037F297E * 0x9E3779B1 = 0x0229_3D97_339A_3E1E
        key = text_key("hello world")
        self.assertEqual(model.fold(key, 11), 0x037F297E)
        self.assertEqual(model.key_hash(key, 11), 0x339A3E1E)
        self.assertEqual(model.bank_and_set(key, 11), (0, 0xCE))

    def test_bytes_above_length_ignored(self):
        key = text_key("abcd")
        self.assertEqual(model.key_hash(key, 2), model.key_hash(key | (0xFF << 24), 2))
        self.assertNotEqual(model.key_hash(key, 2), model.key_hash(key, 3))


class AllocatorTest(unittest.TestCase):
    def test_two_granules_start_even(self):
        allocator = model.Allocator()
        self.assertEqual(allocator.allocate(2), 2)
        self.assertEqual(allocator.allocate(1), 4)
        self.assertEqual(allocator.allocate(2), 6)
        self.assertEqual(allocator.pointer, 8)

    def test_refusal_keeps_pointer(self):
        allocator = model.Allocator(limit=5)
        self.assertEqual(allocator.allocate(1), 1)
        self.assertEqual(allocator.allocate(2), 2)
        self.assertEqual(allocator.allocate(2), 0)
        self.assertEqual(allocator.pointer, 4)
        self.assertEqual(allocator.allocate(1), 4)
        self.assertEqual(allocator.allocate(1), 0)


def keys_of_place(bank, set_index, count, length=6):
    found = []
    value = 1
    while len(found) < count:
        if model.bank_and_set(value, length) == (bank, set_index) and model.mask_key(value, length) == value:
            found.append(value)
        value += 1
    return found


class BlockTest(unittest.TestCase):
    def test_same_key_one_insert(self):
        block = model.Ddu()
        first = block.field(text_key("key"), 3)
        self.assertEqual(block.field(text_key("key") | (0x55 << 40), 3), first)
        self.assertEqual(block.counters["inserts"], 1)
        self.assertEqual(block.counters["hits"], 1)
        self.assertEqual(block.memory[8 * first], ord("k"))

    def test_bad_lengths(self):
        block = model.Ddu()
        self.assertEqual(block.field(1, 0), 0)
        self.assertEqual(block.field(1, 17), 0)
        self.assertEqual(block.counters["bad_length"], 2)
        self.assertEqual(block.counters["inserts"], 0)

    def test_four_ways_then_round_robin(self):
        block = model.Ddu()
        keys = keys_of_place(2, 9, 6)
        handles = [block.field(key, 6) for key in keys[:4]]
        self.assertEqual([block.field(key, 6) for key in keys[:4]], handles)
        block.field(keys[4], 6)
        block.field(keys[5], 6)
        again = [block.field(key, 6) for key in keys[:2]]
        self.assertNotEqual(again, handles[:2])
        self.assertEqual(block.counters["inserts"], 8)

    def test_arena_full(self):
        block = model.Ddu(limit=3)
        self.assertEqual(block.field(text_key("abcdefghij"), 10), 0)
        self.assertEqual(block.field(text_key("abc"), 3), 1)
        self.assertEqual(block.field(text_key("xyz"), 3), 2)
        self.assertEqual(block.field(text_key("uvw"), 3), 0)
        self.assertEqual(block.counters["nulls"], 2)

    def test_clear_keeps_counters(self):
        block = model.Ddu()
        block.field(text_key("abc"), 3)
        block.clear()
        self.assertEqual(block.field(text_key("abc"), 3), 1)
        self.assertEqual(block.counters["inserts"], 2)


class PointerTest(unittest.TestCase):
    def test_revision_1_ignores_writes(self):
        block = model.Ddu()
        self.assertEqual(block.id_value, 0x44445501)
        self.assertFalse(block.write_pointer(0x100))
        self.assertEqual(block.alloc_ptr, 1)
        self.assertEqual(block.field(text_key("abc"), 3), 1)

    def test_write_while_idle(self):
        block = model.Ddu(revision=2)
        self.assertEqual(block.id_value, 0x44445502)
        self.assertTrue(block.write_pointer(0x101))
        self.assertEqual(block.alloc_ptr, 0x101)
        self.assertEqual(block.field(text_key("abc"), 3), 0x101)
        self.assertEqual(block.alloc_ptr, 0x102)

    def test_zero_loads_one(self):
        block = model.Ddu(revision=2)
        block.write_pointer(0x300)
        block.write_pointer(0)
        self.assertEqual(block.alloc_ptr, 1)
        self.assertEqual(block.field(text_key("abc"), 3), 1)

    def test_bits_31_to_21_ignored(self):
        block = model.Ddu(revision=2)
        block.write_pointer(0xFFE00156)
        self.assertEqual(block.alloc_ptr, 0x156)
        block.write_pointer(0x80200000)
        self.assertEqual(block.alloc_ptr, 1)
        block.write_pointer(0xFFFFFFFF)
        self.assertEqual(block.alloc_ptr, 0x1FFFFF)

    def test_ignored_while_not_idle(self):
        block = model.Ddu(revision=2)
        block.write_pointer(0x200)
        self.assertFalse(block.write_pointer(0x4000, idle=False))
        self.assertEqual(block.alloc_ptr, 0x200)

    def test_odd_and_even_pointers(self):
        block = model.Ddu(revision=2)
        block.write_pointer(0x101)
        self.assertEqual(block.field(text_key("abcdefghijkl"), 12), 0x102)
        self.assertEqual(block.alloc_ptr, 0x104)
        block.write_pointer(0x400)
        self.assertEqual(block.field(text_key("mnopqrstuvwxyz"), 14), 0x400)
        self.assertEqual(block.alloc_ptr, 0x402)
        block.write_pointer(0x501)
        self.assertEqual(block.field(text_key("abc"), 3), 0x501)

    def test_pointer_at_and_above_limit(self):
        block = model.Ddu(limit=0x800, revision=2)
        block.write_pointer(0x700)
        stored = block.field(text_key("stored"), 6)
        self.assertEqual(stored, 0x700)
        for pointer in (0x800, 0x900):
            block.write_pointer(pointer)
            self.assertEqual(block.field(text_key("fresh"), 5), 0)
            self.assertEqual(block.field(text_key("stored"), 6), stored)
        self.assertEqual(block.counters["nulls"], 2)
        block.clear()
        block.write_pointer(0x7F0)
        self.assertEqual(block.field(text_key("fresh"), 5), 0x7F0)
        block.write_pointer(0x800)
        self.assertEqual(block.field(text_key("later"), 5), 0)
        block.allocator.limit = 0x840
        self.assertEqual(block.field(text_key("later"), 5), 0x800)

    def test_lower_pointer_without_clear_gives_handles_again(self):
        # the block does not compare the pointer with the handles in use, so software lowers it only after a clear
        block = model.Ddu(revision=2)
        first = block.field(text_key("first"), 5)
        block.write_pointer(first)
        self.assertEqual(block.field(text_key("second"), 6), first)
        self.assertEqual(block.field(text_key("first"), 5), first)
        self.assertEqual(block.memory[8 * first], ord("s"))

    def test_top_of_range(self):
        block = model.Ddu(revision=2)
        block.write_pointer(0x1FFFFE)
        self.assertEqual(block.field(text_key("abcdefghij"), 10), 0)
        self.assertEqual(block.field(text_key("abc"), 3), 0x1FFFFE)
        self.assertEqual(block.field(text_key("xyz"), 3), 0)
        block.write_pointer(0x1FFFFF)
        self.assertEqual(block.field(text_key("uvw"), 3), 0)
        self.assertEqual(block.alloc_ptr, 0x1FFFFF)

    def test_clear_and_reset_set_one(self):
        block = model.Ddu(revision=2)
        block.write_pointer(0x555)
        block.clear()
        self.assertEqual(block.alloc_ptr, 1)
        block.write_pointer(0x555)
        block.reset()
        self.assertEqual(block.alloc_ptr, 1)
        self.assertEqual(block.revision, 2)


class ClearWindowTest(unittest.TestCase):
    # cycles 0 to 3 of a clear that waited for idle; the banks report it from cycle 3
    def test_revision_3(self):
        block = model.Ddu(revision=3)
        self.assertEqual(block.id_value, 0x44445503)
        self.assertTrue(block.write_pointer(0x101))
        self.assertEqual(block.field(text_key("abc"), 3), 0x101)
        self.assertFalse(block.write_pointer(0x200, idle=False))
        self.assertFalse(block.start_bist(idle=False))
        self.assertTrue(block.start_bist())
        self.assertEqual(block.alloc_ptr, 1)

    def test_status(self):
        for revision, first_cycles in ((1, dict(idle=1, clearing=0)), (2, dict(idle=1, clearing=0)),
                                       (3, dict(idle=0, clearing=1))):
            block = model.Ddu(revision=revision)
            self.assertEqual(block.status(), dict(idle=1, clearing=0))
            for cycle in range(3):
                self.assertEqual(block.status(cycle), first_cycles)
            self.assertEqual(block.status(3), dict(idle=1, clearing=1))

    def test_pointer_write_in_each_cycle(self):
        # revision 2 keeps a write of cycle 1 or 2 after the clear, since the clear set the pointer to 1 in cycle 0
        taken = {1: [False] * 4, 2: [False, True, True, False], 3: [False] * 4}
        for revision, expected in taken.items():
            for cycle in range(4):
                block = model.Ddu(revision=revision)
                block.field(text_key("held"), 4)
                block.clear()
                self.assertEqual(block.write_pointer(0x40100, clear_cycle=cycle), expected[cycle])
                self.assertEqual(block.alloc_ptr, 0x40100 if expected[cycle] else 1)
                self.assertEqual(block.field(text_key("held"), 4), block.alloc_ptr - 1)

    def test_bist_start_in_each_cycle(self):
        taken = {1: [False, True, True, False], 2: [False, True, True, False], 3: [False] * 4}
        for revision, expected in taken.items():
            for cycle in range(4):
                block = model.Ddu(revision=revision)
                block.field(text_key("held"), 4)
                block.clear()
                self.assertEqual(block.start_bist(clear_cycle=cycle), expected[cycle])
                self.assertEqual(block.alloc_ptr, 1)
                self.assertEqual(block.field(text_key("held"), 4), 1)


class TraceTest(unittest.TestCase):
    def good_trace(self):
        key = text_key("abcdef")
        return [
            f"FIELD 10 key={key:x} len=6 slot=1",
            f"FIELD 11 key={key:x} len=6 slot=2",
            f"WRITE 14 handle=1 len=6 key={key:x}",
            "BRESP 40 handle=1 resp=0",
            "PATCH 41 slot=1 handle=1",
            "PATCH 42 slot=2 handle=1",
            "IDLE 60",
        ]

    def test_good_trace_passes(self):
        checker = model.TraceChecker()
        self.assertEqual(model.parse_trace(self.good_trace(), checker), 2)
        self.assertEqual(checker.errors, [])

    def test_patch_before_response_fails(self):
        lines = self.good_trace()
        lines[3] = "BRESP 41 handle=1 resp=0"
        checker = model.TraceChecker()
        model.parse_trace(lines, checker)
        self.assertTrue(any("before its write response" in line for line in checker.errors))

    def test_second_handle_fails(self):
        key = text_key("abcdef")
        lines = self.good_trace()[:-1] + [
            f"FIELD 50 key={key:x} len=6 slot=3",
            f"WRITE 52 handle=2 len=6 key={key:x}",
            "BRESP 60 handle=2 resp=0",
            "PATCH 61 slot=3 handle=2",
        ]
        checker = model.TraceChecker()
        model.parse_trace(lines, checker)
        self.assertTrue(any("second handle" in line for line in checker.errors))

    def test_order_fails(self):
        lines = self.good_trace()
        lines[4], lines[5] = "PATCH 41 slot=2 handle=1", "PATCH 42 slot=1 handle=1"
        checker = model.TraceChecker()
        model.parse_trace(lines, checker)
        self.assertTrue(any("patch slot" in line for line in checker.errors))

    def test_refusal_before_an_earlier_idle(self):
        # Banks are served in bank order, so the block can refuse the first field where the model refuses the later
        # ones. The count of inserts is not comparable for the rest of the epoch, across later idle points too.
        wide = text_key("abcdefghij")
        first = text_key("abc")
        second = text_key("xyz")
        lines = [
            "CONFIG 1 limit=4",
            f"FIELD 10 key={wide:x} len=10 slot=1",
            f"FIELD 11 key={first:x} len=3 slot=2",
            f"FIELD 12 key={second:x} len=3 slot=3",
            f"WRITE 14 handle=1 len=3 key={first:x}",
            f"WRITE 15 handle=2 len=3 key={second:x}",
            "BRESP 40 handle=1 resp=0",
            "BRESP 41 handle=2 resp=0",
            "PATCH 42 slot=1 handle=0",
            "PATCH 43 slot=2 handle=1",
            "PATCH 44 slot=3 handle=2",
            "IDLE 50",
            "IDLE 60",
        ]
        checker = model.TraceChecker()
        model.parse_trace(lines, checker)
        self.assertEqual(checker.errors, [])


class PointerTraceTest(unittest.TestCase):
    def loaded_trace(self):
        key = text_key("abcdefghijk")
        return [
            "POINTER 5 value=257",
            f"FIELD 10 key={key:x} len=11 slot=1",
            f"WRITE 14 handle=258 len=11 key={key:x}",
            "BRESP 40 handle=258 resp=0",
            "PATCH 41 slot=1 handle=258",
            "IDLE 60",
        ]

    def test_load_in_revision_2_passes(self):
        checker = model.TraceChecker(revision=2)
        self.assertEqual(model.parse_trace(self.loaded_trace(), checker), 1)
        self.assertEqual(checker.errors, [])

    def test_load_in_revision_3_passes(self):
        checker = model.TraceChecker(revision=3)
        self.assertEqual(model.parse_trace(self.loaded_trace(), checker), 1)
        self.assertEqual(checker.errors, [])

    def test_load_in_revision_1_fails(self):
        checker = model.TraceChecker()
        model.parse_trace(self.loaded_trace(), checker)
        self.assertTrue(any("revision 1" in line for line in checker.errors))

    def test_write_off_the_loaded_pointer_fails(self):
        lines = self.loaded_trace()
        lines[0] = "POINTER 5 value=300"
        checker = model.TraceChecker(revision=2)
        model.parse_trace(lines, checker)
        self.assertTrue(any("allocator's next is 300" in line for line in checker.errors))

    def test_room_given_back_by_a_lower_pointer(self):
        # refused at the limit, then inserted once the pointer is lowered
        key = text_key("abc")
        lines = [
            "CONFIG 1 limit=2048",
            "POINTER 2 value=2048",
            f"FIELD 10 key={key:x} len=3 slot=1",
            "PATCH 20 slot=1 handle=0",
            "IDLE 30",
            "POINTER 40 value=2016",
            f"FIELD 50 key={key:x} len=3 slot=2",
            f"WRITE 54 handle=2016 len=3 key={key:x}",
            "BRESP 80 handle=2016 resp=0",
            "PATCH 81 slot=2 handle=2016",
            "IDLE 90",
        ]
        checker = model.TraceChecker(revision=2)
        model.parse_trace(lines, checker)
        self.assertEqual(checker.errors, [])


if __name__ == "__main__":
    unittest.main()
