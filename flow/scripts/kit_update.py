#!/usr/bin/env python3
# =============================================================================
# kit_update.py - the late ASAP7 kit release, applied to a copy of the platform
# =============================================================================
#
# The installed platform ($FLOW_HOME/platforms/asap7) is never modified. The
# copy has the platform's layout, so flow/lib/kit.tcl reads it unchanged with
# PLATFORM_DIR set to it. Unchanged files are symbolic links to the installed
# ones; changed files are real files:
#
#   lib/NLDM/*.lib[.gz]   the xp33 four-input AOI/OAI cells of the LVT, RVT and
#                         SLVT flavours are removed (whole cell groups), in
#                         every corner; gzip'd files stay gzip'd, same names
#   setRC.tcl             capacitance x1.10 on M1-M3, x1.06 on M4-M7; the
#                         set_wire_rc defaults by the factors below
#   rcx_patterns.rules    coupling and fringe capacitance x1.10 on M1-M3,
#                         x1.06 on M4-M7; distances and resistance unchanged
#
# LEF and GDS keep the banned cells, so a frozen database still loads.
#
#   lib/banned/*.lib      the removed cell groups of each changed file, each
#                         marked dont_use, in a library of its own: they give
#                         the function of the banned cells to whatever reads
#                         the frozen netlist (the equivalence check), and are
#                         never among the corners' timing libraries
#
# The report goes to standard output and to OUT/CHANGES.txt; OUT/banned_cells.txt
# (one name a line) and OUT/banned_cells.json list the banned cells. The build
# goes to OUT.partial and is renamed to OUT when complete; a previous complete
# build (with its marker file) is replaced, a half-built one is refused.
#
# Usage: kit_update.py OUT [--platform DIR]
# =============================================================================

import argparse
import gzip
import io
import json
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor

# -----------------------------------------------------------------------------
# The update
# -----------------------------------------------------------------------------

BANNED_BASES = {
    "AO": ["AOI22xp33", "AOI31xp33", "A2O1A1Ixp33"],
    "OA": ["OAI22xp33", "OAI31xp33", "O2A1O1Ixp33"],
}
FLAVOURS     = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS      = ["SS", "TT", "FF"]
LIB_DATE     = "211120"

# Wire capacitance factors by routing layer; M8, M9 and vias are unchanged.
LAYER_FACTORS = {"M1": 1.10, "M2": 1.10, "M3": 1.10,
                 "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06}

# set_wire_rc carries one capacitance for all layers of a wire class. Its
# factor is the mean of the layer factors weighted by routed wire length in
# the routed dawson_acq of the frozen RTL: signal nets route on M2-M7 with
# about 48% of their length on M2/M3, clock nets on M4-M7 for the trunks with
# about 27% of their length on M2/M3 (leaf connections).
WIRE_FACTORS  = {"signal": 1.08, "clock": 1.07}

MARKER       = ".kit_update_complete"
REPORT       = "CHANGES.txt"
BANNED_TXT   = "banned_cells.txt"
BANNED_JSON  = "banned_cells.json"


class UpdateError(Exception):
    pass


def banned_cells():
    """Every banned cell name, sorted."""
    return sorted(f"{base}_ASAP7_75t_{tag}"
                  for bases in BANNED_BASES.values() for base in bases
                  for tag in FLAVOURS.values())


def expected_removals():
    """Liberty file name -> the banned cells it must hold."""
    expected = {}
    for group, bases in BANNED_BASES.items():
        for flavour, tag in FLAVOURS.items():
            for corner in CORNERS:
                name = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{LIB_DATE}.lib.gz"
                expected[name] = sorted(f"{base}_ASAP7_75t_{tag}" for base in bases)
    return expected


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

CELL_HEAD = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)[ \t]*\{',
                       re.MULTILINE)


def group_end(text, brace):
    """Index just past the brace that closes the one at text[brace]."""
    depth = 0
    i = brace
    n = len(text)
    while i < n:
        c = text[i]
        if c == "{":
            depth += 1
        elif c == "}":
            depth -= 1
            if depth == 0:
                return i + 1
        elif c == '"':
            i = text.index('"', i + 1)
            while text[i - 1] == "\\":
                i = text.index('"', i + 1)
        elif c == "/" and text.startswith("/*", i):
            i = text.index("*/", i + 2) + 1
        i += 1
    raise UpdateError("unbalanced braces")


