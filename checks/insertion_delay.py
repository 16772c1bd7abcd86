#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
GROUPS = ("phy", "axi")
LINE = re.compile(r"(\S+) (\S+) registers (\d+) mean_ps (\S+) min_ps (\S+) max_ps (\S+)")


def read_report(path, problems):
    means = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        problems.append(f"{path}: {error.strerror}")
        return means
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = LINE.fullmatch(line.strip())
        try:
            values = [float(value) for value in match.group(4, 5, 6)] if match else []
        except ValueError:
            values = []
        if not values or not all(math.isfinite(value) for value in values) or int(match.group(3)) == 0:
            problems.append(f"{path}:{number}: not a report line: {line.strip()}")
            continue
        key = match.group(1, 2)
        if key[0] not in CORNERS or key[1] not in GROUPS:
            problems.append(f"{path}:{number}: unknown corner or group {key[0]} {key[1]}")
        elif key in means:
            problems.append(f"{path}:{number}: {key[0]} {key[1]} given twice")
        else:
            means[key] = values[0]
    return means


def compare(arguments):
    problems = []
    base = read_report(arguments.base, problems)
    grade = read_report(arguments.grade, problems)
    passed = 0
    for corner in CORNERS:
        for group in GROUPS:
            key = (corner, group)
            missing = [name for name, means in (("base", base), ("grade", grade)) if key not in means]
            if missing:
                problems.append(f"{corner} {group}: no line in the {' and the '.join(missing)} report")
                continue
            difference = round(grade[key] - base[key], 2)
            within = abs(difference) <= arguments.tolerance_ps
            print(f"{corner} {group} mean_ps base {base[key]:.2f} grade {grade[key]:.2f} "
                  f"difference {difference:+.2f} {'PASS' if within else 'FAIL'}")
            if within:
                passed += 1
            else:
                problems.append(f"{corner} {group}: the means differ by {difference:+.2f} ps, "
                                f"more than {arguments.tolerance_ps:g} ps")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{passed} passed, {len(problems)} failed")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="link_clk insertion delay at the port registers of two layouts")
    commands = parser.add_subparsers(dest="command", required=True)
    compare_parser = commands.add_parser("compare", help="holds the grade's mean delays to the base's")
    compare_parser.add_argument("--base", required=True)
    compare_parser.add_argument("--grade", required=True)
    compare_parser.add_argument("--tolerance-ps", type=float, required=True)
    arguments = parser.parse_args()
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
