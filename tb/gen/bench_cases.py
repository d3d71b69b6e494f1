#!/usr/bin/env python3
"""Write the testbench's case files: stimulus parameters and the events that the model expects."""

import argparse
import math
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
CUT = 10
SF_SELECT = 11
HELD_ENABLE = 12

# frame pace in eighths of a smp_clk cycle
FAST = 8 * CHANNELS
RATED = 8 * 256
CLK_PER_EIGHTH = 3.125 / 8

# window cost with the overhead budget, as the scheduler counts it
WINDOW_CYCLES = {7: 960, 8: 1600, 9: 3392, 10: 6464, 11: 14656, 12: 28992}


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
        self.sf_changes = []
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

    def enable_held(self, frame, mask):
        """CTRL written while the source holds before this frame, so that the restart frame is exact."""
        self.action(frame, HELD_ENABLE, mask)
        for c in range(CHANNELS):
            self.channel_events.append((frame, c, bool(mask >> c & 1)))

    def select_sf(self, frame, mask):
        self.action(frame, SF_SELECT, mask)
        self.sf_changes.append((frame, mask))

    def streams(self):
        return {c: signal.stream(self.frames, self.packets[c], *self.noise.get(c, (0, c + 1)))
                for c in range(CHANNELS)}

    def run(self):
        model = chip.Chip(CHANNELS, self.config, self.sf_en)
        events = sorted(self.channel_events, key=lambda e: e[0])
        return model.run(self.streams(), channel_events=events, restarts=self.restarts, sf_changes=self.sf_changes)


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

    The rings fill at the fastest rate with every SF disabled, so that no window opens, and every SF
    is enabled just before frame 4736. Window ends of channel c fall at 256c modulo N/2, so the 512
    frames from 640 modulo 2048 hold exactly a quarter of the windows of a 2048-frame period at every
    SF (one SF12 window in all). In the steady state the engine is idle at that frame, so the load
    over these frames, measured from the first window that opens, is the long-run load.
    """
    measure = 4096 + 640
    case = Case("workload", measure + 512 + 8, 0xF, 0x00, noise={c: (8, 101 + c) for c in range(CHANNELS)})
    case.packet(0, 7, odd_start(measure, 7, 13), 6)
    case.packet(0, 10, odd_start(first_window(measure, 0, 10), 10, 40) - 1024, -9)
    case.packet(1, 8, odd_start(first_window(measure, 1, 8), 8, 29), -7)
    case.packet(1, 11, odd_start(first_window(measure, 1, 11), 11, 70) - 2048, 5)
    case.packet(2, 9, odd_start(first_window(measure, 2, 9), 9, 51), 3)
    case.packet(2, 12, odd_start(first_window(4096, 2, 12), 12, 90), -4)
    case.packet(3, 7, odd_start(measure, 7, 5) + 128, -11)
    case.packet(3, 12, odd_start(first_window(4096, 3, 12), 12, 17), 7)
    case.action(0, PERIOD, FAST)
    case.action(measure - 16, PERIOD, RATED)
    case.select_sf(measure - 14, 0x3F)
    case.action(measure, MEASURE_START)
    case.action(measure + 512, MEASURE_END)
    return case


def result_frame(case, channel, sf):
    """Frame of the window that completes the last packet's RESULT."""
    found = [e.frame for e in results_of(case.run()) if e.channel == channel and e.sf == sf]
    assert found, f"{case.name}: no result for channel {channel} SF{sf}"
    return found[-1]


def settle(case, switch, old_sf, new_sf, channels, pace, old_pace):
    """Slow the frames after a switch until the old SF's last windows have ended.

    Those windows end just before the switch. A stage fed close to the engine's capacity that starts
    behind them never catches up, and misses a window where its last deadline meets the next stage's.
    Frames never come faster than in the old stage while its windows run.
    """
    ready = min(first_window(switch + 1, c, new_sf) for c in range(channels))
    frames = ready - 2 - (switch + 2)
    slow = math.ceil((channels * WINDOW_CYCLES[old_sf] + 64) / frames / CLK_PER_EIGHTH)
    slow = max(slow, old_pace)
    if slow > pace:
        case.action(switch + 2, PERIOD, slow)
        case.action(ready - 2, PERIOD, pace)
    else:
        case.action(switch + 2, PERIOD, pace)


