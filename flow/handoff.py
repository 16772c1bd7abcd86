#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import json
import re
import sys

import numpy


def fail(message):
    print(f"FAIL: {message}")
    return 1


# constraints for the timing model
# the input drivers are dropped, because the model would count the driver of the clock port into every arc
def derive_sdc(args):
    kept = []
    dropped = 0
    continued = False
    with open(args.sdc) as source:
        for line in source:
            if continued or re.match(r"\s*set_driving_cell\b", line):
                dropped += not continued
                continued = line.rstrip("\n").endswith("\\")
                continue
            kept.append(line)
    if any("set_driving_cell" in line for line in kept):
        return fail(f"{args.sdc}: a set_driving_cell is left that this script can't remove")
    with open(args.out, "w") as out:
        out.writelines(kept)
    print(f"{args.out}: {dropped} set_driving_cell commands dropped from {args.sdc}")
    return 0


# a top module around the timing model with the block's own ports
def write_wrapper(args):
    with open(args.netlist) as netlist:
        text = netlist.read()
    header = re.search(r"module\s+(\S+)\s*\((.*?)\);(.*?)\n\s*(wire|endmodule|\S+\s+\S+\s*\()", text, re.S)
    if not header:
        return fail(f"{args.netlist}: no module header found")
    name, ports, declarations = header.group(1), header.group(2), header.group(3)
    ports = [port.strip() for port in ports.split(",")]
    declared = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);", declarations, re.M)
    if sorted(port for _, _, port in declared) != sorted(ports):
        return fail(f"{args.netlist}: the declarations of module {name} don't match its port list")
    with open(args.out, "w") as out:
        out.write(f"module {name}_wrapper ({', '.join(ports)});\n")
        for direction, width, port in declared:
            out.write(f"  {direction} {width + ' ' if width else ''}{port};\n")
        connections = ", ".join(f".{port}({port})" for port in ports)
        out.write(f"  {name} u_block ({connections});\nendmodule\n")
    print(f"{args.out}: {len(ports)} ports of {name}")
    return 0


def read_arcs(path):
    values = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: can't read '{line.rstrip()}'")
            values[(fields[0], fields[1])] = float(fields[2])
    return values


# model against flat block, arc by arc
def compare_timing(args):
    failures = 0
    rows = []
    for corner in args.corners:
        flat = read_arcs(f"{args.work}/flat_{corner}.txt")
        model = read_arcs(f"{args.work}/model_{corner}.txt")
        if set(flat) != set(model):
            failures += fail(f"{corner}: the model has the arcs {sorted(model)}, the flat block {sorted(flat)}")
            continue
        if len(flat) < 2:
            failures += fail(f"{corner}: no arcs were measured")
            continue
        for (kind, port), value in flat.items():
            if kind == "period":
                continue
            difference = model[(kind, port)] - value
            verdict = "ok" if abs(difference) <= args.tolerance else "FAIL"
            failures += verdict == "FAIL"
            rows.append((corner, kind, port, value, model[(kind, port)], difference, verdict))
    with open(args.out, "w") as out:
        out.write(f"{'corner':6} {'arc':6} {'port':18} {'flat_ps':>9} {'model_ps':>9} {'diff_ps':>8}\n")
        for corner, kind, port, flat, model, difference, verdict in rows:
            out.write(f"{corner:6} {kind:6} {port:18} {flat:9.2f} {model:9.2f} {difference:+8.2f} {verdict}\n")
        out.write(f"{len(rows)} arcs, tolerance {args.tolerance} ps, {failures} failed\n")
    print(open(args.out).read(), end="")
    return 1 if failures else 0


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    use = None
    layer = None
    in_obstruction = False
    with open(path) as lef:
        for line in lef:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin, use = fields[1], "SIGNAL"
                pins[pin] = {"use": use, "rects": []}
            elif fields[0] == "USE" and pin:
                pins[pin]["use"] = fields[1]
            elif fields[0] == "OBS":
                in_obstruction = True
            elif fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT":
                rect = tuple(float(value) for value in fields[1:5])
                if in_obstruction:
                    obstructions.setdefault(layer, []).append(rect)
                elif pin:
                    pins[pin]["rects"].append((layer, rect))
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif fields[0] == "END" and in_obstruction and len(fields) == 1:
                in_obstruction = False
    return size, pins, obstructions


