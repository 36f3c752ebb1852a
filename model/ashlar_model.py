#!/usr/bin/env python3
# Ashlar-IPT reference model

import argparse
import random
import sys

KEY_BITS = 29
KEY_MASK = (1 << KEY_BITS) - 1
BUCKET_BITS = 13
ENTRY_COUNT = 16384
BUCKET_COUNT = 8192
HOP_LIMIT = 16
CHAIN_CAPACITY = 16
VICTIM_ENTRIES = 48

# Host response codes
OK = 0
UNMAPPED = 1
HOP_LIMIT_CODE = 2
NO_WRITE = 3
BAD_OPCODE = 4

# Command results
DONE = 0
NOT_FOUND = 1
DUPLICATE_KEY = 2
ENTRY_IN_USE = 3
CHAIN_FULL = 4
ABORTED = 5

# Commands
INSERT = 1
DELETE = 2
CLEAR = 3

# Register offsets
CMD = 0x00
KEY = 0x04
ENTRY = 0x08
STATUS = 0x0C
PROBES = 0x10
UNMAPPED_COUNT = 0x14
HOPLIMIT_COUNT = 0x18

OKAY = 0
ERROR = 1


# Hash

def rotl29(value, amount):
    return ((value << amount) | (value >> (KEY_BITS - amount))) & KEY_MASK


def mix(key):
    first = key ^ rotl29(key, 5) ^ rotl29(key, 18)
    return first ^ rotl29(first, 11) ^ rotl29(first, 23)


def mix_columns():
    return [mix(1 << bit) for bit in range(KEY_BITS)]


def invert_matrix(columns):
    """Return the columns of the inverse of a GF(2) matrix given by its columns."""
    size = len(columns)

    # Build rows of [A | I]
    rows = []
    for row in range(size):
        left = 0
        for column in range(size):
            if (columns[column] >> row) & 1:
                left |= 1 << column
        rows.append([left, 1 << row])

    # Eliminate column by column
    for column in range(size):
        pivot = None
        for row in range(column, size):
            if (rows[row][0] >> column) & 1:
                pivot = row
                break
        if pivot is None:
            raise ValueError("matrix is singular")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column and (rows[row][0] >> column) & 1:
                rows[row][0] ^= rows[column][0]
                rows[row][1] ^= rows[column][1]

    # Read the inverse back as columns
    inverse = [0] * size
    for row in range(size):
        for column in range(size):
            if (rows[row][1] >> column) & 1:
                inverse[column] |= 1 << row
    return inverse


def apply_matrix(columns, value):
    result = 0
    for bit, column in enumerate(columns):
        if (value >> bit) & 1:
            result ^= column
    return result


UNMIX_COLUMNS = invert_matrix(mix_columns())


def unmix(hash_value):
    return apply_matrix(UNMIX_COLUMNS, hash_value)


# Key and table fields

def make_key(owner, hpa):
    return ((owner & 7) << 26) | ((hpa >> 26) & ((1 << 26) - 1))


def key_owner(key):
    return (key >> 26) & 7


def bucket_of(hash_value):
    return hash_value & (BUCKET_COUNT - 1)


def tag_of(hash_value):
    return hash_value >> BUCKET_BITS


def anchor_place(bucket):
    """Bank, row and lane of a bucket's head in the anchor banks."""
    return bucket & 7, (bucket >> 3) & 0xFF, (bucket >> 11) & 3


def entry_place(entry):
    """Bank and row of an inverted-table entry."""
    return entry & 7, entry >> 3


def colliding_keys(bucket, count, owner=None, start_tag=0):
    """Keys whose hash falls in one bucket, optionally of one owner only."""
    keys = []
    tag = start_tag
    while len(keys) < count:
        if tag >= 1 << 16:
            raise ValueError("not enough keys in bucket")
        key = unmix((tag << BUCKET_BITS) | bucket)
        if owner is None or key_owner(key) == owner:
            keys.append(key)
        tag += 1
    return keys


# Host words

def pack_request(hpa, tag, opcode):
    return (hpa & ((1 << 52) - 1)) | ((tag & 0x3FF) << 52) | ((opcode & 3) << 62)


