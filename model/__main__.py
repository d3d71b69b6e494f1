import argparse
import sys

import numpy as np

from . import engine, vectors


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

    arguments = parser.parse_args(argv)
    arguments.run(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
