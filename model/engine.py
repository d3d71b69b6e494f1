import math
from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

SF_MIN = 7
SF_MAX = 12
PHASE_BITS = 12
PHASE_MOD = 1 << PHASE_BITS
TABLE_SCALE = 2048
CHIRP_MOD = 8192


def _round_half_up(value):
    return int(math.floor(value + 0.5))


# eighth-wave table, entries 0..511 plus the shared value at index 512
EIGHTH_COS = [_round_half_up(TABLE_SCALE * math.cos(2 * math.pi * k / PHASE_MOD)) for k in range(512)]
EIGHTH_SIN = [_round_half_up(TABLE_SCALE * math.sin(2 * math.pi * k / PHASE_MOD)) for k in range(512)]
DIAGONAL = _round_half_up(TABLE_SCALE * math.cos(math.pi / 4))


def table_entry(index):
    """(C, S) of the eighth-wave table for index 0..512."""
    if index == 512:
        return DIAGONAL, DIAGONAL
    return EIGHTH_COS[index], EIGHTH_SIN[index]


def cos_sin(phase):
    """(cos, sin) at 2048 scale for a 12-bit phase, by octant symmetry."""
    phase &= PHASE_MOD - 1
    octant = phase >> 9
    index = phase & 511
    if octant & 1:
        c, s = table_entry(512 - index)
    else:
        c, s = table_entry(index)
    if octant == 0:
        return c, s
    if octant == 1:
        return s, c
    if octant == 2:
        return -s, c
    if octant == 3:
        return -c, s
    if octant == 4:
        return -c, -s
    if octant == 5:
        return -s, -c
    if octant == 6:
        return s, -c
    return c, -s


FULL_COS = np.array([cos_sin(p)[0] for p in range(PHASE_MOD)], dtype=np.int64)
FULL_SIN = np.array([cos_sin(p)[1] for p in range(PHASE_MOD)], dtype=np.int64)


def halve(values):
    # round half to even: a plain floor biases every pass and the bias adds up in bin 0
    return (values + ((values >> 1) & 1)) >> 1


def sat(values, bits):
    high = (1 << (bits - 1)) - 1
    return np.minimum(np.maximum(values, -high - 1), high)


def rotate(re, im, phase):
    """Rotate (re, im) by a 12-bit phase, round half up, saturate to 16 bits."""
    phase = np.asarray(phase, dtype=np.int64) & (PHASE_MOD - 1)
    c = FULL_COS[phase]
    s = FULL_SIN[phase]
    out_re = (re * c - im * s + 1024) >> 11
    out_im = (re * s + im * c + 1024) >> 11
    return sat(out_re, 16), sat(out_im, 16)


@lru_cache(maxsize=None)
def _reference(sf, conj, odd):
    phase = chirp_phase(sf, conj, odd)
    phase.flags.writeable = False
    return phase


def chirp_phase(sf, conj=False, odd=False):
    """Reference phase p[n] of a window, from the 13-bit second-order accumulator."""
    size = 1 << sf
    acc = np.empty(size, dtype=np.int64)
    step = 1 << (12 - sf)
    value = 0
    for n in range(size):
        acc[n] = value
        value = (value + step) % CHIRP_MOD
        step = (step + (1 << (13 - sf))) % CHIRP_MOD
    half = acc >> 1
    phase = half if conj else -half
    if odd:
        phase = phase + 2048 * (np.arange(size) & 1)
    return phase % PHASE_MOD


def _closed_form_chirp(sf):
    n = np.arange(1 << sf, dtype=np.int64)
    return (n * n * (1 << (12 - sf))) % CHIRP_MOD


# positions and bins

