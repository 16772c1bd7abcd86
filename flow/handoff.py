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


# model against flat block, arc by arc, in every mode and corner
def compare_timing(args):
    failures = 0
    rows = []
    kinds = {"setup", "hold", "late", "early", "tree_late", "tree_early"}
    for mode in args.modes:
        for corner in args.corners:
            flat = read_arcs(f"{args.work}/flat_{mode}_{corner}.txt")
            model = read_arcs(f"{args.work}/model_{mode}_{corner}.txt")
            if set(flat) != set(model):
                failures += fail(f"{mode} {corner}: the model has the arcs {sorted(model)}, the flat block {sorted(flat)}")
                continue
            missing = kinds - {kind for kind, _ in flat}
            if missing:
                failures += fail(f"{mode} {corner}: no {', '.join(sorted(missing))} values were measured")
                continue
            for (kind, name), value in flat.items():
                if kind == "period":
                    if model[(kind, name)] != value:
                        failures += fail(f"{mode} {corner}: {name} has a period of {model[(kind, name)]} in the model")
                    continue
                difference = model[(kind, name)] - value
                verdict = "ok" if abs(difference) <= args.tolerance else "FAIL"
                failures += verdict == "FAIL"
                rows.append((mode, corner, kind, name, value, model[(kind, name)], difference, verdict))
    with open(args.out, "w") as out:
        out.write(f"{'mode':5} {'corner':6} {'arc':10} {'port':18} {'flat_ps':>9} {'model_ps':>9} {'diff_ps':>8}\n")
        for mode, corner, kind, name, flat, model, difference, verdict in rows:
            out.write(f"{mode:5} {corner:6} {kind:10} {name:18} {flat:9.2f} {model:9.2f} {difference:+8.2f} {verdict}\n")
        out.write(f"{len(rows)} arcs, tolerance {args.tolerance} ps, {failures} failed\n")
    print(open(args.out).read(), end="")
    return 1 if failures else 0


# derates of the constraints: the block-wide factor of each side, and the library cells that have their own
def read_derates(path):
    factors = {"late": {}, "early": {}}
    own = []
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            if not re.match(r"\s*set_timing_derate\b", line):
                continue
            objects = re.search(r"\[\s*get_lib_cells\s+(\S+?)\s*\]\s*$", line)
            words = (line[:objects.start()] if objects else line).split()[1:]
            sides = [word[1:] for word in words if word in ("-late", "-early")]
            kinds = [word[1:-len("_delay")] for word in words if word in ("-cell_delay", "-net_delay")]
            numbers = [word for word in words if re.fullmatch(r"\d+(\.\d*)?", word)]
            if len(sides) != 1 or len(numbers) != 1 or len(kinds) > 1 or len(words) != 2 + len(kinds) \
                    or "[" in line and not objects:
                raise ValueError(f"{path}:{number}: can't apply '{line.strip()}' to the model")
            if objects:
                own.append((objects.group(1).split("/")[-1], sides[0], float(numbers[0])))
            else:
                for kind in kinds or ["cell", "net"]:
                    factors[sides[0]][kind] = float(numbers[0])
    result = {}
    for side, kinds in factors.items():
        if set(kinds) != {"cell", "net"} or kinds["cell"] != kinds["net"]:
            raise ValueError(f"{path}: the {side} derate is {kinds or 'missing'}; one factor must serve cells and nets")
        result[side] = kinds["cell"]
    return result, own


DELAY_TYPES = {"combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge",
               "three_state_enable", "three_state_disable", "preset", "clear"}
CHECK_PREFIXES = ("setup_", "hold_", "recovery_", "removal_", "skew_", "non_seq_", "nochange_", "min_pulse_width",
                  "minimum_period")
TREE_TYPES = {"max_clock_tree_path": "late", "min_clock_tree_path": "early"}


