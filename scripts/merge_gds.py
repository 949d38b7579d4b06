# GDS of the final DEF with the kit's cell layouts, run by klayout -zz -r
#
# Variables from -rd: def_file, gds_file, platform (the ASAP7 platform folder).

import glob
import os

import pya

top_name = "mazurka_ofd"

# The tables and rings ship no layout. They stay as empty cells, so the GDS holds their
# instances and the sign-off decks take them as black boxes by their LEF.
empty_allowed = ("fakeram7_", "fakeregfile_")

# Reader set-up from the platform's technology file
# The file names its LEF relative to the flow folder, so every LEF is given here by full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(platform, "lef", "fakeram7_2048x39.lef"),
    os.path.join(platform, "lef", "fakeregfile_128x64.lef")]

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    raise SystemExit(f"merge_gds: the DEF has no cell {top_name}")

# Cell layouts
# The DEF reader draws each cell from its LEF. Those drawings are cleared, and the kit's
# GDS is read on top, which fills the cells of the same name. Via cells keep their shapes.
cell_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
kit_cells = set()
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())
placed = {layout.cell(index).name for index in top.each_child_cell()}
cells = {name for name in placed if name in kit_cells or name.startswith(empty_allowed)}
for name in cells:
    layout.cell(name).clear()
for path in cell_files:
    layout.read(path)

# Cells that the kit's files hold but the design does not use
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        cell.prune_cell()

# Every placed cell must now have a layout, except the macros without one.
empty = sorted(name for name in cells
               if layout.cell(name).bbox().empty() and not name.startswith(empty_allowed))
if empty:
    raise SystemExit(f"merge_gds: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")
missing_macros = sorted(name for name in cells if name.startswith(empty_allowed))

layout.write(gds_file)
print(f"merge_gds: {len(cells)} cells, of which {len(missing_macros)} without layout ({', '.join(missing_macros)})")
print(f"merge_gds: wrote {gds_file}, unit {layout.dbu} um")