def digits(point, sf):
    """Digits of a point, least significant first: radix-4, then the binary top digit for odd SF."""
    result = []
    for _ in range(sf // 2):
        result.append(point & 3)
        point >>= 2
    if sf & 1:
        result.append(point & 1)
    return result


def bank_of(point, sf):
    return sum(digits(point, sf)) & 3


def row_of(point):
    return point >> 2


def bin_of_position(position, sf):
    """DFT bin held by last-pass output position (digit reversal)."""
    pairs = sf // 2
    low = position & ((1 << (2 * pairs)) - 1)
    reversed_low = 0
    for _ in range(pairs):
        reversed_low = (reversed_low << 2) | (low & 3)
        low >>= 2
    if sf & 1:
        top = (position >> (sf - 1)) & 1
        return top + 2 * reversed_low
    return reversed_low


BIN_TABLES = {s: np.array([bin_of_position(p, s) for p in range(1 << s)], dtype=np.int64)
              for s in range(SF_MIN, SF_MAX + 1)}
POSITION_TABLES = {s: np.argsort(BIN_TABLES[s]) for s in range(SF_MIN, SF_MAX + 1)}


# passes

def load_pass(samples, sf, conj, odd):
    data = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    if data.shape[0] != 1 << sf:
        raise ValueError(f"SF{sf} window needs {1 << sf} samples, got {data.shape[0]}")
    if data.min() < -128 or data.max() > 127:
        raise ValueError("samples must be 8-bit signed")
    re, im = rotate(data[:, 0], data[:, 1], _reference(sf, conj, odd))
    return np.stack([re, im], axis=1)


def radix2_pass(points, sf):
    half = 1 << (sf - 1)
    top = points[:half]
    bottom = points[half:]
    n = np.arange(half, dtype=np.int64)
    upper = sat(top + bottom, 16)
    diff = top - bottom
    re, im = rotate(diff[:, 0], diff[:, 1], -(n << (12 - sf)))
    lower = np.stack([re, im], axis=1)
    return np.concatenate([upper, lower])


def _butterfly4(blocks):
    """Scaled radix-4 butterflies on blocks (..., 4, m, 2); returns y0..y3 on the same axis."""
    # -j(a + jb) = b - ja and +j(a + jb) = -b + ja
    r0, r1, r2, r3 = (blocks[:, k, :, 0] for k in range(4))
    i0, i1, i2, i3 = (blocks[:, k, :, 1] for k in range(4))
    out = np.empty_like(blocks)
    out[:, 0, :, 0] = r0 + r1 + r2 + r3
    out[:, 0, :, 1] = i0 + i1 + i2 + i3
    out[:, 1, :, 0] = r0 + i1 - r2 - i3
    out[:, 1, :, 1] = i0 - r1 - i2 + r3
    out[:, 2, :, 0] = r0 - r1 + r2 - r3
    out[:, 2, :, 1] = i0 - i1 + i2 - i3
    out[:, 3, :, 0] = r0 - i1 - r2 + i3
    out[:, 3, :, 1] = i0 + r1 - i2 - r3
    return sat(halve(out), 16)


@lru_cache(maxsize=None)
def _twiddles(size):
    quarter = size // 4
    k = np.arange(4, dtype=np.int64)[:, None]
    m = np.arange(quarter, dtype=np.int64)[None, :]
    phase = (-(k * m * (PHASE_MOD // size))) % PHASE_MOD
    phase.flags.writeable = False
    return phase


def radix4_pass(points, size, last=False):
    """One radix-4 DIF pass over sub-transforms of `size` points, in place."""
    blocks = points.reshape(-1, 4, size // 4, 2)
    out = _butterfly4(blocks)
    if not last:
        re, im = rotate(out[..., 0], out[..., 1], _twiddles(size))
        out = np.stack([re, im], axis=-1)
    return out.reshape(-1, 2)


def transform(points, sf):
    """Butterfly passes after the load. Returns (last-pass outputs, bank contents after each pass)."""
    passes = []
    data = points
    size = 1 << sf
    if sf & 1:
        data = radix2_pass(data, sf)
        passes.append(data)
        size >>= 1
    while size > 4:
        data = radix4_pass(data, size)
        passes.append(data)
        size >>= 2
    return radix4_pass(data, 4, last=True), passes


# last-pass stages

def log_magnitude(outputs):
    magnitude = np.minimum(np.abs(outputs), 32767)
    larger = magnitude.max(axis=1)
    smaller = magnitude.min(axis=1)
    m = larger + (smaller >> 1)
    exponent = np.zeros_like(m)
    for k in range(1, 17):
        exponent += (m >> k) > 0
    second = np.where(exponent > 0, (m >> np.maximum(exponent - 1, 0)) & 1, 0)
    return np.where(m == 0, 0, 2 * exponent + second)


def unpack_acc(words, sf):
    count = 1 << (sf - 3)
    if len(words) != count:
        raise ValueError(f"SF{sf} accumulator has {count} words, got {len(words)}")
    packed = np.array([int(w) & (2**64 - 1) for w in words], dtype="<u8")
    return packed.view(np.uint8).astype(np.int64)


def pack_acc(bins):
    data = np.asarray(bins, dtype=np.uint8).view("<u8")
    return [int(w) for w in data]


@dataclass
class WindowResult:
    sf: int
    outputs: np.ndarray
    mags: np.ndarray
    values: np.ndarray
    acc_words: list
    peak_position: int
    peak_bin: int
    peak_level: int
    total: int
    mean: int
    passes: list = field(repr=False)

    def __getitem__(self, key):
        return getattr(self, key)

    def spectrum_by_bin(self):
        """Last-pass outputs reordered by DFT bin."""
        return self.outputs[POSITION_TABLES[self.sf]]


def process_window(samples, sf, odd, conj, accumulate, acc_valid, acc_words, L):
    """Run one window through load, butterflies, log magnitude, accumulate and peak search.

    samples: N pairs (I, Q) of 8-bit signed ints, oldest first.
    acc_words: the SF's N/8 accumulator words, byte p % 8 of word p // 8 holds
    output position p. Ignored when accumulate is false.
    """
    if not SF_MIN <= sf <= SF_MAX:
        raise ValueError(f"SF{sf} out of range")
    loaded = load_pass(samples, sf, bool(conj), bool(odd))
    outputs, passes = transform(loaded, sf)
    mags = log_magnitude(outputs)

    if accumulate:
        previous = unpack_acc(acc_words, sf) if acc_valid else np.zeros(1 << sf, dtype=np.int64)
        values = np.minimum(previous - (previous >> L) + mags, 255)
        new_words = pack_acc(values)
    else:
        values = mags
        new_words = list(acc_words) if acc_words is not None else None

    position = int(np.argmax(values))
    total = int(values.sum())
    return WindowResult(
        sf=sf,
        outputs=outputs,
        mags=mags,
        values=values,
        acc_words=new_words,
        peak_position=position,
        peak_bin=bin_of_position(position, sf),
        peak_level=int(values[position]),
        total=total,
        mean=total >> sf,
        passes=[loaded] + passes,
    )


def bank_image(points, sf):
    """Bank words of one pass: four lists indexed by row, word = {Q[15:0], I[15:0]}."""
    rows = (1 << sf) // 4
    banks = [[None] * rows for _ in range(4)]
    for n, (re, im) in enumerate(np.asarray(points).tolist()):
        banks[bank_of(n, sf)][row_of(n)] = ((im & 0xFFFF) << 16) | (re & 0xFFFF)
    return banks