def unpack_request(word):
    return word & ((1 << 52) - 1), (word >> 52) & 0x3FF, (word >> 62) & 3


def pack_response(tag, block, code, attributes):
    return (tag & 0x3FF) | ((block & 0x3FFF) << 10) | ((code & 7) << 24) | ((attributes & 7) << 29)


def unpack_response(word):
    return word & 0x3FF, (word >> 10) & 0x3FFF, (word >> 24) & 7, (word >> 29) & 7


# Inverted table

class Entry:
    __slots__ = ("valid", "owner", "tag", "next", "chain_end", "writable", "attributes")

    def __init__(self):
        self.valid = False
        self.owner = 0
        self.tag = 0
        self.next = 0
        self.chain_end = False
        self.writable = False
        self.attributes = 0

    def state(self):
        return (self.attributes << 2) | (int(self.writable) << 1) | int(self.chain_end)

    def word(self):
        """The 39-bit word as stored in its fakeram7_2048x39 bank."""
        return ((int(self.valid) << 38) | (self.owner << 35) | (self.tag << 19)
                | (self.next << 5) | self.state())


class Translation:
    __slots__ = ("code", "block", "writable", "attributes", "hops")

    def __init__(self, code, block=0, writable=False, attributes=0, hops=0):
        self.code = code
        self.block = block
        self.writable = writable
        self.attributes = attributes
        self.hops = hops


class Table:
    def __init__(self):
        self.clear()

    def clear(self):
        self.head_valid = [False] * BUCKET_COUNT
        self.head = [0] * BUCKET_COUNT
        self.entries = [Entry() for _ in range(ENTRY_COUNT)]

    def anchor_word(self, bank, row):
        """The 64-bit word of one anchor bank row, four 16-bit lanes."""
        word = 0
        for lane in range(4):
            bucket = (lane << 11) | (row << 3) | bank
            lane_word = (int(self.head_valid[bucket]) << 15) | self.head[bucket]
            word |= lane_word << (16 * lane)
        return word

    def walk(self, bucket):
        """Entries read by a probe of a bucket, up to the hop limit."""
        path = []
        if not self.head_valid[bucket]:
            return path, True
        index = self.head[bucket]
        for _ in range(HOP_LIMIT):
            entry = self.entries[index]
            path.append(index)
            if not entry.valid or entry.chain_end:
                return path, True
            index = entry.next
        return path, False

    def probe(self, owner, hash_value):
        """Look a hash up as the probe pipeline does and return the table's answer."""
        path, ended = self.walk(bucket_of(hash_value))
        for hops, index in enumerate(path, start=1):
            entry = self.entries[index]
            if not entry.valid:
                return Translation(UNMAPPED, hops=hops)
            if entry.owner == owner and entry.tag == tag_of(hash_value):
                return Translation(OK, index, entry.writable, entry.attributes, hops)
        if ended:
            return Translation(UNMAPPED, hops=len(path))
        return Translation(HOP_LIMIT_CODE, hops=len(path))

    def chain(self, bucket):
        path, _ = self.walk(bucket)
        return path

    def insert(self, key, block, writable, attributes):
        hash_value = mix(key)
        bucket = bucket_of(hash_value)
        path, ended = self.walk(bucket)

        # Reject a duplicate
        for index in path:
            entry = self.entries[index]
            if entry.valid and entry.owner == key_owner(key) and entry.tag == tag_of(hash_value):
                return DUPLICATE_KEY

        # Reject a full chain
        if len(path) >= CHAIN_CAPACITY or not ended:
            return CHAIN_FULL

        # Reject an entry in use
        entry = self.entries[block]
        if entry.valid:
            return ENTRY_IN_USE

        # Write the entry, then the head
        entry.valid = True
        entry.owner = key_owner(key)
        entry.tag = tag_of(hash_value)
        entry.writable = bool(writable)
        entry.attributes = attributes & 7
        entry.chain_end = not self.head_valid[bucket]
        entry.next = self.head[bucket] if self.head_valid[bucket] else 0
        self.head_valid[bucket] = True
        self.head[bucket] = block
        return DONE

    def find(self, key):
        """Predecessor and entry of a key on its chain, or None."""
        hash_value = mix(key)
        predecessor = None
        for index in self.chain(bucket_of(hash_value)):
            entry = self.entries[index]
            if entry.valid and entry.owner == key_owner(key) and entry.tag == tag_of(hash_value):
                return predecessor, index
            predecessor = index
        return None

    def unlink(self, key):
        """Delete step 2: unlink the key's entry with one write. Returns the entry or None."""
        found = self.find(key)
        if found is None:
            return None
        predecessor, index = found
        entry = self.entries[index]
        if predecessor is None:
            bucket = bucket_of(mix(key))
            self.head_valid[bucket] = not entry.chain_end
            self.head[bucket] = 0 if entry.chain_end else entry.next
        else:
            self.entries[predecessor].next = entry.next
            self.entries[predecessor].chain_end = entry.chain_end
        return index

    def release(self, index):
        """Delete step 4: clear the unlinked entry's valid bit."""
        self.entries[index].valid = False


