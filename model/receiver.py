from dataclasses import dataclass, field

from model import otuc

IN_FRAME_GOOD = 2
OUT_OF_FRAME_ERRORED = 5
MF_LOCK_IN_ORDER = 2
MF_LOSS_ERRORED = 5


# FRAMER
# Word level. Each valid word is compared with the word before it at all 16
# offsets, and a hit names the earlier word as the frame start. The lowest offset
# wins when several match.
class Framer:
    def __init__(self, rate):
        self.period = otuc.frame_words(rate)
        self.previous = None
        self.count = -1
        self.in_frame = False
        self.candidate = None   # (word index of the frame start, offset)
        self.good = 0
        self.errored = 0
        self.losses = 0

    @staticmethod
    def fas_at(pair, offset):
        return tuple(pair[offset:offset + 6]) == otuc.FAS

    def search(self, pair):
        for offset in range(otuc.WORD_BYTES):
            if self.fas_at(pair, offset):
                return offset
        return None

    # Returns (frame start word index, offset) when the frame starting at the
    # previous word is taken as in frame, else None.
    def push(self, word):
        self.count += 1
        previous, self.previous = self.previous, word
        if previous is None:
            return None
        pair = previous + word
        start = self.count - 1

        if self.candidate is not None and start == self.candidate[0] + self.period:
            offset = self.candidate[1]
            hit = self.fas_at(pair, offset)
            self.candidate = (start, offset)
            if self.in_frame:
                self.errored = 0 if hit else self.errored + 1
                if self.errored < OUT_OF_FRAME_ERRORED:
                    return (start, offset)
                self.in_frame = False
                self.losses += 1
                self.candidate = None
            elif hit:
                self.good += 1
                if self.good >= IN_FRAME_GOOD:
                    self.in_frame = True
                    self.errored = 0
                    return (start, offset)
                return None
            else:
                self.candidate = None

        if self.candidate is None:
            offset = self.search(pair)
            if offset is not None:
                self.candidate = (start, offset)
                self.good = 1
        return None


# MULTIFRAME
# The first in-frame frame gives the first MFAS value, the next one in order
# gives lock. While locked the count runs on by itself and errored values are
# only counted.
class MultiframeTracker:
    def __init__(self):
        self.locked = False
        self.last = None
        self.in_order = 0
        self.errored = 0

    def frame(self, received):
        if self.locked:
            expected = (self.last + 1) & 0xFF
            self.last = expected
            self.errored = 0 if received == expected else self.errored + 1
            if self.errored >= MF_LOSS_ERRORED:
                self.locked = False
                self.in_order = 1
                self.last = received
            return self.last, self.locked
        if self.last is not None and received == (self.last + 1) & 0xFF:
            self.in_order += 1
        else:
            self.in_order = 1
        self.last = received
        if self.in_order >= MF_LOCK_IN_ORDER:
            self.locked = True
            self.errored = 0
        return self.last, self.locked

    def reset(self):
        self.__init__()


# MAP COPIES
# Frame-granular: the active map changes only at an output frame boundary.
class MapControl:
    def __init__(self, committed=otuc.MAP_ALL):
        self.committed = committed
        self.active = committed
        self.pending = False

    def commit(self, slot_map):
        self.committed = slot_map

    def apply(self):
        self.pending = True

    def frame_start(self, lock, mfas):
        if not lock:
            self.active = self.committed
            self.pending = False
        elif self.pending and mfas == 0:
            self.active = self.committed
            self.pending = False
        return self.active


# EXPANDER
def expand(line_frame, rate, slot_map):
    otuc.check_map(rate, slot_map)
    out = bytearray()
    position = 0
    for _ in range(otuc.ROWS):
        for column in range(1, otuc.ROW_BYTES + 1):
            payload = otuc.is_payload_column(column)
            equipped = payload and otuc.is_equipped(slot_map, column)
            if payload and not equipped:
                out.append(otuc.FILL_BYTE)
                if rate == otuc.FUNC800:
                    position += 1
            else:
                out.append(line_frame[position])
                position += 1
        if rate == otuc.FUNC600:
            position += otuc.PAD_BYTES
    assert position == len(line_frame)
    return bytes(out)


# Line byte index within the line frame for every output byte, None for fill.
def expand_sources(rate, slot_map):
    otuc.check_map(rate, slot_map)
    sources = []
    position = 0
    for _ in range(otuc.ROWS):
        for column in range(1, otuc.ROW_BYTES + 1):
            payload = otuc.is_payload_column(column)
            if payload and not otuc.is_equipped(slot_map, column):
                sources.append(None)
                if rate == otuc.FUNC800:
                    position += 1
            else:
                sources.append(position)
                position += 1
        if rate == otuc.FUNC600:
            position += otuc.PAD_BYTES
    return sources


@dataclass
class OutputWord:
    data: bytes
    fs: bool
    mfs: bool
    mfas: int
    lock: bool


@dataclass
class OutputFrame:
    start_word: int     # line word index of the frame start
    offset: int
    mfas: int
    lock: bool
    slot_map: int
    words: list = field(default_factory=list)


# SLICE
# Feeds descrambled line words (valid words only) and returns the expanded frames
# that leave the slice with wr_valid.
def receive(words, rate, maps=None, on_frame=None):
    framer = Framer(rate)
    tracker = MultiframeTracker()
    maps = maps or MapControl()
    period = otuc.frame_words(rate)
    data = b"".join(words)
    events = []
    for word in words:
        losses = framer.losses
        located = framer.push(word)
        if framer.losses != losses:
            events.append(None)
        if located is not None:
            events.append(located)
    frames = []
    for event in events:
        if event is None:
            tracker.reset()
            continue
        start, offset = event
        first = start * otuc.WORD_BYTES + offset
        line = data[first:first + period * otuc.WORD_BYTES]
        if len(line) < period * otuc.WORD_BYTES:
            break
        mfas, lock = tracker.frame(line[otuc.MFAS_COLUMN - 1])
        if on_frame is not None:
            on_frame(len(frames), mfas, lock, maps)
        slot_map = maps.frame_start(lock, mfas)
        expanded = expand(line, rate, slot_map)
        frame = OutputFrame(start, offset, mfas, lock, slot_map)
        for i, chunk in enumerate(otuc.to_words(expanded)):
            frame.words.append(OutputWord(chunk, i == 0, i == 0 and mfas == 0, mfas, lock))
        frames.append(frame)
    return frames