def remove_cells(text, names):
    """Text without the named cell groups, and the names removed, in order."""
    names = set(names)
    pieces = []
    removed = []
    groups = []
    position = 0
    for match in CELL_HEAD.finditer(text):
        if match.group(1) not in names or match.start() < position:
            continue
        end = group_end(text, match.end() - 1)
        if text.startswith("\n", end):
            end += 1
        pieces.append(text[position:match.start()])
        removed.append(match.group(1))
        groups.append(text[match.start():end])
        position = end
    pieces.append(text[position:])
    return "".join(pieces), removed, groups


LIBRARY_HEAD = re.compile(r'^[ \t]*library[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)', re.MULTILINE)


def function_library(text, groups):
    """A library of the removed cell groups alone, each marked dont_use, under
    the header of the file they came from and a name of its own."""
    first = CELL_HEAD.search(text)
    head = LIBRARY_HEAD.search(text)
    if first is None or head is None:
        raise UpdateError("no library or cell group to take a header from")
    header = text[:first.start()]
    header = header[:head.start(1)] + head.group(1) + "_banned" + header[head.end(1):]
    marked = [CELL_HEAD.sub(lambda m: m.group(0) + "\n    dont_use : true ;", group, count=1)
              for group in groups]
    return (f"/* Banned by the kit update: function views only, marked dont_use;"
            f" written by flow/scripts/kit_update.py */\n" + header + "".join(marked) + "}\n")


def read_liberty(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode("latin-1")


def write_liberty(path, text, compressed):
    data = text.encode("latin-1")
    if compressed:
        buffer = io.BytesIO()
        # No name and no date in the header: the same bytes every run.
        with gzip.GzipFile(filename="", mode="wb", fileobj=buffer, mtime=0,
                           compresslevel=6) as handle:
            handle.write(data)
        data = buffer.getvalue()
    with open(path, "wb") as handle:
        handle.write(data)


def liberty_job(job):
    """Remove banned cells from one Liberty file: (name, removed, cells left)."""
    source, target, banned = job
    text = read_liberty(source)
    if not any(name in text for name in banned):
        return os.path.basename(source), [], None
    new_text, removed, groups = remove_cells(text, banned)
    left = sorted({m.group(1) for m in CELL_HEAD.finditer(new_text)} & set(banned))
    if left:
        raise UpdateError(f"{source}: banned cells still present after removal: {', '.join(left)}")
    if removed:
        write_liberty(target, new_text, source.endswith(".gz"))
        function_path = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(target))), "lib", "banned",
                                     re.sub(r"\.lib(\.gz)?(\.new)?$", "", os.path.basename(target)) + "_banned.lib")
        write_liberty(function_path, function_library(text, groups), False)
    cells_after = len(CELL_HEAD.findall(new_text))
    return os.path.basename(source), removed, cells_after


# -----------------------------------------------------------------------------
# setRC.tcl
# -----------------------------------------------------------------------------

LAYER_RC = re.compile(r"^(\s*set_layer_rc\s+-layer\s+(\S+)\s.*-capacitance\s+)(\S+)(.*)$")
WIRE_RC  = re.compile(r"^(\s*set_wire_rc\s+-(signal|clock)\s.*-capacitance\s+)(\S+)(.*)$")


def scale_setrc(text):
    """New text and rows (what, before, after, factor)."""
    lines = text.split("\n")
    rows = []
    seen = set()
    for index, line in enumerate(lines):
        match = LAYER_RC.match(line)
        if match and match.group(2) in LAYER_FACTORS:
            what, factor = match.group(2), LAYER_FACTORS[match.group(2)]
        else:
            match = WIRE_RC.match(line)
            if not match:
                continue
            what, factor = f"set_wire_rc -{match.group(2)}", WIRE_FACTORS[match.group(2)]
        if what in seen:
            raise UpdateError(f"setRC.tcl: {what} set twice")
        seen.add(what)
        before = float(match.group(3))
        after = before * factor
        lines[index] = f"{match.group(1)}{after:.5E}{match.group(4)}"
        rows.append((what, match.group(3), f"{after:.5E}", factor))
    wanted = list(LAYER_FACTORS) + [f"set_wire_rc -{kind}" for kind in WIRE_FACTORS]
    missing = [what for what in wanted if what not in seen]
    if missing:
        raise UpdateError(f"setRC.tcl: no capacitance found for {', '.join(missing)}")
    header = ("# Kit update: wire capacitance x1.10 on M1-M3, x1.06 on M4-M7 (M1's 1e-10\n"
              "# placeholder scaled too), set_wire_rc signal x%.2f, clock x%.2f;\n"
              "# resistance, M8, M9 and vias unchanged. Written by flow/scripts/kit_update.py.\n"
              % (WIRE_FACTORS["signal"], WIRE_FACTORS["clock"]))
    order = {what: i for i, what in enumerate(wanted)}
    rows.sort(key=lambda row: order[row[0]])
    return header + "\n".join(lines), rows


