from dataclasses import dataclass, field

from model import otuc


@dataclass
class Frame:
    index: int
    mfas: int
    slot_map: int
    full: bytes
    unscrambled: bytes
    scrambled: bytes


@dataclass
class LineWord:
    scrambled: bytes
    descrambled: bytes
    fs: bool
    frame_start: bool   # FAS begins in this word
    frame: int          # frame holding byte 0 of the word, -1 before the first FAS


@dataclass
class SliceStream:
    rate: int
    offset: int
    frames: list = field(default_factory=list)
    words: list = field(default_factory=list)


# SLICE STREAM
# Frames are sent back to back, and FAS of every frame starts at byte `offset` of
# a word. The bytes ahead of the first FAS are the tail of one more frame, so the
# descrambled view is defined on every word.
def slice_stream(rate, frame_count, offset=0, first_mfas=0, slot_maps=0xFFFFF, seed=1,
                 fs_phase=0, lead_words=0, corrupt=None):
    if not 0 <= offset < otuc.WORD_BYTES:
        raise ValueError("offset must be 0..15")
    if isinstance(slot_maps, int):
        slot_maps = [slot_maps] * frame_count
    source = otuc.ByteSource(seed)
    corrupt = corrupt or {}
    stream = SliceStream(rate, offset)

    frames = []
    for index in range(-1, frame_count):
        mfas = (first_mfas + index) & 0xFF
        slot_map = slot_maps[max(index, 0)]
        otuc.check_map(rate, slot_map)
        full = bytearray(otuc.full_frame(mfas, source))
        for position, value in corrupt.get(index, {}).items():
            full[position] = value
        full = bytes(full)
        unscrambled = otuc.line_frame_unscrambled(full, rate, slot_map)
        scrambled = otuc.scramble_frame(unscrambled)
        frames.append(Frame(index, mfas, slot_map, full, unscrambled, scrambled))
    stream.frames = frames[1:]

    lead = lead_words * otuc.WORD_BYTES + offset
    head = frames[0]
    if lead > len(head.scrambled):
        raise ValueError("too many lead words")
    scrambled = bytearray(head.scrambled[len(head.scrambled) - lead:])
    descrambled = bytearray(head.unscrambled[len(head.unscrambled) - lead:])
    owner = [-1] * lead
    for frame in stream.frames:
        scrambled += frame.scrambled
        descrambled += frame.unscrambled
        owner += [frame.index] * len(frame.scrambled)
    tail = -len(scrambled) % otuc.WORD_BYTES
    scrambled += bytes(tail)
    descrambled += bytes(tail)
    owner += [frame_count] * tail

    period = otuc.frame_words(rate)
    for w in range(len(scrambled) // otuc.WORD_BYTES):
        start = w * otuc.WORD_BYTES
        stream.words.append(LineWord(
            scrambled=bytes(scrambled[start:start + otuc.WORD_BYTES]),
            descrambled=bytes(descrambled[start:start + otuc.WORD_BYTES]),
            fs=(w - fs_phase) % period == 0,
            frame_start=w >= lead_words and (w - lead_words) % period == 0 and w < lead_words + period * frame_count,
            frame=owner[start],
        ))
    return stream
