#!/usr/bin/env python3
# =============================================================================
# drc_windows_test.py - the DRC window count on written window files
# =============================================================================
# Writes sign-off output folders with window files of known windows on a die
# of 30 x 20 um (3 columns, 2 lines) and checks that flow/scripts/drc_windows.py
# finds each window, counts the union of two runs and the windows left out
# over a memory; and that it fails on a
# file without vias, on a box that spans two windows, on two files of one
# window and on a folder without report.json.
#
#   $PYTHON_EXE tests/drc_windows_test.py
# =============================================================================

import json
import os
import subprocess
import sys
import tempfile
import unittest

import klayout.db as kdb

ROOT   = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "scripts", "drc_windows.py")
DEF    = "VERSION 5.8 ;\nDESIGN test ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 30000 20000 ) ;\nEND DESIGN\n"


def write_window(path, boxes, layer=(21, 0)):
    """A window file with via squares of 0.02 um at the given centres (um)."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("test")
    index = layout.layer(*layer)
    for x, y in boxes:
        top.shapes(index).insert(kdb.DBox(x - 0.01, y - 0.01, x + 0.01, y + 0.01))
    boundary = layout.layer(235, 0)
    top.shapes(boundary).insert(kdb.DBox(0, 0, 30, 20))
    layout.write(path)


def write_run(folder, windows, report=True):
    """A run folder whose window files are the given lists of via centres."""
    os.makedirs(os.path.join(folder, "drc"))
    for number, boxes in enumerate(windows):
        write_window(os.path.join(folder, "drc", f"window{number}.gds"), *boxes)
    if report:
        figures = {"drc_violations": {"value": 0}, "drc_stock_markers": {"value": 7}}
        with open(os.path.join(folder, "report.json"), "w") as handle:
            json.dump({"checks": {"drc": {"status": "pass", "figures": figures}}}, handle)


def corners(column, line, margin=0.6):
    """Via centres at the corners of a window with its margin, on a 10 um grid."""
    left, bottom = column * 10 - margin, line * 10 - margin
    right, top = (column + 1) * 10 + margin, (line + 1) * 10 + margin
    return [(max(left, 0.02), max(bottom, 0.02)), (min(right, 29.98), min(top, 19.98))]


class DrcWindowsTest(unittest.TestCase):

    def setUp(self):
        self.scratch = tempfile.TemporaryDirectory()
        self.folder = self.scratch.name
        self.def_path = os.path.join(self.folder, "die.def")
        with open(self.def_path, "w") as handle:
            handle.write(DEF)

    def tearDown(self):
        self.scratch.cleanup()

    def run_script(self, *runs):
        return subprocess.run([sys.executable, SCRIPT, "--def", self.def_path, *runs],
                              capture_output=True, text=True)

    def test_union_of_two_runs(self):
        first = os.path.join(self.folder, "a")
        second = os.path.join(self.folder, "b")
        write_run(first, [(corners(0, 0),), (corners(2, 1),)])
        write_run(second, [(corners(2, 1),), (corners(1, 0), (45, 0))])
        result = self.run_script(first, second)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("windows (column,line): 0,0 2,1\n", result.stdout)
        self.assertIn("windows (column,line): 1,0 2,1\n", result.stdout)
        self.assertIn("distinct windows over 2 runs: 3 of 6", result.stdout)
        self.assertIn("7 stock markers not judged", result.stdout)

    def test_windows_over_macros(self):
        run = os.path.join(self.folder, "a")
        write_run(run, [(corners(0, 0),)])
        lef = os.path.join(self.folder, "mem.lef")
        with open(lef, "w") as handle:
            handle.write("MACRO mem\n  SIZE 12.0 BY 20.0 ;\nEND mem\n")
        with open(self.def_path, "w") as handle:
            handle.write(DEF.replace("END DESIGN", "COMPONENTS 1 ;\n- u_mem mem + FIXED ( 15000 0 ) N ;\nEND COMPONENTS\nEND DESIGN"))
        result = subprocess.run([sys.executable, SCRIPT, "--def", self.def_path, "--macro-lef", lef, "--", run],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("windows left out: 5, of which 2 lie more than half over the 1 memories", result.stdout)

    def test_file_without_vias_fails(self):
        run = os.path.join(self.folder, "a")
        write_run(run, [(corners(0, 0),), (corners(1, 1), (19, 0))])
        result = self.run_script(run)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no via shapes", result.stdout)

    def test_box_over_two_windows_fails(self):
        run = os.path.join(self.folder, "a")
        write_run(run, [([(1.0, 1.0), (18.0, 9.0)],)])
        result = self.run_script(run)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("is not one window with its margin", result.stdout)

    def test_same_window_twice_fails(self):
        run = os.path.join(self.folder, "a")
        write_run(run, [(corners(1, 1),), (corners(1, 1),)])
        result = self.run_script(run)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("two files give the same window", result.stdout)

    def test_missing_report_fails(self):
        run = os.path.join(self.folder, "a")
        write_run(run, [(corners(0, 1),)], report=False)
        result = self.run_script(run)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("report.json", result.stdout)


if __name__ == "__main__":
    unittest.main()