def parse_groups(lines):
    root = {"name": "", "attributes": {}, "complex": {}, "children": [], "values": []}
    stack = [root]
    inside_values = False
    for index, line in enumerate(lines):
        header = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$", line)
        attribute = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*;\s*$", line)
        complex_attribute = re.match(r"\s*(\w+)\s*\((.*)\)\s*;\s*$", line)
        if inside_values or re.match(r"\s*values\s*\(", line):
            stack[-1]["values"].append(index)
            inside_values = not line.rstrip().endswith(");")
        elif header:
            group = {"name": header.group(1), "argument": header.group(2).strip('" '), "attributes": {},
                     "complex": {}, "children": [], "values": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif re.match(r"\s*\}\s*$", line):
            if len(stack) == 1:
                raise ValueError(f"line {index + 1}: a group closes that never opened")
            stack.pop()
        elif attribute:
            stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip('"')
        elif complex_attribute:
            stack[-1]["complex"][complex_attribute.group(1)] = complex_attribute.group(2)
    if len(stack) != 1 or inside_values:
        raise ValueError("the file ends inside a group")
    return root


def scale_values(lines, indices, factor):
    def scale(match):
        return format(float(match.group(0)) * factor, ".3f")

    for index in indices:
        lines[index] = re.sub(r'"[^"]*"', lambda quoted: re.sub(r"-?\d+(\.\d*)?([eE][-+]?\d+)?", scale,
                                                               quoted.group(0)), lines[index])


# delay arcs and clock tree paths of the written model, scaled by the derate of the side each serves
# the writer puts a delay arc's early times in a second timing group with an sdf_cond; its setup and hold arcs carry the
# derates already
def derate_model(args):
    try:
        factors, own = read_derates(args.sdc)
    except ValueError as error:
        return fail(str(error))
    with open(args.path_cells) as file:
        path_cells = file.read().split()
    if not path_cells:
        return fail(f"{args.path_cells} names no library cell")
    for pattern, side, factor in own:
        for cell in path_cells:
            if fnmatch.fnmatchcase(cell, pattern):
                return fail(f"a path to an output passes {cell}, whose {side} derate of {factor} the model can't carry")
    with open(args.liberty) as file:
        lines = file.readlines()
    try:
        root = parse_groups(lines)
    except ValueError as error:
        return fail(f"{args.liberty}: {error}")

    counts = {"late": 0, "early": 0, "tree": 0, "check": 0}

    def walk(group, pin):
        if group["name"] == "pin":
            pin = group["argument"]
        timings = [child for child in group["children"] if child["name"] == "timing"]
        sides = {}
        for timing in timings:
            kind = timing["attributes"].get("timing_type", "combinational")
            tables = [child for child in timing["children"] if child["name"] in ("cell_rise", "cell_fall")]
            if kind in TREE_TYPES:
                side = TREE_TYPES[kind]
                counts["tree"] += 1
            elif kind in DELAY_TYPES:
                side = "early" if "sdf_cond" in timing["attributes"] else "late"
                key = (timing["attributes"].get("related_pin"), kind, timing["attributes"].get("timing_sense"))
                sides.setdefault(key, []).append(side)
                counts[side] += 1
            elif kind.startswith(CHECK_PREFIXES):
                counts["check"] += 1
                continue
            else:
                raise ValueError(f"pin {pin}: a timing group of type {kind}")
            if not tables:
                raise ValueError(f"pin {pin}: a {kind} group without delay tables")
            for table in tables:
                scale_values(lines, table["values"], factors[side])
        for key, found in sides.items():
            if sorted(found) != ["early", "late"]:
                raise ValueError(f"pin {pin}: the {key[1]} arc from {key[0]} comes as {found}, not as a late and an "
                                 "early group")
        for child in group["children"]:
            walk(child, pin)

    try:
        walk(root, None)
    except ValueError as error:
        return fail(f"{args.liberty}: {error}")
    if not counts["late"] or not counts["tree"]:
        return fail(f"{args.liberty}: no delay arcs or clock tree paths found")
    note = (f"/* generated by flow/handoff.py derate from {args.liberty}: delay arcs and clock tree paths scaled by "
            f"{factors['late']} late and {factors['early']} early, the derates of {args.sdc} */\n")
    with open(args.out, "w") as out:
        out.write(note)
        out.writelines(lines)
    print(f"{args.out}: {counts['late']} late and {counts['early']} early delay arcs, {counts['tree']} clock tree "
          f"paths scaled, {counts['check']} checks kept")
    return 0


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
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
                pin = fields[1]
                pins[pin] = {"use": "SIGNAL", "direction": None, "rects": []}
            elif fields[0] == "USE" and pin:
                pins[pin]["use"] = fields[1]
            elif fields[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = fields[1]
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


# whether the rects cover box, leaving out the part of it in hole
def covers(rects, box, hole=None):
    filled = rects + ([hole] if hole else [])
    xs = sorted({box[0], box[2], *(x for rect in filled for x in (rect[0], rect[2]))})
    ys = sorted({box[1], box[3], *(y for rect in filled for y in (rect[1], rect[3]))})
    grid = numpy.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    for x1, y1, x2, y2 in filled:
        grid[xs.index(x1):xs.index(x2), ys.index(y1):ys.index(y2)] = True
    return grid[xs.index(box[0]):xs.index(box[2]), ys.index(box[1]):ys.index(box[3])].all()


def overlaps(rect, box):
    return rect[2] > box[0] and rect[0] < box[2] and rect[3] > box[1] and rect[1] < box[3]


# the keep-out as the layout has it, and the metal layers that the block's wires cross it on
def read_keepout(path):
    box = None
    crossed = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if fields[:1] == ["keepout"] and len(fields) == 5:
                box = tuple(float(value) for value in fields[1:])
            elif len(fields) == 3 and fields[2].isdigit():
                crossed.setdefault(fields[0], {})[fields[1]] = int(fields[2])
            else:
                raise ValueError(f"{path}:{number}: can't read '{line.rstrip()}'")
    if not box:
        raise ValueError(f"{path}: no keepout line")
    return box, crossed


# LEF abstract against the pin order and the floorplan's pin sides
def check_lef(args):
    size, pins, obstructions = read_lef(args.lef)
    failures = 0
    if not size:
        return fail(f"{args.lef}: no SIZE")
    width, height = size
    settings = json.load(open(args.settings))
    sides = settings["pin_sides"]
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

    # every layer in use is blocked outside the keep-out, and inside it exactly the layers that the block's wires cross
    side = settings["keepout_um"]
    keepout = (round(width - side, 6), 0.0, width, side)
    for layer in args.covered:
        if not covers(obstructions.get(layer, []), (0.0, 0.0, width, height), keepout):
            failures += fail(f"obstructions on {layer} don't cover the block outside the keep-out")
    try:
        layout_keepout, crossed = read_keepout(args.keepout_layers)
    except (OSError, ValueError) as error:
        return fail(str(error))
    if any(abs(edge - wanted) > 0.0005 for edge, wanted in zip(layout_keepout, keepout)):
        failures += fail(f"the layout's keep-out is {layout_keepout}, the floorplan's {keepout}")
    for layer in args.keepout_open:
        if layer in crossed:
            failures += fail(f"the layout has {sum(crossed[layer].values())} shapes on {layer} in the keep-out, "
                             f"which must stay open on {' '.join(args.keepout_open)}")
    for layer in sorted(set(obstructions) | set(crossed)):
        rects = obstructions.get(layer, [])
        if layer in crossed and not covers(rects, keepout):
            failures += fail(f"obstructions on {layer} don't cover the keep-out, which the block crosses on it")
        elif layer not in crossed and any(overlaps(rect, keepout) for rect in rects):
            failures += fail(f"obstructions on {layer} reach into the keep-out, where the block has nothing on it")

    print(f"{args.lef}: {width} x {height} um, {len(signals)} signal pins, obstructions on {sorted(obstructions)}")
    blocked = sorted(layer for layer, rects in obstructions.items() if covers(rects, keepout))
    clear = sorted(layer for layer, rects in obstructions.items() if not any(overlaps(rect, keepout) for rect in rects))
    print(f"{args.lef}: keep-out {side:.3f} um square, crossed on {sorted(crossed)} in the layout, obstructed on "
          f"{blocked} and open on {clear} in the abstract")
    print(f"{args.lef}: {'FAIL' if failures else 'pass'}, {failures} faults")
    return 1 if failures else 0


# a speed grade's constraints, whose default link_clk period is the grade's, so they time at it without LINK_PERIOD_PS
def set_period(args):
    with open(args.sdc) as source:
        text = source.read()
    text, count = re.subn(r"^(set\s+link_period\s+)\d+(\.\d*)?[ \t]*$", rf"\g<1>{args.period_ps:g}", text, flags=re.M)
    if not count:
        return fail(f"{args.sdc}: no 'set link_period' line to give the period of {args.period_ps:g} ps")
    with open(args.out, "w") as out:
        out.write(text)
    print(f"{args.out}: {count} link_period line set to {args.period_ps:g} ps in {args.sdc}")
    return 0


def numbers(text):
    quoted = " ".join(re.findall(r'"([^"]*)"', text))
    return [float(value) for value in quoted.replace(",", " ").split()]


# clock tree path tables of one clock pin: (arc, edge) to the latency at each input slew
def tree_tables(path, clock):
    with open(path) as file:
        lines = file.readlines()
    root = parse_groups(lines)
    libraries = [group for group in root["children"] if group["name"] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    templates = {group["argument"]: group["complex"].get("index_1") for group in library["children"]
                 if group["name"] == "lu_table_template"}
    pins = [pin for cell in library["children"] if cell["name"] == "cell"
            for pin in cell["children"] if pin["name"] == "pin" and pin["argument"] == clock]
    if len(pins) != 1:
        raise ValueError(f"{path}: {len(pins)} pins named {clock}")
    tables = {}
    for timing in pins[0]["children"]:
        arc = timing["attributes"].get("timing_type")
        if timing["name"] != "timing" or arc not in TREE_TYPES:
            continue
        for table in timing["children"]:
            if table["name"] not in ("cell_rise", "cell_fall"):
                continue
            edge = table["name"][len("cell_"):]
            slews = numbers(table["complex"].get("index_1") or templates.get(table["argument"]) or "")
            values = [value for index in table["values"] for value in numbers(lines[index])]
            if (arc, edge) in tables or not slews or len(slews) != len(values):
                raise ValueError(f"{path}: can't read the {edge} {arc} table of {clock}")
            tables[(arc, edge)] = dict(zip(slews, values))
    if not tables:
        raise ValueError(f"{path}: {clock} has no clock tree paths")
    return tables


def pin_order(path):
    with open(path) as file:
        rows = list(csv.DictReader(file))
    if not rows or "pin" not in rows[0]:
        raise ValueError(f"{path}: no pin order rows")
    return rows


# a speed grade against the base as a drop-in: outline, pins, pin order and clock insertion delay
def compare_grade(args):
    differences = []
    rows = []
    try:
        base_size, base_pins, _ = read_lef(f"{args.base}/{args.design}.lef")
        grade_size, grade_pins, _ = read_lef(f"{args.grade}/{args.design}.lef")
        base_order = pin_order(f"{args.base}/{args.design}_pins.csv")
        grade_order = pin_order(f"{args.grade}/{args.design}_pins.csv")
        tables = [(model, tree_tables(f"{args.base}/{model}.lib", args.clock),
                   tree_tables(f"{args.grade}/{model}.lib", args.clock)) for model in args.models]
    except (OSError, ValueError) as error:
        return fail(str(error))

    if not base_size or base_size != grade_size:
        differences.append(("SIZE", base_size, grade_size))

    def rects(shapes):
        return ", ".join(f"{layer} {' '.join(f'{value:g}' for value in rect)}" for layer, rect in shapes)

    def shape(pin):
        return f"{pin['direction']} {rects(sorted(pin['rects']))}"

    counts = {}
    for kind, uses in (("signal", {"SIGNAL"}), ("supply", {"POWER", "GROUND"})):
        base = {name: pin for name, pin in base_pins.items() if pin["use"] in uses}
        grade = {name: pin for name, pin in grade_pins.items() if pin["use"] in uses}
        if not base:
            differences.append((f"{kind} pins", "none", len(grade)))
        for name in sorted(set(base) | set(grade)):
            if name not in base or name not in grade:
                differences.append((f"{kind} pin {name}", "present" if name in base else "absent",
                                    "present" if name in grade else "absent"))
            elif kind == "signal" and shape(base[name]) != shape(grade[name]):
                differences.append((f"pin {name}", shape(base[name]), shape(grade[name])))
            elif kind == "supply" and (base[name]["use"], sorted(base[name]["rects"])) != \
                    (grade[name]["use"], sorted(grade[name]["rects"])):
                only_base = sorted(set(base[name]["rects"]) - set(grade[name]["rects"]))
                only_grade = sorted(set(grade[name]["rects"]) - set(base[name]["rects"]))
                differences.append((f"supply pin {name}",
                                    f"{base[name]['use']} {rects(only_base) or 'no other shapes'}",
                                    f"{grade[name]['use']} {rects(only_grade) or 'no other shapes'}"))
        counts[kind] = len(base)

    base_rows = {row["pin"]: ",".join(row.values()) for row in base_order}
    grade_rows = {row["pin"]: ",".join(row.values()) for row in grade_order}
    for name in sorted(set(base_rows) | set(grade_rows)):
        if base_rows.get(name) != grade_rows.get(name):
            differences.append((f"pin order {name}", base_rows.get(name, "no row"), grade_rows.get(name, "no row")))
    if base_order != grade_order and base_rows == grade_rows:
        differences.append(("pin order", "base order of rows", "another order of rows"))

    for model, base, grade in tables:
        if set(base) != set(grade):
            differences.append((f"{model} {args.clock} tree tables", sorted(base), sorted(grade)))
            continue
        for (arc, edge), base_values in sorted(base.items()):
            grade_values = grade[(arc, edge)]
            slews = sorted(set(base_values) & set(grade_values))
            name = f"{model} {arc} {edge}"
            if not slews:
                differences.append((f"{name} slews", sorted(base_values), sorted(grade_values)))
                continue
            slew = max(slews, key=lambda point: abs(grade_values[point] - base_values[point]))
            difference = grade_values[slew] - base_values[slew]
            verdict = "ok" if abs(difference) <= args.tolerance else "FAIL"
            rows.append((model, arc, edge, slew, base_values[slew], grade_values[slew], difference, len(slews),
                         verdict))
            if verdict == "FAIL":
                differences.append((f"{name} at {slew:g} ps slew", base_values[slew], grade_values[slew]))

    print(f"{'model':16} {'arc':20} {'edge':4} {'slew_ps':>8} {'base_ps':>8} {'grade_ps':>8} {'diff_ps':>8} "
          f"{'slews':>5}")
    for model, arc, edge, slew, base_value, grade_value, difference, count, verdict in rows:
        print(f"{model:16} {arc:20} {edge:4} {slew:8.2f} {base_value:8.2f} {grade_value:8.2f} {difference:+8.2f} "
              f"{count:5} {verdict}")
    for name, base_value, grade_value in differences:
        print(f"FAIL: {name}: base {base_value}, grade {grade_value}")
    print(f"{args.grade} against {args.base}: {'FAIL' if differences else 'pass'}, {len(differences)} differences in "
          f"the size, {counts['signal']} signal and {counts['supply']} supply pins, {len(base_order)} pin order rows "
          f"and {len(rows)} {args.clock} tree tables (tolerance {args.tolerance} ps)")
    return 1 if differences else 0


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
    timing.add_argument("--modes", nargs="+", required=True)
    timing.add_argument("--corners", nargs="+", required=True)
    timing.add_argument("--tolerance", type=float, required=True)
    timing.add_argument("--out", required=True)
    derate = commands.add_parser("derate")
    derate.add_argument("--liberty", required=True)
    derate.add_argument("--sdc", required=True)
    derate.add_argument("--path-cells", required=True)
    derate.add_argument("--out", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--pins", required=True)
    lef.add_argument("--settings", required=True)
    lef.add_argument("--edge-layers", nargs="+", required=True)
    lef.add_argument("--supply-layer", required=True)
    lef.add_argument("--covered", nargs="+", required=True)
    lef.add_argument("--keepout-layers", required=True)
    lef.add_argument("--keepout-open", nargs="+", required=True)
    period = commands.add_parser("period")
    period.add_argument("--sdc", required=True)
    period.add_argument("--period-ps", type=float, required=True)
    period.add_argument("--out", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--base", required=True)
    compare.add_argument("--grade", required=True)
    compare.add_argument("--design", required=True)
    compare.add_argument("--models", nargs="+", required=True)
    compare.add_argument("--clock", required=True)
    compare.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()
    action = {"sdc": derive_sdc, "wrapper": write_wrapper, "timing": compare_timing, "derate": derate_model,
              "lef": check_lef, "period": set_period, "compare": compare_grade}[args.command]
    sys.exit(action(args))


if __name__ == "__main__":
    main()