# Victim cache of one port

class VictimCache:
    """Set semantics of one port's victim cache, not cycle accurate."""

    def __init__(self, capacity=VICTIM_ENTRIES):
        self.capacity = capacity
        self.slots = [None] * capacity
        self.pointer = 0
        self.filter_key = None

    def lookup(self, key):
        for slot in self.slots:
            if slot is not None and slot[0] == key:
                return slot
        return None

    def keys(self):
        return [slot[0] for slot in self.slots if slot is not None]

    def fill(self, key, block, writable, attributes, older_miss=False, invalidating=None):
        """Fill a found response. Returns True when the entry was written."""
        if invalidating == key:
            return False
        if self.lookup(key) is not None or older_miss or self.filter_key == key:
            return False
        if None in self.slots:
            place = self.slots.index(None)
        else:
            place = self.pointer
            self.pointer = (self.pointer + 1) % self.capacity
        self.slots[place] = (key, block, writable, attributes)
        return True

    def invalidate(self, key):
        """Delete step 1: drop the key and arm the fill filter."""
        self.slots = [None if slot is not None and slot[0] == key else slot for slot in self.slots]
        self.filter_key = key

    def release_filter(self):
        self.filter_key = None

    def flush(self):
        self.slots = [None] * self.capacity
        self.pointer = 0


# Ports and table together

class Translator:
    def __init__(self, victim_entries=VICTIM_ENTRIES):
        self.table = Table()
        self.caches = [VictimCache(victim_entries) for _ in range(8)]
        self.probes = 0
        self.unmapped = 0
        self.hop_limits = 0

    def respond(self, owner, opcode, translation):
        if translation.code != OK:
            return translation.code, 0, 0
        if opcode == 1 and not translation.writable:
            return NO_WRITE, 0, 0
        return OK, translation.block, translation.attributes

    def request(self, owner, hpa, opcode, fill=True):
        """Answer one request of port owner at once. Returns (code, block, attributes, hit)."""
        if opcode > 1:
            return BAD_OPCODE, 0, 0, False
        key = make_key(owner, hpa)
        cache = self.caches[owner]

        # Answer a victim hit
        slot = cache.lookup(key)
        if slot is not None:
            cached = Translation(OK, slot[1], slot[2], slot[3])
            return self.respond(owner, opcode, cached) + (True,)

        # Probe the table
        translation = self.table.probe(owner, mix(key))
        self.count(translation)
        if fill and translation.code == OK:
            cache.fill(key, translation.block, translation.writable, translation.attributes)
        return self.respond(owner, opcode, translation) + (False,)

    def count(self, translation):
        self.probes = (self.probes + 1) & 0xFFFFFFFF
        if translation.code == UNMAPPED:
            self.unmapped = (self.unmapped + 1) & 0xFFFFFFFF
        if translation.code == HOP_LIMIT_CODE:
            self.hop_limits = (self.hop_limits + 1) & 0xFFFFFFFF

    def insert(self, key, block, writable, attributes):
        return self.table.insert(key, block, writable, attributes)

    def delete(self, key):
        """The four delete steps, each completed before the next. Returns (result, block)."""
        for cache in self.caches:
            cache.invalidate(key)
        index = self.table.unlink(key)
        if index is not None:
            self.table.release(index)
        for cache in self.caches:
            cache.release_filter()
        if index is None:
            return NOT_FOUND, None
        return DONE, index

    def clear(self):
        self.table.clear()
        for cache in self.caches:
            cache.flush()

    def reset_mclk(self):
        self.clear()
        self.probes = 0
        self.unmapped = 0
        self.hop_limits = 0


