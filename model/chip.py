from dataclasses import dataclass

from . import engine
from .detector import Config, Detector

SFS = tuple(range(7, 13))
SERVICE_ORDER = (12, 7, 8, 9, 10, 11)
RING_SAMPLES = 4096


def window_ready(frame, channel, sf):
    half = 1 << (sf - 1)
    return (frame - 256 * channel) % half == 0


def window_odd(frame, channel, sf):
    return (((frame - 256 * channel) & 0xFFFF) >> (sf - 1)) & 1


def first_written(frame):
    """Channels resume writing on the first frame whose count is a multiple of 4."""
    return -(-frame // 4) * 4


@dataclass
class Window:
    channel: int
    sf: int
    end_frame: int
    odd: int
    conj: int
    accumulate: int
    acc_valid: int
    missed: bool = False
    peak_bin: int = None
    level: int = None
    mean: int = None

    @property
    def start_frame(self):
        return (self.end_frame - (1 << self.sf)) & 0xFFFF

    @property
    def ring_word(self):
        return ((self.end_frame - (1 << self.sf)) >> 2) % 1024


@dataclass
class ChipResult:
    windows: list
    events: list

    def events_of(self, channel, sf=None, kind=None):
        return [e for e in self.events
                if e.channel == channel and (sf is None or e.sf == sf) and (kind is None or e.kind == kind)]


# a window is taken to finish before the next window of its channel and SF starts, as the
# deadlines guarantee, so that its descriptor reflects every earlier result. Windows that end at
# or before a restart or channel enable are taken as finished before it.
class Chip:
    def __init__(self, channels=4, config=None, sf_enable=0x3F):
        self.channels = channels
        self.config = config or Config()
        self.detectors = {(c, s): Detector(c, s, self.config) for c in range(channels) for s in SFS}
        self.set_sf_enable(sf_enable)
        self.acc = {(c, s): [0] * ((1 << s) // 8) for c in range(channels) for s in SFS}

    def set_sf_enable(self, sf_enable):
        """SF_EN: a disabled SF opens no window and its detectors stay cleared."""
        self.sf_enable = sf_enable
        for (_, sf), detector in self.detectors.items():
            detector.set_enabled(sf_enable >> (sf - 7) & 1)

    def restart(self):
        for detector in self.detectors.values():
            detector.clear()

    def run(self, streams, first_frame=0, channel_events=None, restarts=(), missed=(), sf_changes=()):
        """Run the frames covered by the streams.

        streams: {channel: array of (I, Q)} for frames first_frame onwards, all
        of one length. channel_events: list of (frame, channel, enabled); by
        default every channel with a stream is enabled at first_frame.
        restarts: frames at which the sample side restarts every channel.
        missed: (channel, sf, end frame) windows that the scheduler dropped.
        sf_changes: list of (frame, SF_EN value) register writes.
        """
        length = min(len(samples) for samples in streams.values())
        last_frame = first_frame + length
        if channel_events is None:
            channel_events = [(first_frame, c, True) for c in streams]
        changes = sorted([(frame, 0, c, on) for frame, c, on in channel_events]
                         + [(frame, 1, None, None) for frame in restarts]
                         + [(frame, 2, value, None) for frame, value in sf_changes])
        missed = set(missed)

        enabled = {c: False for c in range(self.channels)}
        resume = {c: None for c in range(self.channels)}
        windows = []
        events = []

        frame = (first_frame + 63) // 64 * 64
        change_index = 0
        while frame <= last_frame:
            while change_index < len(changes) and changes[change_index][0] < frame:
                when, kind, target, on = changes[change_index]
                change_index += 1
                if kind == 2:
                    self.set_sf_enable(target)
                elif kind == 1:
                    self.restart()
                    for c in resume:
                        resume[c] = first_written(when)
                elif on and not enabled[target]:
                    enabled[target] = True
                    resume[target] = first_written(when)
                    for s in SFS:
                        self.detectors[(target, s)].clear()
                elif not on:
                    enabled[target] = False

            for sf in SERVICE_ORDER:
                if not self.sf_enable >> (sf - 7) & 1:
                    continue
                size = 1 << sf
                for channel in range(self.channels):
                    if not enabled[channel] or channel not in streams:
                        continue
                    if not window_ready(frame, channel, sf) or frame - resume[channel] < RING_SAMPLES:
                        continue
                    if frame - size < first_frame:
                        continue
                    window, event = self._window(streams[channel], first_frame, channel, sf, frame,
                                                 (channel, sf, frame) in missed)
                    windows.append(window)
                    if event is not None:
                        events.append(event)
            frame += 64
        return ChipResult(windows, events)

    def _window(self, samples, first_frame, channel, sf, frame, is_missed):
        detector = self.detectors[(channel, sf)]
        conj, accumulate, acc_valid = detector.descriptor()
        window = Window(channel, sf, frame, window_odd(frame, channel, sf), int(conj), int(accumulate),
                        int(acc_valid), is_missed)
        if is_missed:
            return window, None

        begin = frame - (1 << sf) - first_frame
        result = engine.process_window(samples[begin:begin + (1 << sf)], sf, window.odd, conj, accumulate,
                                       acc_valid, self.acc[(channel, sf)], self.config.L)
        if accumulate:
            self.acc[(channel, sf)] = result.acc_words
        window.peak_bin = result.peak_bin
        window.level = result.peak_level
        window.mean = result.mean
        event = detector.window_done(result.peak_bin, result.peak_level, result.mean, window.odd, conj,
                                     window.start_frame, frame)
        return window, event
