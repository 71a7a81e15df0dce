# GDS of a routed level from its DEF and the kit's cell layouts
# Run as: klayout -zz -r stream.py -rd def_file=D -rd gds_out=G -rd lyt=T -rd lefs="..." -rd cell_gds="..." -rd empty=REGEX

import re
import sys

import pya


def macro_names(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


lef_files = lefs.split()
macros = macro_names(lef_files)
allowed_empty = re.compile(empty) if empty else None

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
# The technology's own LEF path counts from the DEF's folder, so every LEF is named in full here.
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
# Placement blockages and regions are floorplan aids, not mask data.
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.top_cell()

# Cells of the kit, and the layouts of hardened blocks, replace their LEF
# abstracts. Each GDS is read into the same layout, so a cell that two files
# hold (a standard cell inside a block, say) stays one cell. A macro that the
# kit ships without layout stays an empty cell, which sign-off takes as a
# black box.
abstracts = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.name in macros]
for name in abstracts:
    layout.cell(name).clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        print(f"stream: {path} has a database unit of {library.dbu}, not {layout.dbu}")
        sys.exit(1)
    layout.read(path, merge)

# library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = []
empty_cells = []
for name in abstracts:
    cell = layout.cell(name)
    if not cell.is_empty():
        continue
    if allowed_empty and allowed_empty.fullmatch(name):
        empty_cells.append(name)
    else:
        missing.append(name)

if missing:
    print(f"stream: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# No time stamps, so the same layout gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_out, options)
print(f"stream: {gds_out} written, top cell {top.name}, {len(empty_cells)} empty macros ({' '.join(sorted(empty_cells))})")