# AHB-Lite register file

class Registers:
    """Register semantics. A command stays pending until finish() runs it."""

    def __init__(self, translator):
        self.translator = translator
        self.command = 0
        self.key = 0
        self.entry = 0
        self.result = 0
        self.pending = None
        self.clearing = False

    def busy(self):
        return self.pending is not None or self.clearing

    def write(self, address, data, size=2):
        if size != 2:
            return ERROR
        address &= 0xFFC
        if address == CMD:
            command = data & 3
            if command == 0:
                return OKAY
            if self.busy():
                return ERROR
            self.command = command
            self.pending = (command, self.key, self.entry)
        elif address == KEY:
            self.key = data & KEY_MASK
        elif address == ENTRY:
            self.entry = data & 0xF3FFF
        return OKAY

    def read(self, address, size=2):
        if size != 2:
            return 0, ERROR
        address &= 0xFFC
        values = {
            CMD: self.command,
            KEY: self.key,
            ENTRY: self.entry,
            STATUS: int(self.busy()) | (self.result << 1) | (int(self.clearing) << 4),
            PROBES: self.translator.probes,
            UNMAPPED_COUNT: self.translator.unmapped,
            HOPLIMIT_COUNT: self.translator.hop_limits,
        }
        return values.get(address, 0), OKAY

    def finish(self):
        """Run the pending command, or end a clear after mclk reset."""
        if self.clearing and self.pending is None:
            self.clearing = False
            return
        if self.pending is None:
            return
        command, key, entry = self.pending
        block = entry & 0x3FFF
        writable = (entry >> 16) & 1
        attributes = (entry >> 17) & 7
        if command == INSERT:
            self.result = self.translator.insert(key, block, writable, attributes)
        elif command == DELETE:
            self.result, freed = self.translator.delete(key)
            if self.result == DONE:
                self.entry = (self.entry & ~0x3FFF) | freed
        else:
            self.translator.clear()
            self.result = DONE
        self.pending = None

    def reset_mclk(self):
        self.result = ABORTED if self.pending is not None else 0
        self.pending = None
        self.translator.reset_mclk()
        self.clearing = True

    def reset_fclk(self):
        self.command = 0
        self.key = 0
        self.entry = 0


# Self-test

class Checker:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, name, got, want):
        self.checks += 1
        if got != want:
            self.failures += 1
            print(f"  FAIL {name}: got {got}, expected {want}")


def test_hash(check, generator):
    print("hash: inverse on random keys")
    for _ in range(2000):
        key = generator.getrandbits(KEY_BITS)
        check.expect(f"unmix(mix({key:#x}))", unmix(mix(key)), key)
        hash_value = generator.getrandbits(KEY_BITS)
        check.expect(f"mix(unmix({hash_value:#x}))", mix(unmix(hash_value)), hash_value)

    print("hash: linearity and unit vectors")
    for _ in range(200):
        first = generator.getrandbits(KEY_BITS)
        second = generator.getrandbits(KEY_BITS)
        check.expect("mix linear", mix(first ^ second), mix(first) ^ mix(second))
    for bit in range(KEY_BITS):
        check.expect(f"unmix unit {bit}", mix(UNMIX_COLUMNS[bit]), 1 << bit)

    print("hash: colliding keys share a bucket")
    bucket = generator.randrange(BUCKET_COUNT)
    keys = colliding_keys(bucket, 20, owner=3)
    check.expect("distinct keys", len(set(keys)), 20)
    for key in keys:
        check.expect("bucket", bucket_of(mix(key)), bucket)
        check.expect("owner", key_owner(key), 3)


