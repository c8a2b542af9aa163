#!/usr/bin/env python3
# =============================================================================
# threshold_share.py - standard cells by threshold flavour in a DEF
# =============================================================================

import argparse
import sys

from design_files import FLAVOURS, THRESHOLD, DesignError, read_def, read_lef

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Share of standard cells in each threshold flavour.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF file (repeatable)")
    parser.add_argument("--flavour", default="SLVT", help="flavour held to the limit")
    parser.add_argument("--max", type=float, required=True, help="largest share of that flavour, as a fraction")
    arguments = parser.parse_args()

    try:
        macros  = read_lef(arguments.lef)
        netlist = read_def(arguments.def_file)
        netlist.check_masters(macros)
    except (OSError, DesignError) as error:
        print(f"threshold_share: {arguments.def_file}: {error}")
        return 2

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    cells  = 0
    for master in netlist.masters.values():
        macro = macros[master]
        if macro.is_block() or macro.is_physical():
            continue
        match = THRESHOLD.search(master)
        if match is None:
            print(f"threshold_share: {arguments.def_file}: {master} has no threshold flavour")
            return 2
        counts[FLAVOURS[match.group(1)]] += 1
        cells += 1
    if cells == 0 or arguments.flavour not in counts:
        print(f"threshold_share: {arguments.def_file}: no standard cell, or no flavour {arguments.flavour}")
        return 2

    print(f"{'flavour':<12} {'cells':>8} {'share':>8}")
    for flavour, count in counts.items():
        print(f"{flavour:<12} {count:>8} {100 * count / cells:>7.2f}%")
    print(f"{'all':<12} {cells:>8}")

    share = counts[arguments.flavour] / cells
    if share > arguments.max:
        print(f"FAIL {arguments.flavour} share {100 * share:.2f}% is over {100 * arguments.max:.1f}%")
        return 1
    print(f"{arguments.flavour} share {100 * share:.2f}%, limit {100 * arguments.max:.1f}%: met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
