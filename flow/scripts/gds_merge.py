# =============================================================================
# gds_merge.py - DEF and cell layouts streamed into one GDS
# =============================================================================

# Run by KLayout: klayout -zz -rd def=F -rd out=F -rd tech=F.lyt -rd top=NAME
#   -rd lefs="A B" -rd gds="C D" -rd allow_empty=REGEX -r gds_merge.py

import re
import sys

import pya

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

settings = {name: globals().get(name) for name in ("def", "out", "tech", "top", "lefs", "gds", "allow_empty")}
missing  = [name for name, value in settings.items() if value is None]
if missing:
    print(f"gds_merge: missing settings {', '.join(missing)}")
    sys.exit(2)

# -----------------------------------------------------------------------------
# Layout from the DEF
# -----------------------------------------------------------------------------

# The LEF files are given by full path: the technology's own paths count from
# the DEF's folder, and a GDS streamed without them loses its vias.
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lefs"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(settings["def"], options)
top = layout.cell(settings["top"])
if top is None:
    print(f"gds_merge: {settings['def']} has no cell {settings['top']}")
    sys.exit(1)

# Cells made from the LEF hold abstracts only; the kit's layouts replace
# them. Vias made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in settings["gds"].split():
    layout.read(path)

# -----------------------------------------------------------------------------
# Top cell alone, checked
# -----------------------------------------------------------------------------

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(settings["top"])
merged_top.copy_tree(top)

allowed = re.compile(settings["allow_empty"])
empty   = sorted({cell.name for cell in merged.each_cell()
                  if cell.is_empty() and cell.name != settings["top"] and not allowed.fullmatch(cell.name)})
if empty:
    print(f"gds_merge: cells without a layout: {', '.join(empty[:10])}")
    sys.exit(1)

merged.write(settings["out"])
counts = {"cells": 0, "empty allowed": 0}
for cell in merged.each_cell():
    counts["cells"] += 1
    if cell.is_empty():
        counts["empty allowed"] += 1
print(f"gds_merge: wrote {settings['out']}, {counts['cells']} cells, "
      f"{counts['empty allowed']} without a layout by the allowed pattern")
