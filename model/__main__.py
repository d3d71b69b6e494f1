import argparse
import sys

import numpy as np

from . import engine, scenario, signal, vectors


def read_samples(path):
    """Samples from a text file, one 'I Q' pair of decimal ints a line; '#' or '//' lines are skipped."""
    pairs = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#") or text.startswith("//"):
                continue
            i, q = text.split()[:2]
            pairs.append((int(i, 0), int(q, 0)))
    return np.array(pairs, dtype=np.int64)


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text and not text.startswith("#") and not text.startswith("//"):
                words.append(int(text.split()[-1], 16))
    return words


def command_table(arguments):
    for index in range(513):
        cos, sin = engine.table_entry(index)
        print(f"{index:03x} {cos:03x} {sin:03x}")


def command_window(arguments):
    samples = read_samples(arguments.samples)
    acc_words = read_words(arguments.acc) if arguments.acc else [0] * ((1 << arguments.sf) // 8)
    lines, result = vectors.window_lines(samples, arguments.sf, arguments.odd, arguments.conj,
                                         arguments.accumulate, arguments.acc_valid, acc_words,
                                         arguments.l, arguments.start_frame)
    if arguments.passes:
        lines += vectors.pass_lines(result)
    print("\n".join(lines))


def command_vectors(arguments):
    command = "python3 -m model vectors --out " + arguments.out
    for path in vectors.write_engine_vectors(arguments.out, command):
        print(path)


def command_scenario(arguments):
    description = scenario.load(arguments.file)
    result = scenario.run(description)
    lines = scenario.event_lines(result) + scenario.check_lines(description, result)
    if arguments.windows:
        lines += scenario.window_lines(result)
    print("\n".join(lines))
    return 1 if any(" FAIL " in line for line in lines) else 0


def command_expected(arguments):
    command = "python3 -m model expected --dir " + arguments.dir
    for path in scenario.write_expected(arguments.dir, command):
        print(path)


def command_signal(arguments):
    packets = []
    if arguments.sf:
        packets.append(signal.Packet(arguments.sf, arguments.t0, arguments.two_f, arguments.amplitude,
                                     arguments.preamble))
    samples = signal.stream(arguments.frames, packets, arguments.noise, arguments.seed)
    print("\n".join(f"{frame} {i} {q}" for frame, (i, q) in enumerate(samples.tolist())))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model", description="Mazzano-CPD reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("table", help="eighth-wave table: index, C, S in hex")
    table.set_defaults(run=command_table)

    window = commands.add_parser("window", help="run one engine window and print its vector lines")
    window.add_argument("--sf", type=int, required=True)
    window.add_argument("--samples", required=True, help="file of N lines 'I Q'")
    window.add_argument("--acc", help="file of N/8 accumulator words in hex")
    window.add_argument("--odd", type=int, default=0)
    window.add_argument("--conj", type=int, default=0)
    window.add_argument("--accumulate", type=int, default=1)
    window.add_argument("--acc-valid", type=int, default=0)
    window.add_argument("--l", type=int, default=3)
    window.add_argument("--start-frame", type=lambda text: int(text, 0), default=0)
    window.add_argument("--passes", action="store_true", help="also print bank contents after each pass")
    window.set_defaults(run=command_window)

    vector = commands.add_parser("vectors", help="write the engine window vectors")
    vector.add_argument("--out", default="tests/cases/engine")
    vector.set_defaults(run=command_vectors)

    run = commands.add_parser("scenario", help="run a scenario file and print its events and checks")
    run.add_argument("file")
    run.add_argument("--windows", action="store_true", help="also print every window's descriptor and result")
    run.set_defaults(run=command_scenario)

    expected = commands.add_parser("expected", help="write the .events file of every scenario in a folder")
    expected.add_argument("--dir", default="tests/cases/scenarios")
    expected.set_defaults(run=command_expected)

    stimulus = commands.add_parser("signal", help="print one channel's samples: frame, I, Q")
    stimulus.add_argument("--frames", type=int, required=True)
    stimulus.add_argument("--sf", type=int, default=0, help="packet SF, 0 for noise only")
    stimulus.add_argument("--t0", type=int, default=0)
    stimulus.add_argument("--two-f", type=int, default=0)
    stimulus.add_argument("--amplitude", type=int, default=100)
    stimulus.add_argument("--preamble", type=int, default=8)
    stimulus.add_argument("--noise", type=int, default=0)
    stimulus.add_argument("--seed", type=int, default=1)
    stimulus.set_defaults(run=command_signal)

    arguments = parser.parse_args(argv)
    return arguments.run(arguments) or 0


if __name__ == "__main__":
    sys.exit(main())
