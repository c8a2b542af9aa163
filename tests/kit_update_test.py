#!/usr/bin/env python3
# =============================================================================
# kit_update_test.py - the kit update script on the installed platform
# =============================================================================
# Runs flow/scripts/kit_update.py into a scratch folder and checks the copy:
# no banned cell left in any Liberty, every other cell kept, M2 and M5
# capacitance scaled by 1.10 and 1.06 in setRC.tcl and rcx_patterns.rules with
# resistance kept, the same bytes on a second run; and that it fails on a
# platform that lacks a banned cell, on a missing layer and on a half-built
# output.
#
#   python3 tests/kit_update_test.py        (from the repository's root or anywhere)
# =============================================================================

import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT     = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT   = os.path.join(ROOT, "flow", "scripts", "kit_update.py")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

BANNED = sorted(f"{base}xp33_ASAP7_75t_{tag}"
                for base in ["AOI22", "AOI31", "OAI22", "OAI31", "A2O1A1I", "O2A1O1I"]
                for tag in ["L", "R", "SL"])
CELL   = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)', re.MULTILINE)


def run(out, platform=PLATFORM):
    return subprocess.run([sys.executable, SCRIPT, out, "--platform", platform],
                          capture_output=True, text=True)


def read_text(path):
    with open(path) as handle:
        return handle.read()


def read_bytes(path):
    with open(path, "rb") as handle:
        return handle.read()


