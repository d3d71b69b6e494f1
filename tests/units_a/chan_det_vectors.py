#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import detector  # noqa: E402

OP_REPORT = 0
OP_CLEAR = 1
OP_CONFIG = 2
OP_SF_ENABLE = 3
OP_OPEN = 4
OP_END = 15


def report_line(sf, peak_bin, level, mean, odd, conj, start_frame):
    return ((OP_REPORT << 124) | ((sf - 7) << 121) | (odd << 120) | (conj << 119) | (peak_bin << 107)
            | (level << 99) | (mean << 91) | (start_frame << 75))


def config_line(config):
    return (OP_CONFIG << 124) | (config.R << 120) | (config.T << 112) | (config.TD << 107) | (config.timeout << 99)


class Bench:
    def __init__(self, channel):
        self.channel = channel
        self.config = detector.Config()
        self.detectors = {sf: detector.Detector(channel, sf, self.config) for sf in range(7, 13)}
        self.lines = []
        self.events = 0
        self.kinds = {detector.CANDIDATE: 0, detector.RESULT: 0, detector.LOST: 0}
        self.opened = True
        self.ignored = 0

    def expect(self, event):
        down = sum(1 << (sf - 7) for sf, d in self.detectors.items() if d.mode == detector.DOWN)
        valid = sum(1 << (sf - 7) for sf, d in self.detectors.items() if d.acc_valid)
        value = (down << 112) | (valid << 104)
        if event is not None:
            value |= (1 << 127) | event.data
            self.events += 1
            self.kinds[event.kind] += 1
        return value

    def report(self, sf, peak_bin, level, mean, odd, conj, start_frame):
        # until the channel opens a window after a clear, reports belong to older windows
        unit = self.detectors[sf]
        event = None
        if self.opened and unit.enabled and bool(conj) == (unit.mode == detector.DOWN):
            event = unit.window_done(peak_bin, level, mean, odd, conj, start_frame)
        else:
            self.ignored += 1
        self.lines.append((report_line(sf, peak_bin, level, mean, odd, conj, start_frame) << 128)
                          | self.expect(event))
        return event

    def clear(self):
        for d in self.detectors.values():
            d.clear()
        self.opened = False
        self.lines.append(((OP_CLEAR << 124) << 128) | self.expect(None))

    def open(self):
        self.opened = True
        self.lines.append(((OP_OPEN << 124) << 128) | self.expect(None))

    def set_sf_enable(self, mask):
        for sf, d in self.detectors.items():
            d.set_enabled(mask >> (sf - 7) & 1)
        self.lines.append((((OP_SF_ENABLE << 124) | (mask << 118)) << 128) | self.expect(None))

    def set_config(self, **values):
        for name, value in values.items():
            setattr(self.config, name, value)
        self.lines.append((config_line(self.config) << 128) | self.expect(None))


def review_example(bench):
    """SF7: u = 0 held from an odd window at 64, d = 0 from an even window at 1024."""
    bench.set_config(R=4, T=24, TD=6, timeout=40)
    for k, frame in enumerate((65472, 0, 0, 64)):
        bench.report(7, 0, 100, 20, k % 2, 0, frame)
    bench.report(7, 0, 40, 10, 1, 1, 960)
    event = bench.report(7, 0, 40, 10, 0, 1, 1024)
    assert event is not None and event.kind == detector.RESULT
    assert (event.two_f, event.two_t) == (0, 0), (event.two_f, event.two_t)