def covers(rects, width, height):
    xs = sorted({0.0, width, *(x for rect in rects for x in (rect[0], rect[2]))})
    ys = sorted({0.0, height, *(y for rect in rects for y in (rect[1], rect[3]))})
    grid = numpy.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    for x1, y1, x2, y2 in rects:
        grid[xs.index(x1):xs.index(x2), ys.index(y1):ys.index(y2)] = True
    return grid[xs.index(0.0):xs.index(width), ys.index(0.0):ys.index(height)].all()


# LEF abstract against the pin order and the floorplan's pin sides
def check_lef(args):
    size, pins, obstructions = read_lef(args.lef)
    failures = 0
    if not size:
        return fail(f"{args.lef}: no SIZE")
    width, height = size
    sides = json.load(open(args.settings))["pin_sides"]
    layers = dict(item.split("=") for item in args.edge_layers)
    edge_names = {"N": "north", "S": "south", "W": "west", "E": "east"}
    with open(args.pins) as file:
        order = {row["pin"]: row for row in csv.DictReader(file)}

    signals = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    if set(signals) != set(order):
        missing = sorted(set(order) - set(signals))[:5]
        extra = sorted(set(signals) - set(order))[:5]
        failures += fail(f"signal pins differ from the pin order: missing {missing}, extra {extra}")
    for name, pin in sorted(signals.items()):
        if len(pin["rects"]) != 1:
            failures += fail(f"{name}: {len(pin['rects'])} shapes")
            continue
        layer, (x1, y1, x2, y2) = pin["rects"][0]
        touching = [edge for edge, on in (("W", x1 == 0), ("E", x2 == width), ("S", y1 == 0), ("N", y2 == height)) if on]
        wanted = [edge for edge, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(wanted) != 1 or touching != wanted:
            failures += fail(f"{name}: on edge {touching}, wanted {wanted}")
        elif layer != layers[wanted[0]]:
            failures += fail(f"{name}: on {layer}, wanted {layers[wanted[0]]}")
        row = order.get(name)
        if row and (row["edge"] != edge_names.get(wanted[0] if wanted else "", "") or row["layer"] != layer
                    or abs(float(row["x_um"]) - (x1 + x2) / 2) > 0.001
                    or abs(float(row["y_um"]) - (y1 + y2) / 2) > 0.001):
            failures += fail(f"{name}: the LEF has {layer} at {(x1 + x2) / 2:.4f} {(y1 + y2) / 2:.4f}, the pin order {row}")

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if not pin or pin["use"] != use or {layer for layer, _ in pin["rects"]} != {args.supply_layer}:
            failures += fail(f"{name}: wanted a {use} pin on {args.supply_layer}")

    for layer in args.covered:
        if not covers(obstructions.get(layer, []), width, height):
            failures += fail(f"obstructions on {layer} don't cover the block")
    print(f"{args.lef}: {width} x {height} um, {len(signals)} signal pins, obstructions on {sorted(obstructions)}")
    print(f"{args.lef}: {'FAIL' if failures else 'pass'}, {failures} faults")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--out", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--out", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("--work", required=True)
    timing.add_argument("--corners", nargs="+", required=True)
    timing.add_argument("--tolerance", type=float, required=True)
    timing.add_argument("--out", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--pins", required=True)
    lef.add_argument("--settings", required=True)
    lef.add_argument("--edge-layers", nargs="+", required=True)
    lef.add_argument("--supply-layer", required=True)
    lef.add_argument("--covered", nargs="+", required=True)
    args = parser.parse_args()
    action = {"sdc": derive_sdc, "wrapper": write_wrapper, "timing": compare_timing, "lef": check_lef}[args.command]
    sys.exit(action(args))


if __name__ == "__main__":
    main()
