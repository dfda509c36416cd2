# GDS of a level: the final DEF read with the LEF files by full path, then every cell's layout
# merged in from the GDS files. Run as: klayout -zz -r flow/gds.py -rd def=... -rd top=... -rd out=...
#   -rd tech=LYT -rd lefs="..." -rd gds="..." -rd empty=REGEX
import re
import sys

import pya


def fail(message):
    print(f"gds: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
# the technology's LEF paths count from the DEF's folder, so the files are named in full here
lefdef.lef_files = [path for path in lefs.split()]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
design = layout.cell(top)
if design is None:
    fail(f"the DEF holds no cell {top}")

# the LEF macros that the DEF places, each to be replaced by its layout; vias stay as read
macros = set()
for path in lefs.split():
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
placed = set()
for index in list(design.each_child_cell()):
    cell = layout.cell(index)
    if cell.name in macros:
        placed.add(cell.name)
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
found = set()
for path in gds.split():
    names = set()
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        names.add(cell.name)
    found |= names & placed
    layout.read(path, merge)

allowed_empty = re.compile(empty) if empty else None
missing = sorted(name for name in placed - found if not (allowed_empty and allowed_empty.fullmatch(name)))
if missing:
    fail(f"no layout for {len(missing)} cells, such as {missing[:5]}")

# library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.name != top:
        cell.prune_cell()

# pin shapes also on the drawn layer, so that wires that end on a pin meet metal in the next level up
for info in [layout.get_info(index) for index in layout.layer_indexes()]:
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    pins = layout.layer(info.layer, 251)
    design.shapes(drawn).insert(design.shapes(pins))

# no dates in the file, so that the same layout always streams to the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"gds: {out}, {len(placed)} cell kinds placed, {len(placed - found)} left empty")