# -----------------------------------------------------------------------------
# rcx_patterns.rules (OpenRCX)
# -----------------------------------------------------------------------------
#
# A table is "Metal N KIND [n ...]" then "DIST count C width W" and C rows,
# ended by "END DIST". In OVER, UNDER, OVERUNDER and DIAGUNDER tables a row is
# "distance coupling fringe resistance" (OpenRCX extDistRC::readRC), so
# columns 2 and 3 are capacitance. RESOVER tables are read by readRC_res2: two
# distances, an unused column and the resistance; they carry no capacitance
# and stay as they are. Metal N is routing layer MN (Metal 10 is the pad layer).

METAL_HEAD = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b")
NUMBER     = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def format_cap(value):
    return "0" if value == 0 else f"{value:.6g}"


def scale_rules(text):
    """New text and per-layer figures: {layer: dict}."""
    lines = text.split("\n")
    figures = {layer: {"values": 0, "sum_before": 0.0, "sum_after": 0.0, "over0": None}
               for layer in LAYER_FACTORS}
    metal = None
    kind = None
    table = None
    in_dist = False
    first_row = False
    for index, line in enumerate(lines):
        head = METAL_HEAD.match(line)
        if head:
            metal, kind = int(head.group(1)), head.group(2)
            table = line.split()
            in_dist = False
            continue
        if line.startswith("DIST count"):
            in_dist = True
            first_row = True
            continue
        if line.startswith("END DIST"):
            in_dist = False
            continue
        if not in_dist:
            continue
        tokens = line.split()
        if len(tokens) != 4 or not all(NUMBER.match(token) for token in tokens):
            raise UpdateError(f"rcx_patterns.rules line {index + 1}: unexpected row {line!r}")
        layer = f"M{metal}"
        if layer not in LAYER_FACTORS or kind == "RESOVER":
            continue
        factor = LAYER_FACTORS[layer]
        coupling, fringe = float(tokens[1]), float(tokens[2])
        new_coupling, new_fringe = coupling * factor, fringe * factor
        tokens[1], tokens[2] = format_cap(new_coupling), format_cap(new_fringe)
        lines[index] = " ".join(tokens)
        entry = figures[layer]
        entry["values"] += 2
        entry["sum_before"] += coupling + fringe
        entry["sum_after"] += float(tokens[1]) + float(tokens[2])
        # Over the substrate at the least spacing: the plainest single figure
        if kind == "OVER" and table[3:] == ["0"] and first_row:
            entry["over0"] = (tokens[0], coupling + fringe,
                              float(tokens[1]) + float(tokens[2]))
        first_row = False
    missing = [layer for layer, entry in figures.items() if entry["values"] == 0]
    if missing:
        raise UpdateError(f"rcx_patterns.rules: no capacitance table found for {', '.join(missing)}")
    return "\n".join(lines), figures


# -----------------------------------------------------------------------------
# The copy
# -----------------------------------------------------------------------------

def mirror(source, target):
    """Directories as real folders, every file as a link to the installed one."""
    for root, dirs, files in os.walk(source):
        relative = os.path.relpath(root, source)
        os.makedirs(os.path.normpath(os.path.join(target, relative)), exist_ok=True)
        linked = sorted(name for name in dirs if os.path.islink(os.path.join(root, name)))
        dirs[:] = sorted(name for name in dirs if name not in linked)
        for name in sorted(files) + linked:
            os.symlink(os.path.normpath(os.path.join(source, relative, name)),
                       os.path.normpath(os.path.join(target, relative, name)))


def replace_link(path, text):
    os.unlink(path)
    with open(path, "w") as handle:
        handle.write(text)


