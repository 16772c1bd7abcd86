#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from collections import Counter
from itertools import zip_longest
from pathlib import Path

UPRIGHT = {"N", "FN"}
SKIPPED_CELLS = ("TAPCELL", "FILLER", "DECAP")


def read_lef(paths):
    """Size and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "signal_x": []}
                use = "SIGNAL"
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "USE":
                use = words[1]
            elif name and pin and words[0] == "RECT" and use == "SIGNAL":
                masters[name]["signal_x"].append(float(words[3]))
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
                use = "SIGNAL"
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS)\b.*?^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(0)
    return found


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    parts = sections(text)

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", parts.get("COMPONENTS", ""), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        if place:
            components[name] = {"master": master, "status": place.group(1),
                                "x": int(place.group(2)) / units, "y": int(place.group(3)) / units,
                                "orient": place.group(4)}
        else:
            components[name] = {"master": master, "status": "UNPLACED"}
    design["components"] = components

    unparsed = []
    design["unparsed"] = unparsed

    pins = {}
    pin_text = parts.get("PINS", "")
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", pin_text, re.M | re.S):
        name, net, rest = match.groups()
        name = name.replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", rest)
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        ports = []
        for port in re.split(r"\+ PORT\b", rest)[1:] or [rest]:
            if re.search(r"\+ (POLYGON|VIA)\b", port):
                unparsed.append(f"pin {name} has a polygon or via shape")
            shapes = [(shape[0], tuple(int(value) / units for value in shape[1:])) for shape in
                      re.findall(r"\+ LAYER (\S+)[^(]*\( (\S+) (\S+) \) \( (\S+) (\S+) \)", port)]
            port_place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", port)
            ports.append({"shapes": sorted(shapes),
                          "place": (int(port_place.group(1)) / units, int(port_place.group(2)) / units,
                                    port_place.group(3)) if port_place else None})
        pins[name] = {
            "net": net, "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "direction": direction.group(1) if direction else None, "ports": ports,
            "supply": "+ USE POWER" in rest or "+ USE GROUND" in rest}
    entries = len(re.findall(r"^\s*- ", pin_text, re.M))
    if entries != len(pins):
        unparsed.append(f"{entries - len(pins)} pins")
    design["pins"] = pins

    blockages = []
    for match in re.finditer(r"^\s*- (LAYER (\S+)|PLACEMENT)([^;]*?)RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                             parts.get("BLOCKAGES", ""), re.M):
        kind = "placement" if match.group(1) == "PLACEMENT" else "routing"
        box = [int(match.group(index)) / units for index in range(4, 8)]
        blockages.append({"kind": kind, "layer": match.group(2), "soft": "SOFT" in match.group(3), "box": box})
    shapes = len(re.findall(r"\b(?:RECT|POLYGON)\b", parts.get("BLOCKAGES", "")))
    if shapes != len(blockages):
        unparsed.append(f"{shapes - len(blockages)} blockage shapes")
    design["blockages"] = blockages

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", parts.get("NETS", ""), re.M | re.S):
        name, rest = match.groups()
        connections = re.findall(r"\( (\S+) (\S+) \)", rest.split("+ ROUTED")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", rest))
        points = []
        for layer, segment in re.findall(r"(?:ROUTED|NEW) (M\d+)(.*?)(?=NEW|$)", rest, re.S):
            x = y = None
            for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment.split("RECT")[0]):
                x = x if px == "*" else int(px) / units
                y = y if py == "*" else int(py) / units
                points.append((layer, x, y))
        nets[name] = {"pins": connections, "layers": layers, "points": points}
    design["nets"] = nets

    supply_layers = set()
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d+)", parts.get("SPECIALNETS", "")):
        supply_layers.add(match.group(1))
    design["supply_layers"] = supply_layers

    # supply straps on M9; a segment with one point is a via
    special_wires = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);", parts.get("SPECIALNETS", ""), re.M | re.S):
        name, rest = match.groups()
        read = 0
        for layer, width, segment in re.findall(
                r"(?:ROUTED|NEW|FIXED|COVER) (M9) (\d+)(.*?)(?=\bNEW\b|\+ (?!SHAPE|STYLE|MASK)|$)", rest, re.S):
            read += 1
            shape = re.search(r"\+ SHAPE (\S+)", segment)
            points = []
            x = y = None
            for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                x = x if px == "*" else int(px) / units
                y = y if py == "*" else int(py) / units
                points.append((x, y))
            if len(points) > 1:
                special_wires.append({"net": name, "layer": layer, "width": int(width) / units,
                                      "shape": shape.group(1) if shape else None, "points": tuple(points)})
        mentioned = len(re.findall(r"(?<!\w)M9(?!\w)", rest))
        if mentioned != read:
            unparsed.append(f"{mentioned - read} M9 shapes of {name}")
    design["special_wires"] = special_wires
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.01):
    return outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and \
        outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack


def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.failures.append(text)


def check_outline(check, design, settings, masters, keepout_box):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(width / height - 1.5) < 0.01, f"outline {width:.3f} x {height:.3f} is not 3:2")
    # the square may exceed a fifth of the width by less than one grid step of ten sites, never fall short of it
    for side in (keepout_box[2] - keepout_box[0], keepout_box[3] - keepout_box[1]):
        check.expect(width / 5 - 0.0005 <= side < width / 5 + 0.54,
                     f"keep-out side {side:.3f} is not a fifth of the width {width:.3f} rounded up")

    # the project's utilization: cells after scan insertion and macros over the core less the keep-out
    core = settings["core_um"]
    keepout_in_core = max(0.0, min(core[2], keepout_box[2]) - max(core[0], keepout_box[0])) * \
        max(0.0, min(core[3], keepout_box[3]) - max(core[1], keepout_box[1]))
    usable = (core[2] - core[0]) * (core[3] - core[1]) - keepout_in_core
    planned = (settings["cell_area_um2"] + settings["macro_area_um2"]) / usable
    check.expect(abs(planned - settings["utilization"]) < 0.01,
                 f"floorplan utilization {planned:.3f} against the target {settings['utilization']}")
    placed = 0.0
    for component in design["components"].values():
        if component["master"].startswith(SKIPPED_CELLS):
            continue
        size = masters[component["master"]]["size"]
        placed += size[0] * size[1]
    print(f"utilization: {planned:.3f} at the floorplan, {placed / usable:.3f} placed (cells and macros over the core less the keep-out)")
    check.expect(placed / usable < 0.80, f"placed utilization {placed / usable:.3f} leaves no room for the clock tree")


def check_keepout(check, design, masters, keepout_box):
    inside = [name for name, component in design["components"].items()
              if component["status"] != "UNPLACED" and overlaps(footprint(component, masters), keepout_box)]
    check.expect(not inside, f"{len(inside)} cells in the keep-out, such as {inside[:3]}")
    placement = [b for b in design["blockages"] if b["kind"] == "placement" and not b["soft"]]
    check.expect(any(covers(b["box"], keepout_box) for b in placement), "no hard placement blockage covers the keep-out")
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        check.expect(any(b["layer"] == layer and covers(b["box"], keepout_box) for b in design["blockages"]),
                     f"no routing blockage on {layer} covers the keep-out")
    for layer in ("M6", "M7"):
        check.expect(not any(b["layer"] == layer and overlaps(b["box"], keepout_box) for b in design["blockages"]),
                     f"a routing blockage on {layer} closes the keep-out to signals")
    low_wires = [name for name, record in design["nets"].items() if any(
        layer in ("M1", "M2", "M3", "M4", "M5") and keepout_box[0] < x < keepout_box[2] and keepout_box[1] < y < keepout_box[3]
        for layer, x, y in record["points"])]
    check.expect(not low_wires, f"signal wires below M6 in the keep-out: {low_wires[:3]}")
    pins = [name for name, pin in design["pins"].items()
            if pin["x"] is not None and not pin["supply"] and
            overlaps([pin["x"] - 0.01, pin["y"] - 0.01, pin["x"] + 0.01, pin["y"] + 0.01], keepout_box)]
    check.expect(not pins, f"pins in the keep-out: {pins[:3]}")


def check_pins(check, design, settings, keepout_box):
    die = design["die"]
    edges = {}
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        if pin["x"] is None:
            check.expect(False, f"pin {name} is not placed")
            continue
        distances = {"W": pin["x"] - die[0], "E": die[2] - pin["x"], "S": pin["y"] - die[1], "N": die[3] - pin["y"]}
        edges[name] = min(distances, key=distances.get)
    for side, patterns in settings["pin_sides"].items():
        for name, edge in edges.items():
            base = name.split("[")[0]
            if any(fnmatch.fnmatch(base, pattern) for pattern in patterns):
                check.expect(edge == side, f"pin {name} is on the {edge} edge, not {side}")
    unassigned = [name for name in edges if not any(
        fnmatch.fnmatch(name.split("[")[0], pattern) for patterns in settings["pin_sides"].values() for pattern in patterns)]
    check.expect(not unassigned, f"pins with no side: {unassigned[:5]}")
    phy = [design["pins"][name]["x"] for name in edges if name.startswith("phy_")]
    check.expect(phy and max(phy) < keepout_box[0], "phy pins reach under the keep-out")
    clock = design["pins"].get("link_clk")
    check.expect(clock is not None and 0 < keepout_box[0] - clock["x"] < 5.0, "link_clk is not beside the keep-out")
    for name, pin in design["pins"].items():
        if pin["supply"]:
            check.expect(pin["layer"] in settings["supply_layers"], f"supply pin {name} on {pin['layer']}")
        else:
            check.expect(pin["layer"] in settings["signal_layers"], f"signal pin {name} on {pin['layer']}")


def check_macros(check, design, masters, settings):
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in masters and masters[component["master"]]["size"][1] > 10}
    check.expect(len(macros) == settings["macros"], f"{len(macros)} macros, not {settings['macros']}")
    boxes = {name: footprint(component, masters) for name, component in macros.items()}
    for name, component in macros.items():
        check.expect(component["orient"] in UPRIGHT, f"macro {name} is turned ({component['orient']})")
        check.expect(component["status"] in ("FIXED", "FIRM"), f"macro {name} is not fixed")
        # LEF pins stand on the left edge, which FN turns to the east
        width = masters[component["master"]]["size"][0]
        check.expect(max(masters[component["master"]]["signal_x"]) < 0.1 * width,
                     f"macro {name} has signal pins away from its left edge")
        box = boxes[name]
        facing_east = component["orient"] == "FN"
        partner = None
        for other, other_box in boxes.items():
            if other == name or other_box[1] >= box[3] or box[1] >= other_box[3]:
                continue
            gap = other_box[0] - box[2] if facing_east else box[0] - other_box[2]
            if gap > 0 and (partner is None or gap < partner[1]):
                partner = (other, gap)
        check.expect(partner is not None, f"macro {name} faces no other macro")
        if partner:
            other, gap = partner
            expected = "N" if facing_east else "FN"
            check.expect(macros[other]["orient"] == expected, f"macro {name} faces the back of {other}")
            check.expect(abs(gap - settings["pin_channel_um"]) < 0.06,
                         f"channel between {name} and {other} is {gap:.3f} um, not {settings['pin_channel_um']}")


def trace_loads(design, net, masters):
    loads = []
    for instance, pin in design["nets"].get(net, {"pins": []})["pins"]:
        if instance == "PIN":
            loads.append((instance, pin))
            continue
        master = design["components"][instance]["master"]
        direction = masters[master]["pins"].get(pin)
        if direction != "INPUT":
            continue
        # any buffer or inverter, the clock inverters that repair puts on data nets included
        signal_pins = sorted(kind for kind in masters[master]["pins"].values() if kind != "INOUT")
        if signal_pins == ["INPUT", "OUTPUT"]:
            output = output_net(design, instance, masters)
            if output:
                loads.extend(trace_loads(design, output, masters))
        else:
            loads.append((instance, pin))
    return loads


def build_index(design):
    index = {}
    for net, record in design["nets"].items():
        for instance, pin in record["pins"]:
            index[(instance, pin)] = net
    design["index"] = index


def output_net(design, instance, masters):
    master = design["components"][instance]["master"]
    for pin, direction in masters[master]["pins"].items():
        if direction == "OUTPUT" and (instance, pin) in design["index"]:
            return design["index"][(instance, pin)]
    return None


def clock_root(design, net, masters):
    for _ in range(64):
        if net is None:
            return None
        drivers = [(instance, pin) for instance, pin in design["nets"][net]["pins"]
                   if instance == "PIN" or masters[design["components"][instance]["master"]]["pins"].get(pin) == "OUTPUT"]
        if not drivers:
            return None
        instance, pin = drivers[0]
        if instance == "PIN":
            return pin
        master = design["components"][instance]["master"]
        inputs = [p for p, direction in masters[master]["pins"].items() if direction == "INPUT"]
        source = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
        if source is None or (instance, source) not in design["index"]:
            return None
        net = design["index"][(instance, source)]
    return None


def check_chains(check, design, masters, settings):
    build_index(design)
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    chained = set()
    chains = []
    for chain in range(settings["scan_chains"]):
        port = f"scan_in[{chain}]"
        net = design["pins"].get(port, {}).get("net")
        flops = []
        while net is not None:
            loads = trace_loads(design, net, masters)
            following = [instance for instance, pin in loads if pin == "SI" and instance in scan_flops]
            if len(following) != 1:
                break
            flop = following[0]
            if flop in chained:
                check.expect(False, f"chain {chain} runs into {flop} a second time")
                break
            chained.add(flop)
            flops.append(flop)
            net = design["index"].get((flop, "QN"))
        end = [instance for instance, pin in trace_loads(design, net, masters) if instance != "PIN" and
               design["components"][instance]["master"].startswith("AND2")] if net else []
        reaches_port = any((("PIN", f"scan_out[{chain}]") in trace_loads(design, output_net(design, gate, masters), masters))
                           for gate in end)
        check.expect(bool(flops), f"scan chain {chain} is empty")
        check.expect(bool(reaches_port), f"scan chain {chain} does not end at scan_out[{chain}] through an AND gate")
        gated = any(clock_root(design, design["index"].get((gate, "A")), masters) == "test_mode" for gate in end)
        check.expect(gated, f"scan_out[{chain}] is not gated by test_mode")
        domains = {clock_root(design, design["index"][(flop, "CLK")], masters) for flop in flops}
        expected = settings["apb_chain_clock"] if chain == settings["scan_chains"] - 1 else settings["link_chain_clock"]
        check.expect(domains == {expected}, f"scan chain {chain} holds flops of {sorted(map(str, domains))}, not only {expected}")
        chains.append((len(flops), sorted(map(str, domains))))
    missing = scan_flops - chained
    check.expect(not missing, f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")
    for chain, (length, domains) in enumerate(chains):
        print(f"scan chain {chain}: {length} flops on {', '.join(domains)}")


def check_layers(check, design, settings):
    check.expect(set(settings["supply_layers"]) <= design["supply_layers"], "no supply mesh on M8 and M9")
    signal = set()
    for record in design["nets"].values():
        signal |= record["layers"]
    check.expect(signal <= set(settings["signal_layers"]), f"signal wires on {sorted(signal - set(settings['signal_layers']))}")


def point(x, y):
    return f"({x:.3f}, {y:.3f})"


def describe_box(box):
    return f"{point(box[0], box[1])} to {point(box[2], box[3])}"


def describe_places(ports):
    places = [f"{point(*port['place'][:2])} {port['place'][2]}" if port["place"] else "unplaced" for port in ports]
    return " and ".join(places) or "no port"


def describe_shapes(ports):
    shapes = [f"{layer} {describe_box(box)}" for port in ports for layer, box in port["shapes"]]
    return " and ".join(shapes) or "no shape"


def differ(check, what, differences):
    shown = "; ".join(differences[:3])
    more = f"; {len(differences) - 3} more" if len(differences) > 3 else ""
    check.expect(not differences, f"{what} ({len(differences)}): {shown}{more}")


def pair_up(reference_items, items):
    # equal items cancel, and the rest pair in sorted order, with None where one side runs out
    missing = sorted((Counter(reference_items) - Counter(items)).elements())
    extra = sorted((Counter(items) - Counter(reference_items)).elements())
    return list(zip_longest(missing, extra))


def keepout_blockages(design):
    die = design["die"]
    return [(blockage["kind"], blockage["layer"] or "", tuple(blockage["box"])) for blockage in design["blockages"]
            if not blockage["soft"] and blockage["box"][2] >= die[2] and blockage["box"][1] <= die[1]]


def describe_blockage(blockage):
    if blockage is None:
        return "none"
    kind, layer, box = blockage
    return f"{layer} {kind} blockage {describe_box(box)}" if layer else f"{kind} blockage {describe_box(box)}"


def describe_strap(strap):
    if strap is None:
        return "no strap"
    width, points = strap
    return f"{width:.3f} wide from {point(*points[0])} to {point(*points[-1])}"


def check_reference(check, design, reference):
    die, base_die = design["die"], reference["die"]
    check.expect(die == base_die, f"die {describe_box(base_die)} in the reference, {describe_box(die)} here")

    # signal pins
    signal = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    base_signal = {name: pin for name, pin in reference["pins"].items() if not pin["supply"]}
    check.expect(bool(base_signal), "the reference has no signal pins")
    differ(check, "signal pins of the reference missing here", sorted(set(base_signal) - set(signal)))
    differ(check, "signal pins not in the reference", sorted(set(signal) - set(base_signal)))
    directions, layers, positions, shapes = [], [], [], []
    for name in sorted(set(base_signal) & set(signal)):
        pin, base = signal[name], base_signal[name]
        if pin["direction"] != base["direction"]:
            directions.append(f"{name} {base['direction']} in the reference, {pin['direction']} here")
        pin_layers = sorted({layer for port in pin["ports"] for layer, _ in port["shapes"]})
        base_layers = sorted({layer for port in base["ports"] for layer, _ in port["shapes"]})
        if pin_layers != base_layers:
            layers.append(f"{name} on {'/'.join(base_layers) or 'no layer'} in the reference, "
                          f"{'/'.join(pin_layers) or 'no layer'} here")
        if [port["place"] for port in pin["ports"]] != [port["place"] for port in base["ports"]]:
            positions.append(f"{name} at {describe_places(base['ports'])} in the reference, "
                             f"{describe_places(pin['ports'])} here")
        if pin_layers == base_layers and \
                [port["shapes"] for port in pin["ports"]] != [port["shapes"] for port in base["ports"]]:
            shapes.append(f"{name} {describe_shapes(base['ports'])} in the reference, {describe_shapes(pin['ports'])} here")
    differ(check, "signal pin directions unlike the reference", directions)
    differ(check, "signal pin layers unlike the reference", layers)
    differ(check, "signal pin positions unlike the reference", positions)
    differ(check, "signal pin shapes unlike the reference", shapes)

    # supply pins
    supply = {name: pin for name, pin in design["pins"].items() if pin["supply"]}
    base_supply = {name: pin for name, pin in reference["pins"].items() if pin["supply"]}
    check.expect(bool(base_supply), "the reference has no supply pins")
    differ(check, "supply pins of the reference missing here", sorted(set(base_supply) - set(supply)))
    differ(check, "supply pins not in the reference", sorted(set(supply) - set(base_supply)))
    positions, shapes = [], []
    for name in sorted(set(base_supply) & set(supply)):
        pin, base = supply[name], base_supply[name]
        if [port["place"] for port in pin["ports"]] != [port["place"] for port in base["ports"]]:
            positions.append(f"{name} at {describe_places(base['ports'])} in the reference, "
                             f"{describe_places(pin['ports'])} here")
        base_shapes = [shape for port in base["ports"] for shape in port["shapes"]]
        pin_shapes = [shape for port in pin["ports"] for shape in port["shapes"]]
        for old, new in pair_up(base_shapes, pin_shapes):
            old_text = f"{old[0]} {describe_box(old[1])}" if old else "no shape"
            new_text = f"{new[0]} {describe_box(new[1])}" if new else "no shape"
            shapes.append(f"{name} {old_text} in the reference, {new_text} here")
    differ(check, "supply pin positions unlike the reference", positions)
    differ(check, "supply pin shapes unlike the reference", shapes)

    # keep-out in the southeast corner
    base_keepout = keepout_blockages(reference)
    check.expect(bool(base_keepout), "the reference has no blockage in the southeast corner")
    differ(check, "keep-out blockages unlike the reference",
           [f"{describe_blockage(old)} in the reference, {describe_blockage(new)} here"
            for old, new in pair_up(base_keepout, keepout_blockages(design))])

    # M9 straps
    straps = 0
    for net in ("VDD", "VSS"):
        base_straps = [(wire["width"], wire["points"]) for wire in reference["special_wires"] if wire["net"] == net]
        check.expect(bool(base_straps), f"the reference has no M9 straps of {net}")
        here = [(wire["width"], wire["points"]) for wire in design["special_wires"] if wire["net"] == net]
        differ(check, f"M9 straps of {net} unlike the reference",
               [f"{describe_strap(old)} in the reference, {describe_strap(new)} here"
                for old, new in pair_up(base_straps, here)])
        straps += len(base_straps)
    print(f"reference: die, {len(base_signal)} signal pins, {len(base_supply)} supply pins, "
          f"{len(base_keepout)} keep-out blockages and {straps} M9 straps compared")


def main():
    parser = argparse.ArgumentParser(description="holds a placed DEF to the floorplan and scan targets, "
                                                 "and to the layout it must drop in for")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reference", help="final DEF of the layout that this one must drop in for")
    arguments = parser.parse_args()

    settings = json.loads(Path(arguments.settings).read_text())
    masters = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    die = design["die"]
    side = settings["keepout_um"]
    keepout_box = [die[2] - side, die[1], die[2], die[1] + side]

    check = Check()
    check_outline(check, design, settings, masters, keepout_box)
    check_keepout(check, design, masters, keepout_box)
    check_pins(check, design, settings, keepout_box)
    check_macros(check, design, masters, settings)
    check_chains(check, design, masters, settings)
    check_layers(check, design, settings)
    check.expect(not design["unparsed"], f"DEF items not read: {', '.join(design['unparsed'][:5])}")
    if arguments.reference:
        reference = read_def(arguments.reference)
        check.expect(not reference["unparsed"], f"reference DEF items not read: {', '.join(reference['unparsed'][:5])}")
        check_reference(check, design, reference)

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