def detect_sequence(name, chan_en, stages, noise, config, setup=None):
    """One SF after another on the same rings, each with one packet per carrier offset.

    A stage enables its SF once the engine has finished the previous stage's last window, so that the
    rings are filled only once. The switch lands 16 frames after a window end of every SF.
    """
    case = Case(name, 0, chan_en, 1 << (stages[0][0] - 7), config, noise)
    case.action(0, PERIOD, FAST)
    if setup:
        setup(case)
    switch = None
    for sf, offsets, pace, cuts, preamble in stages:
        size = 1 << sf
        begin = 4096 if switch is None else switch + size // 2
        if switch is not None:
            case.select_sf(switch, 1 << (sf - 7))
            if len(offsets) < previous_channels:
                # after the last window of the old SF has started, and before the first of the new one
                ready = min(first_window(switch + 1, c, sf) for c in range(len(offsets)))
                case.enable(ready - 32, (1 << len(offsets)) - 1)
            elif len(offsets) > previous_channels:
                # the added channels fill their rings during the previous stage and open no window of its SF
                case.enable(switch - 4096 + 64, (1 << len(offsets)) - 1)
        starts = [odd_start(first_window(begin, c, sf), sf, 13 + 7 * c - 26 * (sf >= 10)) for c in range(len(offsets))]
        for c, two_f in enumerate(offsets):
            case.packet(c, sf, starts[c], two_f, preamble)
        if switch is None:
            case.action(4096 - 8, PERIOD, pace)
        else:
            settle(case, switch, previous, sf, previous_channels, pace, previous_pace)
        for k in range(cuts):
            case.action(min(starts) + 37 * k + 5, CUT)
        case.frames = max(starts) + (preamble + 5) * size
        last = max(result_frame(case, c, sf) for c in range(len(offsets)))
        # at these paces the engine finishes the result window within N/2 frames
        switch = last + size // 2
        switch += (16 - switch) % 64
        previous = sf
        previous_channels = len(offsets)
        previous_pace = pace
    case.frames = last + 8
    return case


def detect_low():
    """SF7 and SF9 on two channels and SF8 on four, offsets of both signs, with frames cut short in the SF7 stage.

    Channels 2 and 3 are enabled 4,032 frames before the switch to SF8, and disabled between the switch
    to SF9 and its first window.
    """
    stages = [(7, (6, -10), 64, 24, 3), (8, (-3, 12, 7, -9), 120, 0, 2), (9, (9, -13), 68, 0, 2)]
    noise = {c: (6, 14 + c) for c in range(CHANNELS)}
    return detect_sequence("detect_low", 0x3, stages, noise, Config(R=2))


def detect_high():
    """SF12, SF11 and SF10 on channel 0, each fed as fast as the engine serves one SF.

    The SF12 packet has a single preamble upchirp, whose window and the next raise the candidate.

    Channel 1 is disabled at frame 128 and enabled again at 1792. Its first SF12 window must then end
    at 6400, 256 frames after channel 0's, and not at 6144, where both would be ready at once. The
    pace is slowed so that the engine finishes channel 0's window before channel 1's is ready, and
    channel 1 is disabled again after that one window.
    """
    def setup(case):
        case.enable(128, 0x1)
        case.enable(1792, 0x3)
        case.action(6144 - 8, PERIOD, 8 * 37)
        case.action(6400 + 4, PERIOD, 44)
        case.enable(8192 - 48, 0x1)
        case.action(8192 + 4, PERIOD, 37)
    stages = [(12, (3,), 37, 0, 1), (11, (-7,), 37, 0, 2), (10, (5,), 34, 0, 2)]
    return detect_sequence("detect_high", 0x3, stages, {0: (6, 19), 1: (8, 6)}, Config(R=2), setup)


def overflow(name, phases, late=0):
    """Every window raises an event: T = 0 makes every up window a candidate, and timeout 1 ends it.

    Channels in late are enabled at frame 65, a frame count of 1 modulo 4. They write from frame 68,
    so their first window ends at 4224 and not at 4160.
    """
    config = Config(L=3, R=1, T=0, TD=0, timeout=1)
    frames = 4096 + sum(phases)
    case = Case(name, frames, 0xF & ~late, 0x01, config, noise={c: (20, 31 + c) for c in range(CHANNELS)})
    case.action(0, PERIOD, FAST)
    if late:
        case.enable_held(65, 0xF)
    case.action(4096 - 8, PERIOD, 8 * 16)
    end = 4096
    for length in phases:
        end += length
        case.action(end, PHASE)
    return case


def resets():
    """Channels 0 and 1 on SF7 without noise, so that a sample is a function of its frame count alone.

    The chip's restart frames differ from the model's by some hundred frames, which only shifts
    windows over silence and changes no event. The rings refill at the fastest rate, which the
    engine cannot serve, so the pace drops before the first window that either restart frame allows.
    """
    pace = 8 * 9
    preamble = 4
    length = (preamble + 2) * 128 + 9 * 32
    case = Case("resets", 0, 0x3, 0x01, Config(R=2))
    case.checksums = False
    case.action(0, PERIOD, FAST)

    # sample soft reset while the rings fill, then packets on both channels
    sample = 1024
    case.action(sample, SAMPLE_RESET)
    case.restarts.append(sample + 256)
    first = first_window(sample + 256 + 4096 + 256, 0, 7)
    start_a = odd_start(first, 7, 13)
    case.action(sample + 4096 - 64, PERIOD, pace)
    case.packet(0, 7, start_a, 6, preamble)
    case.packet(1, 7, start_a + 3, -7, preamble)

    # core soft reset in the sync words of packet A, after its candidate
    core = start_a + preamble * 128 + 16
    case.action(core, CORE_RESET)
    case.restarts.append(core + 256)

    # channel 1 disabled and enabled again while packet B runs on channel 0
    first = first_window(core + 4096 + 512, 0, 7)
    start_b = odd_start(first, 7, 29)
    case.action(core + 4096 - 64, PERIOD, pace)
    case.packet(0, 7, start_b, -9, preamble)
    case.action(start_b + 3 * 64 + 16, SPI_RESET)
    case.enable(start_b + 4 * 64 + 16, 0x1)
    case.enable(start_b + 8 * 64 + 16, 0x3)
    case.frames = start_b + length + 192
    return case


