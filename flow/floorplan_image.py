#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = {"wbuf": "write buffer", "cmdq": "command queues", "rob": "reorder buffer", "replay": "replay buffer"}
PIN_GROUPS = [("phy_rx_data", "PHY receive"), ("phy_tx_data", "PHY transmit"), ("phy_pwr", "power"),
              ("link_clk", "link_clk"), ("axi_", "AXI"), ("", "APB, resets,\nscan")]
TILE = 4.32


def insert_layer(view, layout, layer, frame, fill=None, pattern=None, width=None):
    """Draw a layer of the picture with colours given as #rrggbb; without a fill only its frame shows."""
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    if fill is not None:
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = pattern
    node.frame_color = int(frame[1:], 16)
    if width is not None:
        node.width = width
    view.insert_layer(view.end_layers(), node)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


# components, pins, blockages and outline of a DEF, routing skipped
def read_def(path):
    design = {"components": [], "pins": [], "blockages": [], "die": None}
    section = None
    expected = {}
    pin = None
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "UNITS":
            units = float(fields[3])
        elif fields[0] == "DIEAREA":
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif fields[0] in ("COMPONENTS", "PINS", "BLOCKAGES") and len(fields) > 1:
            section = fields[0]
            expected[section] = int(fields[1])
        elif fields[0] == "END" and fields[1:2] == [section]:
            section = None
        elif section == "COMPONENTS" and fields[0] == "-":
            match = placement.match(line)
            if not match:
                raise ValueError(f"{path}: can't read the component line '{line.strip()}'")
            name, master, x, y, orient = match.groups()
            design["components"].append((name, master, float(x) / units, float(y) / units, orient))
        elif section == "PINS":
            if fields[0] == "-":
                pin = {"name": fields[1], "use": "SIGNAL"}
                design["pins"].append(pin)
            if "USE" in fields:
                pin["use"] = fields[fields.index("USE") + 1]
            if "PLACED" in fields or "FIXED" in fields:
                numbers = re.findall(r"-?\d+", line.split("(")[1])
                pin["x"], pin["y"] = (float(value) / units for value in numbers[:2])
        elif section == "BLOCKAGES" and fields[0] == "-":
            pairs = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            numbers = [float(value) / units for pair in pairs for value in pair]
            kind = "soft" if "SOFT" in fields else "placement" if fields[1] == "PLACEMENT" else "routing"
            design["blockages"].append((kind, numbers))
    for section, count in expected.items():
        found = {"COMPONENTS": design["components"], "PINS": design["pins"], "BLOCKAGES": design["blockages"]}[section]
        if len(found) != count:
            raise ValueError(f"{path}: {section} declares {count} entries and {len(found)} were read")
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    die_left, die_bottom, die_right, die_top = design["die"]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}
    styles = {}

    def draw(name, box, style=None):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
            styles[name] = style
        top.shapes(layers[name]).insert(db.DBox(*box))

    # standard cells as density tiles, without fill and taps
    area = collections.Counter()
    macros = collections.defaultdict(list)
    cells = 0
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            sys.exit(f"FAIL: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("fakeregfile"):
            unit = next((unit for unit in UNITS if f"u_{unit}." in name), None)
            if unit is None:
                sys.exit(f"FAIL: macro {name} belongs to no known unit")
            macros[unit].append((x, y, x + width, y + height, orient))
        elif not master.startswith(("FILLER", "TAPCELL")):
            area[(int((x - die_left) / TILE), int((y - die_bottom) / TILE))] += width * height
            cells += 1
    shades = ["#eef5e8", "#d3e8c3", "#b3d69a", "#8dbf6e", "#639f45"]
    for (column, row), used in area.items():
        level = min(int(used / TILE / TILE * len(shades)), len(shades) - 1)
        left, bottom = die_left + column * TILE, die_bottom + row * TILE
        draw(f"density{level}", (left, bottom, left + TILE, bottom + TILE), (shades[level], shades[level], 0))

    # keep-out and channel blockages
    for kind, numbers in design["blockages"]:
        if kind == "placement":
            draw("keepout", numbers[:4], ("#f3c1b8", "#b0301c", 5))
        elif kind == "soft":
            draw("channel", numbers[:4], ("#ffffff", "#9a9a9a", 9))

    # macros, with their pin edge, and a label for each unit
    labels = []
    for unit, boxes in macros.items():
        for left, bottom, right, top_edge, orient in boxes:
            draw("macro", (left, bottom, right, top_edge), ("#9ec5e6", "#1f4e79", 0))
            pins_east = orient in ("FN", "S")
            edge = right - 0.6 if pins_east else left
            draw("macro_pins", (edge, bottom, edge + 0.6, top_edge), ("#1f4e79", "#1f4e79", 0))
        left = min(box[0] for box in boxes)
        right = max(box[2] for box in boxes)
        bottom = min(box[1] for box in boxes)
        top_edge = max(box[3] for box in boxes)
        text = f"{UNITS[unit]} ({len(boxes)})"
        if top_edge - bottom > right - left:
            labels.append((text, right, bottom - 4, "right"))
        else:
            labels.append((text, (left + right) / 2, (bottom + top_edge) / 2, "center"))

    # pins, drawn longer than they are so that each edge shows its groups
    colors = ["#e07b00", "#c0007a", "#7a4fc0", "#000000", "#0068b5", "#4d4d4d"]
    spans = collections.defaultdict(list)
    signals = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    for pin in signals:
        group = next(index for index, (prefix, _) in enumerate(PIN_GROUPS) if pin["name"].startswith(prefix))
        x, y = pin["x"], pin["y"]
        if abs(y - die_bottom) < 0.5:
            box, along, edge = (x - 0.15, die_bottom - 2.5, x + 0.15, die_bottom), x, "south"
        elif abs(y - die_top) < 0.5:
            box, along, edge = (x - 0.15, die_top, x + 0.15, die_top + 2.5), x, "north"
        elif abs(x - die_left) < 0.5:
            box, along, edge = (die_left - 2.5, y - 0.15, die_left, y + 0.15), y, "west"
        else:
            box, along, edge = (die_right, y - 0.15, die_right + 2.5, y + 0.15), y, "east"
        draw(f"pins{group}", box, (colors[group], colors[group], 0))
        spans[(group, edge)].append(along)
    for (group, edge), positions in spans.items():
        middle = (min(positions) + max(positions)) / 2
        text = f"{PIN_GROUPS[group][1]} ({len(positions)})"
        if edge == "south":
            labels.append((text, middle, die_bottom - 6, "center"))
        elif edge == "north":
            labels.append((text, middle, die_top + 6, "center"))
        elif edge == "west":
            labels.append((text, die_left - 4, middle, "right"))
        else:
            labels.append((text, die_right + 4, middle, "left"))
    keepout = [numbers for kind, numbers in design["blockages"] if kind == "placement"]
    if keepout:
        left, bottom, right, top_edge = keepout[0][:4]
        labels.append(("keep-out", (left + right) / 2, (bottom + top_edge) / 2, "center"))

    draw("die", (die_left, die_bottom, die_right, die_top), ("#ffffff", "#000000", 1))
    text_layer = layout.layer(len(layers) + 1, 0)
    alignments = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}
    for text, x, y, alignment in labels:
        shape = db.DText(text, db.DTrans(db.DVector(x, y)))
        shape.size = 3.2
        shape.halign = alignments[alignment]
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(shape)

    # drawing
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("apply-text-trans", "true"), ("text-color", "#000000"), ("text-font", "0")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    order = ["die"] + [f"density{level}" for level in range(len(shades))] + ["channel", "keepout", "macro", "macro_pins"]
    order += [f"pins{group}" for group in range(len(PIN_GROUPS))]
    for name in order:
        if name not in layers:
            continue
        fill, frame, pattern = styles[name]
        insert_layer(view, layout, layers[name], frame, fill, pattern, 1)
    insert_layer(view, layout, text_layer, "#000000")
    view.max_hier()

    # the west margin is wide enough for its label
    frame = db.DBox(die_left - 48, die_bottom - 12, die_right + 6, die_top + 12)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, frame, False)
    print(f"{args.out}: {len(sum(macros.values(), []))} macros, {cells} cells in {len(area)} tiles, "
          f"{len(signals)} pins")


if __name__ == "__main__":
    main()
