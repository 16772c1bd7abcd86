import argparse
import re
import sys

parser = argparse.ArgumentParser(description="write a register file abstract whose M4 supply stripes start at the M4 obstruction")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--layer", default="M4")
args = parser.parse_args()

lines = open(args.source).read().splitlines()
rect = re.compile(r"^(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(\s+\S+\s*;.*)$")

# obstruction edge on the pin layer
edge = None
in_obstruction = False
layer = None
for line in lines:
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obstruction = True
    elif in_obstruction and words[:1] == ["END"]:
        in_obstruction = False
    elif in_obstruction and words[:1] == ["LAYER"]:
        layer = words[1]
    elif in_obstruction and layer == args.layer and words[:1] == ["RECT"]:
        left = float(words[1])
        edge = left if edge is None else min(edge, left)
if edge is None or edge <= 0:
    sys.exit(f"{args.source}: no {args.layer} obstruction inset from the pin edge")

# supply pins
output = [f"# written by flow/macro_views.py from {args.source}: {args.layer} supply stripes start at x = {edge:g}"]
pin = []
clipped = 0
for line in lines:
    words = line.split()
    if not pin and words[:1] == ["PIN"]:
        pin = [line]
        continue
    if not pin:
        output.append(line)
        continue
    pin.append(line)
    if words[:1] != ["END"] or len(words) != 2 or words[1] != pin[0].split()[1]:
        continue
    supply = any(entry.split()[:2] in (["USE", "POWER"], ["USE", "GROUND"]) for entry in pin)
    layer = None
    for entry in pin:
        entry_words = entry.split()
        if entry_words[:1] == ["LAYER"]:
            layer = entry_words[1]
        match = rect.match(entry)
        if supply and layer == args.layer and match and float(match.group(2)) < edge < float(match.group(4)):
            entry = f"{match.group(1)}{edge:.3f}{match.group(3)}{match.group(4)}{match.group(5)}"
            clipped += 1
        output.append(entry)
    pin = []

if pin:
    sys.exit(f"{args.source}: pin {pin[0].split()[1]} has no END")
if clipped == 0:
    sys.exit(f"{args.source}: no {args.layer} supply stripe reaches past x = {edge:g}")
open(args.target, "w").write("\n".join(output) + "\n")
print(f"{args.target}: {clipped} supply stripes start at x = {edge:g}")
