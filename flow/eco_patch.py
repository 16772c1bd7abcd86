#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

SEGMENT = 1024
SEGMENTS = 4
NARROW = 8
VECTOR_WIDTHS = {}
WIDTH = SEGMENTS * SEGMENT
MASK = (1 << WIDTH) - 1
NOT_SINKS = ("CLK", "rclk", "wclk", "SE", "SI")
INSERTED_PORTS = re.compile(r"^scan_out\[")
FORM_REACH = 4
FORM_CELLS = {"and": "AND2x4_ASAP7_75t_SL", "or": "OR2x4_ASAP7_75t_SL"}
CUT_TRIES = ((4, 4), (4, 8), (6, 4), (2, 4), (8, 4), (6, 2), (8, 2))


def fail(message):
    print(f"eco_patch: FAIL: {message}")
    sys.exit(1)


# cell views

class Library:
    """Pin directions from LEF, and each output's function from Liberty; cells with state are leaves."""

    def __init__(self, lefs, liberties):
        self.outputs = defaultdict(set)
        self.functions = {}
        self.sequential = set()
        for path in lefs:
            master = pin = None
            for line in Path(path).read_text().splitlines():
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1].split("[")[0]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    self.outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, master):
                    pin = None
        for path in liberties:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read_liberty(handle.read())

    def read_liberty(self, text):
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            master = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body):
                self.sequential.add(master)
                continue
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 4000]
                block = block[:block.find("\n    pin (")] if "\n    pin (" in block else block
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                if direction and direction.group(1) == "output" and function:
                    functions[pin.group(1)] = compile_function(function.group(1))
            if functions:
                self.functions[master] = functions

    def is_output(self, master, pin):
        return pin.split("[")[0] in self.outputs.get(master, ())

    def is_leaf(self, master):
        return master in self.sequential or master not in self.functions


