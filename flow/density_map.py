#!/usr/bin/env python3
"""Cell density and signal pins in squares of a placed or routed database.

Prints the densest squares (standard-cell area over the square's area, taps and fill cells left
out, macros excluded) and how many squares lie above given densities. A crowded square held the
detailed router's last violations in run 15, where the density over whole strips was moderate.

    openroad -no_splash -no_init -python -exit flow/density_map.py DB [--size UM] [--top N]
"""

import argparse
import collections
import sys

try:
    import odb
except ImportError:
    import os
    os.execvp("openroad", ["openroad", "-no_splash", "-no_init", "-python", "-exit", __file__,
                           *sys.argv[1:]])

SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--size", type=float, default=5.0, help="square side in um")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    side = round(args.size * dbu)
    area = collections.Counter()
    pins = collections.Counter()
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK" or not inst.isPlaced():
            continue
        if master.getName().startswith(SKIPPED):
            continue
        box = inst.getBBox()
        cells += 1
        # area is split over the squares that the cell overlaps
        for gx in range(box.xMin() // side, (box.xMax() - 1) // side + 1):
            for gy in range(box.yMin() // side, (box.yMax() - 1) // side + 1):
                dx = min(box.xMax(), (gx + 1) * side) - max(box.xMin(), gx * side)
                dy = min(box.yMax(), (gy + 1) * side) - max(box.yMin(), gy * side)
                if dx > 0 and dy > 0:
                    area[(gx, gy)] += dx * dy
        key = ((box.xMin() + box.xMax()) // 2 // side, (box.yMin() + box.yMax()) // 2 // side)
        pins[key] += sum(1 for iterm in inst.getITerms()
                         if iterm.getNet() is not None and iterm.getSigType() == "SIGNAL")
    if cells == 0:
        sys.exit("density_map: no placed standard cell in the database")
    square = float(side) * side
    print(f"density_map: {args.database}: {cells} cells, squares of {args.size:g} um")
    for limit in (0.7, 0.8, 0.9):
        count = sum(1 for value in area.values() if value / square > limit)
        print(f"density_map: squares above {100 * limit:.0f}%: {count}")
    for (gx, gy), value in area.most_common(args.top):
        print(f"density_map: ({gx * args.size:7.1f} {gy * args.size:7.1f}) "
              f"{100 * value / square:5.1f}% {pins[(gx, gy)]:5d} pins")
    print(f"density_map: most pins in a square: {max(pins.values())}")


main()