def test_lookup_insert(check, generator):
    print("table: insert and lookup")
    model = Translator()
    hpa = generator.getrandbits(52)
    key = make_key(2, hpa)
    check.expect("unmapped before insert", model.request(2, hpa, 0)[:3], (UNMAPPED, 0, 0))
    check.expect("insert", model.insert(key, 100, 1, 5), DONE)
    check.expect("read translate", model.request(2, hpa, 0), (OK, 100, 5, False))
    check.expect("victim hit", model.request(2, hpa, 0), (OK, 100, 5, True))
    check.expect("other owner", model.request(3, hpa, 0)[:3], (UNMAPPED, 0, 0))
    check.expect("offset ignored", model.request(2, hpa ^ 0x3FFFFFF, 1)[:3], (OK, 100, 5))
    check.expect("bad opcode", model.request(2, hpa, 2)[:3], (BAD_OPCODE, 0, 0))

    print("table: write permission")
    read_only = make_key(2, hpa ^ (1 << 40))
    check.expect("insert read-only", model.insert(read_only, 101, 0, 2), DONE)
    check.expect("write translate refused", model.request(2, hpa ^ (1 << 40), 1)[:3], (NO_WRITE, 0, 0))
    check.expect("read translate allowed", model.request(2, hpa ^ (1 << 40), 0)[:3], (OK, 101, 2))
    check.expect("no write from victim", model.request(2, hpa ^ (1 << 40), 1), (NO_WRITE, 0, 0, True))

    print("table: duplicate and entry in use")
    check.expect("duplicate", model.insert(key, 200, 1, 0), DUPLICATE_KEY)
    other = make_key(2, hpa ^ (1 << 30))
    check.expect("entry in use", model.insert(other, 100, 1, 0), ENTRY_IN_USE)

    print("table: stored words")
    entry = model.table.entries[100]
    check.expect("valid bit", entry.word() >> 38, 1)
    check.expect("owner field", (entry.word() >> 35) & 7, 2)
    check.expect("tag field", (entry.word() >> 19) & 0xFFFF, tag_of(mix(key)))
    bank, row, lane = anchor_place(bucket_of(mix(key)))
    lane_word = (model.table.anchor_word(bank, row) >> (16 * lane)) & 0xFFFF
    check.expect("anchor lane", lane_word, 0x8000 | 100)