def hits(bench, sf, peak_bin, count, first, conj=0):
    size = 1 << sf
    event = None
    for k in range(count):
        start = (first + k * size // 2) & 0xFFFF
        odd = ((start + size - 256 * bench.channel) >> (sf - 1)) & 1
        event = bench.report(sf, peak_bin, 120, 20, odd, conj, start)
    return event


def other_mode_example(bench):
    """A report of the wrong mode changes nothing, in search and in down."""
    bench.set_config(R=4, T=24, TD=6, timeout=40)
    assert hits(bench, 8, 33, 2, 0x0400, conj=1) is None
    assert hits(bench, 8, 33, 4, 0x0400).kind == detector.CANDIDATE
    assert hits(bench, 8, 33, 2, 0x0800) is None
    assert bench.detectors[8].mode == detector.DOWN
    assert hits(bench, 8, 90, 2, 0x0900, conj=1).kind == detector.RESULT


def restart_example(bench):
    """Reports between a clear and the first window after it are dropped."""
    assert hits(bench, 9, 200, 3, 0x2000) is None
    bench.clear()
    assert hits(bench, 9, 200, 5, 0x2400) is None
    bench.open()
    assert hits(bench, 9, 200, 3, 0x3000) is None
    assert hits(bench, 9, 200, 1, 0x3300).kind == detector.CANDIDATE


def sf_enable_example(bench):
    """A disabled SF drops to search with its valid bit clear and takes no report."""
    assert hits(bench, 10, 500, 4, 0x4000).kind == detector.CANDIDATE
    assert hits(bench, 11, 12, 2, 0x4000) is None
    bench.set_sf_enable(0b100111)
    assert hits(bench, 10, 500, 2, 0x5000, conj=1) is None
    assert hits(bench, 10, 500, 4, 0x6000) is None
    assert hits(bench, 11, 12, 1, 0x5000) is None
    bench.set_sf_enable(0b111111)
    assert hits(bench, 10, 500, 3, 0x7000) is None
    assert hits(bench, 10, 500, 1, 0x7600).kind == detector.CANDIDATE


def random_run(bench, rng, count):
    frames = {sf: rng.randrange(1 << 16) for sf in range(7, 13)}
    targets = {sf: rng.randrange(1 << sf) for sf in range(7, 13)}
    for _ in range(count):
        roll = rng.random()
        if roll < 0.01:
            bench.clear()
            for _ in range(rng.randrange(4)):
                sf = rng.choice((7, 8, 9, 10, 11, 12))
                hits(bench, sf, rng.randrange(1 << sf), 1, rng.randrange(1 << 16), rng.randrange(2))
            bench.open()
            continue
        if roll < 0.013:
            bench.set_sf_enable(rng.choice((0x3F, 0x3F, rng.randrange(1, 64))))
            continue
        if roll < 0.015:
            bench.set_config(R=rng.choice((0, 1, 2, 3, 4, 15)), T=rng.choice((0, 8, 24, 200, 255)),
                             TD=rng.choice((0, 3, 6, 31)), timeout=rng.choice((0, 1, 3, 6, 40, 255)))
            continue
        sf = rng.choice((7, 8, 9, 10, 11, 12))
        size = 1 << sf
        det = bench.detectors[sf]
        conj = int(det.mode == detector.DOWN)
        if rng.random() < 0.03:
            conj ^= 1
        frames[sf] = (frames[sf] + size // 2) & 0xFFFF
        start = frames[sf]
        odd = ((start + size - 256 * bench.channel) >> (sf - 1)) & 1
        if rng.random() < 0.05:
            targets[sf] = rng.randrange(size)
        peak_bin = targets[sf] if rng.random() < 0.8 else rng.randrange(size)
        mean = rng.randrange(256)
        threshold = bench.config.TD if conj else bench.config.T
        level = min(255, max(0, mean + threshold + rng.randrange(-4, 12)))
        if rng.random() < 0.1:
            level = rng.randrange(256)
        bench.report(sf, peak_bin, level, mean, odd, conj, start)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channel", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("output")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    bench = Bench(args.channel)
    review_example(bench)
    other_mode_example(bench)
    restart_example(bench)
    sf_enable_example(bench)
    bench.set_config(R=4, T=24, TD=6, timeout=40)
    random_run(bench, rng, args.count // 2)
    bench.set_config(R=2, T=10, TD=3, timeout=6)
    random_run(bench, rng, args.count // 2)
    bench.set_sf_enable(0x3F)
    bench.lines.append((OP_END << 124) << 128)

    # one 256-bit word a line, the command in the upper half and the model's expectation below it
    Path(args.output).write_text("".join(f"{line:064x}\n" for line in bench.lines))
    kinds = ", ".join(f"{detector.EVENT_NAMES[k]} {n}" for k, n in bench.kinds.items())
    print(f"{len(bench.lines)} commands, {bench.events} events ({kinds}), {bench.ignored} reports ignored")


if __name__ == "__main__":
    main()
