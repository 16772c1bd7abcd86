#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from floorplan_image import insert_layer, read_def, read_sizes

KINDS = ("added", "removed", "resized", "moved")
CHANGES = ("added", "resized", "moved")
STYLES = {"die": ("#ffffff", "#000000", 1), "cell": ("#e4e4e4", "#a8a8a8", 0), "macro": ("#9ec5e6", "#1f4e79", 0),
          "moved": ("#40c057", "#1b6e2a", 0), "resized": ("#339af0", "#0b4f8a", 0),
          "added": ("#fd7e14", "#a33f00", 0), "zoom": ("#ffffff", "#d00000", 1), "scale": ("#000000", "#000000", 0)}

# picture sizes in pixels
WIDTH = 900
PAD = 10
ZOOM_WIDTH = 600
ZOOM_HEIGHT = 620
COLUMN = 260
LINE = 20


def fail(message):
    sys.exit(f"eco_image: FAIL: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--counts", required=True, help="the report of flow/eco_counts.py")
    parser.add_argument("--title", required=True)
    parser.add_argument("--margin", type=float, default=10.0, help="um around the changed cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # counts report
    if not Path(args.counts).is_file():
        fail(f"no counts report {args.counts}")
    lines = Path(args.counts).read_text().splitlines()
    header = lines[0].split() if lines else []
    if len(header) != 13 or header[0:12:2] != ["added", "removed", "resized", "moved", "added_and_moved", "limit"]:
        fail(f"{args.counts} does not begin with the counts line of flow/eco_counts.py")
    counts = dict(zip(header[0:12:2], header[1:12:2]))
    verdict = header[12]
    changed = {}
    listed = dict.fromkeys(KINDS, 0)
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 3 or fields[0] not in KINDS:
            fail(f"{args.counts}: can't read the line '{line}'")
        kind, name, master = fields
        listed[kind] += 1
        if kind != "removed":
            changed.setdefault(name, {"master": master, "kinds": set()})["kinds"].add(kind)
    for kind in KINDS:
        if listed[kind] != int(counts[kind]):
            fail(f"{args.counts} counts {counts[kind]} {kind} cells and lists {listed[kind]}")
    if not changed:
        fail(f"{args.counts} lists no added, resized or moved cell, so there is no area to draw")

    sizes = read_sizes(args.lef)
    try:
        design = read_def(args.def_file)
    except ValueError as error:
        fail(str(error))
    die = db.DBox(*design["die"])

    # every component as a box
    components = []
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        components.append((name, master, db.DBox(x, y, x + width, y + height)))
    found = {name: (master, box) for name, master, box in components if name in changed}
    missing = sorted(set(changed) - set(found))
    if missing:
        fail(f"{len(missing)} listed cells are not in {args.def_file}, the first {missing[0]}")
    for name, (master, box) in found.items():
        if master != changed[name]["master"]:
            fail(f"{args.counts} lists {name} as {changed[name]['master']}, {args.def_file} has it as {master}")

    # a few changed cells far from the rest would stretch the zoom over the whole block, so it shows the largest
    # group of cells that lie within a margin of each other; the block panel marks all of them
    groups = []
    for name, (master, box) in sorted(found.items()):
        reach = box.enlarged(args.margin, args.margin)
        near = [group for group in groups if any(reach.overlaps(found[other][1]) for other in group)]
        groups = [group for group in groups if group not in near] + [[name] + sum(near, [])]
    zoom = db.DBox()
    for name in max(groups, key=len):
        zoom += found[name][1]
    zoom = zoom.enlarged(args.margin, args.margin) & die.enlarged(1, 1)

    # picture coordinates are the zoom's microns, and a pixel is 1 / scale of them
    scale = min(ZOOM_WIDTH / zoom.width(), ZOOM_HEIGHT / zoom.height())
    pixel = 1 / scale
    magnification = COLUMN * pixel / die.width()
    overview_height = COLUMN * die.height() / die.width()
    column_left = zoom.right + 2 * PAD * pixel
    overview = db.DCplxTrans(magnification, 0, False, column_left - die.left * magnification,
                             zoom.top - overview_height * pixel - die.bottom * magnification)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(STYLES)}
    text_layer = layout.layer(len(layers) + 1, 0)
    texts = []

    # zoom panel: every cell and macro that meets it, clipped
    drawn = dict.fromkeys(CHANGES, 0)
    for name, master, box in components:
        if not box.overlaps(zoom):
            continue
        if name in changed:
            for kind in changed[name]["kinds"]:
                drawn[kind] += 1
            kind = next(kind for kind in CHANGES if kind in changed[name]["kinds"])
        elif master.startswith(("FILLER", "TAPCELL")):
            continue
        else:
            kind = "macro" if master.startswith("fakeregfile") else "cell"
        top.shapes(layers[kind]).insert(box & zoom)
    top.shapes(layers["die"]).insert(die & zoom)
    top.shapes(layers["die"]).insert(zoom)

    # scale bar and zoom coordinates below the panel
    bar = next(length for length in (50, 20, 10, 5, 2, 1) if length <= zoom.width() / 4 or length == 1)
    bar_y = zoom.bottom - 1.5 * PAD * pixel
    top.shapes(layers["scale"]).insert(db.DBox(zoom.left, bar_y - 2 * pixel, zoom.left + bar, bar_y + 2 * pixel))
    texts.append((f"{bar} um", zoom.left + bar + 6 * pixel, bar_y, "left"))
    texts.append((f"x {zoom.left:.1f} to {zoom.right:.1f} um, y {zoom.bottom:.1f} to {zoom.top:.1f} um",
                  zoom.right, bar_y, "right"))

    # block panel: outline, macros, every changed cell as a mark and the zoom frame
    top.shapes(layers["die"]).insert(overview * die)
    for name, master, box in components:
        if master.startswith("fakeregfile"):
            top.shapes(layers["macro"]).insert(overview * box)
    for name, (master, box) in found.items():
        kind = next(kind for kind in CHANGES if kind in changed[name]["kinds"])
        center = overview * box.center()
        top.shapes(layers[kind]).insert(db.DBox(center, center).enlarged(2.5 * pixel, 2.5 * pixel))
    top.shapes(layers["zoom"]).insert(overview * zoom)
    texts.append(("whole block, zoom in red", column_left, zoom.top + 0.9 * LINE * pixel, "left"))

    # legend under the block panel
    rows = [(kind, f"{kind} {counts[kind]}, {drawn[kind]} in the zoom") for kind in CHANGES if int(counts[kind])]
    rows.append((None, f"removed {counts['removed']}, not drawn"))
    rows.append(("cell", "other cells, fill left out"))
    rows.append(("macro", "macros"))
    rows.append((None, f"added + moved {counts['added_and_moved']} of {counts['limit']}: {verdict}"))
    y = zoom.top - (overview_height + 2 * PAD + LINE / 2) * pixel
    for kind, text in rows:
        if kind:
            swatch = db.DBox(column_left, y - 6 * pixel, column_left + 16 * pixel, y + 6 * pixel)
            top.shapes(layers[kind]).insert(swatch)
        texts.append((text, column_left + 24 * pixel, y, "left"))
        y -= LINE * pixel

    texts.append((args.title, zoom.left, zoom.top + 2.2 * LINE * pixel, "left"))
    alignments = {"left": db.HAlign.HAlignLeft, "right": db.HAlign.HAlignRight}
    for text, x, y_text, alignment in texts:
        shape = db.DText(text, db.DTrans(db.DVector(x, y_text)))
        shape.halign = alignments[alignment]
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(shape)

    # drawing
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("apply-text-trans", "true"), ("text-color", "#000000"), ("text-font", "0"),
                       ("text-lazy-rendering", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (fill, frame, pattern) in STYLES.items():
        insert_layer(view, layout, layers[name], frame, fill, pattern, 2 if name == "zoom" else 1)

    # the text layer's frame color draws a dot at each text origin, here on white
    insert_layer(view, layout, text_layer, "#ffffff")
    view.max_hier()

    frame = db.DBox(zoom.left - PAD * pixel, min(zoom.bottom - 2.5 * PAD * pixel, y),
                    zoom.left + (WIDTH - PAD) * pixel, zoom.top + 3 * LINE * pixel)
    height = round(frame.height() * scale)
    view.save_image_with_options(args.out, WIDTH, height, 0, 0, 0, frame, False)
    inside = sum(box.overlaps(zoom) for master, box in found.values())
    print(f"eco_image: {args.out}: {WIDTH} x {height} pixels, {inside} of {len(found)} changed cells "
          f"in the zoom of {zoom.width():.1f} x {zoom.height():.1f} um")


if __name__ == "__main__":
    main()
