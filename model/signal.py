"""Deterministic preamble stimulus in integer arithmetic.

The recipe below uses only integer operations and the eighth-wave table of the
engine, so a SystemVerilog testbench can produce the same samples without
files. All shifts are arithmetic (floor) shifts, and "mod" gives a result in
[0, modulus).

Symbol layout of a packet at spreading factor s (N = 2^s), relative to the
start frame t0, in samples r = frame - t0:

========================  ===========================  ========================
r                         symbol                       chirp index n'
========================  ===========================  ========================
0 .. P*N-1                preamble upchirps            r mod N
P*N .. (P+2)*N-1          two sync-word upchirps       (r mod N + sync[j]) mod N
(P+2)*N .. +9N/4-1        2.25 downchirps              (r - (P+2)*N) mod N
then len(payload) * N     payload upchirps             (r mod N + payload[k]) mod N
========================  ===========================  ========================

Phase, in units of 2^-20 of a turn, for a sample inside the packet:

    chirp   = (n'^2 << (19 - s)) mod 2^20, negated for a downchirp
    carrier = (two_f * r << (19 - s)) mod 2^20     (two_f = twice the offset in bins)
    phase20 = (chirp + carrier) mod 2^20
    phase12 = ((phase20 + 128) >> 8) mod 4096

(cos, sin) = table(phase12) at 2048 scale, as in the engine, and

    I = (amplitude * cos + 1024) >> 11
    Q = (amplitude * sin + 1024) >> 11

Packets overlapping one frame are summed. Noise is added to every frame of
the stream, packet or not, from a 32-bit xorshift register that starts at
the seed (never 0) and steps twice a frame, first for I then for Q:

    x = x ^ (x << 13) mod 2^32
    x = x ^ (x >> 17)
    x = x ^ (x << 5) mod 2^32
    raw   = x[7:0] + x[15:8] + x[23:16] + x[31:24] - 510
    noise = (level * raw) >> 8

The noise has a standard deviation of about 0.577 * level. Finally I and Q
are clamped to [-128, 127]. Frame 0 of the stream uses the first two steps.

An upchirp here is exp(j pi n'^2 / N), whose instantaneous frequency rises
from 0 to the sample rate. A window of N samples starting at frame w, fully
inside the preamble and dechirped with the engine's normal reference, peaks
in bin (w - t0 + f) mod N, or that plus N/2 for an odd window. A downchirp
window dechirped with the conjugate reference peaks in bin
(t0 + (P + 2) * N - w + f) mod N, plus N/2 for an odd window.
"""

from dataclasses import dataclass, field

import numpy as np

from .engine import FULL_COS, FULL_SIN

PHASE20 = 1 << 20
MASK32 = 0xFFFFFFFF


def default_sync(sf):
    size = 1 << sf
    return (3 * size // 16, size // 4)


def default_payload(sf, count=4):
    size = 1 << sf
    return [(37 * k + 11) * size // 128 % size for k in range(count)]


@dataclass
class Packet:
    sf: int
    t0: int
    two_f: int = 0
    amplitude: int = 100
    preamble: int = 8
    sync: tuple = None
    payload: list = field(default=None)

    def __post_init__(self):
        if self.sync is None:
            self.sync = default_sync(self.sf)
        if self.payload is None:
            self.payload = default_payload(self.sf)

    @property
    def size(self):
        return 1 << self.sf

    @property
    def down_start(self):
        """First frame of the downchirps."""
        return self.t0 + (self.preamble + 2) * self.size

    @property
    def length(self):
        return (self.preamble + 2 + len(self.payload)) * self.size + 9 * self.size // 4

    def chirp_index(self, r):
        """(n', down) for packet-relative sample numbers r, which must lie inside the packet."""
        size = self.size
        symbol = r // size
        within = r % size
        index = within.copy()
        down = np.zeros_like(r, dtype=bool)

        for j, shift in enumerate(self.sync):
            hit = symbol == self.preamble + j
            index[hit] = (within[hit] + shift) % size

        down_begin = (self.preamble + 2) * size
        down_end = down_begin + 9 * size // 4
        down_zone = (r >= down_begin) & (r < down_end)
        index[down_zone] = (r[down_zone] - down_begin) % size
        down[down_zone] = True

        payload_symbol = (r - down_end) // size
        for k, shift in enumerate(self.payload):
            hit = (r >= down_end) & (payload_symbol == k)
            index[hit] = ((r[hit] - down_end) % size + shift) % size
        return index, down

    def add_to(self, i_acc, q_acc, first_frame=0):
        """Add this packet's integer I and Q to the frames [first_frame, first_frame + len)."""
        frames = np.arange(first_frame, first_frame + len(i_acc), dtype=np.int64)
        r = frames - self.t0
        inside = (r >= 0) & (r < self.length)
        if not inside.any():
            return
        r = r[inside]
        index, down = self.chirp_index(r)
        shift = 19 - self.sf
        chirp = ((index * index) << shift) % PHASE20
        chirp = np.where(down, (-chirp) % PHASE20, chirp)
        carrier = ((self.two_f * r) << shift) % PHASE20
        phase12 = (((chirp + carrier) % PHASE20 + 128) >> 8) % 4096
        i_acc[inside] += (self.amplitude * FULL_COS[phase12] + 1024) >> 11
        q_acc[inside] += (self.amplitude * FULL_SIN[phase12] + 1024) >> 11


def xorshift32(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def noise_values(count, level, seed):
    """Noise for I and Q of `count` frames, as two int64 arrays."""
    if seed & MASK32 == 0:
        raise ValueError("xorshift seed must not be 0")
    raw = np.empty(2 * count, dtype=np.int64)
    x = seed & MASK32
    for k in range(2 * count):
        x = xorshift32(x)
        raw[k] = (x & 0xFF) + ((x >> 8) & 0xFF) + ((x >> 16) & 0xFF) + (x >> 24) - 510
    scaled = (level * raw) >> 8
    return scaled[0::2], scaled[1::2]


def stream(length, packets=(), noise_level=0, seed=1):
    """Samples of one channel for frames 0 .. length-1, as an int64 array (length, 2)."""
    i_acc = np.zeros(length, dtype=np.int64)
    q_acc = np.zeros(length, dtype=np.int64)
    for packet in packets:
        packet.add_to(i_acc, q_acc)
    if noise_level:
        noise_i, noise_q = noise_values(length, noise_level, seed)
        i_acc += noise_i
        q_acc += noise_q
    return np.stack([np.clip(i_acc, -128, 127), np.clip(q_acc, -128, 127)], axis=1)


# checks of a result event against the injected packet

def expected_two_t(packet):
    """two_t that a result must give, modulo 2N: twice the start of any preamble upchirp."""
    return (2 * packet.t0) % (2 * packet.size)


def result_error(event, packet):
    """(error of two_f, error of two_t modulo 2N, signed) of a RESULT event against the packet."""
    size = packet.size
    f_error = event.two_f - packet.two_f
    t_error = (event.two_t - 2 * packet.t0) % (2 * size)
    if t_error >= size:
        t_error -= 2 * size
    return f_error, t_error


def result_matches(event, packet):
    """True when the event's offset and timing are those of the packet.

    An integer offset must be exact. A half-integer offset falls between two
    bins, so the up and down peaks each round by half a bin, and exactly one
    of two_f and two_t may then be off by one.
    """
    f_error, t_error = result_error(event, packet)
    if packet.two_f % 2 == 0:
        return f_error == 0 and t_error == 0
    return (abs(f_error), abs(t_error)) in ((0, 1), (1, 0))
