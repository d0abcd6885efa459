# GDS merge

import os
import sys

import klayout.db as db

platform_dir = os.environ["PLATFORM_DIR"]
def_path = sys.argv[1]
gds_path = sys.argv[2]
design = "hurley_ssbi"

# Take the layer map and reader settings from the platform's technology
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Name every LEF by its full path, since the technology's own paths count from the DEF's folder
lef_dir = os.path.join(platform_dir, "lef")
lefdef.lef_files = [
    os.path.join(lef_dir, name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_64x64.lef",
        "fakeram7_64x28.lef",
    )
]

# Read the routed design, with each cell as its LEF abstract
print(f"gds: reading {def_path}")
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top.name != design:
    sys.exit(f"gds: the DEF's top cell is {top.name}, not {design}")
used = {layout.cell(index).name for index in top.each_child_cell()}

# Read the kit's cell layouts over the abstracts of the same name
cell_gds = [
    os.path.join(platform_dir, "gds", name)
    for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")
]
kit_options = db.LoadLayoutOptions()
kit_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
kit_cells = set()
for path in cell_gds:
    kit = db.Layout()
    kit.read(path)
    kit_cells |= {cell.name for cell in kit.each_cell()}
    print(f"gds: reading {path}")
    layout.read(path, kit_options)

# Drop the kit cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != design:
        layout.prune_cell(cell.cell_index(), -1)

# The SRAM macros have no layout, so they stay as their LEF abstracts: outline and pins
blocks = sorted(name for name in used if name.startswith(("fakeram", "fakeregfile")))
missing = sorted(name for name in used if name not in kit_cells and name not in blocks and not name.startswith("VIA_"))
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")
print(f"gds: {len(used)} cells used, {len(used & kit_cells)} from the kit, black boxes {blocks}")

layout.write(gds_path)
print(f"gds: wrote {gds_path}")
