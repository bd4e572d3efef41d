#!/usr/bin/env python3
"""Compare two dumps of scripts/clock_arrivals.tcl (same corner, two databases).

Prints the shift of the mean clk arrival, the registers whose arrival moved most, the
register groups (name up to the bit index) that moved the mean most, and the registers
nearest the mean in each, which is the reference pin that the SDC's at_mean_arrival picks
at that corner. Exits 1 on a missing or unparsed line, or on two dumps of different registers.
"""
import argparse
import collections
import re
import sys


def read(path):
    arrivals, mean = {}, None
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if line.startswith('# mean') and len(fields) == 4:
                mean = float(fields[3])
            elif len(fields) == 2:
                arrivals[fields[0]] = float(fields[1])
            else:
                sys.exit(f'{path}:{number}: unparsed line: {line.rstrip()}')
    if mean is None or not arrivals:
        sys.exit(f'{path}: no mean line or no register')
    return mean, arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--top', type=int, default=8)
    args = parser.parse_args()
    mean_a, a = read(args.before)
    mean_b, b = read(args.after)
    if set(a) != set(b):
        sys.exit(f'the dumps hold different registers: {len(set(a) ^ set(b))} differ')
    shift = {pin: b[pin] - a[pin] for pin in a}
    print(f'registers {len(a)}; mean {mean_a:.4f} -> {mean_b:.4f} ps, shift {mean_b - mean_a:+.4f} ps')
    print(f'moved over 0.01 ps: {sum(abs(s) > 0.01 for s in shift.values())}, '
          f'over 0.1 ps: {sum(abs(s) > 0.1 for s in shift.values())}')
    for pin in sorted(shift, key=lambda p: -abs(shift[p]))[:args.top]:
        print(f'  {shift[pin]:+.4f} ps  {pin}')
    groups, counts = collections.defaultdict(float), collections.Counter()
    for pin, s in shift.items():
        group = re.sub(r'(\[\d+\])?\$.*$', '', pin)
        groups[group] += s / len(a)
        counts[group] += 1
    print('groups by their part of the mean shift:')
    for group in sorted(groups, key=lambda g: -abs(groups[g]))[:args.top]:
        print(f'  {groups[group]:+.5f} ps  {counts[group]:3d} registers  {group}')
    for label, mean, arrivals in (('before', mean_a, a), ('after', mean_b, b)):
        ranked = sorted(arrivals, key=lambda p: (abs(arrivals[p] - mean), p))[:3]
        print(f'nearest the mean {label}: ' +
              ', '.join(f'{p} {arrivals[p]:.4f} ({arrivals[p] - mean:+.4f})' for p in ranked))


if __name__ == '__main__':
    main()
