#!/usr/bin/env python3
"""Holds an Apurimac-L2 database to the SLVT share of the specification."""

import argparse
import collections
import os
import re
import sys
from pathlib import Path

# Relaunch inside OpenROAD, whose Python has odb
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_splash", "-no_init", "-python", "-exit", __file__, *sys.argv[1:]])

SLVT_LIMIT_PCT = 25.0

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = "asap7sc7p5t_28_*_1x_220121a.lef"
MACRO_LEFS = ["fakeram7_2048x39.lef"]

# Flavour by the cell's name and by the LEF library it came from
FLAVOUR_BY_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"\w+_ASAP7_75t_(R|L|SL|SRAM)")
CELL_LIBRARY = re.compile(r"asap7sc7p5t_28_(R|L|SL|SRAM)_1x_\w+(\.lef)?")

# Taps, fill and decap hold no logic and the flow adds them by area, not by timing, so they are
# kept out of the logic share. They still count in the share over every cell, which the fill of
# the finish stage (in every flavour the flow uses) can raise.
PHYSICAL_ONLY = {"CORE_WELLTAP", "CORE_SPACER"}

misses = []


def check(ok, what):
    print(("ok    " if ok else "MISS  ") + what)
    if not ok:
        misses.append(what)


def fail(message):
    print(f"check_electrical: {message}")
    sys.exit(2)


def load(path):
    if not path.is_file():
        fail(f"no file {path}")
    db = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(db, str(path))
    elif path.suffix == ".def":
        lef_folder = PLATFORM / "lef"
        lefs = [lef_folder / TECH_LEF, *sorted(lef_folder.glob(CELL_LEFS)), *(lef_folder / name for name in MACRO_LEFS)]
        for lef in lefs:
            if not lef.is_file():
                fail(f"no kit LEF {lef}")
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(path))
    else:
        fail(f"{path} is neither .odb nor .def")
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"could not read {path}")
    return db.getChip().getBlock()


def flavour(master):
    by_name = CELL_NAME.fullmatch(master.getName())
    by_library = CELL_LIBRARY.fullmatch(master.getLib().getName())
    if not by_name or not by_library or by_name[1] != by_library[1]:
        return None
    return FLAVOUR_BY_SUFFIX[by_name[1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="placed or routed .odb, or a .def read with the kit's LEFs")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT_PCT,
                        help=f"SLVT share in percent, at most the specification's {SLVT_LIMIT_PCT:g}")
    options = parser.parse_args()
    if not 0 <= options.slvt_limit <= SLVT_LIMIT_PCT:
        fail(f"--slvt-limit {options.slvt_limit:g} must lie between 0 and {SLVT_LIMIT_PCT:g}")

    block = load(options.design)

    # census by class and flavour
    logic, physical = collections.Counter(), collections.Counter()
    macros, unknown = 0, collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += 1
            continue
        kind = flavour(master)
        if kind is None:
            unknown[master.getName()] += 1
        elif master.getType() in PHYSICAL_ONLY:
            physical[kind] += 1
        else:
            logic[kind] += 1

    every = logic + physical
    for label, counts in (("logic cells", logic), ("taps, fill and decap", physical)):
        shown = ", ".join(f"{name} {counts[name]}" for name in FLAVOUR_BY_SUFFIX.values() if counts[name])
        print(f"      {label}: {sum(counts.values())} ({shown or 'none'})")
    print(f"      macros left out: {macros}")

    # A cell of no known flavour would leave the share undecided
    names = ", ".join(f"{name} x{count}" for name, count in unknown.most_common(5))
    check(not unknown, f"every standard cell has a kit flavour ({sum(unknown.values())} have none{': ' + names if names else ''})")
    check(sum(logic.values()) > 0, f"logic cells present ({sum(logic.values())})")

    for label, counts in (("logic cells", logic), ("every standard cell", every)):
        total = sum(counts.values())
        if total == 0:
            continue
        share = 100.0 * counts["SLVT"] / total
        check(share <= options.slvt_limit,
              f"SLVT {share:.2f}% of {label} ({counts['SLVT']} of {total}), at most {options.slvt_limit:g}%")

    print(f"check_electrical: {len(misses)} misses" if misses else "check_electrical: pass")
    sys.exit(1 if misses else 0)


main()
