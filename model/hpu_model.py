"""Achillea-HPU reference model"""

from dataclasses import dataclass, field

POLY = 0x82F63B78
SBOX = [0xC, 0x5, 0x6, 0xB, 0x9, 0x0, 0xA, 0xD, 0x3, 0xE, 0xF, 0x8, 0x4, 0x7, 0x1, 0x2]
MASK64 = (1 << 64) - 1

SEED_A_RESET = 0xFFFFFFFF
SEED_B_RESET = 0x1EDC6F41
TABLE_BITS_RESET = 24

SLOTS = 8
MAX_KICKS = 16

OP_GET, OP_PUT, OP_DELETE, OP_RESERVED = 0, 1, 2, 3

HIT, MISS, UPDATED, INSERTED, DELETED, FULL, BUSY, REJECT = range(8)
STATUS_NAMES = ["HIT", "MISS", "UPDATED", "INSERTED", "DELETED", "FULL", "BUSY", "REJECT"]


def crc32c(data, seed):
    # Feed the eight bytes least significant first; reflected, no final inversion
    crc = seed & 0xFFFFFFFF
    for index in range(8):
        crc ^= (data >> (8 * index)) & 0xFF
        for _ in range(8):
            crc = (crc >> 1) ^ (POLY if crc & 1 else 0)
    return crc


def sbox(data):
    result = 0
    for nibble in range(16):
        result |= SBOX[(data >> (4 * nibble)) & 0xF] << (4 * nibble)
    return result


@dataclass(frozen=True)
class Hash:
    rank: int
    bucket_a: int
    bucket_b: int

    def buckets(self):
        return (self.bucket_a, self.bucket_b)


def key_hash(key, seed_a=SEED_A_RESET, seed_b=SEED_B_RESET, table_bits=TABLE_BITS_RESET):
    if not 1 <= table_bits <= 24:
        raise ValueError(f"table_bits {table_bits} is outside 1..24")
    mask = (1 << table_bits) - 1
    crc_a = crc32c(key, seed_a)
    crc_b = crc32c(sbox(key), seed_b)
    bucket_a = crc_a & 0xFFFFFF & mask
    bucket_b = crc_b & 0xFFFFFF & mask
    if bucket_b == bucket_a:
        bucket_b = bucket_a ^ 1
    return Hash(crc_a >> 30, bucket_a, bucket_b)


# Slot placement in a bucket of four 256-bit beats
def slot_beat(slot):
    return slot // 2


def slot_words(slot):
    """Word indices (key, value) of a slot inside its beat."""
    return (0, 1) if slot % 2 == 0 else (2, 3)


def slot_wstrb(slot):
    return 0b0011 if slot % 2 == 0 else 0b1100


def slot_write_data(key, value):
    """256-bit beat of a slot write: the slot {value, key} in both halves."""
    half = (value << 64) | key
    return (half << 128) | half


def bucket_beats(slots):
    """Four 256-bit beats of a bucket given eight (key, value) pairs."""
    beats = [0, 0, 0, 0]
    for slot, (key, value) in enumerate(slots):
        key_word, value_word = slot_words(slot)
        beats[slot_beat(slot)] |= (key << (64 * key_word)) | (value << (64 * value_word))
    return beats


@dataclass
class Response:
    status: int
    value: int = 0
    rank: int = 0
    way: int = 0
    slot: int = 0
    kicks: int = 0
    occupancy: int = 0
    tag: int = 0

    def pack(self):
        return ((self.value & MASK64) << 32 | (self.tag & 0x3FFF) << 18 | self.status << 15 | self.rank << 13
                | self.way << 12 | self.slot << 9 | self.kicks << 4 | self.occupancy)

    @classmethod
    def unpack(cls, word):
        return cls(status=(word >> 15) & 7, value=(word >> 32) & MASK64, rank=(word >> 13) & 3, way=(word >> 12) & 1,
                   slot=(word >> 9) & 7, kicks=(word >> 4) & 0x1F, occupancy=word & 0xF, tag=(word >> 18) & 0x3FFF)


