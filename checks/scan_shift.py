#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
FLOP_DELAY_NS = 0.1
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV)")
SCAN_FLOP = re.compile(r"^SDFH")


def fail(message):
    print(f"scan-shift: FAIL: {message}")
    sys.exit(1)


def read_chain_report(path):
    """Chain lengths and end flops from the flow's stitch or order report."""
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) < 3 or words[0] != "chain":
            continue
        index = int(words[1])
        rest = words[2:]
        if rest[0].endswith("_clk"):
            rest = rest[1:]
        length = int(rest[0])
        names = [word.replace("\\", "") for word in rest[1:] if not word.isdigit() and word not in ("flops", "clock", "drivers")]
        chains[index] = {"length": length, "first": names[0] if names else None, "last": names[-1] if names else None}
    return chains


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].split()[0]
    return text


def read_netlist(path):
    """Cells of the top module, each with its type and pin nets."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)")
    for part in text.split(";"):
        match = statement.match(part)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin_match in pin.finditer(body):
            if pin_match.group(2).strip():
                pins[pin_match.group(1)] = net_name(pin_match.group(2))
        instances[net_name(name)] = (cell, pins)
    return instances


def trace_chains(instances):
    """Each chain from scan_in through SI pins and pass-through cells to its output gate."""
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin_name, net in pins.items():
            if pin_name in ("A", "B", "SI"):
                loads.setdefault(net, []).append((name, pin_name))

    def next_stage(net, chain):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin_name in loads.get(net, []):
                cell, pins = instances[name]
                if pin_name == "SI" and SCAN_FLOP.match(cell):
                    found.append((name, inversions))
                elif pin_name == "B" and name.startswith("scan_out_gate_"):
                    found.append((name, inversions))
                elif pin_name == "A" and PASS_THROUGH.match(cell) and "Y" in pins:
                    queue.append((pins["Y"], inversions + cell.startswith("INV")))
        return found

    def to_port(net, port):
        queue = [(net, 0)]
        while queue:
            net, inversions = queue.pop()
            if net == port:
                return inversions
            for name, pin_name in loads.get(net, []):
                cell, pins = instances[name]
                if pin_name == "A" and PASS_THROUGH.match(cell) and "Y" in pins:
                    queue.append((pins["Y"], inversions + cell.startswith("INV")))
        return None

    traced = {}
    for chain in range(CHAINS):
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            found = next_stage(net, chain)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                fail(f"chain {chain} after {where} reaches {len(found)} scan inputs or ends")
            name, stage_inversions = found[0]
            inversions += stage_inversions
            if name.startswith("scan_out_gate_"):
                if name != f"scan_out_gate_{chain}":
                    fail(f"chain {chain} ends at {name} after {len(flops)} flops")
                break
            if name in visited:
                fail(f"chain {chain} loops back to {name}")
            visited.add(name)
            flops.append(name)
            inversions += 1
            net = instances[name][1]["QN"]
        gate_out = instances[f"scan_out_gate_{chain}"][1]["Y"]
        tail = to_port(gate_out, f"scan_out[{chain}]")
        if tail is None:
            fail(f"scan_out_gate_{chain} does not drive scan_out[{chain}]")
        if instances[f"scan_out_gate_{chain}"][1].get("A") is None:
            fail(f"scan_out_gate_{chain} has no test_mode input")
        traced[chain] = {"flops": flops, "inversions": inversions + tail}
    return traced


def write_cell_models(source, target):
    """Run-time copies of the kit's RVT models under the L and SL names, without timing."""
    primitives = {}
    modules = []
    for path in sorted(Path(source).glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, re.M | re.S):
            modules.append((match.group(1), match.group(2)))
    if not modules:
        fail(f"no cell models in {source}")

    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    for base, body in modules:
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
        delayed = sorted(set(re.findall(r"\bdelayed_(\w+)", body)))
        outputs = set()
        for declaration in re.findall(r"\boutput\s+([^;]*);", body):
            outputs.update(word.strip() for word in declaration.split(","))

        # registers get a small clock-to-output delay, so that no capture races the zero-delay clock tree
        if "altos_dff" in body:
            body = re.sub(r"\b(buf|not)\s*\(\s*(\w+)\s*,",
                          lambda m: f"{m.group(1)} #({FLOP_DELAY_NS}) ({m.group(2)}," if m.group(2) in outputs else m.group(0),
                          body)
        assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
        for flavour in ("L", "SL"):
            lines.append(f"module {base}_ASAP7_75t_{flavour}{body}{assigns}endmodule\n")
    Path(target).write_text("\n".join(lines))
    return len(modules)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reports", nargs="+", required=True, help="chain reports of the flow, stitch first")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, sources and plusargs follow")
    args = parser.parse_args()
    start = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # expected chains
    reports = [path for path in args.reports if Path(path).exists()]
    if not reports:
        fail(f"no chain report among {' '.join(args.reports)}")
    expected = None
    for path in reports:
        chains = read_chain_report(path)
        if sorted(chains) != list(range(CHAINS)):
            fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
        if expected and any(expected[chain]["length"] != chains[chain]["length"] for chain in chains):
            fail(f"{path} and {reports[0]} give different chain lengths")
        expected = chains

    # chains as connected in the netlist
    if not Path(args.netlist).exists():
        fail(f"{args.netlist} is missing")
    instances = read_netlist(args.netlist)
    traced = trace_chains(instances)
    scan_flops = sum(1 for cell, _ in instances.values() if SCAN_FLOP.match(cell))
    on_chains = sum(len(chain["flops"]) for chain in traced.values())
    if scan_flops != on_chains:
        fail(f"{scan_flops} scan flops in the netlist, {on_chains} on chains")
    for chain in range(CHAINS):
        flops = traced[chain]["flops"]
        report = expected[chain]
        if report["first"] and (flops[0] != report["first"] or flops[-1] != report["last"]):
            fail(f"chain {chain} runs from {flops[0]} to {flops[-1]} in the netlist, "
                 f"from {report['first']} to {report['last']} in {reports[-1]}")
        print(f"chain {chain}: {report['length']} flops by the report, {len(flops)} traced, "
              f"{traced[chain]['inversions']} inverting stages")

    # shift through the netlist; lengths from the report, polarity from the traced stages
    models = out / "asap7_cells.v"
    count = write_cell_models(args.cell_models, models)
    plusargs = []
    for chain in range(CHAINS):
        plusargs.append(f"+length{chain}={expected[chain]['length']}")
        plusargs.append(f"+invert{chain}={traced[chain]['inversions'] % 2}")
    command = shlex.split(args.sim) + [args.harness, str(models), *args.macro_models, args.netlist] + plusargs
    (out / "sim.cmd").write_text(shlex.join(command) + "\n")
    log = out / "sim.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    shown = [line for line in lines if line.startswith("chain ") or "SCAN SHIFT" in line]
    print("\n".join(shown))
    passed = result.returncode == 0 and "SCAN SHIFT PASS" in lines and not any("SCAN SHIFT FAIL" in line for line in lines)
    elapsed = time.time() - start
    if not passed:
        print("\n".join(line for line in lines[-20:] if line not in shown))
        fail(f"simulation exit {result.returncode}, {count} cell models, log {log} ({elapsed:.0f} s)")
    lengths = " ".join(str(expected[chain]["length"]) for chain in range(CHAINS))
    print(f"scan-shift: PASS: chains of {lengths} flops shift in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
