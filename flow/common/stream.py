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
options.lefdef_config = config

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.top_cell()

# Cells of the kit replace their LEF abstracts. A macro that the kit ships
# without layout stays as an empty cell, which sign-off takes as a black box.
libraries = []
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

missing = []
empty_cells = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    source = None
    for library in libraries:
        if library.has_cell(cell.name):
            source = library.cell(cell.name)
            break
    cell.clear()
    if source is None:
        if allowed_empty and allowed_empty.fullmatch(cell.name):
            empty_cells.append(cell.name)
        else:
            missing.append(cell.name)
        continue
    if abs(source.layout().dbu - layout.dbu) > 1e-12:
        print(f"stream: {cell.name} has a database unit of {source.layout().dbu}, not {layout.dbu}")
        sys.exit(1)
    cell.copy_tree(source)

if missing:
    print(f"stream: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

layout.write(gds_out)
print(f"stream: {gds_out} written, top cell {top.name}, {len(empty_cells)} empty macros ({' '.join(sorted(set(empty_cells)))})")
