#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path
from string import Template


def fail(message):
    print(f"equiv: FAIL: {message}")
    sys.exit(1)


def drop_ports(text, ports):
    """The netlist with the named outputs turned into plain wires."""
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, count = re.subn(rf"(,\s*{port}\b|\b{port}\s*,)", "", header, count=1)
        if count != 1:
            fail(f"the netlist has no port {port}")
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{port}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            fail(f"the netlist declares no output {port}")
    return header + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--template", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--remove-ports", nargs="*", default=[])
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("--golden", help="a netlist to compare with in place of the RTL's reference; no hints then")
    parser.add_argument("--out", required=True, help="the run's folder; the reference and stages lie in its in/")
    parser.add_argument("--run", required=True, help="command that takes the job file")
    args = parser.parse_args()
    start = time.time()

    # run in the real folder, with every input one folder below it
    folder = Path(args.out).resolve()
    inputs = folder / "in"
    if args.golden:
        if not Path(args.golden).exists():
            fail(f"{args.golden} is missing")
        inputs.mkdir(parents=True, exist_ok=True)
        (inputs / "ref.v").write_text(drop_ports(Path(args.golden).read_text(), args.remove_ports))
        (inputs / "ref.v.boxes").write_text(f"/* no boxes: the golden is the netlist {args.golden} */\n")
    for needed in ("ref.v", "ref.v.boxes") + (() if args.golden else ("stages",)):
        if not (inputs / needed).exists():
            fail(f"{inputs / needed} is missing")
    if not Path(args.netlist).exists():
        fail(f"{args.netlist} is missing")
    (inputs / "net.v").write_text(drop_ports(Path(args.netlist).read_text(), args.remove_ports))

    design = json.loads(Path(args.design).read_text())
    clocks = [clock["port"] for clock in design["clocks"]]
    constants = [hold.split("=", 1) for hold in args.hold]
    template = Path(args.template).read_text()
    if args.golden:
        template = "".join(line for line in template.splitlines(keepends=True) if not line.startswith("hints:"))
    job = Template(template).substitute(
        top=design["top"],
        liberty=", ".join(f"'{Path(path).resolve()}'" for path in args.liberty),
        clocks=", ".join(f"'{clock}'" for clock in clocks),
        constants=", ".join(f"{port}: {value}" for port, value in constants),
        threads=args.threads,
        budget=args.budget)
    (folder / "job.yaml").write_text(job)

    log = folder / "equiv.out"
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(args.run) + ["job.yaml"], cwd=folder, stdout=handle, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    lines = [line for line in log.read_text().splitlines() if "search is at work" not in line]
    verdict = [line for line in lines if "Verdict:" in line or "diagnosis:" in line or "Found difference" in line]
    print("\n".join(verdict or lines[-20:]))
    if result.returncode != 0:
        fail(f"exit {result.returncode} after {elapsed:.0f} s, log {log}")
    print(f"equiv: PASS: {args.netlist} equals {args.golden or 'the RTL'}, clocks {' '.join(clocks)}, in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
