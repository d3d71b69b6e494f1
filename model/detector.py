from dataclasses import dataclass, field

SEARCH = 0
DOWN = 1

CANDIDATE = 1
RESULT = 2
LOST = 3

EVENT_NAMES = {CANDIDATE: "candidate", RESULT: "result", LOST: "lost"}


@dataclass
class Config:
    L: int = 3
    R: int = 4
    T: int = 24
    TD: int = 10
    timeout: int = 40


@dataclass
class Event:
    kind: int
    channel: int
    sf: int
    words: tuple
    frame: int = 0
    fields: dict = field(default_factory=dict)

    @property
    def name(self):
        return EVENT_NAMES[self.kind]

    @property
    def data(self):
        """The 64-bit ev_data value, {word3, word2, word1, word0}."""
        value = 0
        for k, word in enumerate(self.words):
            value |= word << (16 * k)
        return value

    def __getattr__(self, name):
        fields = self.__dict__.get("fields", {})
        if name in fields:
            return fields[name]
        raise AttributeError(name)


def word0(kind, channel, sf, level):
    return (kind << 14) | ((channel & 7) << 11) | ((sf - 7) << 8) | (level & 0xFF)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def decode(words, frame=0):
    """Event from its four 16-bit words."""
    kind = words[0] >> 14
    channel = (words[0] >> 11) & 7
    sf = ((words[0] >> 8) & 7) + 7
    level = words[0] & 0xFF
    if kind == CANDIDATE:
        fields = dict(level=level, u=words[1] & 0xFFF, w_u=words[2], mean=words[3] & 0xFF,
                      odd_u=(words[3] >> 8) & 1)
    elif kind == RESULT:
        fields = dict(level=level, two_f=signed16(words[1]), two_t=words[2], d=words[3] & 0xFFF,
                      odd_d=(words[3] >> 12) & 1)
    elif kind == LOST:
        fields = dict(reason=level, u=words[1] & 0xFFF, w_u=words[2], windows=words[3])
    else:
        raise ValueError(f"event type {kind}")
    return Event(kind, channel, sf, tuple(words), frame, fields)


def offset_and_timing(sf, u, odd_u, w_u, d, odd_d, w_d):
    """(two_f, two_t) of a result, from the held up bin and the down bin."""
    size = 1 << sf
    u_raw = (u + (size // 2) * odd_u) % size
    d_raw = (d + (size // 2) * odd_d) % size
    two_f = (u_raw + d_raw + (w_d - w_u) % 0x10000) % size
    if two_f >= size // 2:
        two_f -= size
    two_t = (2 * w_u + two_f - 2 * u_raw) % 0x10000
    return two_f, two_t


class Detector:
    """Detector of one channel and SF."""

    def __init__(self, channel, sf, config):
        self.channel = channel
        self.sf = sf
        self.config = config
        self.enabled = True
        self.clear()

    def clear(self):
        """Return to search with the accumulator valid bit cleared."""
        self.mode = SEARCH
        self.count = 0
        self.last_bin = 0
        self.u = 0
        self.w_u = 0
        self.odd_u = 0
        self.down_hit = False
        self.down_bin = 0
        self.windows = 0
        self.acc_valid = False

    def set_enabled(self, enabled):
        """Follow the detector's SF_EN bit. A disabled detector stays cleared."""
        self.enabled = bool(enabled)
        if not self.enabled:
            self.clear()

    def descriptor(self):
        """(conj, accumulate, acc_valid) for the next window of this channel and SF."""
        down = self.mode == DOWN
        return down, not down, self.acc_valid

    def window_done(self, peak_bin, level, mean, odd, conj, start_frame, frame=0):
        """Take one engine report. Returns an Event or None."""
        if not self.enabled or bool(conj) != (self.mode == DOWN):
            return None
        if self.mode == SEARCH:
            return self._search(peak_bin, level, mean, odd, start_frame, frame)
        return self._down(peak_bin, level, mean, odd, start_frame, frame)

    def _search(self, peak_bin, level, mean, odd, start_frame, frame):
        self.acc_valid = True
        hit = level >= mean + self.config.T
        if hit and peak_bin == self.last_bin:
            self.count = min(self.count + 1, 15)
        else:
            self.count = int(hit)
        self.last_bin = peak_bin
        if not hit or self.count < max(self.config.R, 1):
            return None

        self.mode = DOWN
        self.u = peak_bin
        self.w_u = start_frame & 0xFFFF
        self.odd_u = int(odd)
        self.windows = 0
        self.down_hit = False
        words = (word0(CANDIDATE, self.channel, self.sf, level), self.u, self.w_u,
                 (self.odd_u << 8) | (mean & 0xFF))
        return decode(words, frame)

    def _down(self, peak_bin, level, mean, odd, start_frame, frame):
        hit = level >= mean + self.config.TD
        if hit and self.down_hit and peak_bin == self.down_bin:
            two_f, two_t = offset_and_timing(self.sf, self.u, self.odd_u, self.w_u,
                                             peak_bin, int(odd), start_frame & 0xFFFF)
            words = (word0(RESULT, self.channel, self.sf, level), two_f & 0xFFFF, two_t,
                     (int(odd) << 12) | peak_bin)
            self.clear()
            return decode(words, frame)

        self.down_hit = hit
        self.down_bin = peak_bin
        self.windows = min(self.windows + 1, 255)
        if self.windows < max(self.config.timeout, 1):
            return None
        words = (word0(LOST, self.channel, self.sf, 0), self.u, self.w_u, self.windows)
        self.clear()
        return decode(words, frame)
