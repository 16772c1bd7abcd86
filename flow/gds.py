import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the cells' own layouts")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--allow-empty", default="^$", help="masters that may lack a layout and stay empty")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# the technology's layer map, with the LEF files given here, since the technology file names them relative to the DEF
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

masters = set()
for lef in args.lef:
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            masters.add(words[1])

# every master takes the cells' own layout; those allowed to lack one are left empty as black boxes
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

allow_empty = re.compile(args.allow_empty)
missing = []
replaced = 0
emptied = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in masters:
        continue
    source = None
    for library in libraries:
        if library.has_cell(cell.name):
            source = library.cell(cell.name)
            break
    cell.clear()
    if source is not None:
        cell.copy_tree(source)
        replaced += 1
    elif allow_empty.search(cell.name):
        emptied.append(cell.name)
    else:
        missing.append(cell.name)

if missing:
    sys.exit(f"no layout for {len(missing)} masters: {' '.join(sorted(missing)[:10])}")

layout.write(args.out)
print(f"{args.out}: {replaced} masters from their layouts, empty: {' '.join(sorted(emptied)) or 'none'}")
