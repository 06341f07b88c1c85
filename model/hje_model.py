# Hash join engine reference model

BEAT_BYTES = 32
MAX_BEATS = 8
BANKS = 8
ROWS = 256
SEGMENTS = 2048
SEGMENT_BYTES = 32
HASH_SEED = 0x9E3779B9
MASK32 = 0xFFFFFFFF

# Register offsets
ID = 0x000
CONFIG = 0x004
CTRL = 0x008
KEY_FORMAT = 0x00C
STATUS = 0x010
BUILD_COUNT = 0x020
PROBE_COUNT = 0x024
MATCH_COUNT = 0x028
DROP_COUNT = 0x02C
OVERFLOW_COUNT = 0x030
HEAP_USED = 0x034

ID_VALUE = 0x484A4501
COUNTER_NAMES = ("build", "probe", "match", "drop", "overflow")
COUNTER_OFFSETS = {
    BUILD_COUNT: "build",
    PROBE_COUNT: "probe",
    MATCH_COUNT: "match",
    DROP_COUNT: "drop",
    OVERFLOW_COUNT: "overflow",
}


def rotl32(value, amount):
    amount %= 32
    value &= MASK32
    return ((value << amount) | (value >> (32 - amount))) & MASK32 if amount else value


def fold(beat):
    result = 0
    for i in range(8):
        word = int.from_bytes(beat[4 * i:4 * i + 4], "little")
        result ^= rotl32(word, 5 * i)
    return result


def hash_word(key):
    """Finalized 32-bit hash of a normalized key of 1 to 256 bytes."""
    length = len(key)
    if not 1 <= length <= BEAT_BYTES * MAX_BEATS:
        raise ValueError(f"key length {length} out of range")
    padded = key + bytes(-length % BEAT_BYTES)
    state = HASH_SEED
    for offset in range(0, len(padded), BEAT_BYTES):
        state = rotl32(state, 7) ^ fold(padded[offset:offset + BEAT_BYTES])
    x0 = state ^ ((length << 23) & MASK32)
    x1 = x0 ^ (x0 >> 16)
    x2 = x1 ^ ((x1 << 5) & MASK32)
    return x2 ^ (x2 >> 11)


def key_hash(key):
    """Bank, row and tag of a normalized key."""
    x3 = hash_word(key)
    return x3 & 0x7, (x3 >> 3) & 0xFF, (x3 >> 11) & 0xFFF


def normalize(key, key_format):
    """Apply the integer fields of KEY_FORMAT to a key."""
    out = bytearray(key)
    offset = 0
    for field in range(4):
        code = (key_format >> (3 * field)) & 0x7
        enable = code & 1
        wide = (code >> 1) & 1
        signed = (code >> 2) & 1
        if not enable:
            break
        width = 8 if wide else 4
        if offset + width > len(key):
            break
        value = bytes(reversed(out[offset:offset + width]))
        value = bytearray(value)
        if signed:
            value[0] ^= 0x80
        out[offset:offset + width] = value
        offset += width
    return bytes(out)


def segments_for(length):
    return (4 + length + SEGMENT_BYTES - 1) // SEGMENT_BYTES


def full_keep(count):
    return (1 << count) - 1


def packet_key(beats):
    """Key bytes of a packet, with bytes outside tkeep zeroed, or None when malformed.

    beats is a list of (tdata as 32 bytes, tkeep as an integer).
    """
    if not 1 <= len(beats) <= MAX_BEATS:
        return None
    key = bytearray()
    for index, (data, keep) in enumerate(beats):
        last = index == len(beats) - 1
        if not last:
            if keep != full_keep(BEAT_BYTES):
                return None
            key += data
            continue
        count = keep.bit_length()
        if count == 0 or keep != full_keep(count):
            return None
        key += data[:count]
    return bytes(key)


def make_beats(key, garbage=None):
    """Beats of a well-formed packet for a key; bytes past the key come from garbage(count)."""
    beats = []
    for offset in range(0, len(key), BEAT_BYTES):
        chunk = key[offset:offset + BEAT_BYTES]
        fill = BEAT_BYTES - len(chunk)
        tail = garbage(fill) if garbage and fill else bytes(fill)
        beats.append((chunk + tail, full_keep(len(chunk))))
    return beats


class Entry:
    __slots__ = ("tag", "pointer", "length")

    def __init__(self, tag, pointer, length):
        self.tag = tag
        self.pointer = pointer
        self.length = length

    def word(self):
        return (1 << 31) | (self.tag << 19) | (self.pointer << 8) | (self.length - 1)


