#!/usr/bin/env python3
"""Function-level reference model of Geirrod-DDU, and a checker of bench traces.

The model keeps no time, so its handles need not match a block's: the checker
holds a trace to the rules of the interface and uses the model for the hash and
for the inserts of sets that never overflow. Revision 2 differs from revision 1
in ID and in ALLOC_PTR, which takes writes while the block is idle. Revision 3
differs from revision 2 in ID and in the first cycles of a clear that waited for
idle, in which STATUS shows the clear and neither a pointer write nor a BIST
start is taken.
"""

import argparse
import sys

HASH_MULTIPLIER = 0x9E3779B1
BANKS = 4
SETS = 256
WAYS = 4
ARENA_LIMIT_RESET = 0x1FFFFF
HANDLE_MASK = 0x1FFFFF
IN_FLIGHT_LIMIT = 256
ID_VALUES = {1: 0x44445501, 2: 0x44445502, 3: 0x44445503}

# a clear that waited for idle starts in its cycle 0, and the banks report it busy from this cycle on
CLEAR_REPORTED_CYCLE = 3


def mask_key(key, length):
    """Key as an integer, byte 0 in bits 7:0, with the bytes at and above length cleared."""
    if length >= 16:
        return key & ((1 << 128) - 1)
    return key & ((1 << (8 * length)) - 1)


def length_good(length):
    return 1 <= length <= 16


def fold(key, length):
    masked = mask_key(key, length)
    value = 0
    for word in range(4):
        value ^= (masked >> (32 * word)) & 0xFFFFFFFF
    return value ^ (length & 0x1F)


def key_hash(key, length):
    return (fold(key, length) * HASH_MULTIPLIER) & 0xFFFFFFFF


def bank_and_set(key, length):
    value = key_hash(key, length)
    return value >> 30, (value >> 22) & 0xFF


def granules(length):
    return 2 if length > 8 else 1


def aligned_handle(pointer, size):
    if size == 2 and pointer % 2 == 1:
        return pointer + 1
    return pointer


def key_bytes(key, length):
    return mask_key(key, length).to_bytes(16, "little")[:length]


class Allocator:
    def __init__(self, limit=ARENA_LIMIT_RESET):
        self.limit = limit
        self.pointer = 1

    def clear(self):
        self.pointer = 1

    def load(self, value):
        """A taken write of ALLOC_PTR: bits 20:0 of the value, and 0 loads 1."""
        self.pointer = (value & HANDLE_MASK) or 1

    def allocate(self, size):
        """Handle for size granules, or 0 when the arena has no room (the pointer then stays)."""
        handle = aligned_handle(self.pointer, size)
        if handle + size > self.limit:
            return 0
        self.pointer = handle + size
        return handle


class Bank:
    def __init__(self):
        self.clear()

    def clear(self):
        self.ways = [[None] * WAYS for _ in range(SETS)]
        self.round_robin = 0

    def find(self, set_index, identity):
        for entry in self.ways[set_index]:
            if entry is not None and entry[0] == identity:
                return entry[1]
        return None

    def insert(self, set_index, identity, handle):
        """Store the key; return the identity of the key it displaced, or None."""
        ways = self.ways[set_index]
        for way, entry in enumerate(ways):
            if entry is None:
                ways[way] = (identity, handle)
                return None
        way = self.round_robin
        self.round_robin = (self.round_robin + 1) % WAYS
        displaced = ways[way][0]
        ways[way] = (identity, handle)
        return displaced


