#!/usr/bin/env python3
"""Picture of the routed layout with every spare group marked.

    picture.py GDS DEF LEF... --out PNG [--pixels N]
"""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

# M3 to M5 show the routing without hiding the cells' rows
SHOWN_LAYERS = (30, 40, 50)
GROUP = re.compile(r"^g_spare\\?\[(\d+)\\?\]\.u_group\.")


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def group_boxes(def_path, sizes):
    boxes = {}
    units = None
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if not match:
                    continue
                group = GROUP.match(match.group(1))
                if not group:
                    continue
                width, height = sizes[match.group(2)]
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                box = db.DBox(x, y, x + width, y + height)
                index = int(group.group(1))
                boxes[index] = boxes[index] + box if index in boxes else box
    if not boxes:
        raise SystemExit(f"picture.py: no spare groups in {def_path}")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=900)
    args = parser.parse_args()

    boxes = group_boxes(args.def_file, cell_sizes(args.lef))

    view = lay.LayoutView()
    view.load_layout(args.gds)
    cellview = view.cellview(0)
    layout = cellview.layout()
    top = cellview.cell

    # each group as a filled box, grown so that it shows at the picture's scale
    marker = layout.layer(db.LayerInfo(999, 0, "spare groups"))
    for box in boxes.values():
        top.shapes(marker).insert(box.enlarged(2.5, 2.5))

    view.add_missing_layers()
    for node in view.each_layer():
        if node.source_layer == 999:
            node.fill_color = 0xff2020
            node.frame_color = 0xff2020
            node.dither_pattern = 0
            node.width = 1
        elif node.source_layer not in SHOWN_LAYERS:
            node.visible = False
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    die = top.dbbox()
    view.save_image(args.out, args.pixels, int(args.pixels * die.height() / die.width()))
    print(f"picture: {len(boxes)} spare groups marked in {args.out}")


if __name__ == "__main__":
    main()
