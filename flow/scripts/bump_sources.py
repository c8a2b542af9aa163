#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bump_sources.py - supply source points of the flip-chip bumps, for the
# [power.sources] table of a die's supply file under signoff/
# ------------------------------------------------------------------------------
"""Writes the source points of each supply rail from the bump pattern.

Each rail has one bump on a 50 um pitch, a 16 um pad on the M9 straps; VDD
bump centres lie at (25 + 50 i, 25 + 50 j) um and VSS bump centres at
(50 + 50 i, 50 + 50 j) um, for every pad that lies wholly on the die (centre
at least 8 um from each edge). A pad feeds each vertical M9 strap of its net
whose centre line lies within the pad, at three points: y - 6, y and y + 6 um.

M9 straps alternate VSS and VDD, each rail on the grid's pitch; the first
VSS centre lies OFFSET um inside the core, and each VDD strap follows its
VSS strap by STEP um (strap width plus spacing).

With --check FILE, the points are compared with the table in FILE, and the
script fails if they differ.
"""

import argparse
import re
import sys

BUMP_PITCH = 50.0
PAD = 16.0
FEED_ROWS = (-6.0, 0.0, 6.0)
ORIGINS = {"VDD": 25.0, "VSS": 50.0}


def strap_centres(first, pitch, limit):
    centres = []
    x = first
    while x < limit:
        centres.append(round(x, 3))
        x += pitch
    return centres


def points(die_w, die_h, core_offset, pitch, offset, step):
    first_vss = core_offset + offset
    straps = {
        "VSS": strap_centres(first_vss, pitch, die_w - core_offset),
        "VDD": strap_centres(first_vss + step, pitch, die_w - core_offset),
    }
    result = {}
    for net, origin in ORIGINS.items():
        found = []
        xs = []
        x = origin
        while x + PAD / 2.0 <= die_w:
            xs.append(x)
            x += BUMP_PITCH
        ys = []
        y = origin
        while y + PAD / 2.0 <= die_h:
            ys.append(y)
            y += BUMP_PITCH
        for bump_x in xs:
            for bump_y in ys:
                for centre in straps[net]:
                    if abs(centre - bump_x) <= PAD / 2.0:
                        for row in FEED_ROWS:
                            found.append((centre, bump_y + row))
        if not found:
            raise SystemExit(f"bump_sources: no source point on {net}")
        result[net] = sorted(found)
    return result


def table(result):
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"{net} = [")
        entries = [f'["M9", {x:7.2f}, {y:6.1f}]' for x, y in result[net]]
        for start in range(0, len(entries), 3):
            lines.append("    " + ", ".join(entries[start:start + 3]) + ",")
        lines.append("]")
    return "\n".join(lines)


def read_table(path):
    text = open(path).read()
    found = {}
    for net in ("VDD", "VSS"):
        match = re.search(net + r" = \[(.*?)\n\]", text, re.S)
        if not match:
            raise SystemExit(f"bump_sources: no {net} table in {path}")
        pairs = re.findall(r'\["M9",\s*([0-9.]+),\s*([0-9.]+)\]', match.group(1))
        if not pairs:
            raise SystemExit(f"bump_sources: the {net} table in {path} has no point")
        found[net] = sorted((round(float(x), 2), round(float(y), 1)) for x, y in pairs)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die", nargs=2, type=float, default=(115.992, 230.580),
                        metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="core size in um, in place of --die: the die is the core and its inset on each side")
    parser.add_argument("--core-offset", type=float, default=1.08, help="core inset from the die edge, um")
    parser.add_argument("--pitch", type=float, default=5.4, help="M9 strap pitch of one rail, um")
    parser.add_argument("--offset", type=float, default=4.0, help="first VSS strap centre inside the core, um")
    parser.add_argument("--step", type=float, default=2.7, help="VDD strap centre after its VSS strap, um")
    parser.add_argument("--check", metavar="TOML", help="compare with the table in this file")
    args = parser.parse_args()

    die = args.die
    if args.core:
        die = (args.core[0] + 2 * args.core_offset, args.core[1] + 2 * args.core_offset)
    result = points(die[0], die[1], args.core_offset, args.pitch, args.offset, args.step)
    if not args.check:
        print(table(result))
        return 0
    expected = {net: sorted((round(x, 2), round(y, 1)) for x, y in pts) for net, pts in result.items()}
    found = read_table(args.check)
    status = 0
    for net in ("VDD", "VSS"):
        if found[net] != expected[net]:
            missing = sorted(set(expected[net]) - set(found[net]))
            extra = sorted(set(found[net]) - set(expected[net]))
            print(f"bump_sources: {net} in {args.check} differs: missing {missing[:4]}, extra {extra[:4]}")
            status = 1
        else:
            print(f"bump_sources: {net} {len(found[net])} points as the bump pattern gives")
    return status


if __name__ == "__main__":
    sys.exit(main())