def liberty_cells(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if path.endswith(".gz"):
        data = gzip.decompress(data)
    return CELL.findall(data.decode("latin-1"))


def setrc_caps(path):
    caps = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            caps[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return caps


def rules_rows(path, metal):
    """(table header, row tokens) of every data row of Metal N's tables."""
    rows = []
    header = None
    in_dist = False
    for line in read_text(path).splitlines():
        tokens = line.split()
        if tokens[:1] == ["Metal"]:
            header = tokens
        elif tokens[:1] == ["DIST"]:
            in_dist = True
        elif tokens[:1] == ["END"]:
            in_dist = False
        elif in_dist and int(header[1]) == metal:
            rows.append((" ".join(header), tokens))
    return rows


def digest(folder):
    """Hash of every real file, and of every link's target."""
    sha = hashlib.sha256()
    for root, dirs, files in os.walk(folder):
        dirs.sort()
        for name in sorted(files):
            path = os.path.join(root, name)
            sha.update(os.path.relpath(path, folder).encode())
            if os.path.islink(path):
                sha.update(b"->" + os.readlink(path).encode())
            else:
                sha.update(read_bytes(path))
    return sha.hexdigest()


class KitUpdate(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.scratch = tempfile.mkdtemp(prefix="kit_update_test.")
        cls.out = os.path.join(cls.scratch, "asap7_update")
        cls.result = run(cls.out)

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.scratch, ignore_errors=True)

    def test_00_runs(self):
        self.assertEqual(self.result.returncode, 0, self.result.stdout + self.result.stderr)
        for name in ["CHANGES.txt", "banned_cells.txt", "banned_cells.json", "setRC.tcl",
                     "rcx_patterns.rules", "lib/NLDM", "lef", "gds", "KLayout/asap7.lyt",
                     "openRoad/make_tracks.tcl"]:
            self.assertTrue(os.path.exists(os.path.join(self.out, name)), name)
        report = read_text(os.path.join(self.out, "CHANGES.txt"))
        self.assertEqual(report.strip().split("\n"), self.result.stdout.strip().split("\n")[:-1])
        self.assertEqual(read_text(os.path.join(self.out, "banned_cells.txt")).split(), BANNED)
        self.assertFalse(os.path.exists(self.out + ".partial"))

    def test_liberty(self):
        nldm = os.path.join(self.out, "lib", "NLDM")
        self.assertEqual(sorted(os.listdir(nldm)), sorted(os.listdir(os.path.join(PLATFORM, "lib", "NLDM"))))
        changed = 0
        for name in sorted(os.listdir(nldm)):
            if not re.search(r"\.lib(\.gz)?$", name):
                continue
            copy = os.path.join(nldm, name)
            original = os.path.join(PLATFORM, "lib", "NLDM", name)
            if os.path.islink(copy):
                self.assertEqual(os.path.realpath(copy), os.path.realpath(original), name)
                cells = liberty_cells(copy)
                self.assertFalse(set(cells) & set(BANNED), name)
                continue
            changed += 1
            if name.endswith(".gz"):
                with open(copy, "rb") as handle:
                    self.assertEqual(handle.read(2), b"\x1f\x8b", f"{name} is not gzip")
            before, after = liberty_cells(original), liberty_cells(copy)
            self.assertFalse(set(after) & set(BANNED), f"{name} keeps a banned cell")
            self.assertEqual(after, [cell for cell in before if cell not in BANNED],
                             f"{name}: a cell other than the banned ones went missing")
            self.assertEqual(len(before) - len(after), 3, name)
        self.assertEqual(changed, 18)

    def test_banned_function_views(self):
        # Each changed file gives its removed cells, and only those, to a
        # library of its own under lib/banned, every cell marked dont_use.
        folder = os.path.join(self.out, "lib", "banned")
        names = sorted(os.listdir(folder))
        self.assertEqual(len(names), 18)
        found = set()
        for name in names:
            text = read_text(os.path.join(folder, name))
            cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
            self.assertEqual(len(cells), 3, name)
            self.assertTrue(set(cells) <= set(BANNED), name)
            self.assertEqual(text.count("dont_use : true ;"), 3, name)
            self.assertRegex(text, r"library\s*\(\s*\w+_banned\s*\)", name)
            found.update(cells)
        self.assertEqual(found, set(BANNED))

    def test_lef_keeps_banned_cells(self):
        for tag in ["L", "R", "SL"]:
            lef = os.path.join(self.out, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef")
            text = read_text(lef)
            for cell in BANNED:
                if cell.endswith("_" + tag):
                    self.assertIn(f"MACRO {cell}\n", text)

    def test_setrc(self):
        before = setrc_caps(os.path.join(PLATFORM, "setRC.tcl"))
        after = setrc_caps(os.path.join(self.out, "setRC.tcl"))
        for layer, factor in [("M1", 1.10), ("M2", 1.10), ("M3", 1.10), ("M4", 1.06),
                              ("M5", 1.06), ("M6", 1.06), ("M7", 1.06)]:
            self.assertAlmostEqual(after[layer][1] / before[layer][1], factor, places=5, msg=layer)
            self.assertEqual(after[layer][0], before[layer][0], f"{layer} resistance changed")
        vias = lambda path: [line for line in read_text(path).splitlines() if "-via" in line]
        self.assertEqual(vias(os.path.join(self.out, "setRC.tcl")), vias(os.path.join(PLATFORM, "setRC.tcl")))

    def test_rules(self):
        original = os.path.join(PLATFORM, "rcx_patterns.rules")
        copy = os.path.join(self.out, "rcx_patterns.rules")
        for metal, factor in [(2, 1.10), (5, 1.06), (8, 1.0), (9, 1.0)]:
            before, after = rules_rows(original, metal), rules_rows(copy, metal)
            self.assertEqual(len(before), len(after))
            scaled = 0
            for (head, old), (head2, new) in zip(before, after):
                self.assertEqual(head, head2)
                self.assertEqual(new[0], old[0], "distance changed")
                self.assertEqual(new[3], old[3], "resistance changed")
                # RESOVER rows: two distances and a resistance, no capacitance
                use = 1.0 if "RESOVER" in head else factor
                for column in (1, 2):
                    if "RESOVER" in head:
                        self.assertEqual(new[column], old[column])
                    elif float(old[column]):
                        self.assertAlmostEqual(float(new[column]) / float(old[column]), use, places=5)
                        scaled += 1
            if factor != 1.0:
                self.assertGreater(scaled, 100, f"Metal {metal}: few capacitances found")

    def test_same_every_run(self):
        again = os.path.join(self.scratch, "again")
        result = run(again)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(digest(again), digest(self.out))
        # A complete earlier copy is replaced with the same content
        result = run(again)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(digest(again), digest(self.out))
        shutil.rmtree(again)

    def test_fails_on_half_built_output(self):
        out = os.path.join(self.scratch, "half")
        os.makedirs(out + ".partial")
        result = run(out)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("half-built", result.stderr)
        os.rmdir(out + ".partial")
        os.makedirs(os.path.join(out, "lib"))
        result = run(out)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("half-built", result.stderr)

    def test_fails_on_output_in_repository(self):
        result = run(os.path.join(ROOT, "flow", "kit_out"))
        self.assertNotEqual(result.returncode, 0)
        self.assertFalse(os.path.exists(os.path.join(ROOT, "flow", "kit_out")))

    def fake_platform(self, name):
        """A platform of links to the installed one, with real lib/NLDM files."""
        fake = os.path.join(self.scratch, name)
        for root, dirs, files in os.walk(PLATFORM):
            relative = os.path.relpath(root, PLATFORM)
            os.makedirs(os.path.join(fake, relative), exist_ok=True)
            for file in files:
                os.symlink(os.path.join(root, file), os.path.join(fake, relative, file))
        return fake

    def test_fails_on_missing_banned_cell(self):
        fake = self.fake_platform("fake_no_cell")
        name = "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz"
        path = os.path.join(fake, "lib", "NLDM", name)
        text = gzip.decompress(read_bytes(path)).decode("latin-1")
        text = text.replace("cell (AOI22xp33_ASAP7_75t_R)", "cell (AOI22xp33_ASAP7_75t_R_gone)")
        os.unlink(path)
        with open(path, "wb") as handle:
            handle.write(gzip.compress(text.encode("latin-1")))
        out = os.path.join(self.scratch, "from_fake")
        result = run(out, fake)
        print("\n--- failing run on a platform without AOI22xp33_ASAP7_75t_R in "
              f"{name} ---\nexit {result.returncode}\n{result.stderr}", file=sys.stderr)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn(f"{name}: expected banned cells not found: AOI22xp33_ASAP7_75t_R", result.stderr)
        self.assertFalse(os.path.exists(out))
        self.assertFalse(os.path.exists(out + ".partial"))

    def test_fails_on_missing_layer(self):
        fake = self.fake_platform("fake_no_layer")
        for file, drop in [("setRC.tcl", "-layer M5 "), ("rcx_patterns.rules", None)]:
            path = os.path.join(fake, file)
            text = read_text(path)
            os.unlink(path)
            if drop:
                text = "".join(line for line in text.splitlines(True) if drop not in line)
            with open(path, "w") as handle:
                handle.write(text)
        out = os.path.join(self.scratch, "from_fake_layer")
        result = run(out, fake)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no capacitance found for M5", result.stderr)
        self.assertFalse(os.path.exists(out))
        # A rules file that lacks Metal 3's tables fails as well
        path = os.path.join(fake, "setRC.tcl")
        os.unlink(path)
        os.symlink(os.path.join(PLATFORM, "setRC.tcl"), path)
        rules = os.path.join(fake, "rcx_patterns.rules")
        text = read_text(rules).replace("Metal 3 ", "Metal 30 ")
        with open(rules, "w") as handle:
            handle.write(text)
        result = run(out, fake)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no capacitance table found for M3", result.stderr)


if __name__ == "__main__":
    unittest.main(verbosity=2)
