import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

missing = [path for path in [args.def_file, args.tech, *args.lef, *args.gds] if not os.path.isfile(path)]
if missing:
    for path in missing:
        print(f"stream: error: missing {path}")
    sys.exit(1)

errors = []

# components and via references as the DEF states them
via_pattern = re.compile(r"\)\s+(?!NEW\b|RECT\b|MASK\b|VIRTUAL\b)([^\s()+;]+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
components = None
via_references = 0
section = None
with open(args.def_file) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and words[-1] == ";":
            section = words[0]
            if section == "COMPONENTS":
                components = int(words[1])
        elif words[0] == "END":
            section = None
        elif section in ("NETS", "SPECIALNETS"):
            for match in via_pattern.finditer(line):
                columns, rows = match.group(2), match.group(3)
                via_references += int(columns) * int(rows) if columns else 1
if components is None:
    print(f"stream: error: no COMPONENTS section in {args.def_file}")
    sys.exit(1)

# reader set-up from the platform's technology
# The LEF paths are given absolute, because KLayout counts a relative one from
# the DEF's folder and then drops every via that it cannot find, with a
# warning only.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = True

# The platform's map has no fill layers, and the reader would number DEF fill
# itself, so metal fill gets the PDK's fill layers.
fill_layers = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
layer_map = config.layer_map.to_string().splitlines()
layer_map += [f"{metal}.FILL : {layer}/28" for metal, layer in fill_layers.items()]
config.layer_map = db.LayerMap.from_string("\n".join(layer_map))
mapped = {tuple(map(int, found)) for found in re.findall(r":\s*(\d+)/(\d+)", "\n".join(layer_map))}
via_prefix = config.via_cellname_prefix
fill_cell = f"{args.top}_DEF_FILL"
placement_layers = {config.placement_blockage_layer, config.region_layer}
options.lefdef_config = config

# placed cells and routing
layout = db.Layout()
layout.read(args.def_file, options)
if not layout.has_cell(args.top):
    print(f"stream: error: {args.def_file} has no design {args.top}")
    sys.exit(1)
top_index = layout.cell(args.top).cell_index()

# The reader puts placement blockages and regions on layers that it numbers
# itself, which may be a kit layer, so they are dropped.
for index in layout.layer_indexes():
    if layout.get_info(index).name in placement_layers:
        layout.delete_layer(index)

# LEF views out, the kit's GDS in
# The reader keeps the DEF's vias and fill in cells of their own.
lef_cells = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith(via_prefix) and cell.name != fill_cell:
        lef_cells.add(cell.name)
        cell.clear()

# The reader numbers a layer that the map does not name itself, so its
# shapes would land on a layer that is not the kit's.
top = layout.cell(top_index)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) not in mapped and not top.bbox_per_layer(index).empty():
        errors.append(f"layer {info.name or info} is not in the layer map")

for path in args.gds:
    layout.read(path)

# only what the design uses
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(layout.cell(args.top))

for cell in result.each_cell():
    if cell.is_empty():
        errors.append(f"cell {cell.name} has no GDS cell")
    if cell.name != args.top and cell.parent_cells() == 0:
        errors.append(f"orphan cell {cell.name}")

# one instance for each DEF component and each via
placed = 0
vias = 0
for instance in result_top.each_inst():
    if instance.cell.name.startswith(via_prefix):
        vias += instance.size()
    elif instance.cell.name != fill_cell:
        placed += instance.size()
if placed != components:
    errors.append(f"{placed} cell instances in the GDS, {components} components in the DEF")
if vias != via_references:
    errors.append(f"{vias} vias in the GDS, {via_references} via references in the DEF")

print(f"stream: {placed} cells, {vias} vias, {len(lef_cells)} masters, {result.cells()} GDS cells")
if errors:
    for error in errors[:20]:
        print(f"stream: error: {error}")
    print(f"stream: {len(errors)} errors")
    sys.exit(1)

# no time stamps, so that a stream of the same database gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(args.out, save)
