#!/usr/bin/env python3
# =============================================================================
# drc_windows.py - which windows of the die the sign-off's DRC runs checked
# =============================================================================
# The sign-off runs the flow's DRC deck on a drawn set of windows of the die
# and writes each window as drc/windowN.gds in its output folder: the window
# enlarged by a margin, with every shape that touches it written whole. This
# script finds the window of each such file and counts the distinct windows
# over all the runs it is given, so that several draws (--seed) can be added
# up.
#
# The die is cut into ceil(width / 10 um) columns and ceil(height / 10 um)
# lines of equal size. A file's window is found from the bounding box of its
# via shapes (V1 to V8), which are small, so that the box is the window and
# its margin; a window over a memory holds only the grid's vias. V0 is left
# out, since each file also carries the tap cell nearest to its window. A file without vias, or whose box does not match one window
# with its margin, stops the script with an error: nothing is guessed.
#
#   $PYTHON_EXE flow/scripts/drc_windows.py --def build/dawson_acq/finish/finish.def \
#       build/signoff/draw_drc_s2 build/signoff/draw_drc_s3 ...
#
# Each argument is a sign-off output folder (with drc/ and report.json). The
# script prints, for each run, its drc figures from report.json and its
# windows as column,line; then the union. With --macro-lef (the LEF files of
# the memories), it also counts the windows left out that lie more than half
# over a memory, placed as the DEF gives. Exit status 0 only if every file
# was placed and every report was read.
# =============================================================================

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as kdb

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

WINDOW_UM    = 10.0              # the sign-off's window size, rounded up per die
MARGIN_UM    = 0.6               # the margin each window file carries
TOLERANCE_UM = 0.3               # slack on the box beyond window and margin
CUT_LAYERS   = [(21, 0), (25, 0), (35, 0), (45, 0),   # V1 to V8 of the ASAP7 GDS map
                (55, 0), (65, 0), (75, 0), (85, 0)]
WINDOW_FILE  = re.compile(r"^window(\d+)\.gds$")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def die_from_def(path):
    """The die's (left, bottom, right, top) in um from a DEF's DIEAREA."""
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                if units is None:
                    sys.exit(f"error: {path}: DIEAREA before UNITS")
                return tuple(int(value) / units for value in found.groups())
    sys.exit(f"error: {path}: no UNITS and DIEAREA lines")


def grid(die):
    """Column and line edges of the die's windows."""
    left, bottom, right, top = die
    columns = math.ceil((right - left) / WINDOW_UM)
    lines = math.ceil((top - bottom) / WINDOW_UM)
    xs = [left + (right - left) * k / columns for k in range(columns + 1)]
    ys = [bottom + (top - bottom) * k / lines for k in range(lines + 1)]
    return xs, ys


def cut_box(path):
    """Bounding box in um of the via shapes of one window file, or None."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = kdb.Box()
    for layer, datatype in CUT_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        box += kdb.Region(top.begin_shapes_rec(index)).bbox()
    if box.empty():
        return None
    return box.to_dtype(layout.dbu)


def place(box, xs, ys):
    """(column, line) whose window with its margin holds the box; else an error text."""
    centre_x, centre_y = box.center().x, box.center().y
    column = next((k for k in range(len(xs) - 1) if xs[k] <= centre_x < xs[k + 1]), None)
    line = next((k for k in range(len(ys) - 1) if ys[k] <= centre_y < ys[k + 1]), None)
    if column is None or line is None:
        return None, f"centre ({centre_x:.3f}, {centre_y:.3f}) lies outside the die"
    reach = MARGIN_UM + TOLERANCE_UM
    inside = (box.left >= xs[column] - reach and box.right <= xs[column + 1] + reach and
              box.bottom >= ys[line] - reach and box.top <= ys[line + 1] + reach)
    if not inside:
        return None, (f"box ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f}) "
                      f"is not one window with its margin")
    return (column, line), None


def macro_boxes(def_path, lef_paths):
    """Boxes (left, bottom, right, top) in um of the DEF's instances of the LEF macros."""
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not found:
                sys.exit(f"error: {path}: macro {name} has no SIZE")
            sizes[name] = (float(found.group(1)), float(found.group(2)))
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for _, master, x, y, orient in re.findall(pattern, text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        boxes.append((left, bottom, left + width, bottom + height))
    if not boxes:
        sys.exit(f"error: {def_path}: no instance of the macros in {', '.join(sizes)}")
    return boxes


def macro_share(square, xs, ys, boxes):
    """Share of a window's area that memories cover."""
    column, line = square
    left, right, bottom, top = xs[column], xs[column + 1], ys[line], ys[line + 1]
    covered = sum(max(0.0, min(right, box[2]) - max(left, box[0])) * max(0.0, min(top, box[3]) - max(bottom, box[1]))
                  for box in boxes)
    return covered / ((right - left) * (top - bottom))


def drc_figures(folder):
    """(markers judged, stock markers not judged, status) from a run's report.json."""
    path = os.path.join(folder, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    check = report["checks"].get("drc")
    if check is None:
        raise KeyError(f"{path}: no drc check")
    figures = check["figures"]
    return figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"], check["status"]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Windows of the die that the sign-off DRC runs checked")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for the die")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF files of the memories")
    parser.add_argument("runs", nargs="+", help="sign-off output folders")
    args = parser.parse_args()

    xs, ys = grid(die_from_def(args.def_path))
    total = (len(xs) - 1) * (len(ys) - 1)
    union = set()
    errors = 0
    for folder in args.runs:
        files = sorted((int(WINDOW_FILE.match(name).group(1)), name)
                       for name in os.listdir(os.path.join(folder, "drc")) if WINDOW_FILE.match(name))
        if not files:
            print(f"error: {folder}: no window files under drc/")
            errors += 1
            continue
        try:
            judged, stock, status = drc_figures(folder)
        except (OSError, KeyError, ValueError) as problem:
            print(f"error: {folder}: {problem}")
            errors += 1
            continue
        windows = []
        for _, name in files:
            box = cut_box(os.path.join(folder, "drc", name))
            if box is None:
                print(f"error: {folder}/drc/{name}: no via shapes")
                errors += 1
                continue
            square, problem = place(box, xs, ys)
            if problem:
                print(f"error: {folder}/drc/{name}: {problem}")
                errors += 1
                continue
            windows.append(square)
        if len(set(windows)) != len(windows):
            print(f"error: {folder}: two files give the same window")
            errors += 1
        union.update(windows)
        listed = " ".join(f"{column},{line}" for column, line in sorted(windows))
        print(f"run {os.path.basename(os.path.normpath(folder))}: drc {status}, {judged} markers judged, "
              f"{stock} stock markers not judged, {len(windows)} windows of {total}")
        print(f"  windows (column,line): {listed}")
    print(f"distinct windows over {len(args.runs)} runs: {len(union)} of {total} "
          f"({100.0 * len(union) / total:.1f}%)")
    if args.macro_lef:
        boxes = macro_boxes(args.def_path, args.macro_lef)
        squares = [(column, line) for column in range(len(xs) - 1) for line in range(len(ys) - 1)]
        left_out = [square for square in squares if square not in union]
        over = [square for square in left_out if macro_share(square, xs, ys, boxes) > 0.5]
        print(f"windows left out: {len(left_out)}, of which {len(over)} lie more than half over "
              f"the {len(boxes)} memories")
    if errors:
        print(f"drc_windows: FAIL, {errors} errors")
        return 1
    print("drc_windows: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
