WORD_BYTES = 16
ROWS = 4
ROW_BYTES = 3824
FRAME_BYTES = ROWS * ROW_BYTES
FRAME_WORDS = FRAME_BYTES // WORD_BYTES
OVERHEAD_BYTES = 16
SLOTS = 20
SLOT_BYTES_PER_ROW = 190
PAYLOAD_BYTES = SLOTS * SLOT_BYTES_PER_ROW
STUFF_BYTES = 8
PAD_BYTES = 6
EQUIPPED_FUNC600 = 15
ROW_BYTES_FUNC600 = OVERHEAD_BYTES + EQUIPPED_FUNC600 * SLOT_BYTES_PER_ROW + STUFF_BYTES + PAD_BYTES
FRAME_WORDS_FUNC600 = ROWS * ROW_BYTES_FUNC600 // WORD_BYTES

FAS = (0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28)
MFAS_COLUMN = 7
SCRAMBLE_START = MFAS_COLUMN
FILL_BYTE = 0x00
PAD_BYTE = 0x00
MAP_ALL = (1 << SLOTS) - 1

FUNC800 = 800
FUNC600 = 600
RATES = (FUNC800, FUNC600)

SCRAMBLER_SEED = 0xFFFF


# SCRAMBLER
# State s[15:0] is loaded with 0xFFFF at the MSB of the first byte after MFAS.
# For every line bit, MSB of each byte first: key = s[15], then
# s = {s[14:0], s[15] ^ s[11] ^ s[2] ^ s[0]}. The line bit is the data bit XOR key,
# so the first key bit lands on bit 7 of that byte and the eighth on bit 0.
def scrambler_step(state):
    key = (state >> 15) & 1
    feedback = ((state >> 15) ^ (state >> 11) ^ (state >> 2) ^ state) & 1
    return key, ((state << 1) | feedback) & 0xFFFF


def keystream(count, seed=SCRAMBLER_SEED, taps=(15, 11, 2, 0)):
    state = seed
    out = bytearray()
    for _ in range(count):
        value = 0
        for _ in range(8):
            key = (state >> 15) & 1
            feedback = 0
            for tap in taps:
                feedback ^= (state >> tap) & 1
            state = ((state << 1) | feedback) & 0xFFFF
            value = (value << 1) | key
        out.append(value)
    return bytes(out)


def scramble_frame(line_frame, keys=None):
    if keys is None:
        keys = keystream(len(line_frame) - SCRAMBLE_START)
    out = bytearray(line_frame)
    for i in range(SCRAMBLE_START, len(out)):
        out[i] ^= keys[i - SCRAMBLE_START]
    return bytes(out)


# MAPS
def slot_of_column(column):
    return (column - OVERHEAD_BYTES - 1) % SLOTS


def is_payload_column(column):
    return OVERHEAD_BYTES < column <= OVERHEAD_BYTES + PAYLOAD_BYTES


def is_equipped(slot_map, column):
    return bool((slot_map >> slot_of_column(column)) & 1)


def equipped_count(slot_map):
    return bin(slot_map & MAP_ALL).count("1")


def check_map(rate, slot_map):
    if slot_map >> SLOTS:
        raise ValueError("map has bits above slot 19")
    if rate == FUNC600 and equipped_count(slot_map) != EQUIPPED_FUNC600:
        raise ValueError("FUNC600 needs exactly 15 equipped slots")


def frame_words(rate):
    return FRAME_WORDS if rate == FUNC800 else FRAME_WORDS_FUNC600


def line_row_bytes(rate):
    return ROW_BYTES if rate == FUNC800 else ROW_BYTES_FUNC600


# CONTENT
class ByteSource:
    def __init__(self, seed):
        self.state = (seed * 0x9E3779B9 + 0x7F4A7C15) & 0xFFFFFFFF or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x & 0xFF

    def take(self, count):
        return bytes(self.next() for _ in range(count))


def full_frame(mfas, source):
    frame = bytearray(source.take(FRAME_BYTES))
    frame[0:6] = bytes(FAS)
    frame[MFAS_COLUMN - 1] = mfas & 0xFF
    return bytes(frame)


def expanded_frame(frame, slot_map):
    out = bytearray(frame)
    for row in range(ROWS):
        base = row * ROW_BYTES
        for column in range(OVERHEAD_BYTES + 1, OVERHEAD_BYTES + PAYLOAD_BYTES + 1):
            if not is_equipped(slot_map, column):
                out[base + column - 1] = FILL_BYTE
    return bytes(out)


def line_frame_unscrambled(frame, rate, slot_map):
    if rate == FUNC800:
        return bytes(frame)
    out = bytearray()
    for row in range(ROWS):
        base = row * ROW_BYTES
        for column in range(1, ROW_BYTES + 1):
            if is_payload_column(column) and not is_equipped(slot_map, column):
                continue
            out.append(frame[base + column - 1])
        out.extend(bytes([PAD_BYTE]) * PAD_BYTES)
    assert len(out) == ROWS * ROW_BYTES_FUNC600
    return bytes(out)


def line_frame(frame, rate, slot_map):
    return scramble_frame(line_frame_unscrambled(frame, rate, slot_map))


def descramble_frame(line):
    return scramble_frame(line)


# WORDS
def to_words(data):
    assert len(data) % WORD_BYTES == 0
    return [bytes(data[i:i + WORD_BYTES]) for i in range(0, len(data), WORD_BYTES)]


def word_value(word):
    return int.from_bytes(word, "little")


def word_bytes(value):
    return value.to_bytes(WORD_BYTES, "little")
