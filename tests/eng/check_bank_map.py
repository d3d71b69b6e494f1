#!/usr/bin/env python3
import sys

# bank read edge to the write edge of a butterfly's first output
READ_TO_WRITE = 5
LOOP_LIMIT = 8


def bank_of(point):
    total = 0
    while point:
        total += point & 3
        point >>= 2
    return total & 3


def row_of(point):
    return point >> 2


def passes(sf):
    """(digit position, digit width) of every butterfly pass, in order."""
    result = []
    if sf & 1:
        result.append((sf - 1, 1))
    for position in range(2 * (sf // 2) - 2, -1, -2):
        result.append((position, 2))
    return result


# the base point is counted with the pass's digit set before the increment, so that the carry
# skips that digit, as the address generator does
def butterflies(sf, position, width):
    mask = ((1 << width) - 1) << position
    limit = (1 << sf) - 1
    base = 0
    for _ in range((1 << sf) >> width):
        yield base, [base | (digit << position) for digit in range(1 << width)]
        base = ((base | mask) + 1) & ~mask & limit


def check(sf):
    size = 1 << sf
    faults = []

    locations = {(bank_of(n), row_of(n)) for n in range(size)}
    if len(locations) != size:
        faults.append(f"SF{sf}: map is not one to one")
    if max(row for _, row in locations) >= 1024:
        faults.append(f"SF{sf}: row out of range")

    for index, (position, width) in enumerate(passes(sf)):
        touched = []
        reads = {}
        writes = {}
        cycle = 0
        for base, operands in butterflies(sf, position, width):
            banks = [bank_of(n) for n in operands]
            if len(set(banks)) != len(banks):
                faults.append(f"SF{sf} pass {index}: butterfly at {base} reads one bank twice")
            for n in operands:
                reads.setdefault(cycle, set()).add((bank_of(n), row_of(n)))
            for k, n in enumerate(operands):
                slot = cycle + READ_TO_WRITE + k
                if slot in writes:
                    faults.append(f"SF{sf} pass {index}: two writes in cycle {slot}")
                writes[slot] = (bank_of(n), row_of(n))
            if READ_TO_WRITE + len(operands) - 1 > LOOP_LIMIT:
                faults.append(f"SF{sf} pass {index}: loop longer than {LOOP_LIMIT} cycles")
            touched += operands
            cycle += len(operands)
        if sorted(touched) != list(range(size)):
            faults.append(f"SF{sf} pass {index}: points not covered once")
        for slot, location in writes.items():
            if location in reads.get(slot, set()):
                faults.append(f"SF{sf} pass {index}: read and write of one row in cycle {slot}")
    return faults


def main():
    faults = []
    for sf in range(7, 13):
        faults += check(sf)
        print(f"SF{sf}: {len(passes(sf))} butterfly passes checked")
    for fault in faults:
        print("FAIL", fault)
    print("PASS" if not faults else f"FAIL {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
