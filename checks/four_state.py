#!/usr/bin/env python3
import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"four-state: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="+", required=True, help="macro and clock gate models")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design's FILE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, sources and plusargs follow")
    args = parser.parse_args()
    start = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    sources = json.loads(Path(args.design).read_text())["files"]
    for replacement in args.replace:
        original, copy = replacement.split("=", 1)
        if original not in sources:
            fail(f"{original} is not a source of {args.design}")
        sources = [copy if source == original else source for source in sources]
    sources += args.models
    missing = [source for source in sources + [args.harness] if not Path(source).exists()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")

    command = shlex.split(args.sim) + [args.harness, *sources]
    (out / "sim.cmd").write_text(shlex.join(command) + "\n")
    log = out / "sim.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    shown = [line for line in lines if line.startswith("unknown ") or "FOUR STATE" in line]
    print("\n".join(shown))
    elapsed = time.time() - start
    passed = result.returncode == 0 and "FOUR STATE PASS" in lines and "FOUR STATE FAIL" not in lines
    if not passed:
        print("\n".join(line for line in lines[-20:] if line not in shown))
        fail(f"simulation exit {result.returncode}, log {log} ({elapsed:.0f} s)")
    print(f"four-state: PASS: no control output unknown after either reset ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
