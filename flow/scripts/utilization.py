#!/usr/bin/env python3
# =============================================================================
# utilization.py - standard-cell utilization of a DEF
# =============================================================================

import argparse
import sys

from design_files import DesignError, read_def, read_lef

# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------

def core_box(netlist, sites):
    """Bounding box of the rows, in microns."""
    if not netlist.rows:
        raise DesignError("no ROW statement")
    boxes = []
    for site, x, y, (across, up), (step_x, step_y) in netlist.rows:
        if site not in sites:
            raise DesignError(f"site {site} missing from the LEF")
        width, height = sites[site]
        x0, y0 = x / netlist.units, y / netlist.units
        x1 = x0 + (step_x / netlist.units * (across - 1) if across > 1 else 0) + width
        y1 = y0 + (step_y / netlist.units * (up - 1) if up > 1 else 0) + height
        boxes.append((x0, y0, x1, y1))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def main():
    parser = argparse.ArgumentParser(description="Standard cells over the core less the macros.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF file (repeatable)")
    parser.add_argument("--target", type=float, help="utilization that must be met, as a fraction")
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--max", type=float, help="largest utilization allowed, as a fraction")
    arguments = parser.parse_args()

    try:
        sites   = {}
        macros  = read_lef(arguments.lef, sites)
        netlist = read_def(arguments.def_file)
        netlist.check_masters(macros)
        x0, y0, x1, y1 = core_box(netlist, sites)
    except (OSError, DesignError) as error:
        print(f"utilization: {arguments.def_file}: {error}")
        return 2

    areas  = {"standard": 0.0, "physical": 0.0, "macro": 0.0}
    counts = {"standard": 0, "physical": 0, "macro": 0}
    for master in netlist.masters.values():
        macro = macros[master]
        kind  = "macro" if macro.is_block() else "physical" if macro.is_physical() else "standard"
        areas[kind]  += macro.width * macro.height
        counts[kind] += 1

    core = (x1 - x0) * (y1 - y0)
    free = core - areas["macro"]
    if counts["standard"] == 0 or free <= 0:
        print(f"utilization: {arguments.def_file}: no standard cell or no free core area")
        return 2
    utilization = areas["standard"] / free

    print(f"{'standard cells':<36} {counts['standard']:>10}")
    print(f"{'standard-cell area':<36} {areas['standard']:>10.1f} um2")
    print(f"{'taps, fill and decap area':<36} {areas['physical']:>10.1f} um2")
    print(f"{'macros':<36} {counts['macro']:>10}")
    print(f"{'macro area':<36} {areas['macro']:>10.1f} um2")
    print(f"{'core':<36} {x1 - x0:>10.3f} x {y1 - y0:.3f} um")
    print(f"{'core area':<36} {core:>10.1f} um2")
    print(f"{'utilization':<36} {100 * utilization:>9.2f}%")

    failed = False
    if arguments.target is not None and abs(utilization - arguments.target) > arguments.tolerance:
        print(f"FAIL utilization {100 * utilization:.2f}% is not within {100 * arguments.tolerance:.1f} points "
              f"of the target {100 * arguments.target:.1f}%")
        failed = True
    if arguments.max is not None and utilization > arguments.max:
        print(f"FAIL utilization {100 * utilization:.2f}% is over {100 * arguments.max:.1f}%")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
