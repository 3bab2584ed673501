#!/usr/bin/env python3
"""Fails a flow run on tool errors, constraints that match nothing, illegal macros or unconnected supplies."""

import argparse
import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_splash", "-no_init", "-python", "-exit", __file__, *sys.argv[1:]])

# OpenSTA and the flow warn, and carry on, when a constraint names an object that does not exist
# STA-1111 is a difference between two corners' Liberty files, not a constraint.
UNMATCHED = re.compile(r"\[WARNING (?!STA-1111)(STA|ORD|ODB)-\d+\].*(not found|no match|matched no|does not exist)", re.I)
ERROR = re.compile(r"\[ERROR [A-Z]+-\d+\]")

misses = []


def check(ok, what):
    print(("ok    " if ok else "MISS  ") + what)
    if not ok:
        misses.append(what)


def read_logs(folder, stages):
    logs = sorted(path for path in Path(folder).glob("*.log") if path.name.split("_")[0] in stages)
    check(bool(logs), f"flow logs found in {folder} ({len(logs)})")
    for path in logs:
        text = path.read_text(errors="replace")
        errors = ERROR.findall(text)
        unmatched = [line for line in text.splitlines() if UNMATCHED.search(line)]
        check(not errors, f"{path.name}: no tool error ({len(errors)})")
        check(not unmatched, f"{path.name}: every constraint matches ({'; '.join(unmatched[:3]) or 'none missing'})")


def check_macros(block):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) == 8, f"eight SRAM macros ({len(macros)})")
    boxes = []
    for inst in macros:
        box = inst.getBBox()
        inside = box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
        check(inst.isPlaced() and inside, f"{inst.getName()} placed inside the core")
        boxes.append((inst.getName(), box))
    overlaps = [(a, b) for i, (a, box_a) in enumerate(boxes) for b, box_b in boxes[i + 1:]
                if box_a.xMin() < box_b.xMax() and box_b.xMin() < box_a.xMax() and box_a.yMin() < box_b.yMax() and box_b.yMin() < box_a.yMax()]
    check(not overlaps, f"no two macros overlap ({len(overlaps)})")


def check_supplies(block):
    unconnected = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != iterm.getSigType():
                    unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not unconnected, f"every supply pin on its supply net ({len(unconnected)} not: {' '.join(unconnected[:3])})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--stages", default="1,2,3")
    options = parser.parse_args()

    read_logs(options.logs, options.stages.split(","))
    db = odb.dbDatabase.create()
    odb.read_db(db, options.database)
    block = db.getChip().getBlock()
    check_macros(block)
    check_supplies(block)

    print(f"flow check: {len(misses)} misses")
    sys.exit(1 if misses else 0)


main()
