#!/usr/bin/env python3
# =============================================================================
# path_excerpt.py - worst path per mode and corner of a sign-off run
# =============================================================================
import os
import re
import sys
from pathlib import Path

SLACK = re.compile(r"(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)")
PATH = re.compile(r"^Startpoint:.*?slack \((?:MET|VIOLATED)\)", re.S | re.M)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: path_excerpt.py SIGNOFF_OUT_DIR RUN_NAME")
    timing = Path(sys.argv[1]) / "timing"
    # The folder is named relative to the current one (the repository) when it
    # lies beneath it, as build/signoff/NAME does, without following links.
    shown = os.path.relpath(os.path.abspath(timing))
    if shown.startswith(".."):
        shown = str(timing)
    lines = [
        f"# Worst setup and hold path per mode and corner, sign-off run {sys.argv[2]}",
        f"# Written by flow/scripts/path_excerpt.py from {shown}/MODE/CORNER/{{setup,hold}}.rpt",
        "",
    ]
    reports = sorted(timing.glob("*/*/setup.rpt")) + sorted(timing.glob("*/*/hold.rpt"))
    if not reports:
        sys.exit(f"path_excerpt: no timing reports under {timing}")
    for report in reports:
        blocks = PATH.findall(report.read_text())
        if not blocks:
            sys.exit(f"path_excerpt: no path in {report}")
        worst = min(blocks, key=lambda block: float(SLACK.search(block).group(1)))
        slack_ps = float(SLACK.search(worst).group(1)) * 1000
        mode, corner, kind = report.parent.parent.name, report.parent.name, report.stem
        lines.append(f"== {mode} {corner} {kind}: worst slack {slack_ps:.1f} ps of {len(blocks)} paths reported")
        lines.append(worst)
        lines.append("")
    print("\n".join(lines))


main()
