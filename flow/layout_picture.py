#!/usr/bin/env python3
"""Small PNG of a placed or routed database, cells coloured by unit."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

UNITS = [
    ("directory", r"u_bank\d[./]directory", 0xE03030),
    ("queue, lookup, pending", r"u_bank\d[./](queue|lookup|pending|acknowledge)", 0xFF9900),
    ("array and ECC", r"u_bank\d[./]array", 0x00A000),
    ("response buffers", r"u_bank\d[./](gen_)?response", 0x2060FF),
    ("core ports", r"u_core\d_port", 0xC000C0),
    ("fabric and control", r"u_(fabric_port|control|sync)", 0x00B0B0),
    ("crossbars", r"u_(request|response)_crossbar", 0xA0A000),
]
OTHER = 0xB0B0B0
MACRO = 0x606060


def dump(database, out):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    groups = {name: [] for name, _, _ in UNITS}
    groups["other"] = []
    groups["macro"] = []
    for inst in block.getInsts():
        box = inst.getBBox()
        shape = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        kind = inst.getMaster().getType()
        if kind == "BLOCK":
            groups["macro"].append(shape)
            continue
        if kind != "CORE":
            continue
        name = inst.getName()
        unit = next((unit for unit, pattern, _ in UNITS if re.match(pattern, name)), "other")
        groups[unit].append(shape)
    die = block.getDieArea()
    json.dump({"die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()], "dbu": block.getDbUnitsPerMicron(),
               "groups": groups}, open(out, "w"))


def render(boxes, png, size):
    import klayout.db as kdb
    import klayout.lay as lay

    data = json.load(open(boxes))
    layout = kdb.Layout()
    layout.dbu = 1.0 / data["dbu"]
    top = layout.create_cell("apurimac_l2")
    colours = {"other": OTHER, "macro": MACRO, **{unit: colour for unit, _, colour in UNITS}}
    order = ["macro", "other"] + [unit for unit, _, _ in UNITS]
    view = lay.LayoutView()
    for number, name in enumerate(order, 1):
        layer = layout.layer(number, 0, name)
        for shape in data["groups"][name]:
            top.shapes(layer).insert(kdb.Box(*shape))
    die_layer = layout.layer(100, 0, "die")
    top.shapes(die_layer).insert(kdb.Box(*data["die"]))

    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for number, name in enumerate(order, 1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colours[name]
        node.frame_color = colours[name]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "100/0@1"
    node.frame_color = 0x000000
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, size, size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--size", type=int, default=480)
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    options = parser.parse_args()

    # OpenROAD's Python has odb and KLayout's has the renderer, so each step runs in its own
    if options.dump:
        dump(options.database, options.dump)
        return
    with tempfile.TemporaryDirectory() as folder:
        boxes = os.path.join(folder, "boxes.json")
        subprocess.run(["openroad", "-no_splash", "-no_init", "-python", "-exit", __file__,
                        options.database, options.png, "--dump", boxes], check=True, stdout=subprocess.DEVNULL)
        python = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python3")
        subprocess.run([python, "-c", f"import sys; sys.path.insert(0, {os.path.dirname(os.path.abspath(__file__))!r}); "
                        f"import layout_picture; layout_picture.render({boxes!r}, {options.png!r}, {options.size})"],
                       check=True)
    print(f"layout_picture: wrote {options.png}")


if __name__ == "__main__":
    main()