class Ddu:
    """The block as seen at its ports, one field at a time."""

    def __init__(self, base=0, limit=ARENA_LIMIT_RESET, revision=1):
        if revision not in ID_VALUES:
            raise ValueError(f"no revision {revision}")
        self.revision = revision
        self.id_value = ID_VALUES[revision]
        self.base = base
        self.allocator = Allocator(limit)
        self.banks = [Bank() for _ in range(BANKS)]
        self.memory = {}
        self.writes = []
        self.counters = dict(fields=0, hits=0, inserts=0, nulls=0, bad_length=0)

    def reset(self):
        self.__init__(0, ARENA_LIMIT_RESET, self.revision)

    def clear(self):
        """CTRL.CLEAR, a BIST start or the clear after BIST: tables empty, pointer back to 1, counters kept."""
        for bank in self.banks:
            bank.clear()
        self.allocator.clear()

    @property
    def alloc_ptr(self):
        return self.allocator.pointer

    def unseen_clear(self, clear_cycle):
        """True in the cycles of a clear that waited in which revisions 1 and 2 see no clear.

        clear_cycle counts from the clear's first cycle, in which the clear's
        own start still refuses a write or a BIST start; None is no clear.
        """
        return self.revision < 3 and clear_cycle is not None and 0 < clear_cycle < CLEAR_REPORTED_CYCLE

    def status(self, clear_cycle=None):
        """IDLE and CLEARING of STATUS with nothing in flight, in a cycle of a clear that waited (None: no clear)."""
        if clear_cycle is None:
            return dict(idle=1, clearing=0)
        if clear_cycle < CLEAR_REPORTED_CYCLE:
            return dict(idle=1, clearing=0) if self.revision < 3 else dict(idle=0, clearing=1)
        return dict(idle=1, clearing=1)

    def write_pointer(self, value, idle=True, clear_cycle=None):
        """A write of ALLOC_PTR; True when it was taken.

        Revision 2 takes it only while the block is idle: CTRL.ENABLE 0,
        nothing in flight, no clear or BIST start waiting and neither running.
        It also takes a write in cycles 1 and 2 of a clear that waited, which
        revision 3 refuses. The caller applies such a clear first, since it
        sets the pointer to 1 in its cycle 0. A write that is not taken
        changes nothing.
        """
        if self.revision < 2:
            return False
        if clear_cycle is not None:
            idle = self.unseen_clear(clear_cycle)
        if not idle:
            return False
        self.allocator.load(value)
        return True

    def start_bist(self, idle=True, clear_cycle=None):
        """A write of CTRL.BIST_START; True when the BIST started, False when it was refused.

        BIST overwrites the tables, and the clear at its end leaves them empty
        and the pointer at 1. Revisions 1 and 2 also start it in cycles 1 and 2
        of a clear that waited, which revision 3 refuses.
        """
        if clear_cycle is not None:
            idle = self.unseen_clear(clear_cycle)
        if not idle:
            return False
        self.clear()
        return True

    def field(self, key, length):
        """Handle of one field (0 for null)."""
        self.counters["fields"] += 1
        if not length_good(length):
            self.counters["bad_length"] += 1
            return 0
        identity = (length, mask_key(key, length))
        bank, set_index = bank_and_set(key, length)
        handle = self.banks[bank].find(set_index, identity)
        if handle is not None:
            self.counters["hits"] += 1
            return handle
        handle = self.allocator.allocate(granules(length))
        if handle == 0:
            self.counters["nulls"] += 1
            return 0
        self.banks[bank].insert(set_index, identity, handle)
        address = self.base + 8 * handle
        for offset, value in enumerate(key_bytes(key, length)):
            self.memory[address + offset] = value
        self.writes.append((handle, length, mask_key(key, length)))
        self.counters["inserts"] += 1
        return handle