def compile_function(text):
    """A Liberty function as a Python function of the pin values, each a bit vector."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()01]", text)
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        left = exclusive()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {exclusive()})"
        return left

    def exclusive():
        left = product()
        while peek() == "^":
            take()
            left = f"({left} ^ {product()})"
        return left

    def product():
        left = unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {unary()})"
        return left

    def unary():
        if peek() == "!":
            take()
            return f"(MASK ^ {unary()})"
        value = primary()
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(text)
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        if token not in names:
            names.append(token)
        return token

    expression = either()
    code = eval(f"lambda {', '.join(names)}: {expression}", {"MASK": MASK})
    return names, code


# netlists

def split_top(text):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def bits(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        result = []
        for part in split_top(expression[1:expression.rindex("}")]):
            result += bits(part)
        return result
    if expression.startswith("\\"):
        return [expression[1:].split()[0]]
    constant = re.match(r"(\d+)'b([01xz]+)$", expression)
    if constant:
        return ["1'b" + value for value in constant.group(2)]
    return [re.sub(r"\s+", "", expression)]


def statements(body):
    current = []
    escaped = False
    for char in body:
        if char == "\\":
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        if char == ";" and not escaped:
            yield "".join(current)
            current = []
        else:
            current.append(char)


def declared(text):
    ranged = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text, re.S)
    if not ranged:
        return [name.strip().lstrip("\\") for name in text.split(",")]
    high, low, rest = int(ranged.group(1)), int(ranged.group(2)), ranged.group(3)
    return [f"{name.strip()}[{index}]" for name in rest.split(",") for index in range(min(high, low), max(high, low) + 1)]


def register_key(name):
    """A register by its RTL name, without the suffix that synthesis gives it or the copy number of a clone."""
    return name.split("$")[0]


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.declarations = []
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        self.header = text[text.index("module"):text.index(");") + 2]
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
        pin = re.compile(r"\.(\w+)\s*\(")
        for part in statements(body):
            words = part.split(None, 1)
            if not words or words[0] in ("wire", "inout"):
                continue
            if words[0] in ("input", "output"):
                (self.inputs if words[0] == "input" else self.outputs).extend(declared(words[1]))
                self.declarations.append(" ".join(part.split()))
                continue
            if words[0] == "assign":
                fail(f"{path}: assign statements are not read")
            match = statement.match(part)
            if not match:
                fail(f"{path}: can't read '{part.strip()[:80]}'")
            master, name, connections = match.groups()
            pins = {}
            for item in split_top(connections):
                item = item.strip()
                found = pin.match(item)
                if not found:
                    fail(f"{path}: can't read pin '{item[:60]}'")
                expression = item[found.end():item.rindex(")")]
                nets = bits(expression)
                if expression.strip().startswith("{"):
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{found.group(1)}[{index}]"] = net
                elif nets:
                    pins[found.group(1)] = nets[0]
            self.cells[name.lstrip("\\").strip()] = [master, pins]
        self.index()

    def index(self):
        self.driver = {port: ("port", port) for port in self.inputs}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.library.is_output(master, pin):
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def input_pins(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if not self.library.is_output(master, pin)}

    def leaf(self, name):
        master = self.master(name)
        return self.library.is_leaf(master)

    def unloaded_gates(self):
        """Gates whose outputs drive neither a port nor a pin."""
        return {name for name, (master, pins) in self.cells.items()
                if not self.leaf(name) and not any(self.library.is_output(master, pin)
                                                   and (net in self.outputs or self.loads.get(net))
                                                   for pin, net in pins.items())}

    def registers(self):
        found = defaultdict(list)
        for name, (master, _) in self.cells.items():
            if self.leaf(name) and not master.startswith("TIE"):
                found[register_key(name)].append(name)
        return found

    def sinks(self):
        """Inputs of registers, clock gates and macros, and the functional output ports."""
        found = []
        for name in self.cells:
            if not self.leaf(name) or self.master(name).startswith("TIE"):
                continue
            for pin, net in self.input_pins(name).items():
                if pin not in NOT_SINKS:
                    found.append(((register_key(name), pin), name, pin, net))
        for port in self.outputs:
            if not INSERTED_PORTS.match(port):
                found.append((("port", port), "port", port, port))
        return found


def small_values(key):
    """Patterns in which each vector of registers or ports holds 0 to 3, its bits drawn together, since random bits
    almost never bring a counter to the end of its count (a compare with 1, say)."""
    kind, name = key[0], key[1]
    vector = re.match(r"^(.*)\[(\d+)\]$", name)
    base, index = (vector.group(1), int(vector.group(2))) if vector else (name, 0)
    generator = random.Random(hashlib.blake2b(repr((kind, base)).encode(), digest_size=8).digest())
    low, high = generator.getrandbits(SEGMENT), generator.getrandbits(SEGMENT)
    value = (low, high)[index] if index < 2 else 0
    if len(key) > 2 and key[2] == "QN":
        value ^= (1 << SEGMENT) - 1
    return value


def note_widths(netlist):
    """Width of each vector of registers and ports, for the patterns of equal vectors."""
    for name in list(netlist.registers()) + netlist.inputs:
        vector = re.match(r"^(.*)\[(\d+)\]$", name)
        if vector:
            VECTOR_WIDTHS[vector.group(1)] = max(VECTOR_WIDTHS.get(vector.group(1), 0), int(vector.group(2)) + 1)


def equal_values(key):
    """Patterns in which every narrow vector of one width holds the same value, since random bits almost never
    make two pointers or counts equal (an empty queue, say); wide vectors, such as data, and single bits stay
    random."""
    vector = re.match(r"^(.*)\[(\d+)\]$", key[1])
    width = VECTOR_WIDTHS.get(vector.group(1), NARROW + 1) if vector else NARROW + 1
    seed = ("equal", width, int(vector.group(2))) if width <= NARROW else ("equal",) + tuple(key)
    value = random.Random(hashlib.blake2b(repr(seed).encode(), digest_size=8).digest()).getrandbits(SEGMENT)
    if width <= NARROW and len(key) > 2 and key[2] == "QN":
        value ^= (1 << SEGMENT) - 1
    return value


def leaf_value(key):
    """Values of a register, macro pin or port, the same in every netlist; a segment of bits at each of one half,
    one eighth and seven eighths, so that wide gates see both values, one of equal vectors, and with --small-counts
    one of small counts."""
    generator = random.Random(hashlib.blake2b(repr(key).encode(), digest_size=8).digest())
    draw = generator.getrandbits
    even = draw(SEGMENT)
    rare = draw(SEGMENT) & draw(SEGMENT) & draw(SEGMENT)
    common = draw(SEGMENT) | draw(SEGMENT) | draw(SEGMENT)
    value = even | (rare << SEGMENT) | (common << 2 * SEGMENT) | (equal_values(key) << 3 * SEGMENT)
    if SEGMENTS > 4:
        value |= small_values(key) << 4 * SEGMENT
    return value


def simulate(netlist, held=None, overrides=None):
    """Bit-parallel values of every net; registers in held take the given value, and overridden nets theirs."""
    held = held or {}
    overrides = overrides or {}
    values = {}
    library = netlist.library
    for net in list(netlist.driver) + list(netlist.loads):
        if net in values:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in overrides:
                values[current] = overrides[current]
                stack.pop()
                continue
            if current.startswith("1'b"):
                values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                values[current] = 0
                stack.pop()
                continue
            name, pin = source
            if name == "port":
                values[current] = leaf_value(("port", pin))
                stack.pop()
                continue
            master = netlist.master(name)
            if master.startswith("TIEHI"):
                values[current] = MASK
            elif master.startswith("TIELO"):
                values[current] = 0
            elif library.is_leaf(master):
                key = (register_key(name), pin)
                if key[0] in held:
                    values[current] = held[key[0]] if pin != "QN" else MASK ^ held[key[0]]
                else:
                    values[current] = leaf_value(("register",) + key)
            else:
                names, code = library.functions[master][pin]
                pins = netlist.cells[name][1]
                missing = [pins[p] for p in names if pins.get(p) is not None and pins[p] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                values[current] = code(*(values.get(pins.get(p), 0) for p in names))
            stack.pop()
    return values


# the patch

class Patch:
    def __init__(self, layout, new, prefix):
        self.layout, self.new = layout, new
        self.prefix = prefix
        self.library = layout.library
        self.layout_registers = layout.registers()
        self.unloaded = layout.unloaded_gates()
        self.new_registers = {key for key in new.registers() if key not in self.layout_registers}
        self.old_values = simulate(layout)
        self.neutral_values = simulate(new, {key: 0 for key in self.new_registers})
        self.states = self.active_states()
        self.new_values = simulate(new, self.states)
        self.counterparts = defaultdict(list)
        for net, value in self.neutral_values.items():
            if value not in (0, MASK) and net in new.driver:
                self.counterparts[value].append(net)
        self.reusable = self.rank_layout_nets()
        self.built = {}
        self.made = {}
        self.cells = []
        self.connections = []
        self.registers = []
        self.counter = 0

    def active_states(self):
        """States of the new registers for the comparison, each drawn as often as it changes the registers' and ports'
        inputs in a first run over all states; random states where there are too many to try."""
        keys = sorted(self.new_registers)
        if not keys or len(keys) > 10:
            return {}
        states = 1 << len(keys)
        probe = {key: sum(1 << bit for bit in range(WIDTH) if (bit % states) >> index & 1) for index, key in enumerate(keys)}
        values = simulate(self.new, probe)
        activity = [1] * states
        for _, _, _, net in self.new.sinks():
            difference = values[net] ^ self.neutral_values[net]
            while difference:
                low = difference & -difference
                activity[(low.bit_length() - 1) % states] += 1
                difference ^= low
        generator = random.Random(states)
        drawn = generator.choices(range(states), weights=activity, k=WIDTH)
        return {key: sum(1 << bit for bit, state in enumerate(drawn) if state >> index & 1) for index, key in enumerate(keys)}

    def rank_layout_nets(self):
        """For each value, the layout net that new logic should take it from: a gate's or register's output
        before a buffer's, and a port last, since its buffer is the port's only load."""
        ranked = {}
        for net, value in self.old_values.items():
            if value in (0, MASK):
                continue
            source = self.layout.driver.get(net)
            if source is None:
                continue
            if source[0] == "port":
                rank = 2
            elif re.match(r"^(BUF|HB)", self.layout.master(source[0])):
                rank = 1
            else:
                rank = 0
            if value not in ranked or rank < ranked[value][0]:
                ranked[value] = (rank, net)
        return {value: net for value, (_, net) in ranked.items()}

    # where the change enters the base logic
    def entry_depths(self):
        """Depth in gates of each net of the new netlist behind the new registers."""
        depth = {}
        queue = [pins["QN"] for name, (_, pins) in self.new.cells.items()
                 if self.new.leaf(name) and register_key(name) in self.new_registers]
        for net in queue:
            depth[net] = 0
        while queue:
            net = queue.pop(0)
            for name, _ in self.new.loads.get(net, []):
                if self.new.leaf(name):
                    continue
                master, pins = self.new.cells[name]
                for pin, out in pins.items():
                    if self.library.is_output(master, pin) and out not in depth:
                        depth[out] = depth[net] + 1
                        queue.append(out)
        return depth

    def cut(self, sinks):
        """Layout nets that take a new function. The new registers enter the old logic through a few nets of the
        new netlist that many gates read, such as the selects of a pick; the layout nets that equal one of them,
        or its complement, while the new registers rest take its new value. Each reach and fanout in CUT_TRIES is
        tried by simulation, and the one that leaves the fewest inputs of registers and ports wrong stands."""
        depth = self.entry_depths()
        self.entries = sorted(net for net, steps in depth.items()
                              if steps <= FORM_REACH and self.new_values[net] != self.neutral_values[net])
        by_value = defaultdict(list)
        for net, value in self.old_values.items():
            if value not in (0, MASK) and net in self.layout.driver:
                by_value[value].append(net)
        best = None
        for reach, fanout in CUT_TRIES:
            chosen = {}
            for net, steps in sorted(depth.items()):
                if steps == 0 or steps > reach or len(self.new.loads.get(net, [])) < fanout:
                    continue
                if self.new_values[net] == self.neutral_values[net]:
                    continue
                for inverted in (False, True):
                    for match in by_value.get(self.neutral_values[net] ^ (MASK if inverted else 0), []):
                        chosen.setdefault(match, (net, inverted))
            chosen = self.without_followers(chosen)
            overrides = {net: self.new_values[new_net] ^ (MASK if inverted else 0)
                         for net, (new_net, inverted) in chosen.items()}
            values = simulate(self.layout, overrides=overrides)
            wrong = sum(1 for name, pin, net, target in sinks if values[net] != target)
            rank = (wrong, len(chosen))
            print(f"eco_patch: reach {reach} fanout {fanout}: {len(chosen)} nets, {wrong} inputs wrong")
            if best is None or rank < best[0]:
                best = (rank, chosen, values)
            if wrong == 0:
                break
        return best[1], best[2]

    def cheapest_form(self, net, new_net, inverted, tainted):
        """The new value of a cut net as its old value through an AND or OR gate with a net near the new registers,
        or as that net alone, which keeps the base's own logic in front of it; the cheapest such form, or None."""
        target = self.new_values[new_net] ^ (MASK if inverted else 0)
        old = self.old_values[net]
        best = None
        for entry in self.entries:
            for entry_inverted in (False, True):
                value = self.new_values[entry] ^ (MASK if entry_inverted else 0)
                for kind, result in (("take", value), ("and", old & value), ("or", old | value)):
                    if result != target:
                        continue
                    rank = (self.cost(entry, tainted) + (kind != "take") + entry_inverted, kind != "take")
                    if best is None or rank < best[0]:
                        best = (rank, (kind, entry, entry_inverted))
        return best[1] if best else None

    def cost(self, new_net, tainted):
        """Gates that building a net of the new netlist takes, where the layout has none of its value."""
        if new_net in self.costs:
            return self.costs[new_net]
        self.costs[new_net] = 0
        value = self.new_values[new_net]
        source = self.new.driver.get(new_net)
        if (value in self.reusable and self.reusable[value] not in tainted) or source is None or source[0] == "port" \
                or self.new.leaf(source[0]):
            return 0
        total = 1 + sum(self.cost(net, tainted) for net in self.new.input_pins(source[0]).values())
        self.costs[new_net] = total
        return total

    def without_followers(self, chosen):
        """Leaves out nets behind a buffer or inverter whose input is chosen too, since they follow it."""
        kept = {}
        for net, choice in chosen.items():
            source = self.layout.driver[net]
            if source[0] != "port" and re.match(r"^(BUF|HB|INV)", self.layout.master(source[0])):
                if self.layout.cells[source[0]][1].get("A") in chosen:
                    continue
            kept[net] = choice
        return kept

    # new logic, from layout nets that already carry a function where they can
    def reference(self, new_net, tainted):
        if new_net in self.built:
            return self.built[new_net]
        value = self.new_values[new_net]
        source = self.new.driver.get(new_net)
        if new_net.startswith("1'b") or (source and source[0] != "port" and self.new.master(source[0]).startswith("TIE")):
            return ["tie", "1" if value == MASK else "0"]
        if value in self.reusable and self.reusable[value] not in tainted:
            self.built[new_net] = ["net", self.reusable[value]]
            return self.built[new_net]
        if source is None:
            fail(f"net {new_net} of the new netlist has no driver")
        name, pin = source
        if name == "port":
            fail(f"port {pin} is missing from the base layout")
        if self.new.leaf(name):
            key = register_key(name)
            if key in self.layout_registers:
                layout_name = self.layout_registers[key][0]
                self.built[new_net] = ["net", self.layout.cells[layout_name][1][pin]]
            else:
                self.add_register(name, tainted)
            return self.built[new_net]
        self.built[new_net] = ["new", self.net_name()]
        self.add_gate(new_net, self.built[new_net], tainted)
        return self.built[new_net]

    def net_name(self):
        self.counter += 1
        return f"{self.prefix}_net_{self.counter}"

    def add_gate(self, new_net, output, tainted):
        name, output_pin = self.new.driver[new_net]
        master = self.new.master(name)
        if name in self.made:
            self.connections.append([self.made[name], output_pin, output])
            return
        self.counter += 1
        cell = f"{self.prefix}_{self.counter}"
        self.made[name] = cell
        self.cells.append([cell, master])
        self.connections.append([cell, output_pin, output])
        for pin, net in sorted(self.new.input_pins(name).items()):
            self.connections.append([cell, pin, self.reference(net, tainted)])

    def inverted(self, new_net, source, output=None):
        """The complement of a net, by an inverter; one that drives a layout net serves other readers too."""
        key = ("inverted", new_net)
        if key in self.built and output is None:
            return self.built[key]
        self.counter += 1
        cell = f"{self.prefix}_{self.counter}"
        result = output or ["new", self.net_name()]
        self.cells.append([cell, "INVx1_ASAP7_75t_L"])
        self.connections.append([cell, "A", source])
        self.connections.append([cell, "Y", result])
        if key not in self.built:
            self.built[key] = ["net", output[1]] if output else result
        return result

    def add_register(self, name, tainted):
        master, pins = self.new.cells[name]
        if not master.startswith("DFFHQN"):
            fail(f"new register {name} is a {master}; only DFFHQN* have a scan twin")
        neighbours = sorted({self.layout_registers[register_key(other)][0] for other, _ in self.new.loads.get(pins["CLK"], [])
                             if register_key(other) in self.layout_registers})
        if not neighbours:
            fail(f"new register {name} shares its clock with no register of the base layout")
        self.built[pins["QN"]] = ["new", self.net_name()]
        register = {"name": name, "master": master, "QN": self.built[pins["QN"]][1], "clock_neighbours": neighbours}
        self.registers.append(register)
        register["D"] = self.reference(pins["D"], tainted)

    def solve(self):
        new_sinks = {key: net for key, _, _, net in self.new.sinks()}
        changed = []
        for key, name, pin, net in self.layout.sinks():
            if key not in new_sinks:
                if key[0] not in {k[0] for k in new_sinks}:
                    fail(f"register or macro {key[0]} of the base is missing from the new netlist")
                fail(f"pin {key[1]} of {key[0]} is missing from the new netlist")
            if self.old_values[net] != self.new_values[new_sinks[key]]:
                changed.append(key)
        self.changed = changed

        # the cut takes the new functions; what it leaves wrong gets its own copy of the new cone
        sinks = [(name, pin, net, self.new_values[new_sinks[key]]) for key, name, pin, net in self.layout.sinks()]
        self.redrive, values = self.cut(sinks)
        tainted = {net for net, value in values.items() if value != self.old_values[net]}
        self.costs = {}
        forms = {net: self.cheapest_form(net, new_net, inverted, tainted)
                 for net, (new_net, inverted) in sorted(self.redrive.items())}
        # a net that keeps its driver behind a new AND or OR gate keeps its old value
        tainted -= {net for net, form in forms.items() if form and form[0] != "take"}
        edits = []
        # layout nets that are copies of one new net (a net and its repair buffer's output) share one new gate
        form_outputs = {}
        for net, (new_net, inverted) in sorted(self.redrive.items()):
            if forms[net] and forms[net][0] != "take" and not inverted:
                self.built.setdefault(new_net, ["new", self.net_name()])
            elif not forms[net] and not inverted:
                self.built.setdefault(new_net, ["net", net])
        for net, (new_net, inverted) in sorted(self.redrive.items()):
            form = forms[net]
            source = self.new.driver.get(new_net)
            if form:
                kind, entry, entry_inverted = form
                operand = self.reference(entry, tainted)
                if entry_inverted:
                    operand = self.inverted(entry, operand)
                if kind == "take":
                    edits.append(["merge", net, operand])
                    continue
                if not inverted and new_net in form_outputs:
                    edits.append(["merge", net, form_outputs[new_net]])
                    continue
                output = self.built[new_net] if not inverted and self.built.get(new_net, [None])[0] == "new" \
                    else ["new", self.net_name()]
                if not inverted:
                    form_outputs[new_net] = output
                self.counter += 1
                cell = f"{self.prefix}_{self.counter}"
                self.cells.append([cell, FORM_CELLS[kind]])
                self.connections += [[cell, "A", ["net", net]], [cell, "B", operand], [cell, "Y", output]]
                edits.append(["merge", net, output, cell])
            elif inverted:
                self.inverted(new_net, self.reference(new_net, tainted), ["drive", net])
            elif self.built[new_net] == ["net", net] and source[0] != "port" and not self.new.leaf(source[0]):
                self.add_gate(new_net, ["drive", net], tainted)
            else:
                edits.append(["merge", net, self.reference(new_net, tainted)])
        for name, pin, net, target in sinks:
            if values[net] != target:
                if name == "port":
                    fail(f"output port {pin} would need new logic")
                edits.append(["rewire", name, pin, self.reference(new_sinks[(register_key(name), pin)], tainted)])
        self.edits = edits
        rewired = sum(1 for edit in edits if edit[0] == "rewire")
        print(f"eco_patch: {len(changed)} changed inputs, {len(self.redrive)} nets driven anew, {rewired} pins rewired, "
              f"{len(self.cells)} gates and {len(self.registers)} registers added")
        self.verify()
        self.removed = self.sweep()

    def move_to(self, target):
        """Carry the patch to another netlist that holds the same logic where the patch reads and edits it, such as
        the layout with an earlier, unrelated ECO: every cell and net that the patch names must be there, each net
        that it moves must have the same loads, and every register it rewires the same input net."""
        named = set()
        for item in [reference for _, _, reference in self.connections] + [register["D"] for register in self.registers] \
                + [edit[2] if edit[0] == "merge" else edit[3] for edit in self.edits]:
            if item[0] in ("net", "drive"):
                named.add(item[1])
        for net in sorted(named):
            if net not in target.driver:
                fail(f"the patch reads net {net}, which the netlist it is carried to does not drive")
        for edit in self.edits:
            if edit[0] == "merge":
                if sorted(self.layout.loads.get(edit[1], [])) != sorted(target.loads.get(edit[1], [])):
                    fail(f"net {edit[1]} has other loads in the netlist the patch is carried to")
            elif edit[1] not in target.cells or self.layout.cells[edit[1]][1].get(edit[2]) != target.cells[edit[1]][1].get(edit[2]):
                fail(f"pin {edit[1]}/{edit[2]} differs in the netlist the patch is carried to")
        for register in self.registers:
            for name in register["clock_neighbours"][:1]:
                if name not in target.cells:
                    fail(f"clock neighbour {name} is not in the netlist the patch is carried to")
        moved_from = set(self.removed)
        self.layout = target
        self.unloaded = target.unloaded_gates()
        self.removed = self.sweep()
        if set(self.removed) != moved_from:
            fail(f"the patch leaves other gates unloaded in the netlist it is carried to: "
                 f"{sorted(set(self.removed) ^ moved_from)[:5]}")

    def patched(self):
        """The layout netlist with the patch applied, for simulation."""
        patched = Netlist.__new__(Netlist)
        patched.library = self.library
        patched.inputs, patched.outputs = self.layout.inputs, self.layout.outputs
        patched.header, patched.declarations = self.layout.header, self.layout.declarations
        patched.cells = {name: [master, dict(pins)] for name, (master, pins) in self.layout.cells.items()}
        ties = 0

        def net_of(reference):
            nonlocal ties
            kind = reference[0]
            if kind == "tie":
                ties += 1
                net = f"{self.prefix}_tie_net_{ties}"
                patched.cells[f"{self.prefix}_tie_{ties}"] = ["TIEHIx1_ASAP7_75t_L" if reference[1] == "1" else "TIELOx1_ASAP7_75t_L",
                                                    {"H" if reference[1] == "1" else "L": net}]
                return net
            return reference[1]

        drivers = {}
        for name, (master, pins) in patched.cells.items():
            for pin, net in pins.items():
                if self.library.is_output(master, pin):
                    drivers[net] = (name, pin)
        for cell, master in self.cells:
            patched.cells[cell] = [master, {}]
        for register in self.registers:
            patched.cells[register["name"]] = [register["master"], {"QN": register["QN"], "D": net_of(register["D"])}]
        for cell, pin, reference in self.connections:
            if reference[0] == "drive":
                name, old_pin = drivers[reference[1]]
                del patched.cells[name][1][old_pin]
                patched.cells[cell][1][pin] = reference[1]
            else:
                patched.cells[cell][1][pin] = net_of(reference)
        loads = defaultdict(list)
        for name, (master, pins) in patched.cells.items():
            for pin, net in pins.items():
                if not self.library.is_output(master, pin):
                    loads[net].append((name, pin))
        for edit in self.edits:
            if edit[0] == "merge":
                target = net_of(edit[2])
                kept = edit[3:]
                for name, pin in loads.pop(edit[1], []):
                    if name in kept:
                        loads[edit[1]].append((name, pin))
                        continue
                    patched.cells[name][1][pin] = target
                    loads[target].append((name, pin))
            else:
                patched.cells[edit[1]][1][edit[2]] = net_of(edit[3])
        patched.index()
        return patched

    def reference_netlist(self):
        """The patched netlist without the swept gates, each new register on the clock net of its base neighbours."""
        patched = self.patched()
        for register in self.registers:
            neighbour = register["clock_neighbours"][0]
            patched.cells[register["name"]][1]["CLK"] = self.layout.cells[neighbour][1]["CLK"]
        for name in self.removed:
            del patched.cells[name]
        patched.index()
        return patched

    def verify(self):
        new_sinks = {key: net for key, _, _, net in self.new.sinks()}
        for attempt in range(2):
            values = simulate(self.patched(), self.states)
            wrong = []
            for key, name, pin, net in self.patched().sinks():
                if values[net] != self.new_values[new_sinks[key]]:
                    wrong.append((key, name, pin))
            if not wrong:
                return
            if attempt:
                fail(f"{len(wrong)} inputs of registers or ports still differ after the patch, such as {wrong[0]}")
            # where a changed net also feeds logic that must stay, the sink gets its own copy of the new cone
            tainted = {net for net, value in values.items() if self.old_values.get(net, value) != value}
            for key, name, pin in wrong:
                if name == "port":
                    fail(f"output port {pin} differs after the patch")
                self.edits.append(["rewire", name, pin, self.reference(new_sinks[key], tainted)])

    def sweep(self):
        """Gates of the base left without loads, and the gates that fed only them."""
        patched = self.patched()
        removed = set()

        def dead(name):
            master, pins = patched.cells[name]
            if name in removed or name.startswith(f"{self.prefix}_tie_") or (patched.leaf(name) and not master.startswith("TIE")):
                return False
            for pin, net in pins.items():
                if self.library.is_output(master, pin):
                    if net in patched.outputs or any(load not in removed for load, _ in patched.loads.get(net, [])):
                        return False
            return True

        stack = [name for name in patched.cells if name in self.layout.cells and dead(name)]
        while stack:
            name = stack.pop()
            if not dead(name):
                continue
            removed.add(name)
            for net in patched.input_pins(name).values():
                source = patched.driver.get(net)
                if source and source[0] != "port" and dead(source[0]):
                    stack.append(source[0])
        # gates that had no loads in the base already are none of the patch's business
        return sorted(name for name in removed if name in self.layout.cells and name not in self.unloaded)


