# GDS merge

import os
import re
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
top = "sova_detector"

lefs = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram_32x46.lef",
    f"{platform}/lef/fakeram7_64x28.lef",
]
cell_gds = [
    f"{platform}/gds/asap7sc7p5t_28_R_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# The SRAMs have no layout in the kit and stay as empty black boxes.
black_boxes = re.compile(r"fakeram.*")

# Take the layer map from the platform's technology
# Its LEF list counts from the DEF's folder, so the LEFs are named here with
# full paths. A relative path that missed would drop every signal via, with
# only a warning.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False

# Read the routed design
print(f"merge_gds: reading {def_path}")
layout = db.Layout()
layout.read(def_path, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: no cell {top} in {def_path}")

# Empty the cells made from LEF views, so that their layouts replace them
masters = set()
for lef in lefs[1:]:
    with open(lef) as view:
        masters.update(re.findall(r"^MACRO\s+(\S+)", view.read(), re.M))
used = set()
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.name in masters:
        cell.clear()
        used.add(cell.name)

# Read the cell layouts into the same cells
for path in cell_gds:
    print(f"merge_gds: reading {path}")
    layout.read(path)

# Check that every cell in use has a layout
missing = sorted(name for name in used
                 if layout.cell(name).is_empty() and not black_boxes.fullmatch(name))
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# Write the top cell and the cells below it, as instances
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.add_cell(top_cell.cell_index())
layout.write(gds_path, save)
print(f"merge_gds: wrote {gds_path} with {len(used)} cell masters, "
      f"{sum(1 for _ in top_cell.each_inst())} instances")