class TraceChecker:
    """Rules of the interface over a trace of fields, patches, writes and responses.

    Call the methods in the order of the trace. Each rule that fails adds one
    line to errors.
    """

    def __init__(self, limit=ARENA_LIMIT_RESET, revision=1):
        self.errors = []
        self.limit = limit
        self.revision = revision
        self.reference = Ddu(limit=limit, revision=revision)
        self.in_flight = []
        self.start_epoch()

    def fail(self, cycle, text):
        self.errors.append(f"cycle {cycle}: {text}")

    def start_epoch(self):
        self.pointer = 1
        self.writes = {}
        self.handle_of = {}
        self.place_keys = {}
        self.seen = set()
        self.nulls = []
        self.refused = False
        self.used = set()
        self.limit_raised = False
        self.reference.clear()
        self.model_writes = len(self.reference.writes)

    def reset(self, cycle):
        self.in_flight = []
        self.limit = ARENA_LIMIT_RESET
        self.reference = Ddu(limit=self.limit, revision=self.revision)
        self.start_epoch()

    def configure(self, cycle, limit):
        if limit > self.limit:
            self.limit_raised = True
        self.limit = limit
        self.reference.allocator.limit = limit

    def load(self, cycle, value):
        """A write of ALLOC_PTR that the idle block took.

        The refusals so far are judged against the old pointer and then
        forgotten, since a lower pointer gives room back.
        """
        if self.revision < 2:
            self.fail(cycle, f"ALLOC_PTR loaded with {value:x}, but revision 1 ignores writes to it")
            return
        self.close(cycle)
        self.reference.write_pointer(value)
        self.handle_of = {identity: handle for identity, handle in self.handle_of.items() if handle != 0}
        self.pointer = self.reference.alloc_ptr

    def field(self, cycle, key, length, slot):
        if len(self.in_flight) >= IN_FLIGHT_LIMIT:
            self.fail(cycle, f"field accepted with {len(self.in_flight)} in flight")
        entry = dict(cycle=cycle, key=key, length=length, slot=slot, good=length_good(length))
        if entry["good"]:
            identity = (length, mask_key(key, length))
            bank, set_index = bank_and_set(key, length)
            place = bank * SETS + set_index
            if identity not in self.seen:
                self.seen.add(identity)
                self.place_keys[place] = self.place_keys.get(place, 0) + 1
            entry.update(identity=identity, place=place, evictable=self.place_keys[place] > WAYS)
            self.reference.field(key, length)
        self.in_flight.append(entry)

    def write(self, cycle, handle, length, key):
        size = granules(length)
        expected = aligned_handle(self.pointer, size)
        if handle != expected:
            self.fail(cycle, f"write at handle {handle}, the allocator's next is {expected}")
        if handle < 1 or handle + size > self.limit:
            self.fail(cycle, f"write at handle {handle} outside the arena (limit {self.limit})")
        if handle in self.writes:
            self.fail(cycle, f"handle {handle} written twice")
        self.pointer = max(self.pointer, handle + size)
        self.writes[handle] = dict(identity=(length, mask_key(key, length)), answered=None, resp=None)

    def response(self, cycle, handle, resp):
        if handle in self.writes:
            self.writes[handle]["answered"] = cycle
            self.writes[handle]["resp"] = resp

    def patch(self, cycle, slot, handle):
        if not self.in_flight:
            self.fail(cycle, f"patch {slot:x} with no field in flight")
            return
        entry = self.in_flight.pop(0)
        if slot != entry["slot"]:
            self.fail(cycle, f"patch slot {slot:x}, expected {entry['slot']:x}")
        if not entry["good"]:
            if handle != 0:
                self.fail(cycle, f"length {entry['length']} answered with handle {handle}")
            return
        identity = entry["identity"]
        previous = self.handle_of.get(identity)
        if handle == 0:
            if previous and not entry["evictable"]:
                self.fail(cycle, "null for a stored key of a set that never held more than four keys")
            self.nulls.append(granules(entry["length"]))
            self.refused = True
            self.handle_of[identity] = 0
            return
        write = self.writes.get(handle)
        if write is None:
            self.fail(cycle, f"handle {handle} has no write")
        else:
            if write["identity"] != identity:
                self.fail(cycle, f"handle {handle} holds another key")
            if write["answered"] is None or write["answered"] >= cycle:
                self.fail(cycle, f"patch with handle {handle} before its write response")
            elif write["resp"] >= 2:
                self.fail(cycle, f"patch with handle {handle}, whose write failed")
        if previous is not None and previous != handle:
            if previous == 0:
                if not self.limit_raised:
                    self.fail(cycle, f"handle {handle} for a key refused before")
            elif not entry["evictable"]:
                self.fail(cycle, f"second handle {handle} (first {previous}) in a set of at most four keys")
            elif handle < previous:
                self.fail(cycle, f"key went back from handle {previous} to {handle}")
        self.handle_of[identity] = handle
        self.used.add(handle)

    def close(self, cycle):
        """Checks over the whole epoch; the block must be idle."""
        for size in self.nulls:
            if aligned_handle(self.pointer, size) + size <= self.limit and not self.limit_raised:
                self.fail(cycle, f"a key of {size} granules was refused with room left")
        for handle in self.writes:
            if handle not in self.used:
                self.fail(cycle, f"the write of handle {handle} reached no patch")

        # with no eviction and no refusal since the last clear the model and the trace insert the same keys
        model_inserts = len(self.reference.writes) - self.model_writes
        if not self.refused and all(count <= WAYS for count in self.place_keys.values()):
            if model_inserts != len(self.writes):
                self.fail(cycle, f"{len(self.writes)} inserts, the model makes {model_inserts}")
        self.nulls = []


