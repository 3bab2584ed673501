#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner, from a sign-off run's timing reports.

    python3 flow/worst_paths.py build/signoff/apurimac_l2 RUN > runs/RUN_worst_paths.txt

Reads timing/MODE/CORNER/setup.rpt and hold.rpt, prints one line for each mode, corner and
kind, and the whole worst setup path at SS and hold path at FF of the first mode. Fails when a
report is missing or holds no path with a slack.
"""

import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def paths(report):
    blocks, current = [], None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
            blocks.append(current)
        elif current is not None:
            current.append(line)
    found = []
    for block in blocks:
        for index, line in enumerate(block):
            match = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                found.append((float(match.group(1)), block[:index + 1]))
                break
    if not found:
        sys.exit(f"worst_paths: no path with a slack in {report}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    root, run = Path(sys.argv[1]), sys.argv[2]
    print(f"Worst setup and hold path of each mode and corner, {run}: written by flow/worst_paths.py")
    print("from the whole sign-off run's reports (timing/MODE/CORNER/setup.rpt and hold.rpt).\n")
    whole = []
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                report = root / "timing" / mode / corner / f"{kind}.rpt"
                if not report.is_file():
                    sys.exit(f"worst_paths: {report} is missing")
                slack, block = min(paths(report), key=lambda item: item[0])
                start = block[0].split(":", 1)[1].strip()
                end = next(line for line in block if line.startswith("Endpoint:")).split(":", 1)[1].strip()
                print(f"{mode:5} {corner} {kind:5} {slack * 1000:8.1f} ps  {start} -> {end}")
                if (mode, corner, kind) in ((MODES[0], "SS", "setup"), (MODES[0], "FF", "hold")):
                    whole.append((mode, corner, kind, block))
    for mode, corner, kind, block in whole:
        print(f"\n{mode} {corner} {kind}, worst path:\n")
        print("\n".join(block))


if __name__ == "__main__":
    main()
