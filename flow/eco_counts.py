#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"^FILLER")


def components(path):
    """Each placed cell of a DEF, but fill: its master, place and orientation."""
    text = Path(path).read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"eco_counts: FAIL: {path} has no COMPONENTS section")
    cells = {}
    for statement in text[text.index(";", start) + 1:end].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if FILL.match(master):
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        cells[name] = (master, place.groups()[1:] if place else None)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base revision's final DEF")
    parser.add_argument("--eco", required=True, help="the revision's DEF")
    parser.add_argument("--limit", type=int, required=True, help="most cells that may be added or moved")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = components(args.base)
    eco = components(args.eco)
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    kept = set(base) & set(eco)
    resized = sorted(name for name in kept if base[name][0] != eco[name][0])
    moved = sorted(name for name in kept if base[name][1] != eco[name][1])
    counted = len(added) + len(moved)
    verdict = "PASS" if counted <= args.limit else "FAIL"

    lines = [f"added {len(added)} removed {len(removed)} resized {len(resized)} moved {len(moved)} "
             f"added_and_moved {counted} limit {args.limit} {verdict}"]
    for kind, names, cells in (("added", added, eco), ("removed", removed, base), ("resized", resized, eco),
                               ("moved", moved, eco)):
        lines += [f"{kind} {name} {cells[name][0]}" for name in names]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"eco_counts: {lines[0]}")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
