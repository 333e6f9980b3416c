from dataclasses import dataclass

from model import otuc

SLICES = 8
TARGET_LEAD = 2
APPLY_FIRST_MFAS = 2
APPLY_LAST_MFAS = 250


# TARGET
# The slices lie within a few words of each other, so the most advanced MFAS is
# the value that no other value is ahead of by less than half the count.
def most_advanced(values):
    values = [v & 0xFF for v in values]
    for candidate in values:
        if all((candidate - v) & 0xFF < 128 for v in values):
            return candidate
    raise ValueError("MFAS values spread over half the count")


def target_mfas(values):
    return (most_advanced(values) + TARGET_LEAD) & 0xFF


def apply_allowed(locks, mfas_values):
    return all(not lock or APPLY_FIRST_MFAS <= mfas <= APPLY_LAST_MFAS
               for lock, mfas in zip(locks, mfas_values))


# ODU ORDER
@dataclass
class OduWord:
    data: int       # slice s in bits 128s+127:128s
    fs: int         # bit s for slice s
    mfs: int


def slice_words_from(frames, target):
    for i, frame in enumerate(frames):
        if frame.lock and frame.mfas == target and frame.words[0].fs:
            return [word for later in frames[i:] for word in later.words]
    raise ValueError(f"slice never shows a locked frame with MFAS {target}")


def odu_words(slice_frames, target, count=None):
    streams = [slice_words_from(frames, target) for frames in slice_frames]
    length = min(len(s) for s in streams)
    if count is not None:
        length = min(length, count)
    every = (1 << len(streams)) - 1
    out = []
    for n in range(length):
        data = 0
        for s, stream in enumerate(streams):
            data |= otuc.word_value(stream[n].data) << (128 * s)
        start = n % otuc.FRAME_WORDS == 0
        multiframe = start and (target + n // otuc.FRAME_WORDS) & 0xFF == 0
        out.append(OduWord(data, every if start else 0, every if multiframe else 0))
    return out