def test_chains(check, generator):
    print("chain: 16 entries, chain full, deepest entry")
    model = Translator()
    bucket = generator.randrange(BUCKET_COUNT)
    keys = colliding_keys(bucket, 18)
    blocks = generator.sample(range(ENTRY_COUNT), 18)
    for position in range(16):
        check.expect(f"insert {position}", model.insert(keys[position], blocks[position], 1, 0), DONE)
    check.expect("chain length", len(model.table.chain(bucket)), 16)
    check.expect("17th insert", model.insert(keys[16], blocks[16], 1, 0), CHAIN_FULL)
    check.expect("17th entry untouched", model.table.entries[blocks[16]].valid, False)
    check.expect("duplicate before chain full", model.insert(keys[3], blocks[17], 1, 0), DUPLICATE_KEY)

    deepest = model.table.probe(key_owner(keys[0]), mix(keys[0]))
    check.expect("deepest found", (deepest.code, deepest.block, deepest.hops), (OK, blocks[0], 16))
    head = model.table.probe(key_owner(keys[15]), mix(keys[15]))
    check.expect("head found", (head.code, head.hops), (OK, 1))
    missing = model.table.probe(key_owner(keys[16]), mix(keys[16]))
    check.expect("missing key walks chain", (missing.code, missing.hops), (UNMAPPED, 16))

    print("chain: hop limit on a damaged chain")
    model.table.entries[blocks[0]].chain_end = False
    model.table.entries[blocks[0]].next = blocks[15]
    looped = model.table.probe(key_owner(keys[16]), mix(keys[16]))
    check.expect("hop limit", (looped.code, looped.hops), (HOP_LIMIT_CODE, 16))
    model.request(key_owner(keys[16]), keys[16] << 26, 0)
    check.expect("hop limit counted", model.hop_limits, 1)

    print("chain: delete head, middle and tail")
    model = Translator()
    for position in range(5):
        model.insert(keys[position], blocks[position], 1, position & 7)
    order = model.table.chain(bucket)
    check.expect("head first", order, [blocks[4], blocks[3], blocks[2], blocks[1], blocks[0]])
    for position in (2, 4, 0):
        check.expect(f"delete {position}", model.delete(keys[position]), (DONE, blocks[position]))
        probe = model.table.probe(key_owner(keys[position]), mix(keys[position]))
        check.expect(f"deleted {position} unmapped", probe.code, UNMAPPED)
    check.expect("remaining chain", model.table.chain(bucket), [blocks[3], blocks[1]])
    check.expect("tail end flag", model.table.entries[blocks[1]].chain_end, True)
    check.expect("delete missing", model.delete(keys[0]), (NOT_FOUND, None))
    check.expect("reuse freed entry", model.insert(keys[10], blocks[0], 1, 0), DONE)
    for position in (3, 1, 10):
        check.expect(f"delete {position} again", model.delete(keys[position])[0], DONE)
    check.expect("bucket empty", model.table.head_valid[bucket], False)

    print("chain: random inserts and deletes against a dictionary")
    model = Translator()
    bucket_keys = colliding_keys(generator.randrange(BUCKET_COUNT), 24)
    expected = {}
    free = list(range(64))
    for step in range(3000):
        key = generator.choice(bucket_keys)
        if key in expected and generator.random() < 0.5:
            check.expect(f"step {step} delete", model.delete(key), (DONE, expected[key]))
            free.append(expected.pop(key))
        else:
            block = generator.choice(free)
            result = model.insert(key, block, 1, 0)
            if key in expected:
                want = DUPLICATE_KEY
            elif len(expected) >= CHAIN_CAPACITY:
                want = CHAIN_FULL
            else:
                want = DONE
            check.expect(f"step {step} insert", result, want)
            if result == DONE:
                expected[key] = block
                free.remove(block)
        probe_key = generator.choice(bucket_keys)
        probe = model.table.probe(key_owner(probe_key), mix(probe_key))
        check.expect(f"step {step} lookup", (probe.code, probe.block), (OK, expected[probe_key]) if probe_key in expected else (UNMAPPED, 0))


def test_victim(check, generator):
    print("victim: fill rules")
    cache = VictimCache(4)
    check.expect("first fill", cache.fill(10, 1, True, 0), True)
    check.expect("second fill of one key", cache.fill(10, 2, True, 0), False)
    check.expect("older miss pending", cache.fill(11, 3, True, 0, older_miss=True), False)
    check.expect("invalidation in the same cycle wins", cache.fill(12, 4, True, 0, invalidating=12), False)
    cache.invalidate(10)
    check.expect("invalidated", cache.lookup(10), None)
    check.expect("filtered fill", cache.fill(10, 1, True, 0), False)
    cache.release_filter()
    check.expect("fill after release", cache.fill(10, 1, True, 0), True)
    for key in (20, 21, 22, 23):
        cache.fill(key, key, True, 0)
    check.expect("capacity kept", len(cache.keys()), 4)
    check.expect("one entry per key", len(set(cache.keys())), len(cache.keys()))

    print("victim: delete removes the key from every port")
    model = Translator()
    hpa = generator.getrandbits(52)
    for owner in range(8):
        model.insert(make_key(owner, hpa), 500 + owner, 1, 0)
        model.request(owner, hpa, 0)
    check.expect("hit before delete", model.request(5, hpa, 0)[3], True)
    check.expect("delete", model.delete(make_key(5, hpa)), (DONE, 505))
    check.expect("miss after delete", model.request(5, hpa, 0), (UNMAPPED, 0, 0, False))
    check.expect("other port still hits", model.request(6, hpa, 0), (OK, 506, 0, True))