def check_output(out, repository, platform):
    """Refuse an output inside the repository outside build/, or in the kit."""
    real_out = os.path.realpath(out)
    real_repo = os.path.realpath(repository)
    real_build = os.path.realpath(os.path.join(repository, "build"))
    real_kit = os.path.realpath(platform)
    inside = lambda path, folder: path == folder or path.startswith(folder + os.sep)
    if inside(real_out, real_kit) or inside(real_kit, real_out):
        raise UpdateError(f"{out}: the output must lie outside the installed platform")
    if inside(real_out, real_repo) and not inside(real_out, real_build):
        raise UpdateError(f"{out}: inside the repository the output must lie under build/")
    if real_out in (real_build, real_repo):
        raise UpdateError(f"{out}: give a folder of its own")


def build(platform, staging, emit):
    nldm = os.path.join(platform, "lib", "NLDM")
    for path in (nldm, os.path.join(platform, "setRC.tcl"),
                 os.path.join(platform, "rcx_patterns.rules")):
        if not os.path.exists(path):
            raise UpdateError(f"{path}: not found in the platform")
    # The RC files first: a layer that is missing fails before the long part.
    with open(os.path.join(platform, "setRC.tcl")) as handle:
        setrc_text, rows = scale_setrc(handle.read())
    with open(os.path.join(platform, "rcx_patterns.rules")) as handle:
        rules_text, figures = scale_rules(handle.read())
    mirror(platform, staging)

    emit(f"Kit update of {platform}")
    emit("")

    # Liberty: every Liberty file of the banned flavours is searched; the
    # expected files must each give up their cells.
    banned = banned_cells()
    expected = expected_removals()
    missing_files = sorted(name for name in expected
                           if not os.path.exists(os.path.join(nldm, name)))
    if missing_files:
        raise UpdateError(f"{nldm}: expected Liberty files missing: {', '.join(missing_files)}")
    flavour_pattern = re.compile(r"_(%s)_" % "|".join(FLAVOURS))
    jobs = []
    for name in sorted(os.listdir(nldm)):
        if not re.search(r"\.lib(\.gz)?$", name) or not flavour_pattern.search(name):
            continue
        jobs.append((os.path.join(nldm, name), os.path.join(staging, "lib", "NLDM", name), banned))
    # The links of the mirror stand where the real files go.
    targets = {job[1] for job in jobs}
    os.makedirs(os.path.join(staging, "lib", "banned"), exist_ok=True)
    # KIT_UPDATE_JOBS pins the worker count beside other jobs.
    workers = int(os.environ.get("KIT_UPDATE_JOBS", min(12, os.cpu_count() or 1)))
    with ProcessPoolExecutor(max_workers=workers) as pool:
        results = list(pool.map(liberty_job, [(s, t + ".new", b) for s, t, b in jobs]))
    for target in sorted(targets):
        if os.path.exists(target + ".new"):
            os.unlink(target)
            os.rename(target + ".new", target)

    removed_by_file = {name: removed for name, removed, _ in results if removed}
    problems = []
    for name, cells in sorted(expected.items()):
        lacking = sorted(set(cells) - set(removed_by_file.get(name, [])))
        if lacking:
            problems.append(f"{name}: expected banned cells not found: {', '.join(lacking)}")
    if problems:
        raise UpdateError("\n".join(problems))
    removed_all = sorted({cell for cells in removed_by_file.values() for cell in cells})
    if removed_all != banned:
        raise UpdateError(f"banned cells not removed anywhere: {', '.join(sorted(set(banned) - set(removed_all)))}")

    emit("Liberty (lib/NLDM): banned cell groups removed")
    total = 0
    for name, removed, cells_after in results:
        if removed:
            total += len(removed)
            emit(f"  {name}: removed {len(removed)} ({', '.join(sorted(removed))}), {cells_after} cells left")
    emit(f"  {len(removed_by_file)} files changed, {total} cell groups removed; "
         f"the other {len(results) - len(removed_by_file)} Liberty files of LVT/RVT/SLVT hold none")
    emit("  the removed groups, marked dont_use, go to lib/banned/*_banned.lib: function views for")
    emit("  reading the frozen netlist, never timing libraries of the updated kit")
    emit("  LEF, GDS and the SRAM flavour unchanged (linked)")
    emit("")

    # setRC.tcl
    replace_link(os.path.join(staging, "setRC.tcl"), setrc_text)
    emit("setRC.tcl: capacitance (set_layer_rc -capacitance, set_wire_rc -capacitance)")
    for what, before, after, factor in rows:
        note = "  (placeholder of the kit, scaled too)" if what == "M1" else ""
        emit(f"  {what:<20} {before:>12} -> {after:>12}  x{factor:.2f}{note}")
    emit("  resistance, M8, M9 and via resistance unchanged")
    emit("")

    # rcx_patterns.rules
    replace_link(os.path.join(staging, "rcx_patterns.rules"), rules_text)
    emit("rcx_patterns.rules: coupling and fringe columns of OVER/UNDER/OVERUNDER/DIAGUNDER tables")
    emit("  layer  factor  values  OVER 0 first row (dist: coupling+fringe)      sum of all capacitance entries")
    for layer in LAYER_FACTORS:
        entry = figures[layer]
        factor = LAYER_FACTORS[layer]
        if entry["over0"]:
            dist, before, after = entry["over0"]
            over0 = f"{dist}: {before:.6g} -> {after:.6g}"
        else:
            over0 = "-"
        emit(f"  {layer:<6} x{factor:.2f}  {entry['values']:>6}  {over0:<42} "
             f"{entry['sum_before']:.6g} -> {entry['sum_after']:.6g}")
    emit("  distance and resistance columns, RESOVER tables, M8, M9 and Metal 10 unchanged")
    emit("")
    return banned, removed_by_file


