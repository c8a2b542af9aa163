#!/usr/bin/env python3
# =============================================================================
# eco_changes.py - standard cells that an ECO changed, against its start
# =============================================================================
#
# Compares the COMPONENTS of two DEF files, the database an ECO starts from
# and the one it wrote: standard cells added, removed, resized (another
# master) and moved (another origin or orientation). Taps, fill, decap and
# macros are left out. Fails when the changed cells exceed the bound, when
# a cell of a banned master remains, or when either file cannot be read
# in full.
#
#   eco_changes.py START.def FINAL.def --max-changed 8 --banned 'AOI22xp33_*'

import argparse
import fnmatch
import re
import sys

# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")

COMPONENT = re.compile(
    r"^-\s+(?P<name>\S+)\s+(?P<master>\S+)"
    r"(?:.*?\+\s*(?P<status>PLACED|FIXED|COVER|UNPLACED)"
    r"(?:\s*\(\s*(?P<x>-?\d+)\s+(?P<y>-?\d+)\s*\)\s*(?P<orient>[NSEWF]{1,2}))?)?",
    re.S)


class DefError(Exception):
    pass


# -----------------------------------------------------------------------------
# DEF reading
# -----------------------------------------------------------------------------

def read_components(path):
    """Map of instance name to (master, x, y, orientation) from a DEF."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise DefError(f"{path}: no END DESIGN, the file is cut short")
    head = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    tail = re.search(r"^END COMPONENTS", text, re.M)
    if not head or not tail or tail.start() < head.end():
        raise DefError(f"{path}: no COMPONENTS section")
    declared = int(head.group(1))
    cells = {}
    for statement in text[head.end():tail.start()].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise DefError(f"{path}: unparsed component: {statement[:120]}")
        if match.group("status") in (None, "UNPLACED") or match.group("x") is None:
            raise DefError(f"{path}: component without a place: {statement[:120]}")
        cells[match.group("name")] = (match.group("master"), int(match.group("x")),
                                      int(match.group("y")), match.group("orient"))
    if len(cells) != declared:
        raise DefError(f"{path}: COMPONENTS declares {declared}, {len(cells)} read")
    return cells


def standard(cells):
    return {name: cell for name, cell in cells.items()
            if STANDARD_CELL.match(cell[0]) and not PHYSICAL_ONLY.match(cell[0])}


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def compare(start, final):
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized, moved = [], []
    for name in sorted(set(start) & set(final)):
        if start[name][0] != final[name][0]:
            resized.append(name)
        elif start[name][1:] != final[name][1:]:
            moved.append(name)
    return {"added": added, "removed": removed, "resized": resized, "moved": moved}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the database the ECO starts from")
    parser.add_argument("final", help="DEF of the database the ECO wrote")
    parser.add_argument("--max-changed", type=float, required=True,
                        help="most changed standard cells, in percent of those at the start")
    parser.add_argument("--banned", action="append", default=[],
                        help="master pattern that no final cell may have; repeatable")
    args = parser.parse_args()

    try:
        start = standard(read_components(args.start))
        final = standard(read_components(args.final))
    except DefError as error:
        print(f"eco_changes: FAIL, {error}")
        return 1
    if not start:
        print(f"eco_changes: FAIL, no standard cell in {args.start}")
        return 1

    changes = compare(start, final)
    changed = sum(len(names) for names in changes.values())
    share = 100.0 * changed / len(start)
    banned = sorted(name for name, cell in final.items()
                    if any(fnmatch.fnmatchcase(cell[0], pattern) for pattern in args.banned))
    banned_start = sum(1 for cell in start.values()
                       if any(fnmatch.fnmatchcase(cell[0], pattern) for pattern in args.banned))

    print(f"# generated by flow/scripts/eco_changes.py")
    print(f"start  {args.start}")
    print(f"final  {args.final}")
    print(f"{'figure':<28} {'cells':>8} {'share':>8}")
    for kind in ("added", "removed", "resized", "moved"):
        count = len(changes[kind])
        print(f"{'cells_' + kind:<28} {count:>8} {100.0 * count / len(start):>7.2f}%")
    print(f"{'cells changed':<28} {changed:>8} {share:>7.2f}%")
    print(f"{'standard cells at the start':<28} {len(start):>8}")
    print(f"{'standard cells at the end':<28} {len(final):>8}")
    print(f"{'banned masters at the start':<28} {banned_start:>8}")
    print(f"{'banned masters at the end':<28} {len(banned):>8}")

    failures = []
    if share > args.max_changed:
        failures.append(f"{share:.2f}% of the standard cells changed, bound {args.max_changed:g}%")
    if banned:
        failures.append(f"{len(banned)} cells of banned masters remain, first {banned[0]}")
    if not args.banned:
        failures.append("no banned master pattern given")
    for failure in failures:
        print(f"eco_changes: FAIL, {failure}")
    if not failures:
        print(f"eco_changes: pass, {share:.2f}% changed within {args.max_changed:g}%, no banned master")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