def verilog_name(name):
    if re.match(r"^[A-Za-z_][\w$]*$", name):
        return name
    return "\\" + name + " "


def write_verilog(netlist, path, title):
    """The netlist as the synthesis writes it: port buses as declared, every other net a scalar wire."""
    ports = set(netlist.inputs) | set(netlist.outputs)

    def net(name):
        if name in ports or name.startswith("1'b"):
            return name
        return verilog_name(name)

    wires = set()
    lines = [f"// {title}", netlist.header]
    lines += [f"  {declaration};" for declaration in netlist.declarations]
    body = []
    for name, (master, pins) in sorted(netlist.cells.items()):
        buses = defaultdict(dict)
        for pin, value in pins.items():
            found = re.match(r"^(\w+)\[(\d+)\]$", pin)
            if found:
                buses[found.group(1)][int(found.group(2))] = value
            else:
                buses[pin][None] = value
            if value not in ports and not value.startswith("1'b"):
                wires.add(value)
        connections = []
        for pin, values in sorted(buses.items()):
            if None in values:
                connections.append(f"    .{pin}({net(values[None])})")
                continue
            if sorted(values) != list(range(len(values))):
                fail(f"{name}: pin {pin} is not connected bit for bit")
            items = ", ".join(net(values[index]) for index in reversed(range(len(values))))
            connections.append(f"    .{pin}({{ {items} }})")
        body.append(f"  {master} {verilog_name(name)} (\n" + ",\n".join(connections) + "\n  );")
    lines += [f"  wire {verilog_name(name)};" for name in sorted(wires)]
    lines += body
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def database_name(name):
    """Escaped Verilog names keep their brackets escaped in the database."""
    if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", name):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="the base's final netlist")
    parser.add_argument("--synth", required=True, help="the new revision's netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", help="the patch as Tcl lists, for the layout script")
    parser.add_argument("--netlist", help="the base netlist with the patch applied, as Verilog")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco", help="of the names of new cells and nets, one for each ECO")
    parser.add_argument("--small-counts", action="store_true",
                        help="add a quarter of patterns with small counts, for a change at the end of a count")
    parser.add_argument("--apply-to", help="the netlist that takes the patch found against --layout, if another")
    args = parser.parse_args()
    if not args.out and not args.netlist:
        parser.error("give --out, --netlist or both")

    # the segments set every value's width, so they are fixed before any cell function is compiled
    if args.small_counts:
        global SEGMENTS, WIDTH, MASK
        SEGMENTS = 5
        WIDTH = SEGMENTS * SEGMENT
        MASK = (1 << WIDTH) - 1
    library = Library(args.lef, args.liberty)
    layout = Netlist(args.layout, library)
    new = Netlist(args.synth, library)
    note_widths(layout)
    note_widths(new)
    patch = Patch(layout, new, args.prefix)
    target = Netlist(args.apply_to, library) if args.apply_to else layout
    taken = [name for name in list(target.cells) + list(target.driver) if name.startswith(f"{args.prefix}_")]
    if taken:
        fail(f"{target is layout and args.layout or args.apply_to} already has names of prefix {args.prefix}, "
             f"such as {taken[0]}: give each ECO its own")
    patch.solve()
    if args.apply_to:
        patch.move_to(target)

    def reference(item):
        if item[0] in ("net", "drive"):
            return [item[0], database_name(item[1])]
        return item

    # read by the layout script as Tcl lists; names in braces keep their escaped brackets
    def tcl(item):
        if isinstance(item, (list, tuple)):
            return "{" + " ".join(tcl(part) for part in item) + "}"
        return "{" + str(item) + "}"

    lists = {
        "eco_cells": patch.cells,
        "eco_registers": [[database_name(register["name"]), register["master"], register["QN"], reference(register["D"]),
                           [database_name(name) for name in register["clock_neighbours"]]]
                          for register in patch.registers],
        "eco_connections": [[cell, pin, reference(item)] for cell, pin, item in patch.connections],
        "eco_edits": [[edit[0], database_name(edit[1]), reference(edit[2]), *edit[3:]] if edit[0] == "merge"
                      else [edit[0], database_name(edit[1]), edit[2], reference(edit[3])] for edit in patch.edits],
        "eco_removed": [database_name(name) for name in patch.removed],
    }
    text = "".join(f"set {name} {{\n" + "".join(f"  {tcl(item)}\n" for item in items) + "}\n" for name, items in lists.items())
    text += f"set eco_prefix {args.prefix}\n"
    if args.out:
        Path(args.out).write_text(f"# written by flow/eco_patch.py from {args.synth} and {args.layout}\n" + text)
    if args.netlist:
        write_verilog(patch.reference_netlist(), args.netlist,
                      f"written by flow/eco_patch.py: {args.layout} with the patch that {args.synth} asks for")
    summary = (f"changed_inputs {len(patch.changed)} redriven_nets {len(patch.redrive)} "
               f"edits {len(patch.edits)} new_gates {len(patch.cells)} new_registers {len(patch.registers)} "
               f"removed {len(patch.removed)}")
    lines = [summary]
    lines += [f"input {key[0]} {key[1]}" for key in patch.changed]
    lines += [f"register {register['name']}" for register in patch.registers]
    lines += [f"gate {cell} {master}" for cell, master in patch.cells]
    lines += [f"removed {name} {patch.layout.master(name)}" for name in patch.removed]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"eco_patch: {summary}")


if __name__ == "__main__":
    main()
