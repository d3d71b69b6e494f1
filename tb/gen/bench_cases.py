#!/usr/bin/env python3
"""Write the testbench's case files: stimulus parameters and the events that the model expects."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import chip, signal  # noqa: E402
from model.detector import Config  # noqa: E402

SCRIPT = "tb/gen/bench_cases.py"
CHANNELS = 4
MAGIC = 0x4D43

# action kinds, as the bench decodes them
CHAN_EN = 1
CORE_RESET = 2
PERIOD = 3
MEASURE_START = 4
MEASURE_END = 5
PHASE = 6
SAMPLE_RESET = 7
MBIST = 8
SPI_RESET = 9

# smp_clk cycles per frame
FAST = 4
RATED = 256


class Case:
    def __init__(self, name, frames, chan_en, sf_en, config=None, noise=None):
        self.name = name
        self.frames = frames
        self.chan_en = chan_en
        self.sf_en = sf_en
        self.config = config or Config()
        self.noise = noise or {}
        self.packets = {c: [] for c in range(CHANNELS)}
        self.actions = []
        self.channel_events = [(0, c, True) for c in range(CHANNELS) if chan_en >> c & 1]
        self.restarts = []
        self.checksums = True

    def packet(self, channel, sf, t0, two_f, preamble=8, amplitude=100, payload=()):
        assert t0 >= 0, "the bench takes packet starts as unsigned frame numbers"
        self.packets[channel].append(signal.Packet(sf, t0, two_f, amplitude, preamble, payload=list(payload)))

    def action(self, frame, kind, value=0):
        self.actions.append((frame, kind, value))

    def enable(self, frame, mask):
        self.action(frame, CHAN_EN, mask)
        for c in range(CHANNELS):
            self.channel_events.append((frame, c, bool(mask >> c & 1)))

    def streams(self):
        return {c: signal.stream(self.frames, self.packets[c], *self.noise.get(c, (0, c + 1)))
                for c in range(CHANNELS)}

    def run(self):
        model = chip.Chip(CHANNELS, self.config, self.sf_en)
        events = sorted(self.channel_events, key=lambda e: e[0])
        return model.run(self.streams(), channel_events=events, restarts=self.restarts)


def first_window(frame, channel, sf):
    """End frame of the first window of a channel and SF at or after frame."""
    half = 1 << (sf - 1)
    offset = (256 * channel) % half
    return frame + (offset - frame) % half


def odd_start(end, sf, delta):
    """A packet start an odd number of half symbols and delta samples into the window ending at end."""
    size = 1 << sf
    return end - size + size // 2 + delta


def checksum(samples):
    value = 0
    for i, q in samples.tolist():
        value = (value * 31 + (((q & 0xFF) << 8) | (i & 0xFF))) & 0xFFFFFFFF
    return value


def words_of(case, result):
    config = case.config
    packets = [(c, p) for c in range(CHANNELS) for p in case.packets[c]]
    words = [(MAGIC << 48) | (len(packets) << 32) | (len(result.events) << 16) | len(case.actions),
             (case.frames << 32) | (case.chan_en << 24) | (case.sf_en << 16) | min(len(result.windows), 0xFFFF),
             (config.L << 56) | (config.R << 48) | (config.T << 40) | (config.TD << 32) | (config.timeout << 24)]
    for c in range(8):
        level, seed = case.noise.get(c, (0, c + 1))
        words.append((level << 32) | seed)
    streams = case.streams()
    for c in range(8):
        valid = case.checksums and c < CHANNELS
        words.append(((1 << 32) | checksum(streams[c])) if valid else 0)
    for c, p in packets:
        payload = list(p.payload)
        words.append((c << 56) | (p.sf << 48) | ((p.two_f & 0xFFFF) << 32) | p.t0)
        words.append((p.amplitude << 48) | (p.preamble << 40) | (len(payload) << 32) | (p.sync[0] << 16) | p.sync[1])
        packed = 0
        for k, value in enumerate(payload[:4]):
            packed |= value << (48 - 16 * k)
        words.append(packed)
    for e in result.events:
        words.append((e.frame << 32) | (e.channel << 24) | (e.sf << 16))
        words.append(e.data)
    for frame, kind, value in sorted(case.actions, key=lambda a: a[0]):
        words.append((frame << 32) | (kind << 24) | value)
    return words


def results_of(result):
    return [e for e in result.events if e.name == "result"]


# cases

def workload():
    """Four channels at 125 kS/s with packets at every SF.

    The measurement covers frames 4736 to 5248. Window ends of channel c fall at 256c modulo N/2, so
    any 512 frames from 640 modulo 2048 hold exactly a quarter of the windows of a 2048-frame period
    at every SF (one SF12 window in all), and the load over them equals the long-run load. Frames
    4096 to 4736 run at the rated speed too, so that the engine's backlog is the steady one.
    """
    measure = 4096 + 640
    case = Case("workload", measure + 512 + 64, 0xF, 0x3F, noise={c: (8, 101 + c) for c in range(CHANNELS)})
    case.packet(0, 7, odd_start(3584, 7, 13), 6)
    case.packet(0, 10, odd_start(first_window(4096, 0, 10), 10, 40) - 1024, -9)
    case.packet(1, 8, odd_start(4096, 8, 29), -7)
    case.packet(1, 11, odd_start(first_window(4096, 1, 11), 11, 70) - 2048, 5)
    case.packet(2, 9, odd_start(4096, 9, 51), 3)
    case.packet(2, 12, odd_start(first_window(4096, 2, 12), 12, 90), -4)
    case.packet(3, 7, odd_start(4096, 7, 5) + 384, -11)
    case.packet(3, 12, odd_start(first_window(4096, 3, 12), 12, 17), 7)
    case.action(0, PERIOD, FAST)
    case.action(4096 - 1, PERIOD, RATED)
    case.action(measure, MEASURE_START)
    case.action(measure + 512, MEASURE_END)
    return case


def detect(sf, offsets, period):
    """Preambles at odd half-symbol offsets, one channel for each carrier offset."""
    size = 1 << sf
    mask = (1 << len(offsets)) - 1
    starts = [odd_start(first_window(4096, c, sf), sf, 13 + 7 * c) for c in range(len(offsets))]
    preamble = 8 if sf <= 9 else 6
    length = (preamble + 2) * size + 9 * size // 4
    frames = max(starts) + length + size
    case = Case(f"detect_sf{sf}", frames, mask, 1 << (sf - 7), noise={c: (6, 7 + sf + c) for c in range(len(offsets))})
    for c, two_f in enumerate(offsets):
        case.packet(c, sf, starts[c], two_f, preamble)
    case.action(0, PERIOD, FAST)
    case.action(max(min(starts) - size, 0), PERIOD, period)
    return case


def overflow(name, phases):
    """Every window raises an event: T = 0 makes every up window a candidate, and timeout 1 ends it."""
    config = Config(L=3, R=1, T=0, TD=0, timeout=1)
    frames = 4096 + sum(phases)
    case = Case(name, frames, 0xF, 0x01, config, noise={c: (20, 31 + c) for c in range(CHANNELS)})
    case.action(0, PERIOD, FAST)
    case.action(4096 - 8, PERIOD, 24)
    end = 4096
    for length in phases:
        end += length
        case.action(end, PHASE)
    return case


def resets():
    """Channels 0 and 1 on SF7 without noise, so that a sample is a function of its frame count alone."""
    case = Case("resets", 0, 0x3, 0x01)
    case.checksums = False
    start_a = odd_start(4096, 7, 13)
    case.packet(0, 7, start_a, 6)
    case.action(0, PERIOD, FAST)
    case.action(4096 - 64, PERIOD, 12)

    # core soft reset in the sync words of packet A, after its candidate
    core = start_a + 8 * 128 + 16
    case.action(core, CORE_RESET)
    case.restarts.append(core + 256)

    # the release lands some hundred frames after the action at the fast rate, and the silence before
    # packet B makes the exact restart frame irrelevant
    first = first_window(core + 4096 + 768, 0, 7)
    start_b = odd_start(first, 7, 29)

    # channel 1 disabled and enabled again while packet B runs on channel 0
    case.action(first - 128, PERIOD, 12)
    case.packet(0, 7, start_b, -9)
    case.action(start_b + 3 * 64 + 16, SPI_RESET)
    case.enable(start_b + 6 * 64 + 16, 0x1)
    case.enable(start_b + 12 * 64 + 16, 0x3)

    # sample soft reset in silence, then packets D and E on both channels
    sample = start_b + 12 * 128 + 9 * 32 + 256
    case.action(sample, SAMPLE_RESET)
    case.restarts.append(sample + 256)
    first = first_window(sample + 4096 + 768, 0, 7)
    start_d = odd_start(first, 7, 41)
    case.action(first - 128, PERIOD, 12)
    case.packet(0, 7, start_d, -5)
    case.packet(1, 7, start_d + 3, 7)
    case.frames = start_d + 12 * 128 + 9 * 32 + 256
    return case


def mbist():
    """MBIST entered in packet A's sync words while a window runs, then packets P and Q after restarts."""
    case = Case("mbist", 0, 0x1, 0x01)
    case.checksums = False
    start_a = odd_start(4096, 7, 13)
    case.packet(0, 7, start_a, 4)
    case.action(0, PERIOD, FAST)
    case.action(4096 - 64, PERIOD, 6)
    frame = start_a + 8 * 128 - (start_a + 8 * 128) % 64 + 66
    starts = []
    for kind, two_f in ((1, -6), (2, 10)):
        case.action(frame, MBIST, kind)
        case.channel_events.append((frame, 0, False))
        case.channel_events.append((frame + 1000, 0, True))
        case.action(frame + 1000, PERIOD, FAST)
        first = first_window(frame + 1000 + 4096 + 64, 0, 7)
        start = odd_start(first, 7, 21)
        case.action(first - 128, PERIOD, 6)
        case.packet(0, 7, start, two_f)
        starts.append(start)
        frame = start + 12 * 128 + 9 * 32 + 128 + 2
    case.action(frame, MBIST, 3)
    case.channel_events.append((frame, 0, False))
    case.frames = frame + 256
    return case


