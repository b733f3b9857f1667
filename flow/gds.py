# ===========================================================================
# gds.py
# Routed DEF merged with the cell layouts
# ===========================================================================

import os
import sys

import pya

design = os.environ["FLOW_DESIGN"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def fail(message):
    sys.stderr.write(f"FLOW-ERROR: {message}\n")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

lef_folder = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(lef_folder, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram_32x46")]

cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# Hardened blocks come with a LEF and a layout each.
block_lefs = os.environ.get("GDS_BLOCK_LEFS", "").split()
block_layouts = os.environ.get("GDS_BLOCK_LAYOUTS", "").split()
if len(block_lefs) != len(block_layouts):
    fail("each block needs a LEF and a layout")
lef_files += [os.path.abspath(lef) for lef in block_lefs]

# The fakeram macros ship a LEF and no layout, so they stay empty cells.
empty_allowed = ("fakeram_",)

# ---------------------------------------------------------------------------
# Routed design
# ---------------------------------------------------------------------------

# The technology's LEF paths count from the DEF's folder, and a LEF that is
# not found costs the signal vias with only a warning, so every LEF is
# named here by its full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
for lef in lef_files:
    if not os.path.isfile(lef):
        fail(f"no LEF {lef}")

layout = pya.Layout()
layout.read(def_file, options)
if not layout.has_cell(design):
    fail(f"{def_file} has no cell {design}")
top_index = layout.cell(design).cell_index()

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------

masters = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    masters.update(cell.name for cell in library.each_cell())

blocks = {}
for path in block_layouts:
    if not os.path.isfile(path):
        fail(f"no block layout {path}")
    library = pya.Layout()
    library.read(path)
    names = [cell.name for cell in library.top_cells()]
    if len(names) != 1:
        fail(f"{path} has top cells {names}, not one")
    blocks[names[0]] = path

for cell in layout.each_cell():
    if cell.cell_index() != top_index and (
        cell.name in masters or cell.name in blocks or cell.name.startswith(empty_allowed)
    ):
        cell.clear()

for path in cell_gds:
    layout.read(path)

# A block's layout holds its own copies of the kit cells and of the vias that
# both levels use. Those are emptied in a scratch copy, so that the block's
# instances land on the cells already here.
for name, path in blocks.items():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name != name and layout.has_cell(cell.name):
            cell.clear()
    scratch = f"{gds_file}.{name}.gds"
    library.write(scratch)
    layout.read(scratch)
    os.remove(scratch)

# ---------------------------------------------------------------------------
# Top cell alone
# ---------------------------------------------------------------------------

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

empty = sorted(cell.name for cell in merged.each_cell()
               if cell.is_empty() and cell.cell_index() != top.cell_index()
               and not cell.name.startswith(empty_allowed))
if empty:
    fail(f"{len(empty)} cells have no layout: {', '.join(empty[:10])}")

# ---------------------------------------------------------------------------
# Port pins
# ---------------------------------------------------------------------------

# The DEF's pins land on the pin datatype alone, which the DRC deck does not
# read as metal, so they are copied onto the drawn datatype.
PIN_DATATYPE = 251
for index in list(merged.layer_indexes()):
    info = merged.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = merged.layer(info.layer, 0)
    top.shapes(drawn).insert(top.shapes(index))

# ---------------------------------------------------------------------------
# Stream
# ---------------------------------------------------------------------------

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
merged.write(gds_file, save)

instances = sum(1 for _ in top.each_inst())
print(f"{design}: {instances} instances, {merged.cells()} cells, written to {gds_file}")