def test_registers(check, generator):
    print("registers: commands and results")
    model = Translator()
    registers = Registers(model)
    key = make_key(1, generator.getrandbits(52))
    registers.write(KEY, key)
    registers.write(ENTRY, (1 << 16) | (3 << 17) | 77)
    check.expect("cmd write", registers.write(CMD, INSERT), OKAY)
    check.expect("busy after cmd", registers.read(STATUS)[0] & 1, 1)
    check.expect("cmd while busy", registers.write(CMD, DELETE), ERROR)
    check.expect("operand write while busy", registers.write(KEY, 0), OKAY)
    registers.finish()
    check.expect("insert done", registers.read(STATUS)[0], DONE << 1)
    check.expect("cmd reads last", registers.read(CMD)[0], INSERT)
    check.expect("operands copied at start", model.table.probe(1, mix(key)).block, 77)

    registers.write(KEY, key)
    registers.write(CMD, INSERT)
    registers.finish()
    check.expect("duplicate result", (registers.read(STATUS)[0] >> 1) & 7, DUPLICATE_KEY)
    registers.write(ENTRY, 0)
    registers.write(CMD, DELETE)
    registers.finish()
    check.expect("delete result", (registers.read(STATUS)[0] >> 1) & 7, DONE)
    check.expect("freed block", registers.read(ENTRY)[0], 77)

    print("registers: errors and unmapped addresses")
    check.expect("byte write", registers.write(KEY, 5, size=0), ERROR)
    check.expect("halfword read", registers.read(STATUS, size=1)[1], ERROR)
    check.expect("unmapped read", registers.read(0x40), (0, OKAY))
    check.expect("read-only write", registers.write(STATUS, 0xFF), OKAY)
    check.expect("zero command ignored", (registers.write(CMD, 0), registers.read(STATUS)[0] & 1), (OKAY, 0))

    print("registers: counters")
    registers.write(KEY, key)
    registers.write(ENTRY, 90)
    registers.write(CMD, INSERT)
    registers.finish()
    before = registers.read(PROBES)[0]
    model.request(1, (key & ((1 << 26) - 1)) << 26, 0)
    model.request(1, 0xFFFFFFFFFFF, 0)
    check.expect("probes counted", registers.read(PROBES)[0] - before, 2)
    check.expect("unmapped counted", registers.read(UNMAPPED_COUNT)[0] >= 1, True)

    print("registers: resets")
    registers.write(CMD, DELETE)
    registers.reset_mclk()
    check.expect("clear after mclk reset", registers.read(STATUS)[0], 1 | (ABORTED << 1) | (1 << 4))
    check.expect("cmd during clear", registers.write(CMD, INSERT), ERROR)
    registers.finish()
    check.expect("aborted result", registers.read(STATUS)[0], ABORTED << 1)
    check.expect("table cleared", model.table.probe(1, mix(key)).code, UNMAPPED)
    check.expect("counters cleared", registers.read(PROBES)[0], 0)
    registers.write(KEY, key)
    registers.write(ENTRY, 91)
    registers.write(CMD, INSERT)
    registers.reset_fclk()
    check.expect("command survives fclk reset", registers.read(STATUS)[0] & 1, 1)
    check.expect("registers reset", (registers.read(KEY)[0], registers.read(CMD)[0]), (0, 0))
    registers.finish()
    check.expect("survivor result", registers.read(STATUS)[0], DONE << 1)
    check.expect("survivor applied", model.table.probe(1, mix(key)).block, 91)


def self_test(seed):
    generator = random.Random(seed)
    check = Checker()
    test_hash(check, generator)
    test_lookup_insert(check, generator)
    test_chains(check, generator)
    test_victim(check, generator)
    test_registers(check, generator)
    if check.failures:
        print(f"SELF-TEST FAIL: {check.failures} of {check.checks} checks")
        return 1
    print(f"SELF-TEST PASS: {check.checks} checks")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Ashlar-IPT reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model against its rules")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hash", type=lambda text: int(text, 0), help="print the hash of a 29-bit key")
    parser.add_argument("--collide", type=lambda text: int(text, 0), help="print keys of one bucket")
    parser.add_argument("--count", type=int, default=17)
    parser.add_argument("--owner", type=int)
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test(arguments.seed)
    if arguments.hash is not None:
        hash_value = mix(arguments.hash & KEY_MASK)
        print(f"key {arguments.hash:#09x} hash {hash_value:#09x} bucket {bucket_of(hash_value)} tag {tag_of(hash_value):#06x}")
        return 0
    if arguments.collide is not None:
        for key in colliding_keys(arguments.collide, arguments.count, arguments.owner):
            print(f"{key:#09x}")
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