def parse_trace(lines, checker):
    """Feed the bench's +trace lines to a checker; return the number of patches read."""
    patches = 0
    for line in lines:
        words = line.split()
        if not words or words[0] not in ("FIELD", "PATCH", "WRITE", "BRESP", "EPOCH", "RESET", "CONFIG", "POINTER", "IDLE"):
            continue
        kind, cycle = words[0], int(words[1])
        values = dict(word.split("=", 1) for word in words[2:] if "=" in word)
        if kind == "FIELD":
            key, length = int(values["key"], 16), int(values["len"])
            if "place" in values and length_good(length):
                bank, set_index = bank_and_set(key, length)
                if int(values["place"]) != bank * SETS + set_index:
                    checker.fail(cycle, f"the bench puts key {key:x} in place {values['place']}, the model in {bank * SETS + set_index}")
            checker.field(cycle, key, length, int(values["slot"], 16))
        elif kind == "PATCH":
            checker.patch(cycle, int(values["slot"], 16), int(values["handle"]))
            patches += 1
        elif kind == "WRITE":
            checker.write(cycle, int(values["handle"]), int(values["len"]), int(values["key"], 16))
        elif kind == "BRESP":
            checker.response(cycle, int(values["handle"]), int(values["resp"]))
        elif kind == "EPOCH":
            checker.start_epoch()
        elif kind == "RESET":
            checker.reset(cycle)
        elif kind == "CONFIG":
            checker.configure(cycle, int(values["limit"]))
        elif kind == "POINTER":
            checker.load(cycle, int(values["value"]))
        elif kind == "IDLE":
            checker.close(cycle)
    return patches


def main():
    parser = argparse.ArgumentParser(description="Hash of a key, or a check of a bench trace.")
    parser.add_argument("--key", help="key bytes as text, for its hash, bank and set")
    parser.add_argument("--trace", help="log of a bench run with +trace")
    parser.add_argument("--revision", type=int, choices=sorted(ID_VALUES), default=2,
                        help="revision of the block in the traced run (the bench's +revision)")
    arguments = parser.parse_args()
    if arguments.key is not None:
        data = arguments.key.encode()
        key = int.from_bytes(data, "little")
        bank, set_index = bank_and_set(key, len(data))
        print(f"hash {key_hash(key, len(data)):08x} bank {bank} set {set_index}")
    if arguments.trace:
        checker = TraceChecker(revision=arguments.revision)
        with open(arguments.trace) as log:
            patches = parse_trace(log, checker)
        for line in checker.errors[:20]:
            print(line)
        print(f"{patches} patches, {len(checker.errors)} errors")
        return 1 if checker.errors or patches == 0 else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
