#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser(description="writes a speed grade's design description: the base's, at the grade's link_clk period")
parser.add_argument("--period-ps", type=float, required=True)
parser.add_argument("design")
arguments = parser.parse_args()

design = json.load(open(arguments.design))
clocks = [clock for clock in design["clocks"] if clock["port"] == "link_clk"]
if len(clocks) != 1:
    sys.exit(f"{arguments.design} has {len(clocks)} link_clk entries")
clocks[0]["period_ns"] = round(arguments.period_ps / 1000, 6)
clocks[0]["target_ns"] = clocks[0]["period_ns"]
json.dump(design, sys.stdout, indent=2)
print()