def main():
    parser = argparse.ArgumentParser(description="Apply the late ASAP7 kit update to a copy of the platform.")
    parser.add_argument("out", help="output folder, e.g. build/kit/asap7_update")
    parser.add_argument("--platform", default=None,
                        help="installed platform (default $FLOW_HOME/platforms/asap7)")
    arguments = parser.parse_args()

    platform = arguments.platform
    if platform is None:
        if "FLOW_HOME" not in os.environ:
            print("kit_update: FLOW_HOME is not set and no --platform given", file=sys.stderr)
            return 2
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    platform = os.path.abspath(platform)
    out = os.path.normpath(arguments.out)
    staging = out + ".partial"
    previous = out + ".old"
    repository = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

    try:
        if not os.path.isdir(platform):
            raise UpdateError(f"{platform}: no such platform folder")
        check_output(out, repository, platform)
        for path in (staging, previous):
            if os.path.lexists(path):
                raise UpdateError(f"{path} exists: a half-built kit update; remove it (rm -rf {path}) and run again")
        if os.path.lexists(out) and not os.path.exists(os.path.join(out, MARKER)):
            raise UpdateError(f"{out} exists without {MARKER}: half-built or not a kit update; "
                              f"remove it (rm -rf {out}) and run again")
    except UpdateError as error:
        print(f"kit_update: FAILED: {error}", file=sys.stderr)
        return 1

    lines = []

    def emit(line):
        print(line, flush=True)
        lines.append(line)

    os.makedirs(os.path.dirname(os.path.abspath(staging)), exist_ok=True)
    try:
        banned, removed_by_file = build(platform, staging, emit)
        emit(f"Banned cells ({len(banned)}): {' '.join(banned)}")
        with open(os.path.join(staging, REPORT), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(os.path.join(staging, BANNED_TXT), "w") as handle:
            handle.write("\n".join(banned) + "\n")
        with open(os.path.join(staging, BANNED_JSON), "w") as handle:
            json.dump({"banned_cells": banned,
                       "removed_by_file": {name: sorted(cells) for name, cells in sorted(removed_by_file.items())},
                       "layer_capacitance_factors": LAYER_FACTORS,
                       "wire_rc_capacitance_factors": WIRE_FACTORS},
                      handle, indent=2, sort_keys=True)
            handle.write("\n")
        with open(os.path.join(staging, MARKER), "w") as handle:
            handle.write("complete\n")
    except (UpdateError, OSError, ValueError) as error:
        shutil.rmtree(staging, ignore_errors=True)
        print(f"kit_update: FAILED: {error}", file=sys.stderr)
        return 1
    except BaseException:
        shutil.rmtree(staging, ignore_errors=True)
        raise

    if os.path.lexists(out):
        os.rename(out, previous)
        os.rename(staging, out)
        shutil.rmtree(previous)
    else:
        os.rename(staging, out)
    print(f"kit_update: written {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
