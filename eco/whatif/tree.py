"""Clock tree of a what-if table (clock_whatif.tcl) by level, with the sink arrivals below each cell."""

import argparse
import collections
import sys


def read_table(path):
    cells = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if len(fields) != 16 or fields[2] != "in" or fields[6] != "sinks":
                sys.exit(f"tree.py: unparsed line in {path}: {line.strip()}")
            cells[fields[0]] = {
                "master": fields[1].replace("_ASAP7_75t_SL", ""),
                "input": float(fields[3]),
                "slew": float(fields[5]),
                "early": float(fields[7]),
                "late": float(fields[8]),
                "driver": fields[10],
                "x": float(fields[14]),
                "y": float(fields[15]),
            }
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--depth", type=int, default=3)
    args = parser.parse_args()
    cells = read_table(args.table)
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        loads[cell["driver"]].append(name)

    def span(name):
        if name.startswith("clk_leaf_"):
            cell = cells[name]
            return (cell["early"], cell["late"]) if cell["late"] > 0 else (1e9, 0.0)
        spans = [span(load) for load in loads[name]]
        return min(s[0] for s in spans), max(s[1] for s in spans)

    def show(name, depth):
        cell = cells[name]
        early, late = span(name)
        print(f"{'  ' * depth}{name} {cell['master']} at ({cell['x']:.0f}, {cell['y']:.0f}) input {cell['input']:.1f} ps, "
              f"slew {cell['slew']:.1f} ps, sinks {early:.1f} to {late:.1f} ps")
        if depth < args.depth and not name.startswith("clk_leaf_"):
            for load in sorted(loads[name], key=lambda load: -span(load)[1]):
                show(load, depth + 1)

    roots = [name for name, cell in cells.items() if cell["driver"] not in cells]
    if len(roots) != 1:
        sys.exit(f"tree.py: expected one root, found {roots}")
    show(roots[0], 0)
    early, late = span(roots[0])
    worst = max(cells, key=lambda name: cells[name]["slew"])
    print(f"latest sink {late:.1f} ps, skew {late - early:.1f} ps, "
          f"worst transition {cells[worst]['slew']:.1f} ps at {worst}")


if __name__ == "__main__":
    main()
