#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# net_layers.py - routed wire length per layer of a set of nets, from a DEF
# ------------------------------------------------------------------------------
"""Sums the routed wire length of each layer over the nets named in a file.

Reads the NETS section of a routed DEF: each wire segment is a layer and a
list of points, and its length is the sum of the steps between them. Vias
add no length. Prints a table of each layer's length and share, the nets
found and the nets named but missing, and fails if a named net is missing or
has no routing.
"""

import argparse
import collections
import re
import sys


def read_names(path):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        raise SystemExit(f"net_layers: {path} names no net")
    return names


def unescape(name):
    return name.replace("\\", "")


def net_lengths(def_path, wanted):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit(f"net_layers: {def_path} has no UNITS line")
    dbu = float(units.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"net_layers: {def_path} has no NETS section")
    lengths = {}
    for block in text[start:end].split("\n    - ")[1:]:
        name = unescape(block.split(None, 1)[0])
        if name not in wanted:
            continue
        layers = collections.Counter()
        for segment in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            tokens = segment.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    layers[layer] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
        lengths[name] = {layer: value / dbu for layer, value in layers.items()}
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("nets", help="file with one net name per line")
    args = parser.parse_args()

    names = {unescape(name) for name in read_names(args.nets)}
    lengths = net_lengths(args.def_file, names)
    missing = sorted(names - set(lengths))
    unrouted = sorted(name for name, layers in lengths.items() if sum(layers.values()) == 0)
    total = collections.Counter()
    for layers in lengths.values():
        total.update(layers)
    whole = sum(total.values())
    print(f"nets named {len(names)}, found {len(lengths)}, routed wire {whole:.1f} um")
    for layer in sorted(total, key=lambda item: (len(item), item)):
        print(f"  {layer:<4} {total[layer]:10.1f} um {100.0 * total[layer] / whole if whole else 0:6.1f}%")
    status = 0
    if missing:
        print(f"net_layers: {len(missing)} nets not in the DEF, first {missing[:3]}")
        status = 1
    if unrouted:
        print(f"net_layers: {len(unrouted)} nets without wire, first {unrouted[:3]}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