def reenable():
    """SF12 on channels 0 and 1, channel 1 off from frame 128 and on again at frame 1792."""
    case = Case("reenable", 8192 + 256 + 64, 0x3, 0x20, noise={0: (8, 5), 1: (8, 6)})
    case.enable(128, 0x1)
    case.enable(1792, 0x3)
    case.action(0, PERIOD, FAST)
    for end in (4096, 6144, 8192):
        case.action(end - 8, PERIOD, 42)
        case.action(end + 256 + 8, PERIOD, 6)
    return case


def cases():
    yield workload()
    yield detect(7, (6, -10), 10)
    yield detect(8, (-3, 12), 10)
    yield detect(9, (9, -13), 10)
    yield detect(10, (5,), 5)
    yield detect(11, (-7,), 5)
    yield detect(12, (3,), 5)
    yield overflow("overflow", (384, 128, 384))
    yield overflow("result", (256, 128, 256))
    yield resets()
    yield mbist()
    yield reenable()


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases/bench")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args(argv)
    os.makedirs(arguments.out, exist_ok=True)
    for case in cases():
        if arguments.only and case.name not in arguments.only:
            continue
        result = case.run()
        words = words_of(case, result)
        path = os.path.join(arguments.out, case.name + ".hex")
        with open(path, "w") as handle:
            handle.write(f"// generated by {SCRIPT} from the reference model, do not edit\n")
            handle.write("\n".join(f"{w:016x}" for w in words) + "\n")
        kinds = {}
        for e in result.events:
            kinds[e.name] = kinds.get(e.name, 0) + 1
        summary = " ".join(f"{k} {v}" for k, v in sorted(kinds.items()))
        checks = []
        for c in range(CHANNELS):
            for p in case.packets[c]:
                found = [e for e in results_of(result) if e.channel == c and e.sf == p.sf and p.t0 < e.frame]
                verdict = "found" if found and signal.result_matches(found[0], p) else "NOT FOUND"
                checks.append(f"ch{c} SF{p.sf} two_f {p.two_f}: {verdict}")
        print(f"{path}: {case.frames} frames, {len(result.events)} events ({summary}); " + "; ".join(checks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
