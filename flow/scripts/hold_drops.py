#!/usr/bin/env python3
# =============================================================================
# hold_drops.py - how far each class of ends drops in hold slack from one
# extraction to another
# =============================================================================
# Reads two end files that flow/scripts/hold_buffers.tcl writes with
# HOLD_ENDS (one line per end below 30 ps: class, slack in ps, pin), the
# first from the flow's extraction of a layout and the second from sign-off's
# (HOLD_SPEF), and prints for each class, over the ends found in both whose
# first slack lies below --below ps: the count, the largest drop (first less
# second), its 99th percentile and mean, and the end with the largest drop.
#
#   python3 flow/scripts/hold_drops.py FLOW.ends SIGNOFF.ends --below 18
#
# A line that is not three tab-separated fields with a number in the second,
# or no end in both files below the bound, stops it with an error.
# =============================================================================

import argparse
import collections
import sys


def read_ends(path):
    """Class and slack of each pin."""
    ends = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"error: {path}:{number}: {len(fields)} fields, 3 expected")
            try:
                slack = float(fields[1])
            except ValueError:
                sys.exit(f"error: {path}:{number}: slack '{fields[1]}' is not a number")
            ends[fields[2]] = (fields[0], slack)
    return ends


def main():
    parser = argparse.ArgumentParser(description="Hold slack drop by class of end between two extractions")
    parser.add_argument("first", help="ends from the flow's extraction")
    parser.add_argument("second", help="ends from sign-off's extraction")
    parser.add_argument("--below", type=float, default=30.0,
                        help="take ends whose first slack lies below this, in ps")
    args = parser.parse_args()
    first = read_ends(args.first)
    second = read_ends(args.second)
    drops = collections.defaultdict(list)
    for pin, (kind, slack) in first.items():
        if slack < args.below and pin in second:
            drops[kind].append((slack - second[pin][1], slack, second[pin][1], pin))
    if not drops:
        sys.exit(f"error: no end below {args.below} ps in both files")
    print(f"ends below {args.below:.1f} ps in {args.first}, against {args.second}")
    print(f"{'class':18s} {'ends':>6s} {'largest':>8s} {'99%':>6s} {'mean':>6s}  end with the largest drop")
    for kind in sorted(drops, key=str.lower):
        rows = sorted(drops[kind])
        values = [row[0] for row in rows]
        count = len(values)
        worst = rows[-1]
        print(f"{kind:18s} {count:6d} {worst[0]:8.2f} {values[int(0.99 * (count - 1))]:6.2f} "
              f"{sum(values) / count:6.2f}  {worst[3]} {worst[1]:.1f} -> {worst[2]:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