def mbist():
    """MBIST entered in packet A's sync words while a window runs, then aborts, then packet P.

    The complete test is followed at once by tests aborted through TMS, trst_n and the abort bit.
    The channel is quiet apart from the packets, so the exact restart frame changes no event.
    """
    pace = 8 * 5
    preamble = 4
    case = Case("mbist", 0, 0x1, 0x01, Config(R=2))
    case.checksums = False
    start_a = odd_start(4096, 7, 13)
    case.packet(0, 7, start_a, 4, preamble)
    case.action(0, PERIOD, FAST)
    case.action(4096 - 64, PERIOD, pace)
    frame = start_a + preamble * 128 - (start_a + preamble * 128) % 64 + 66
    case.channel_events.append((frame, 0, False))
    for kind in (1, 4, 2, 3):
        case.action(frame + kind - 1, MBIST, kind)
    case.action(frame + 8, PERIOD, FAST)
    restart = frame + 1400
    case.channel_events.append((restart, 0, True))
    first = first_window(restart + 4096 + 256, 0, 7)
    start = odd_start(first, 7, 21)
    case.action(first - 128, PERIOD, pace)
    case.packet(0, 7, start, -6, preamble)
    case.frames = start + (preamble + 2) * 128 + 9 * 32 + 192
    return case


def timeout():
    """DET_TIMEOUT 128 on a silent channel: T = 0 raises a candidate at once, and no down window reaches TD."""
    case = Case("timeout", 4096 + 128 * 64 + 8, 0x2, 0x01, Config(R=1, T=0, timeout=128))
    case.action(0, PERIOD, FAST)
    case.action(4096 - 64, PERIOD, 8 * 5)
    return case


def deferred():
    """Channel 3 alone, with an SF10 window that waits behind the SF12 window ending at the same frame.

    Frame 4864 ends channel 3's windows of both SFs. The rings fill at the fastest rate with every SF
    disabled, and SF10 and SF12 are enabled just before it. At 100 cycles a frame the SF10 window
    starts about 290 frames after it is ready, inside its deadline of 512 frames, so the scheduler
    must keep its end frame while some 70 later ring words are written. T = 0 and R = 1 make each
    window a CANDIDATE, which reports its start frame, peak bin, level and mean.

    The noise seed leaves both spectra with a tie at their maximum, which a rotation whose
    imaginary part is rounded one LSB high breaks in another bin.
    """
    end = 4096 + 768
    config = Config(L=3, R=1, T=0, TD=0, timeout=1)
    case = Case("deferred", end + 380, 0x8, 0x00, config, noise={3: (8, 219)})
    case.action(0, PERIOD, FAST)
    case.action(end - 48, PERIOD, 8 * 32)
    case.select_sf(end - 40, 0x28)
    return case


def wake():
    """Channel 1 goes idle after frame 101, is enabled again from idle, and is disabled in its first SF12 window.

    The restart gives F0 = 104, so the channel opens no window that ends before 4200. Its first SF7
    windows end at 4224 and 4288 on a preamble without noise, and T = 0 with R = 1 makes them a
    CANDIDATE and a LOST. Its first SF12 window ends at 4352. The chip ignores that window's result
    and drops the SF7 window that waits behind it, so the model disables the channel one frame before.
    The ring fills at the fastest rate, and frames slow to 6 smp_clk cycles 8 frames before the first
    SF7 window, so that the engine serves both SF7 windows before the SF12 window is ready. The source
    also streams at idle, where the chip takes no frame, so the case carries no checksum.
    """
    idle = 101
    first = first_window(-(-idle // 4) * 4 + 4096, 1, 7)
    ready = first_window(first, 1, 12)
    case = Case("wake", ready + 8, 0x2, 0x21, Config(R=1, T=0, TD=0, timeout=1))
    case.checksums = False
    case.packet(1, 7, first - 128 - 51, 6)
    case.action(0, PERIOD, FAST)
    case.action(idle, PHASE)
    case.action(idle + 1, PERIOD, FAST)
    case.action(first - 8, PERIOD, 8 * 6)
    case.action(ready, PHASE)
    case.action(ready + 8, PHASE)
    case.channel_events += [(idle, 1, False), (idle, 1, True), (ready - 1, 1, False)]
    return case


def cases():
    yield workload()
    yield detect_low()
    yield detect_high()
    yield overflow("overflow", (320, 128, 320))
    yield overflow("result", (192, 128, 192), late=0xA)
    yield resets()
    yield mbist()
    yield timeout()
    yield deferred()
    yield wake()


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