@dataclass
class Table:
    """The cuckoo table in DRAM, four sub-tables (one per rank) of eight-slot buckets."""

    seed_a: int = SEED_A_RESET
    seed_b: int = SEED_B_RESET
    table_bits: int = TABLE_BITS_RESET
    # A chain that finds the alternate bucket already held by its own lock entries is refused like any
    # other locked bucket, because the lock stage compares every candidate with every valid entry.
    own_lock_refused: bool = True
    buckets: dict = field(default_factory=dict)
    kicks_total: int = 0

    def hash(self, key):
        return key_hash(key, self.seed_a, self.seed_b, self.table_bits)

    def bucket(self, rank, index):
        return self.buckets.setdefault((rank, index), [(0, 0)] * SLOTS)

    def occupancy(self, rank, index):
        return sum(1 for key, _ in self.bucket(rank, index) if key)

    def find(self, rank, index, key):
        for slot, (stored, value) in enumerate(self.bucket(rank, index)):
            if stored == key:
                return slot, value
        return None

    def first_empty(self, rank, index):
        for slot, (stored, _) in enumerate(self.bucket(rank, index)):
            if stored == 0:
                return slot
        return None

    def write(self, rank, index, slot, key, value):
        slots = list(self.bucket(rank, index))
        slots[slot] = (key, value)
        self.buckets[(rank, index)] = slots

    def pairs(self):
        """Every stored pair as {key: (rank, bucket, slot, value)}."""
        found = {}
        for (rank, index), slots in self.buckets.items():
            for slot, (key, value) in enumerate(slots):
                if key:
                    found.setdefault(key, []).append((rank, index, slot, value))
        return found

    # Host requests
    def request(self, opcode, key, value=0, tag=0, locked=()):
        if key == 0 or opcode == OP_RESERVED:
            return Response(REJECT, tag=tag)
        where = self.hash(key)
        rank = where.rank
        occupancy = self.occupancy(rank, where.bucket_a)
        found = None
        for way, index in enumerate(where.buckets()):
            hit = self.find(rank, index, key)
            if hit:
                found = (way, index, *hit)
                break

        def answer(status, value=0, way=0, slot=0):
            return Response(status, value, rank, way, slot, 0, occupancy, tag)

        if opcode == OP_GET:
            return answer(HIT, found[3], found[0], found[2]) if found else answer(MISS)
        if opcode == OP_DELETE:
            if not found:
                return answer(MISS)
            way, index, slot, old = found
            self.write(rank, index, slot, 0, 0)
            return answer(DELETED, old, way, slot)
        if found:
            way, index, slot, old = found
            self.write(rank, index, slot, key, value)
            return answer(UPDATED, old, way, slot)
        for way, index in enumerate(where.buckets()):
            slot = self.first_empty(rank, index)
            if slot is not None:
                self.write(rank, index, slot, key, value)
                return answer(INSERTED, 0, way, slot)
        return self.chain(key, value, where, tag, set(locked))

    # Displacement chain of the insertion engine
    def chain(self, key, value, where, tag=0, locked=frozenset()):
        rank = where.rank
        held = {where.bucket_a, where.bucket_b}
        log = []
        current = where.bucket_a
        pair = (key, value)
        for step in range(MAX_KICKS):
            slot = step % SLOTS
            victim = self.bucket(rank, current)[slot]
            log.append((current, slot, victim))
            self.write(rank, current, slot, *pair)
            self.kicks_total += 1
            kicks = step + 1
            victim_hash = self.hash(victim[0])
            alternate = victim_hash.bucket_b if victim_hash.bucket_a == current else victim_hash.bucket_a
            refused = alternate in locked or (self.own_lock_refused and alternate in held)
            if refused:
                self.unwind(rank, log)
                return Response(BUSY, rank=rank, kicks=kicks, occupancy=SLOTS, tag=tag)
            held.add(alternate)
            empty = self.first_empty(rank, alternate)
            if empty is not None:
                self.write(rank, alternate, empty, *victim)
                return Response(INSERTED, rank=rank, way=0, slot=log[0][1], kicks=kicks, occupancy=SLOTS, tag=tag)
            pair = victim
            current = alternate
        self.unwind(rank, log)
        return Response(FULL, rank=rank, kicks=MAX_KICKS, occupancy=SLOTS, tag=tag)

    def unwind(self, rank, log):
        for index, slot, pair in reversed(log):
            self.write(rank, index, slot, *pair)

    def preload(self, key, value):
        """Place a pair in the first empty slot of bucket A, else of B, as a backdoor fill; False if both are full."""
        where = self.hash(key)
        for index in where.buckets():
            slot = self.first_empty(where.rank, index)
            if slot is not None:
                self.write(where.rank, index, slot, key, value)
                return True
        return False


if __name__ == "__main__":
    print("self-test of the reference model")
    # Check the CRC against the published CRC-32C check value of the standard form
    standard = 0xFFFFFFFF
    for byte in b"123456789":
        standard ^= byte
        for _ in range(8):
            standard = (standard >> 1) ^ (POLY if standard & 1 else 0)
    assert standard ^ 0xFFFFFFFF == 0xE3069283, hex(standard)
    assert sbox(0x0123456789ABCDEF) == 0xC56B90AD3EF84712
    table = Table(table_bits=1)
    keys = [key for key in range(1, 200) if table.hash(key).rank == 0][:16]
    for number, key in enumerate(keys):
        assert table.request(OP_PUT, key, number + 100).status == INSERTED
    extra = next(key for key in range(1000, 2000) if table.hash(key).rank == 0)
    before = dict(table.buckets)
    answer = table.request(OP_PUT, extra, 7)
    assert answer.status in (FULL, BUSY) and table.buckets == before, answer
    assert table.request(OP_GET, keys[3]).value == 103
    assert table.request(OP_DELETE, keys[3]).status == DELETED
    assert table.request(OP_GET, keys[3]).status == MISS
    print("1 passed, 0 failed")