class Engine:
    """Port-level behaviour of one engine, in the order in which packets are accepted.

    A register write that is a command stays pending until the next packet or settle(),
    as the core applies it between packets.
    """

    def __init__(self):
        self.ctrl_phase = 0
        self.key_format_register = 0
        self.heap = bytearray(SEGMENTS * SEGMENT_BYTES)
        self.reset_core()

    # Resets
    def reset_core(self):
        # The engine walks the bucket table by itself after a core reset
        self.walking = True
        self.phase = 0
        self.key_format = 0
        self.pending = False
        self.pending_clear = False
        self.clear()

    def reset_control(self):
        self.ctrl_phase = 0
        self.key_format_register = 0
        self.pending = False
        self.pending_clear = False

    def clear(self):
        self.table = [[[None, None] for _ in range(ROWS)] for _ in range(BANKS)]
        self.heap_used = 0
        self.overflow = False
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    # Registers
    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        if address == CTRL:
            if strobe & 1:
                self.ctrl_phase = data & 1
                self.pending = True
                if data & 2:
                    self.pending_clear = True
        elif address == KEY_FORMAT:
            if strobe & 3:
                value = self.key_format_register
                if strobe & 1:
                    value = (value & 0xF00) | (data & 0xFF)
                if strobe & 2:
                    value = (value & 0x0FF) | (data & 0xF00)
                self.key_format_register = value
                self.pending = True

    def settle(self):
        """Apply a pending command, as the core does once the engine is empty."""
        self.walking = False
        if not self.pending:
            return
        if self.pending_clear:
            self.clear()
        self.phase = self.ctrl_phase
        self.key_format = self.key_format_register
        self.pending = False
        self.pending_clear = False

    def status(self, idle=True):
        idle = idle and not self.walking and not self.pending
        return ((1 if idle else 0)
                | (int(self.walking) << 1)
                | (int(self.overflow) << 2)
                | (self.phase << 3)
                | (int(self.pending) << 4))

    def read(self, address):
        """Register value with the engine idle; CONFIG is left to the caller."""
        address &= 0xFFC
        if address == ID:
            return ID_VALUE
        if address == CTRL:
            return self.ctrl_phase
        if address == KEY_FORMAT:
            return self.key_format_register
        if address == STATUS:
            return self.status()
        if address in COUNTER_OFFSETS:
            return self.counters[COUNTER_OFFSETS[address]] & MASK32
        if address == HEAP_USED:
            return self.heap_used
        if address == CONFIG:
            raise ValueError("CONFIG depends on LANES")
        return 0

    # Keys
    def packet(self, row_id, beats):
        """Accept one packet and return the match words that it gives, in order."""
        self.settle()
        key = packet_key(beats)
        if key is None:
            self.count("drop")
            return []
        key = normalize(key, self.key_format)
        if self.phase == 0:
            self.build(row_id, key)
            return []
        return self.probe(row_id, key)

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & MASK32

    def build(self, row_id, key):
        bank, row, tag = key_hash(key)
        bucket = self.table[bank][row]
        need = segments_for(len(key))
        free = [index for index in range(2) if bucket[index] is None]
        if not free or self.heap_used + need > SEGMENTS:
            self.count("overflow")
            self.overflow = True
            return False
        pointer = self.heap_used
        record = row_id.to_bytes(4, "little") + key
        record += bytes(need * SEGMENT_BYTES - len(record))
        for segment in range(need):
            place = (pointer + segment) * SEGMENT_BYTES
            self.heap[place:place + SEGMENT_BYTES] = record[segment * SEGMENT_BYTES:(segment + 1) * SEGMENT_BYTES]
        self.heap_used += need
        bucket[free[0]] = Entry(tag, pointer, len(key))
        self.count("build")
        return True

    def probe(self, row_id, key):
        self.count("probe")
        bank, row, tag = key_hash(key)
        matches = []
        for entry in self.table[bank][row]:
            if entry is None or entry.tag != tag or entry.length != len(key):
                continue
            place = entry.pointer * SEGMENT_BYTES
            record = self.heap[place:place + 4 + entry.length]
            if record[4:] == key:
                build_id = int.from_bytes(record[:4], "little")
                matches.append(((row_id & MASK32) << 32) | build_id)
        for _ in matches:
            self.count("match")
        return matches

    def bucket_words(self, bank, row):
        """The 64-bit bucket row as the table stores it."""
        words = [entry.word() if entry else 0 for entry in self.table[bank][row]]
        return words[0] | (words[1] << 32)


def _self_test():
    print("model: hash examples")
    examples = [
        (b"abc", 0x51A10FB6, (6, 246, 0x421)),
        (bytes(range(40)), 0x1F33FD9D, (5, 179, 0x67F)),
        (bytes([0x80, 0, 0, 5, 0x61, 0x62]), 0xABB44219, (1, 67, 0x688)),
    ]
    for key, word, place in examples:
        assert hash_word(key) == word, (key, hex(hash_word(key)))
        assert key_hash(key) == place

    print("model: normalization")
    assert normalize(bytes([5, 0, 0, 0, 0x61, 0x62]), 0b101) == bytes([0x80, 0, 0, 5, 0x61, 0x62])
    assert normalize(bytes([1]), 0b011) == bytes([1])
    assert normalize(bytes(range(12)), 0b011_011) == bytes([7, 6, 5, 4, 3, 2, 1, 0, 8, 9, 10, 11])

    print("model: packet rules")
    assert packet_key([(bytes(32), 0)]) is None
    assert packet_key([(bytes(32), 0b1011)]) is None
    assert packet_key([(bytes(32), 0xFFFF), (bytes(32), 1)]) is None
    assert packet_key([(bytes(32), 0xFFFFFFFF)] * 9) is None
    assert packet_key([(bytes([7]) * 32, 0b111)]) == bytes([7, 7, 7])

    print("model: build, probe and overflow of one bucket")
    engine = Engine()
    engine.write(CTRL, 0)
    for row_id in (10, 11, 12):
        engine.packet(row_id, make_beats(b"same"))
    assert engine.counters["build"] == 2 and engine.counters["overflow"] == 1
    engine.write(CTRL, 1)
    assert engine.packet(99, make_beats(b"same")) == [(99 << 32) | 10, (99 << 32) | 11]
    assert engine.heap_used == 2
    print("model: self-test passed")


if __name__ == "__main__":
    _self_test()
